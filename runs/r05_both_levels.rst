=====================================================
r05: both levels routed, whole sign-off of each level
=====================================================

zfeq_core was rebuilt from synthesis with the flow of commit 795192e (``make gds-core abstract-core``, 8 threads,
about 2.5 minutes), and its whole sign-off run (``signoff run signoff/zfeq_core.toml -j 8 --record``) judged that
layout with the RTL and bench of commit 139a112 (about 66 minutes). The top was built with the flow of commit 139a112
(``make gds-top abstract-top``, 4 threads, under a minute) and judged by a whole run of its own
on commit 128946e (``--record``, about 17 minutes) and again on commit 905abad after the bench gained its timing
run (about 12 minutes, which compares the figures with that record). Later commits up to the one that
lands change no input of either layout.

zfeq_core
=========

r04 left three misses: 14,840 M5.b markers from the grid, one track of global-route overflow let through by an
opened gate, and fast-corner hold of +0.040 ns because the flow repaired one corner. Each was traced and fixed.

- The 3.0 um Metal5 straps stood 0.08 um from the Metal5 pads of the rails' via stacks. They are now 2.6 um, midway
  between two rails (0.28 um from the pads), and Metal5 keeps 76.6% of its tracks for signals.
- The overflow sat at the open ends of the pin channels of the three-deep stacks and, once those were eased, at the
  die edge beside the outer columns, where the wires of a channel's closed end pass the stack. The channels widened
  from 60 to 80 um, each mouth got a 40% density cap over its last 40 um, and the outer columns moved 25.92 um off the
  core edge. The grid stage then stopped (PDN-0215) until TopMetal1 got tracks of its own, since pdngen snaps a strap
  that stands beside a memory.
- Hold is repaired at the slow and fast corners together, and from the clock tree on every stage also loads the scan
  shift mode, whose reset bound (4.5 ns from rst_n) a first rebuild missed by 0.24 ns at a lane's clock gate.

.. list-table::
   :header-rows: 1

   * - Stage
     - r04
     - r05
   * - global-route overflow (tracks, gcells)
     - 1 on 1 (gate opened to 100)
     - 10 on 8, none over 3 (gate 16); placement estimate 474 on 242
   * - setup WNS before / after repair at global route
     - -0.448 / +0.316 ns
     - +0.270 / +0.420 ns
   * - detailed route markers
     - 0 on signals, 14,840 on the grid
     - 0
   * - flow's extracted timing (both modes and corners)
     - +0.421 setup, +0.191 hold (func, slow only)
     - +0.406 setup, +0.125 hold
   * - placed instances (fill aside)
     - 93,388
     - 95,490 (81,403 logic, 14,073 flops, 13 SRAMs, 1 diode)

The detailed router cleared the 10 tracks of overflow. That is a departure from the rule of routing only with no
overflow, kept small and stated in the settings.

Top
===

The first layout of the top: zfeq_core as a block at the west end, the strip's rows at the east end, its own grid with
VSS joined to zfeq_core's in metal, chains 8 and 9, a balanced clk tree, routing and GDS with zfeq_core's GDS. The
first partial sign-off runs found four faults, each fixed before the whole run:

- Port buffers: 173 ports met logic directly. Every strip port now has a kept buffer beside its pin (setup repair had
  taken out seven). The 74 west ports run into zfeq_core's own port buffers; that item is listed with a 'tool:'
  reason and the west-port check stands in.
- IR drop: the VSS and VDD_EQ taps lay on no top-level wire. zfeq_core's TopMetal1 straps became pins of the top,
  where the chip's TopMetal2 lands, and the taps lie on them.
- Clamps: repair had rebuilt the clamps of scan_out[5] and [7] as a NAND and an inverter, and put hold cells ahead of
  five others (found by the domain check). Every zfeq_core output net and its clamp are now kept from repair.
- Gate-level runs of the top from an all-ones start: the resets were low from time zero, so zfeq_core's reset
  synchronizer, simulated as RTL at this level, saw no edge. The testbench now lets them fall 1 ps in.

The power-up simulation found scan_out[0-2] and [7] unknown after the clamps opened, and the 52 configuration-bus flops
unknown until the first transfer. Both were fixed in the RTL (commit 0a97d7b), which is the RTL freeze.

::

    outline      die 3,182.40 x 1,546.02 um, zfeq_core at (9.60, 7.56), strip rows 3,077.28 to 3,177.60 um
    placement    2,253 instances with 214 antenna diodes and the block, 26.8% of the strip's rows
    clk tree     strip flops at 2.921 ns, zfeq_core's pin at 0.489 ns plus its insertion (2.209 ns standalone)
    6_final      setup +1.029 ns, hold +0.123 ns (both modes, slow and fast); no overflow, no router marker

Sign-off
========

zfeq_core ends ``SIGNOFF PASS zfeq_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. The
top ends ``SIGNOFF OPEN zfeq (not signed off): 29 passed; open: mutants, electrical; not applicable: frozen, rebuilt,
faults``; both open items are rows of signoff/pending.

::

    zfeq_core  bench_latency_cycles=46656 bench_givens_cycles=50128 synth_cells=78482 die_area_um2=4.6816e+06
               cell_area_um2=1.7213e+06 wire_length_um=5.2171e+06 power_mw=60.156 setup_slack_ns=0.50812
               hold_slack_ns=0.11924 timed_endpoints=66241
    zfeq       synth_cells=1424 die_area_um2=4.9201e+06 cell_area_um2=41205 wire_length_um=1.7639e+05
               power_mw=61.307 setup_slack_ns=1.0417 hold_slack_ns=0.13317 timed_endpoints=4378
    OPEN  electrical   27 of 28 items passed
          fail port_buffers: 74 ports meet logic with no buffer or pad between: est_data[0], ... [open: tool: ...]
    OPEN  mutants      1 of 2 items passed
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Item
     - zfeq_core
     - zfeq
   * - setup, worst mode and corner
     - +0.508 ns (func, slow); scan_shift +1.050 ns
     - +1.042 ns (func and domain_off, slow); scan_shift +2.267 ns
   * - hold
     - +0.119 ns (fast)
     - +0.133 ns (fast)
   * - DRC, LVS, antenna, routing
     - 0 markers (55 minutes), LVS clean
     - 0 markers, LVS clean (zfeq_core taken from its own run)
   * - power on the workload
     - 60.2 mW (clock 17.3 mW, SRAMs 5.1 mW)
     - 61.3 mW with zfeq_core's
   * - static IR drop
     - 0.225% (2.7 mV)
     - 0.104% (1.2 mV) on the top's own wires
   * - coverage
     - 98.2% lines, 96.7% branches
     - 98.4% lines, 97.2% branches
   * - mutants
     - 27 of 30 (90%), control 17 of 20 (85%)
     - 23 of 30 (76.7%, open), control 17 of 20 (85%)
   * - clock
     - latency 2.198 ns, skew at port registers 0.682 ns, port skew 0.055 ns
     - latency 2.792 ns, skew 0.055 ns, port skew 0.032 ns

The drops of the two levels add to 0.33% at the workload's power, 0.41% at 1.25 times it, against 2%. The whole
zfeq_core run that came first on this layout was stopped after its slack item failed scan shift by 0.24 ns, and a
second was stopped when the RTL changed; neither result stands.

RTL freeze
==========

The RTL is frozen at commit 0a97d7b, the last change to rtl/, which the power-up simulation called for. Coverage at
freeze is 98.4% of lines and 97.2% of branches (zfeq), 98.2% and 96.7% (zfeq_core), and joins every CI run from here.
The testbench changed after the freeze (the resets' first edge, and the timing run), the RTL did not.

Own checks
==========

On the layouts above (doc/checks.rst): floorplan, reset, scan shift of chains 0-7 and of all ten chains, domain layout,
power-up, west ports and flat timing pass, each with its bad cases failing as they must. The clock figures fail their
limits (clk skew 0.702 ns across both levels at the slow corner against 0.35, resp's memory clock lead 0.484 ns against
0.5 to 1.0); that is a listed miss.

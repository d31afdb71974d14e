=========================================
r08: release run, make signoff from clean
=========================================

A clean checkout of commit 89de85f (a new worktree with an empty build/) ran
``make signoff THREADS=14 SIGNOFF_ARGS=--record``: both levels from RTL to GDS and the hand-off views, the sign-off
command on zfeq_core and then on zfeq (9 threads), and every own check beside them (5 threads). It took 3,845 s
(64 minutes), of which zfeq_core's DRC took 3,111 s. The views it built equal the ones committed in views/ (sign-off's
rebuilt item). Against r07 (runs/r07_release.rst) the flops of four single-bit arrays in the Givens control are named
as the sign-off's RTL reading names them, zfeq_core's [[retimed]] entry is gone (runs/r08_register_names.rst), the
power-up bench drops ``smp_valid`` after a slot's last chip and fails on any STATUS flag, and the formal proofs cover
survivors 10, 13 and 19 as well.

Sign-off
========

::

    SIGNOFF PASS zfeq_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN zfeq (not signed off): 29 passed; open: mutants, electrical; not applicable: frozen, faults, record
    OPEN  electrical   27 of 28 items passed
    OPEN  mutants      1 of 2 items passed

Both open items are rows of signoff/pending. zfeq_core's rtl check now pairs every register by name with no
exception: 13,877 of 14,074 registers' next states proved, 197 compare points (the lanes', vectoring unit's and back
substitution's arithmetic) on 64 random runs of 20,000 cycles, which found no difference.

.. list-table::
   :header-rows: 1

   * - Item
     - zfeq_core
     - zfeq
   * - setup, worst mode and corner
     - +0.603 ns (func, slow); scan_shift +1.157 ns
     - +0.946 ns (slow); scan_shift +3.031 ns
   * - hold
     - +0.130 ns (fast)
     - +0.108 ns (fast)
   * - DRC, LVS
     - 0 markers (3,111 s), LVS clean
     - 0 markers, LVS clean
   * - power on the workload
     - 59.95 mW (clock 17.2 mW, memories 5.1 mW)
     - 61.04 mW with zfeq_core's
   * - static IR drop
     - 0.229% (2.75 mV)
     - 0.088% on the top's own wires
   * - coverage
     - 98.3% lines, 97.1% branches
     - 98.5% lines, 97.5% branches
   * - mutants
     - 27 of 30 (90%), control 17 of 20
     - 23 of 30 (76.7%, open), control 17 of 20
   * - clock
     - skew at port registers 0.245 ns, port skew 0.162 ns
     - skew 0.066 ns, port skew 0.033 ns
   * - cells and outline
     - 78,482 at synthesis, 95,139 placed, 60.4%; die 4,681,615 um2
     - 1,424 at synthesis, 2,119 placed in the strip; die 4,920,054 um2

Own checks
==========

Every own check passed, each with its bad cases failing as they must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan settings
     - pass (13 of 13)
   * - four-state reset, RTL and gates
     - pass, seeds 1 to 3
   * - scan shift, chains 0-7
     - pass
   * - equivalence, placed and routed zfeq_core
     - EQUIVALENT from reset, both
   * - west ports
     - pass, 74 ports
   * - power-domain layout
     - pass: 148 of 148 crossings clamped, every standard cell on its rails
   * - scan top
     - pass: scan_en reaches every scan flop through buffers alone, 10 chains shift (5,392 steps)
   * - flat timing
     - pass: setup +0.599 ns (func, slow), hold +0.061 ns (func, fast)
   * - clock figures
     - pass: clk skew 0.281 ns across both levels; memory leads 0.602 (resp) to 0.981 ns
   * - power-up
     - pass: seeds 1 to 3 (two slots each, no STATUS flag; 762, 797 and 993 s) and the routed runs at slow and fast;
       six bad cases fail, among them samples held valid after the last chip (EST_LATE)
   * - formal proofs
     - pass: eleven proofs, eleven bad cases fail
   * - engine cycles, bench probes
     - pass

Figures
=======

::

    zfeq_core  bench_latency_cycles=46656 bench_givens_cycles=50128 synth_cells=78482 die_area_um2=4.6816e+06
               cell_area_um2=1.7192e+06 wire_length_um=5.1759e+06 power_mw=59.95 setup_slack_ns=0.60348
               hold_slack_ns=0.12972 timed_endpoints=66241
    zfeq       synth_cells=1424 die_area_um2=4.9201e+06 cell_area_um2=39587 wire_length_um=1.8384e+05
               power_mw=61.041 setup_slack_ns=0.94622 hold_slack_ns=0.10773 timed_endpoints=4378

CI on ff8e0ef, the commit after this record's (a clean worktree, empty HOME, ``.ci/run``): 23 passed, 0 failed, 660 s.

=================================================================
r16: release run of 1.1, 1.2 and 1.3, and release 1.3's sign-off
=================================================================

A clean worktree of commit ca38f31 with an empty build/ ran ``make signoff THREADS=14 SIGNOFF_ARGS=--record``, which
then ran the sign-off of the three releases side by side. The builds came out as recorded, but the machine ran out of
memory in the sign-off, and the run was stopped after 2 h 12 min. Release 1.3's two configurations were then signed off
one after the other, alone, on the run's build folder. Since then, ``make signoff`` runs the sign-off in two lines
(69d4b0d), which has not yet run end to end.

Layouts and views
=================

Every layout and view of the three releases was built in 22 minutes. The DEF hashes, header lines aside:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF hash
     - As
   * - release 1.1, zfeq_core / zfeq
     - ``727bdde0...`` / ``028178d7...``
     - r08, r11, r13
   * - release 1.2, zfeq_core (ECO 1)
     - ``567d5a0e...``
     - r09, r11, r13
   * - release 1.3, zfeq_core / zfeq (ECO 2)
     - ``568bf670...`` / ``2f73ea40...``
     - the working build of r14 and r15 at ca38f31

The start checks of both ECO 2 stages passed on the recorded hashes. ECO 2's final netlists, SPEFs, chain reports,
zfeq_core LEF and Liberty are byte-equal to those of the working build.

::

    eco2: ECO 1's scan enable tree, 2663 cells (1774 buffers, 889 inverters) in 22 levels, 15163 scan enable pins
    eco2: scan enable tree built again, 2168 buffers in 5 levels
    eco2: eco2_2_global_route global route, 0 tracks of overflow on 0 gcells
    eco2: 0 router markers, 0 on signal nets
    eco: 99 cells added, 34 removed without load
    eco: scan_enable_0_15_net on u_core/scan_en lost its wires: 1
    eco: eco2_2_global_route global route, 0 tracks of overflow on 0 gcells
    eco: 0 router markers, 0 on signal nets

What went wrong
===============

The Makefile of ca38f31 ran the sign-off of the three releases side by side, each a zfeq_core run followed by its
top's. A CI run (``.ci/run`` on 70b9ecd, with its six bench, coverage and mutants runs) ran beside it from 12:23 to
13:01. A zfeq_core run of the sign-off command holds up to 13 GB, and the machine has 47 GB: the kernel killed the
zfeq_core_eco1 run at about 12:58, then the zfeq_core and zfeq_core_eco2 runs, and later five DRC processes of the
three top runs, whose LVS items could then not see a clean zfeq_core (``inside/zfeq_core: nothing shows that this
macro is clean``). A first run of zfeq_core_eco2 alone beside those top runs was killed too, after five minutes. The
release run was stopped at 14:33, and none of its sign-off results is used. Releases 1.1 and 1.2 keep the verdicts of
r13, whose layouts are the same; they were not signed off again.

The own checks of the release run had passed release 1.1's floorplan, reset, scan-shift and power-up checks, each bad
case failing as it must, when the run was stopped; ECO 1's and ECO 2's checks had not started there.

Release 1.3's sign-off
======================

``signoff run signoff/zfeq_core_eco2.toml -j 10 --record`` alone on the run's build folder took 3,617 s, and then
``signoff run signoff/zfeq_eco2.toml -j 12 --record`` 614 s. Their figures are in runs/signoff.csv:

::

    SIGNOFF PASS zfeq_core_eco2: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF OPEN zfeq_eco2 (not signed off): 31 passed; open: mutants, electrical; not applicable: record

.. list-table::
   :header-rows: 1

   * - Figure
     - zfeq_core_eco1 (r13)
     - zfeq_core_eco2
     - zfeq_eco1 (r13)
     - zfeq_eco2
   * - setup, func slow
     - +0.515 ns
     - +0.505 ns
     - +0.964 ns
     - +0.964 ns
   * - setup, scan_shift slow
     - +1.141 ns
     - +1.133 ns
     - +3.016 ns
     - +2.902 ns
   * - hold, fast
     - +0.130 ns
     - +0.129 ns
     - +0.108 ns
     - +0.107 ns
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - power, IR drop
     - 59.98 mW, 0.229%
     - 60.04 mW, 0.229%
     - 61.08 mW, 0.088%
     - 61.13 mW, 0.088%
   * - coverage, lines / branches
     - 98.5% / 97.3%
     - 98.5% / 97.3%
     - 98.7% / 97.7%
     - 98.7% / 97.7%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
     - 24 of 30 / 17 of 20
     - 23 of 30 / 17 of 20
   * - ECO size, sign-off's count
     - 528 added, 299 removed, 1,170 nets
     - 2,168 added (goal 2,420), 2,663 removed, 0 moved or resized, 5,303 nets (goal 5,830)
     - kept top
     - 106 added (goal 116), 34 removed, 0 moved or resized, 230 nets (goal 275)

zfeq_core_eco2's bench item ran the ECO 2 bench's twelve runs, with the supply-loss cases in the power run, on the
patched RTL, and its gatesim item on the netlists; its faults item saw the bench fail on each of the five faults
(ECO 1's two, release 1.2's controller, REQUEST kept after a loss, SUPPLY_LOST never set). The mutants of its draw
are ECO 1's (the draw lies in zfeq_core).


Own checks on release 1.3's layouts
===================================

The release run did not reach them, so they ran in the working build, whose ECO 2 layouts equal r16's byte for byte
(DEFs, final netlists, SPEFs, chain reports, zfeq_core's LEF and Liberty): ``make eco2-checks THREADS=5`` for the
power-up checks, with the layout checks and ECO 2's own checks in parallel runs of make with their own output folders.
Every check passed and every bad case failed as it must:

- power-up, seeds 1 to 3: 2 slots of 22 symbols bit-exact with a power-down between, no output or always-on flop
  unknown; routed delays at slow and fast; six bad cases fail.
- supply loss (``check-power-up-loss``), seeds 1 to 3: ``pwr_ack`` falls 37,820, 38,567 and 44,059 cycles into a slot,
  the domain goes unknown only after the time the switch must hold VDD_EQ, no output or always-on flop goes unknown,
  and the next power-up's slot is bit-exact; on release 1.2's top the same case fails (``sym_valid`` unknown).
- domain layout: 148 of 148 crossings clamped, every cell of both levels on its rails; its eleven bad layouts fail.
- scan: ``check-scan-shift`` on ECO 2's final zfeq_core netlist (8 chains, 5,296 shifts) and ``check-scan-top``:
  14,074 of 14,074 zfeq_core scan flops and 379 of 379 strip flops take ``scan_en`` through buffers alone (2,168
  buffers, at most 5 on the way, no inverter), all ten chains shift (5,392 steps); the seven bad netlists fail.
- flat timing across both levels: setup +0.595 ns, hold +0.056 ns (func, slow and fast); clock figures: skew 0.291 ns
  at slow; west ports: 74 checked, 0 faults; each with its bad cases.
- ``measure-scan-enable``: last arrival 4.321 ns at slow (1.924 ns fast), first 1.019 ns (0.419 ns), hold slack
  -1.315 ns at the strip's ``u_symbol_port.sym_data[7]`` (-0.606 ns fast), from which doc/integration.rst, section
  Test, gives the tester's rule.
- ECO 2's checks: LEF (only scan_en's antenna statements changed; five bad cases), the except lists of both [frozen]
  tables (2,663 and 34 cells, with bad cases), the netlist proof (14,074 registers equal to ECO 1's synthesis in
  function mode; an inverted tree buffer fails), and ``check-eco2-bench-faults`` (each of nine faults and release
  1.2's RTL fail both power runs).
- ``check-proofs-eco2`` (eleven proofs with their bad cases) passed in the CI run on 70b9ecd (836 s), whose inputs to
  it are those of ca38f31.


Not run
=======

- Releases 1.1 and 1.2 were not signed off again (r13 stands, on the same layouts), and ECO 1's own checks did not
  run.
- ``make signoff`` with the two lines of 69d4b0d has not run end to end.

zfeq_eco2 is OPEN on release 1.1's two rows alone: its mutants (23 of 30 in ECO 2's draw, survivors 0, 6, 8, 10, 12,
13 and 19; 23 of 27 with 0, 10 and 19 proved equivalent on ECO 2's copy) and the 'tool:' port-buffer row. Its frozen
item ran on release 1.1's top as start and passed with the 34 removed cells as exceptions, and its goals passed.

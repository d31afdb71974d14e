================================================
r18: release run of 1.1, 1.2 and 1.3, end to end
================================================

A clean worktree of commit b6d347d with an empty build/ ran ``make signoff THREADS=14 SIGNOFF_ARGS=--record``, with
nothing else on the machine, from 17:32. It built the three releases, ran the sign-off of the six configurations one
after the other at 6 threads (release 1.3 first, each top after its zfeq_core) and every own check beside them at 5
threads. It took 4 h 8 min (14,852 s, to 21:40) and ended with make's error from check-scan-top's trace on the
final netlists of releases 1.1 and 1.2 alone (the listed miss scan-enable-final), as r11 and r13 did; every sign-off
verdict is as the Status of the README lists, and every own check on release 1.3's layouts passed.

The machine's memory in use, read once a minute, peaked at 33.5 GB of 47 (at 18:20, in zfeq_core_eco2's run).

Layouts and views
=================

Every layout and view of the three releases was built in 17 minutes (17:32 to 17:49). The DEF hashes, header lines
aside, are those recorded:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF hash
     - As
   * - release 1.1, zfeq_core / zfeq
     - ``727bdde0...`` / ``028178d7...``
     - r08, r11, r13, r16
   * - release 1.2, zfeq_core (ECO 1)
     - ``567d5a0e...``
     - r09, r11, r13, r16
   * - release 1.3, zfeq_core / zfeq (ECO 2)
     - ``568bf670...`` / ``2f73ea40...``
     - r16

The start checks of ECO 1's and ECO 2's stages passed on the recorded hashes.

Sign-off
========

::

    SIGNOFF PASS zfeq_core_eco2: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF OPEN zfeq_eco2 (not signed off): 31 passed; open: mutants, electrical; not applicable: record
    SIGNOFF PASS zfeq_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN zfeq (not signed off): 29 passed; open: mutants, electrical; not applicable: frozen, faults, record
    SIGNOFF PASS zfeq_core_eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF OPEN zfeq_eco1 (not signed off): 28 passed; open: mutants, frozen, electrical, goals; not applicable:
          faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - zfeq_core (1.1)
     - zfeq_core_eco1 (1.2)
     - zfeq_core_eco2 (1.3)
     - zfeq (1.1)
     - zfeq_eco1 (1.2)
     - zfeq_eco2 (1.3)
   * - setup, func slow
     - +0.603 ns
     - +0.515 ns
     - +0.505 ns
     - +0.946 ns
     - +0.964 ns
     - +0.964 ns
   * - setup, scan_shift slow
     - +1.157 ns
     - +1.141 ns
     - +1.133 ns
     - +3.031 ns
     - +3.016 ns
     - +2.902 ns
   * - hold, fast
     - +0.130 ns
     - +0.130 ns
     - +0.129 ns
     - +0.108 ns
     - +0.108 ns
     - +0.107 ns
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - power, IR drop
     - 59.95 mW, 0.229%
     - 59.98 mW, 0.229%
     - 60.04 mW, 0.229%
     - 61.04 mW, 0.088%
     - 61.08 mW, 0.088%
     - 61.13 mW, 0.088%
   * - coverage, lines / branches
     - 98.3% / 97.1%
     - 98.5% / 97.3%
     - 98.5% / 97.3%
     - 98.5% / 97.5%
     - 98.7% / 97.7%
     - 98.7% / 97.7%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
     - 23 of 30 / 17 of 20
     - 24 of 30 / 17 of 20
     - 23 of 30 / 17 of 20
   * - ECO size, sign-off count
     - release
     - 528 added, 299 removed, 0 moved, 0 resized, 1,170 nets
     - 2,168 added, 2,663 removed, 0 moved, 0 resized, 5,303 nets
     - release
     - top kept (frozen item 'tool:')
     - 106 added, 34 removed, 0 moved, 0 resized, 230 nets

Every figure that ``--record`` wrote came out equal to those of runs/signoff.csv (r13 for releases 1.1 and 1.2,
r16 for release 1.3): the run's copy of the file is unchanged.

The sign-off's open items are each a row of signoff/pending, with the figures above:

- zfeq, zfeq_eco1 and zfeq_eco2, mutants: 23, 24 and 23 of 30 caught in their draws, 85% needed; with the survivors
  proved equivalent set aside, 23 of 27, 24 of 28 and 23 of 27.
- zfeq, zfeq_eco1 and zfeq_eco2, electrical port_buffers ('tool:'). Run again here with signoff 1.6d, as the
  machine's notes ask of every 'tool:' row: the item still reads the 74 west ports as meeting logic.
- zfeq_eco1, frozen and its two goals ('tool:'). Run again here: the item still stops with "frozen.start is the final
  layout itself", since release 1.2's top is release 1.1's.

zfeq_eco2's frozen item ran on release 1.1's top as its start and passed with the 34 removed cells as exceptions, and
its goals passed (106 cells added, goal 116; 230 nets rerouted, goal 275); zfeq_core_eco2's passed with 2,663 removed
cells (2,168 added, goal 2,420; 5,303 nets, goal 5,830).

Own checks
==========

Every own check ran beside the sign-off, and every bad case failed as it must (69 at release 1.1, 45 at ECO 1, 57
at ECO 2). The only check that fails is check-scan-top's trace on the final netlists of releases 1.1 and 1.2, the
listed miss scan-enable-final: none of zfeq_core's scan flops there takes ``scan_en`` through buffers alone (it meets
the clock tree stage's ``sg13g2_inv_1 rebuffer*`` cells), while all ten chains shift (5,392 steps).

Release 1.1 (``make own-checks``, 17:49 to 18:54): floorplan (13 checks), reset and gate-level reset, scan shift of
zfeq_core's eight chains (5,296 shifts), both equivalence proofs of zfeq_core (placed and final), west ports (74
checked, 0 faults), domain layout (rails of both levels, 148 clamps, overlap), scan shift of all ten chains, flat timing
(setup +0.599 ns, hold +0.061 ns), clock figures (skew 0.281 ns at slow, flops of both levels), power-up seeds 1 to 3
and routed delays at slow and fast, the eleven proofs, the engine-cycle expectation, the bench's bound checks and bad
benches, and ``measure-scan-enable`` (last arrival 10.892 ns at slow, 4.478 ns fast; hold slack -1.310 ns at the
strip).

ECO 1 (``make eco-checks``, 18:54 to 20:30): the netlist and register checks, the LEF checks, the kept top
(``afa0b303...`` for the moved component's bad case), the except list, power-up seeds 1 to 3 and routed delays, domain
layout, scan shift of all ten chains, flat timing (setup +0.599 ns, hold +0.058 ns), clock figures (skew 0.293 ns),
west ports (74, 0 faults), ``measure-scan-enable`` (10.839 ns at slow, 4.459 ns fast) and the proofs on ECO 1's copy.

ECO 2 (``make eco2-checks``, 20:30 to 21:40): power-up seeds 1 to 3 (2 slots of 22 symbols bit-exact with a power-down
between, no output or always-on flop unknown) and routed delays at slow and fast; the supply loss
(``check-power-up-loss``, seeds 1 to 3, ``pwr_ack`` falling 37,820, 38,567 and 44,059 cycles into a slot, the next
power-up's slot bit-exact), whose release 1.2 case fails; domain layout (148 clamps, rails of both levels); scan shift
of zfeq_core's eight chains on ECO 2's final netlist (5,296 shifts) and check-scan-top on the final netlists, its trace
passing and all ten chains shifting (5,392 steps); flat timing (setup +0.595 ns, hold +0.056 ns); clock figures (skew
0.291 ns at slow); west ports (74, 0 faults); ``measure-scan-enable`` (last arrival 4.321 ns at slow and 1.924 ns fast,
first 1.019 ns and 0.419 ns, hold slack -1.315 ns at the strip's ``u_symbol_port.sym_data[7]``, -0.606 ns fast),
as r16 gave and doc/integration.rst, section Test, uses; the LEF check (only scan_en's antenna statements changed); the
except lists of both [frozen] tables; the netlist proof (14,074 registers against ECO 1's synthesis); the proofs on
ECO 2's copy (``check-proofs-eco2``); and ``check-eco2-bench-faults`` (each fault and release 1.2's RTL fail both power
runs).

Time
====

Layouts and views 17 minutes. Sign-off, one configuration after the other at 6 threads:

.. list-table::
   :header-rows: 1

   * - Configuration
     - From
     - To
     - Seconds
   * - zfeq_core_eco2
     - 17:49
     - 18:52
     - 3,781
   * - zfeq_eco2
     - 18:52
     - 19:09
     - 1,002
   * - zfeq_core
     - 19:09
     - 20:03
     - 3,240
   * - zfeq
     - 20:03
     - 20:16
     - 735
   * - zfeq_core_eco1
     - 20:16
     - 21:15
     - 3,581
   * - zfeq_eco1
     - 21:16
     - 21:28
     - 755

The own checks ran beside them: release 1.1's from 17:49 to 18:54, ECO 1's to 20:30, ECO 2's from 20:30 to 21:40.

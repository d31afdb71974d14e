=====================================================
r14: ECO 2's stage in zfeq_core, the scan enable tree
=====================================================

ECO 2 rebuilds zfeq_core's scan enable tree on ECO 1's routed database (eco/eco2/README.rst), which r12 had tried
inside ECO 1's stage and dropped because the LEF had to stay release 1.1's. ECO 2 hands off a new LEF, so the same
tree now goes in, and the scan_en pin's antenna figures are the only change allowed in the LEF outside OBS. These runs
built the stage, read its layout, traced the fanout violations that r12's repair counted in the tree, and checked the
result against ECO 1. The figures below are from the first version of the stage, whose port drove the tree's top
buffers directly, and section Buffer at the pin gives what changed with the buffer added after the top's sign-off
item showed the pin's load.

Set-up
======

The working tree after 57e9b2a, where the estimate was committed before the first run (zfeq_core section of
eco/eco2/estimate.txt). build/ held ECO 1's zfeq_core of the release run r13, whose final DEF had the recorded hash
``567d5a0e...``, and the stage's start check passed on it. ``make eco2-core THREADS=8`` ran the stage at its pinned
8 threads, the frozen final stage and the three Liberty sessions in 50 s, and the LEF comparison and cover run in
7.3 minutes. Three later runs, after changes to the stage's records and messages, gave the same final DEF hash
(``5314d047...``) and a byte-equal routed database.

The first ``make`` also started ECO 1's eco/cones.py again, since the working tree held the change to that script
that the top's stage needed (r15), and it was stopped after 8 s. It had rewritten only the work file
build/eco1/zfeq_core/cones/old.blif, not the patch. Every later run was given ``-o`` for ECO 1's routed database, GDS,
patch, slow Liberty and LEF report, so that make remade nothing of ECO 1 or release 1.1. In the release run r16, which
starts from an empty build folder, the extended script writes ECO 1's patch as before.

Fanout violations in the tree
=============================

r12 found that ``repair_design`` counted 430 fanout violations on the routed layout with the new tree (RSZ-0035),
although the timing report listed none in the tree. Probes on this run's database after global routing (every net of
the new tree has at most 8 loads: 2,164 nets have 8, four have 3 to 6) showed that no signal net has more than 8 input
pins and that ``report_check_types -max_fanout -violators`` lists no violation. The kit's Liberty has
``default_max_fanout : 8`` and ``default_fanout_load : 1``, with no pin of its own limit or load. With the tree's cells
and nets freed and everything else kept, as in r12's first trial, the count followed the repair's options alone:

::

    repair_design options                               RSZ-0035 fanout   buffers inserted
    (none)                                                            0   6 in 6 nets
    -cap_margin 10                                                    0   10 in 10 nets
    -slew_margin 35                                                  33   8 in 8 nets
    -max_wire_length 600                                              0   413 in 382 nets (25 long wires)
    -slew_margin 35 -max_wire_length 1500                           220   225 in 212 nets
    -slew_margin 35 -max_wire_length 600 (the stage's)              393   413 in 383 nets
    -slew_margin 35 -max_wire_length 300                            505   590 in 478 nets

So the count is not the Liberty limit. The nets are rebuffered because of the wire length bound: at the stage's options
it took the port's net, every net of the second level (237 nets driven by ``sg13g2_buf_4``, spread over 180 um at the
median by their cells' origins), 32 of the 34 nets driven by ``buf_8`` and 106 of the 1,896 first-level nets, the more
spread ones (128 um at the median, against 58 um for the level). With ``-slew_margin`` given as well, the repair books
each net that it rebuffers as a fanout violation, while the timer, which checks the Liberty limit, has nothing to
report. r12's 430 are these 393 and the 37 that ECO 1's stage counts on its open cone nets in the same call.
The tree is kept from every repair for that reason.

Layout
======

::

    eco2: ECO 1's scan enable tree, 2663 cells (1774 buffers, 889 inverters) in 22 levels, 15163 scan enable pins
    eco2: scan enable tree built again, 2167 buffers in 4 levels
    eco2: legalization moved 2160 new buffers, 79 of them more than 10 um, at most 83.2 um
    eco2: eco2_1_global_route global route, 0 tracks of overflow on 0 gcells
    eco2: eco2_2_global_route, wns 0.556 ns, tns 0.000 ns, hold 0.134 ns
    eco2: 0 router markers, 0 on signal nets

The new tree has 1,896 ``sg13g2_buf_2``, 237 ``buf_4`` and 34 ``buf_8``, and ``scan_en`` drives four ``buf_8``. The
repairs changed nothing, since everything was kept. The antenna check found no violation on the global routes. The
detailed route found 7 antenna violations itself and mended them with 8 jumpers, and the check after it found none,
so no diode was added.

Counts of eco/layout_changes.py from ECO 1's final DEF (``reports/eco_counts.txt``), beside the estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - r14
   * - logic cells added / removed
     - 2,200 / 2,663
     - 2,167 / 2,663
   * - cells resized, moved
     - 0
     - 0
   * - fill cells changed
     - 3,000
     - 10,420 added, 9,930 removed, 2,356 resized
   * - nets
     - 5,300 by the sign-off's count
     - 471 rerouted, 2,167 new, 2,663 removed (5,301)
   * - latest scan enable arrival, slow
     - 6.5 ns at most
     - 6.230 ns
   * - setup and hold
     - no change beyond 20 ps
     - 10 ps less setup at one endpoint, see below

LEF
===

``eco/eco2/lef_change.py`` passed: outside OBS the 4,371 lines besides scan_en's antenna statements are ECO 1's, and
those statements are the ones in eco/eco2/lef_change.txt, which were copied from this run's LEF (gate area 0.4836 to
2.9016 um2, Metal5 partial area 60.368 to 517.052 um2; r12 had 518.975). ``lef_cover.py`` found 2,679 added shapes
outside ECO 1's OBS, of which 248 can be reached by the top's router (r12: 251), none above Metal5:

::

    Metal2 27, Metal3 59, Metal4 37, Metal5 11, Via1 10, Via2 37, Via3 45, Via4 22 reachable
    reachable shapes within x 48.335 to 3057.265 um, y 9.515 to 1514.245 um

Their boxes are in build/eco2/zfeq_core/lef_reach.json. ``make check-eco2-lef-bad`` failed each bad case for its own
reason: test_mode's gate area doubled, scan_en's gate area back at ECO 1's, a moved sym_valid pin shape, a cover run
cut short and one with a TopMetal1 shape.

Checks
======

Timing on the final databases, one corner a session in the place-and-route tool, with the final SPEF and its
capacitance unit scaled as the sign-off does (1.12 at slow, 0.88 at fast), 5% derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - setup, func slow
     - +0.463 ns
     - +0.453 ns
   * - hold, func slow / fast
     - +0.342 / +0.128 ns
     - +0.344 / +0.129 ns
   * - setup, scan_shift slow
     - +2.418 ns
     - +2.418 ns
   * - latest scan enable arrival, slow / fast (``make measure-scan-enable``)
     - 10.839 / 4.459 ns
     - 6.230 / 2.576 ns
   * - scan check's trace (``make check-scan-top``)
     - fails, 889 inverters
     - passes

The scan enable arrivals come from ``make measure-scan-enable`` with ECO 2's final netlist and SPEF in release 1.1's
top. The worst setup path (into ``u_response_builder.accumulator_q[16]``) is the same in both layouts, with the same
cells, and each of its stages is up to 3 ps slower in ECO 2, which points at changed wiring near its nets. The
session's scan_shift hold reads -0.400 ns at slow in both layouts, at the data inputs of ``u_fin1``'s memory, where the
sign-off reads +0.344 ns on ECO 2 (below). The difference between the two was not traced; it is the same for ECO 1 and
ECO 2.

``make eco2-core-checks``:

::

    zfeq_core: 14074 of 14074 scan flops take scan_en through buffers alone
    zfeq_core: below scan_en, 2167 buffers and 0 inverters, at most 4 of them on the way to a scan flop
    scan chains: PASS
    scan_top_tb seed 1: scan_top_tb PASS: 10 chains, 5392 steps at 50 ns, pwr_req high throughout (2 s)
    slow latest_ns 6.230 u_core/u_back_substitution.capture[91]$_DFF_P_/SCE
    fast latest_ns 2.576 u_core/u_sample_ring.capture_q[2][25]$_DFF_P_/SCE

The stage's own guards were seen to fail: with a hash file holding release 1.1's hash it stopped at the start check,
and on a copy of ECO 1's database with an antenna diode added on ``scan_en`` it stopped at the walk of the old tree
(``bad_tree_diode/A (sg13g2_antennanp) on the scan enable net scan_en``).

``make check-eco2-netlist`` proved every one of the 14,074 registers of the final netlist equal to ECO 1's synthesis
in function mode (28,148 points, 43 s), so the tree is the only change there.

A trial copy of zfeq_core_eco1's sign-off configuration pointed at this layout (build/eco2/trial/zfeq_core_eco2.toml:
ECO 2's files, ECO 1's final DEF as the [frozen] start, the except list of 2,663 cells that ``make eco2-core-except``
wrote, and the estimate's goals of 2,420 cells and 5,830 nets). Runs of ``signoff run ... --only`` on it, each with
its own ``--out`` under build/eco2/trial:

::

    PASS  placement    3 of 3 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 64 s
    PASS  routing      6 of 6 items passed, 264 s
    PASS  frozen       6 of 6 items passed, 123 s
            note: placement: frozen.except allows 2663 changes
    ERROR goals        2 of 5 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 144 s
    PASS  slack        39 of 39 items passed, 144 s

The two ECO goals passed (cells_added 2,167, nets_rerouted 5,301); the other three need figures of items that were not
run. The electrical item reads no fanout over 8 in any mode or corner.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ECO 1 (r11)
     - ECO 2 (trial)
   * - setup, func slow
     - +0.515 ns
     - +0.505 ns
   * - setup, scan_shift slow
     - +1.141 ns
     - +1.133 ns
   * - hold, fast
     - +0.130 ns
     - +0.129 ns
   * - cells added / removed, nets rerouted
     - 528 / 299, 1,170
     - 2,167 / 2,663, 5,301

Buffer at the pin
=================

The procedure of the placement stage leaves the port driving the tree's four top buffers (``sg13g2_buf_8``) across
the block. The abstract then gave the pin 0.445 pF in zfeq_core's Liberty, against 0.041 pF in ECO 1, and the top's
sign-off electrical item, run on the top of r15 with these views, found the top's ``scan_enable_0_15``
(``sg13g2_buf_1``) driving it at 3.05 ns of slew, over the pin's limit of 2.09 ns. The placement stage of release 1.1
built the same tree, and its clock tree stage's setup repair then rebuffered it from the pin down (finding 19). The
stage now puts an ``sg13g2_buf_8`` at the pin ahead of the tree, as every other switching port of zfeq_core has its
own buffer:

::

    eco2: scan enable tree built again, 2168 buffers in 5 levels
    eco2: legalization moved 2161 new buffers, 80 of them more than 10 um, at most 83.2 um
    eco2: eco2_2_global_route global route, 0 tracks of overflow on 0 gcells
    eco2: 0 router markers, 0 on signal nets

.. list-table::
   :header-rows: 1

   * - scan_en pin
     - ECO 1
     - ECO 2 without the buffer
     - ECO 2
   * - Liberty capacitance, slow
     - 0.041 pF
     - 0.445 pF
     - 0.013 pF
   * - ANTENNAGATEAREA
     - 0.4836 um2
     - 2.9016 um2
     - 0.7254 um2
   * - ANTENNAPARTIALMETALAREA
     - 60.4 um2 on Metal5 and 0.2 below
     - 517.1 um2 on Metal5 and 2.2 below
     - 4.3 um2 on Metal3
   * - logic cells added, removed
     - 
     - 2,167, 2,663
     - 2,168, 2,663

eco/eco2/lef_change.txt holds the new statements, the LEF check passes on them and 245 added shapes can be reached
from the top (none above Metal5), and the top's electrical item then failed only on the 74 west ports of its 'tool:'
row. The sign-off's figures of this layout are those of the release run r16.

Not checked here
================

- The whole sign-off of ECO 2's zfeq_core, the bench on its netlists, DRC and LVS: the release run r16.
- Why the place-and-route session's scan_shift hold differs from the sign-off's at the memory inputs.

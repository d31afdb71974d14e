=======================================================================
r12: the scan enable tree built again in ECO 1's stage (trial, dropped)
=======================================================================

Release 1.2 fails one own check on its ECO layout: the trace of ``make check-scan-top``, since zfeq_core's scan enable
tree is the one that release 1.1's clock tree stage rebuffered with inverter pairs (design review, finding 19). This
trial asked whether ECO 1's stage could build the tree again on the routed database. It could, and the trace then
passes, but zfeq_core's LEF would no longer be release 1.1's, which ECO 1 must keep, so the change was not carried
into the release. Release 1.2's layouts stay those of r11.

Set-up
======

A worktree of bd76fa6 with build/ a copy of r11's build folder, so that release 1.1's databases were r11's (the ECO's
start check passed on hash ``727bdde0...``). eco/core.tcl was changed in the worktree only: after the new flops'
clock, reset and scan enable connections, it walked from ``scan_en`` through every buffer and inverter below it, ran the
placement stage's ``build_scan_enable_tree`` (flow/common.tcl) on the port's net, and renamed the new buffers and
their nets ``eco1_scan_enable_*``, since the procedure reuses the release's names. Legalization, the incremental
routes, fill and the final stage were ECO 1's. ``make eco-core`` ran at its pinned 8 threads. The estimate was
committed before the first run (fabe298, third section of eco/estimate.txt).

Trials
======

1. With ``repair_design -case_ports`` after the first global route, as the placement stage does: the repair counted
   430 fanout violations (the timing report of the same database lists 23, none in the tree), inserted 471
   buffers in 426 nets and resized 393 cells. The tree became 2,579 buffers, 775 of them sg13g2_buf_1, up to 13 on
   the way to a scan flop.
2. The same without ``-case_ports``: the same counts, so the flag is not what opened the tree to the repair.
3. The tree kept from every repair (``setDoNotTouch`` on its buffers, ``keep_scan_enable_tree`` on its nets, both
   released after hold repair). The rest below is this trial's.

Layout
======

- Tree: 2,663 cells of the release removed (1,774 buffers, 889 inverters); 2,167 buffers added (1,896 sg13g2_buf_2,
  237 buf_4, 34 buf_8), every one of the 15,163 scan enable pins four buffers from the port, as estimated.
- Legalization moved 16 new cells over 12 rows, at most 83.2 um (eco1_scan_enable_0_43), for want of a nearer site.
- Global route: 0 overflow in both rounds. At the second round setup +0.557 ns and hold +0.135 ns, against +0.559 ns
  and +0.134 ns in r11's stage; the cones' repair added 59 buffers, as in r11. Detailed route: 0 markers.
- Counts of eco/layout_changes.py: 2,694 cells added, 2,962 removed, 0 moved, 0 resized; 798 nets of both DEFs
  rerouted. The estimate had 2,695 added (528 + 2,167), 2,962 removed, and 4,500 nets rerouted by the sign-off's
  count, which read 6,454.

Checks
======

``signoff run signoff/zfeq_core_eco1.toml --only frozen,goals,slack,electrical,placement,routing,antenna`` with the
except list written by eco/frozen_except.py for the 2,962 removed cells:

::

    PASS  placement    3 of 3 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 72 s
    PASS  electrical   19 of 19 items passed, 150 s
    PASS  slack        39 of 39 items passed, 151 s
    PASS  frozen       6 of 6 items passed, 157 s
    PASS  routing      6 of 6 items passed, 339 s
    FAIL  goals        1 of 5 items passed, 0 s
            fail cells_added: 2694 (at most 580)
            fail nets_rerouted: 6454 (at most 1290)

Setup +0.502 ns (func, slow), +1.129 ns (scan_shift, slow), hold +0.128 ns (fast). The goals were release 1.2's, left
as they are for a trial; the bench items were not run (the run was partial by intent).

``make check-scan-top`` and ``make measure-scan-enable`` on the trial's zfeq_core with release 1.1's top:

::

    zfeq: 377 of 377 scan flops take scan_en through buffers alone
    zfeq_core: 14074 of 14074 scan flops take scan_en through buffers alone
    zfeq_core: below scan_en, 2167 buffers and 0 inverters, at most 4 of them on the way to a scan flop
    scan_top_tb PASS: 10 chains, 5392 steps at 50 ns, pwr_req high throughout
    slow latest_ns 6.248    fast latest_ns 2.597    (r11, ECO 1: 10.839 and 4.459)

The LEF check of ``make eco-core`` failed in both of its parts (451 s):

- eco/lef_diff.py: the pin ``scan_en`` differs. Its ANTENNAPARTIALMETALAREA on Metal5 goes from 60.368 to 518.975 um2,
  its side area from 272.016 to 2,338.0875 um2, and its ANTENNAGATEAREA from 0.4836 to 2.9016 um2. In release 1.1 the
  pin drives two sg13g2_inv_1 near it (0.2418 um2 each); the new tree's four buf_8 of its top level lie across the
  block.
- eco/lef_cover.py: 251 added shapes outside release 1.1's OBS can be reached by the top's router (Via1 10, Metal2
  33, Via2 39, Metal3 61, Via3 45, Metal4 36, Via4 18, Metal5 9), spread over the block where the new tree's nets run.

Decision
========

ECO 1 keeps the top's routed database, which reads zfeq_core through release 1.1's LEF, so that LEF must stay true of
the ECO's layout. The reachable shapes could be kept inside the OBS by routing blockages on the LEF's free area (not
tried). The pin cannot: a tree of buffers alone from ``scan_en`` puts buffer inputs on the pin's net, and no set of
the kit's buffers has the gate area of the two inverters (buf_1 0.1807, buf_2 0.2132, buf_4 0.3146, buf_8 0.7254,
the delay cells 0.1092 um2), nor would its wire be the release's. So the check's trace and the kept LEF exclude each
other in ECO 1, and the tree stays release 1.1's in release 1.2. eco/core.tcl is unchanged; the row
scan-enable-final of signoff/pending and design review finding 19 say why. A revision that may change zfeq_core's LEF
and the top's database can take this stage's tree, which fixes the trace and cuts the latest scan enable arrival
from 10.8 ns to 6.2 ns at the slow corner.

What was kept from the trial: eco/frozen_except.py, which writes the except list of the [frozen] table from the
stage's report, and reproduces release 1.2's list of 299 cells unchanged from r11's report.

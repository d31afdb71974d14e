===============================================
r10: the scan enable tree in the final netlists
===============================================

ECO 1's run of ``make check-scan-top`` in r09 read zfeq_core's final netlist and failed its trace on inverter pairs
in the scan enable tree, while release 1.1's own run, on the placed netlists, passed. r10 finds where the pairs came
from, moves the check to the final netlists at both revisions, and measures the delay of ``scan_en``, which no mode of
the sign-off times.

What was run
============

All on the layouts of the release run r09 (a clean build of e65493d; runs/r09_release.rst), which r10 does not
rebuild: release 1.1's zfeq_core and zfeq, and ECO 1's zfeq_core. The checks ran from a clean worktree of 66c68a6,
with the layout folders given on make's command line (``CORE=``, ``TOP=``, and for ECO 1 the inputs that
``ECO_CHECK_INPUTS`` of the Makefile names)::

    make -k check-scan-top check-scan-top-bad measure-scan-enable measure-scan-enable-bad THREADS=4 \
      CORE=<r09>/zfeq_core TOP=<r09>/zfeq CHECKS=build/checks
    make -k check-scan-top check-scan-top-bad measure-scan-enable measure-scan-enable-bad THREADS=4 \
      CORE=<r09>/zfeq_core TOP=<r09>/zfeq CHECKS=build/eco1/checks \
      SCAN_TOP_CORE_NETLIST=<r09>/eco1/zfeq_core/6_final.v SCAN_TOP_CORE_CHAINS=<r09>/eco1/zfeq_core/scan_chains.txt \
      FLAT_CORE_NETLIST=<r09>/eco1/zfeq_core/6_final.v FLAT_CORE_SPEF=<r09>/eco1/zfeq_core/6_final.spef

Each took 65 s side by side. Both end with make's error for check-scan-top, as they must while the miss stands.

To find the stage, zfeq_core's netlists after the clock tree and after global routing were written from r09's
databases with laypnr (``read_db build/zfeq_core/4_cts.odb``, ``write_verilog``; the same for
5_1_global_route.odb; the flow keeps no netlist of those stages), and tests/checks/scan_top.py of 66c68a6 read each
beside the top's final netlist.

The tree, stage by stage (release 1.1's zfeq_core)
==================================================

The counts are the check's log lines ("below scan_en, N buffers and M inverters, at most D of them on the way to a
scan flop").

.. list-table::
   :header-rows: 1

   * - Netlist
     - Buffers
     - Inverters
     - Most on the way to a flop
     - Flops through buffers alone
   * - 3_place.v (placement)
     - 2,167 (sg13g2_buf_2, _4, _8)
     - 0
     - 5
     - 14,073 of 14,073
   * - after the clock tree stage (4_cts.odb)
     - 1,739
     - 889
     - 22
     - 0 of 14,073
   * - after global route and its repair (5_1_global_route.odb)
     - 1,774
     - 889
     - 22
     - 0 of 14,073
   * - 6_final.v, release 1.1
     - 1,774
     - 889
     - 22
     - 0 of 14,073
   * - 6_final.v, ECO 1
     - 1,774
     - 889
     - 22
     - 0 of 14,074
   * - the top's strip, 6_final.v (both)
     - 69
     - 0
     - 7
     - 377 of 377

Cause
=====

The placement stage builds the tree from buffers (``build_scan_enable_tree``, flow/common.tcl), and the route stage
keeps it from setup repair (``keep_scan_enable_tree`` around ``repair_timing -setup`` in flow/route.tcl). The clock
tree stage (flow/zfeq_core/cts.tcl) runs ``repair_timing -setup`` with ``scan_en`` free and without that guard, and
its rebuffering put the 889 inverters (``rebuffer19971`` onward) into the tree and took most buffers down to
sg13g2_buf_1. The pairs keep the polarity: every scan flop meets an even number of inverters.

Neither release can take the fix. Release 1.1's flow is frozen, and ECO 1 copies only the cones of its changed
registers. Building the tree again on the routed zfeq_core would remove the 2,663 cells of the tree, add about 2,167
buffers and move all 15,162 scan enable pins of zfeq_core to new nets: about five times ECO 1's 528 cells and 1,170
nets. For a later revision the clock tree stage keeps the tree from its setup repair, as the route stage does, or
builds it again after the repair. Design review, finding 19; signoff/pending, row scan-enable-final.

Check results
=============

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - ECO 1
   * - check-scan-top, trace
     - fail: 797 groups of zfeq_core's scan flops meet an inverter (0 of 14,073 through buffers alone); the strip's
       377 pass; chains 0 to 9 match their reports
     - fail: the same 797 groups (0 of 14,074)
   * - check-scan-top, shift of all ten chains
     - pass, 5,392 steps at 50 ns
     - pass, 5,392 steps
   * - check-scan-top-bad (cut, swap, cross, clock, clamp, clamp_scan_en, scan_en_inverters)
     - each fails as it must
     - each fails as it must
   * - measure-scan-enable-bad (no zfeq_core SPEF)
     - fails as it must
     - fails as it must

First lines of the trace's failures (release 1.1)::

    zfeq: 377 of 377 scan flops take scan_en through buffers alone
    zfeq: below scan_en, 69 buffers and 0 inverters, at most 7 of them on the way to a scan flop
    zfeq_core: 0 of 14073 scan flops take scan_en through buffers alone
    zfeq_core: below scan_en, 1774 buffers and 889 inverters, at most 22 of them on the way to a scan flop
    FAIL the scan enable of 32 scan flops in core, such as u_givens_control.theta_q[0][1]$_DFFE_PP_, does not come
    from scan_en through buffers alone: it meets sg13g2_inv_1 rebuffer19973 in core

Scan enable delay
=================

``make measure-scan-enable`` (flow/scan_enable_delay.tcl): both final netlists and SPEFs in the scan shift mode at
20 MHz, ``scan_en`` free and changing at a rising edge of ``clk`` or ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, slow
     - Release 1.1, fast
     - ECO 1, slow
     - ECO 1, fast
   * - scan enable pins
     - 15,539
     - 15,539
     - 15,540
     - 15,540
   * - latest arrival
     - 10.892 ns
     - 4.478 ns
     - 10.839 ns
     - 4.459 ns
   * - earliest arrival
     - 1.018 ns
     - 0.418 ns
     - 1.018 ns
     - 0.418 ns
   * - setup slack, 50 ns period
     - 40.627 ns
     - 46.107 ns
     - 40.684 ns
     - 46.128 ns
   * - hold slack, same edge
     - -1.310 ns (u_symbol_port.sym_data[7])
     - -0.607 ns (u_domain_stage.u_release_sync.stage1_q)
     - -1.310 ns
     - -0.607 ns

The latest pins are Givens-bank flops behind the 22-deep branch; the earliest and the hold ends are strip flops,
whose clock comes later than ``scan_en``. A change of ``scan_en`` at a shift clock's edge would therefore break hold
at the strip, so doc/integration.rst (section Test) asks the tester to change it at least 1.4 ns after a rising edge
and at least 11 ns before the next. Neither figure is a miss: no specification limit covers ``scan_en``'s timing.

Sign-off's 'tool:' rows, run again
==================================

With signoff 1.6d on r09's files, after the machine's notes asked for it:

- ``signoff run signoff/zfeq_eco1.toml --only frozen``: stops with "frozen.start is the final layout itself", as in
  r09. The top's DEF of ECO 1 is byte for byte release 1.1's. A copy of it with one comment line added, given as the
  final DEF in a scratch configuration, let the item run its seven keep items with 0 changes, so the refusal is a
  comparison of the files' content. The project keeps the true DEF and the row.
- ``signoff run signoff/zfeq_eco1.toml --only electrical``: every slew, capacitance and fanout item passes in every
  mode and corner; port_buffers still reads the 74 west ports as meeting logic, as in r09.

Not done
========

- The tree was not rebuilt (see Cause).
- check-scan-shift (zfeq_core's chains 0 to 7 alone) still reads the placed netlist, as a check of the placement
  stage; its scan enable trace therefore passes on both revisions.

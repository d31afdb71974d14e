====================================
r07: the scan enable tree of the top
====================================

In r06 the top scan check (``make check-scan-top``) failed although all ten chains shifted. Its trace refuses any
inverter between scan_en and a scan flop, and every scan flop of both levels met one::

    FAIL the scan enable of 33 scan flops in top, such as u_regs.cfg_codes_q[24]$_DFFE_PP0P_, does not come from
    scan_en through buffers alone: it meets sg13g2_inv_1 rebuffer14 in top

Cause
=====

r06 blamed setup repair at the later stages and marked the tree's nets dont_touch during it, which changed nothing.
Walking scan_en's fanout in the top's placed netlist (3_place.v) showed the pairs already there: the port buffer drove
``rebuffer1`` (an inverter), which drove four more inverters, and inverters and buffers went on mixed for five
levels. The placement stage buffers in three places (timing-driven global placement, repair_design and setup repair)
and the log does not say which made these cells; the tree was not rebuilt after any of them. zfeq_core's placement had
met the same thing long before and rebuilds its tree from buffers after global placement. The top did not.

Fix
===

The core's code is now one procedure, ``build_scan_enable_tree`` in flow/common.tcl. It removes the buffers and
inverters below a net, returns their loads to it, and builds a tree of buffers by region with at most eight loads a
net. The top calls it on the net below scan_en's port buffer, right after the port buffers go in. zfeq_core's layout
came out the same as before the move (equal 6_final.def), so the core's own tree is unchanged.

Results
=======

Built in a scratch folder from the flow of commit 71e2cc9 (``make gds-top abstract-top``), then checked with
``make check-scan-top check-scan-top-bad``. The release run r07 (runs/r07_release.rst) rebuilt it from a clean
checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - cells between scan_en's port buffer and the strip's flops
     - inverters and buffers (``rebuffer*``), in 3_place already
     - buffers only, 7 levels below the port buffer
   * - top scan check
     - fail (14,450 flops behind inverter pairs), shift passes
     - pass, shift of 10 chains passes (5,392 steps)
   * - bad cases (clock, clamp, clamp on scan_en, inverters on scan_en)
     - fail as they must
     - fail as they must

The dont_touch marking during setup repair (``keep_scan_enable_tree``) stays, since no run has shown that setup repair
leaves the tree alone without it.

==========================
r03: trial netlist, placed
==========================

The CI run of commit c183be5 from a clean checkout with an empty build folder (``.ci/run``, 8 threads, about 20
minutes): 13 checks passed, 0 failed. It is the reference run for the trial netlist.

Synthesis and placement of zfeq_core
====================================

::

    synthesis    cells 78,495, flops 14,073, clock gates 9 + 1,080 inferred
    outline      cells 1,333,054 um2 + memories 1,083,535 um2 at 52.0%: core 3,048.48 x 1,523.34 um,
                 die 3,058.08 x 1,530.90 um
    3_1_global_place: wns 0.238 ns, tns 0.000 ns
    3_place:          wns 0.480 ns, tns 0.000 ns   (58% utilization, 2,695,492 um2)
    congestion estimate: 251 gcells, 552 tracks over adjusted capacity
    scan: 8 chains of about 1,760 flops, scan_en tree of 2,167 buffers in 4 levels
    Metal5 tracks left for signals: 76.5%

The worst setup paths after detailed placement (reports/3_place_timing.txt):

::

    0.480  u_back_substitution.u_fin4.u_macro -> u_back_substitution.capture[4][5]        SRAM read to its capture flop
    0.482  u_givens_control.u_lane1.theta_q[13][10] -> u_givens_control.u_lane1.ur_q[14][19]   two CORDIC steps
    0.504  u_givens_control.u_lane0.phase_q[4][7] -> u_givens_control.u_lane0.a_q[5][19]
    0.506  u_sample_ring.u_ring0.u_macro -> u_sample_ring.capture_q[0][24]

The SRAM reads are the plan's binding path (5.3 to 5.4 ns clock-to-DOUT); the clock tree's planned 0.5 to 1.0 ns
lead of the SRAM clock pins is not built yet and will add to this margin.

Slack is at the slow corner with 5% derates, 0.22 ns uncertainty and ideal clocks, with scan flops and clock gates
in; the worst placed path is well inside the 5% bound (-0.36 ns). The placed, scan-stitched netlist is proved
equivalent to the RTL in functional mode (scan_en and test_mode held at 0). The floorplan check passed 13
of 13 and failed the committed bad layout. The early sign-off checks of zfeq_core (placed DEF) and zfeq (synthesized
netlist) ended SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing.

The picture of this placement (``make picture-core`` on c183be5, no longer kept in doc/images/) showed the rotation lanes as bands around win0 and win1 in the centre,
the back substitution east of them and the sample ring and response builder in the west. The congestion estimate
concentrates beside the west macro stack, as in r02; it is the first thing to read at global routing.

Bench and mutants
=================

::

    zfeq       bench 14 of 14 items (10 runs), bench_latency_cycles=46656 bench_givens_cycles=50128
               mutants all 23 of 30 (OPEN, listed), control 17 of 20
    zfeq_core  bench 13 of 13 items, mutants all 27 of 30 (90%), control 17 of 20 (85%)

The seven survivors of the top's draw and the reasons why no allowed input reaches them are in signoff/pending.

Not run
=======

Clock trees, routing, parasitics, hold, sign-off timing, power and IR drop, DRC and LVS: the flow ends at placement
in this run.

=======================================
r10: why ECO 1 lost 0.088 ns of setup
=======================================

In r09 zfeq_core's setup slack at the slow corner fell from +0.603 ns (release 1.1) to +0.515 ns (ECO 1). The sign-off
tables of r09 (build/signoff/zfeq_core*/timing/func/slow_1p08V_125C/sta.tsv) give the same path at both:
``u_response_builder.read_negative_q[2]`` to ``u_response_builder.accumulator_q[16]``, +0.609 ns in release 1.1 and
+0.515 ns in ECO 1. Release 1.1's worst path was another, at +0.603 ns.

What was run
============

One laypnr session per revision on r09's final zfeq_core netlist and SPEF, slow corner, the flow's func constraints
(``FLOW_CORNERS=slow FLOW_SDC=constraints/zfeq_core_func.sdc``), from the flow's settings of e65493d::

    source flow/zfeq_core/settings.tcl
    set ::timing_corners slow
    read_views
    read_verilog $::env(NETLIST)
    link_design zfeq_core
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_constraints
    read_spef $::env(SPEF)
    set_propagated_clock [all_clocks]
    report_checks -from {u_response_builder.read_negative_q[2]$_DFF_PP0_/CLK} \
      -to {u_response_builder.accumulator_q[16]$_DFFE_PP0P_/D} -fields {slew cap fanout} -digits 3
    report_checks -to {u_response_builder.read_negative_q[2]$_DFF_PP0_/D} -fields {slew cap fanout} -digits 3

It gives +0.695 ns and +0.604 ns for the path (the flow's constraints, not the sign-off's), a loss of 0.091 ns against
the sign-off's 0.094 ns.

Cause
=====

``read_negative_q[2]`` is one of the 58 registers that ECO 1 changed: the drop input's hold multiplexer
(``eco1_hold_8``, sg13g2_mux2_1) now takes the register's own output back to its D pin. Its Q pin went from 2 loads
and 12 fF to 3 loads and 25 fF, so:

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.1
     - ECO 1
     - Change
   * - launch clock at the flop
     - 2.349 ns
     - 2.359 ns
     - +0.010 ns
   * - clock to Q (sg13g2_sdfrbpq_1)
     - 0.381 ns
     - 0.445 ns
     - +0.064 ns
   * - next gate (_076692_, xnor2_1), slower input slew
     - 0.193 ns
     - 0.219 ns
     - +0.026 ns
   * - rest of the path, 34 cells, release 1.1's
     - 5.320 ns
     - 5.318 ns
     - -0.002 ns
   * - capture clock
     - 9.345 ns
     - 9.352 ns
     - +0.007 ns

The ECO stage repairs setup only where the change reaches and only where slack is negative; with +0.515 ns it had
nothing to repair. A larger flop or a buffer on the feedback would win the 0.064 ns back; it was not done, since the
path meets with margin and every cell outside the changed cones stays locked. The path into the register (through
the ECO's new gates, +3.108 ns) is not near the limit; one of its new cells, ``eco1_cell_32`` (sg13g2_nand3_1),
drives 73 fF with a 1.0 ns transition, under the 2.5 ns limit that the sign-off's electrical item passes.

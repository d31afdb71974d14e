===================================================
r06: clock tree of zfeq_core and the strip's balance
===================================================

The project's own limits are a ``clk`` skew of at most 0.35 ns over the flops of both levels and a memory clock lead
of 0.5 to 1.0 ns at the slow corner (doc/checks.rst, Clock figures). r05 missed both: ``make check-clock-figures``
read a skew of 0.702 ns and a lead of 0.484 ns at resp. Each layout below was built in a scratch folder from the
flow of the commit named (``make gds-core abstract-core gds-top abstract-top`` with CORE and TOP pointing there), and
its figures come from ``make check-flat-timing check-clock-figures`` on it. The release run (runs/index.rst)
rebuilds the kept layout from a clean checkout.

Cause
=====

Flat arrivals at the slow corner in r05 split cleanly: 13,846 of zfeq_core's 14,073 flops lay between 2.09 and 2.23 ns,
and the other 227, every one behind the response builder's clock gate, at 2.67 to 2.75 ns. Walking the tree back from
one of them showed where the time went::

    clkbuf_0__001823_                      sg13g2_buf_16  out 2.738
    clockgate$_1078                        sg13g2_slgcp_1 out 2.578
    clkbuf_leaf_0__000745_                 sg13g2_buf_8   out 2.351
    clkbuf_0__000745_                      sg13g2_buf_16  out 2.131
    u_response_builder.u_clock_gate.u_icg  sg13g2_slgcp_1 out 1.767   net fanout 3, span 497 x 4 um
    clkbuf_leaf_3_clk                      sg13g2_buf_16  out 1.211

The memory tree, built after the main tree, hangs each memory clock pin from the latest tap that reaches it in time,
and it had taken the response builder's clock-gate output itself as a tap for resp: 500 um of wire and a
``buf_16`` input on a size-1 gate's output. The gate's whole tree came 0.55 ns late. That one choice made the skew
miss, and it also hid resp's own problem: its 0.484 ns lead came from its capture flops being that late.

The strip's flops were balanced by the tree builder against zfeq_core's Liberty insertion, which is its latest
register, so they sat with the latest core flops rather than at the block's mean.

Fix
===

- Memory taps are buffer outputs only, never a clock gate's output (commit 30d50c8).
- zfeq_core's final report also gives its mean insertion counted from the input of its clock port's first cell,
  and the top's tree stage adds delay cells where strip branches leave the block's path until the strip is within
  0.05 ns of that mean (commit b993cc1).

Results
=======

.. list-table:: Slow corner, flat across both levels
   :header-rows: 1

   * - Figure
     - r05
     - r06 (flow of 565a1d2)
   * - zfeq_core flops
     - 2.218 to 2.874 ns
     - 2.221 to 2.458 ns (mean 2.305)
   * - strip clk flops
     - 2.875 to 2.920 ns
     - 2.416 to 2.436 ns
   * - clk skew, both levels
     - 0.702 ns
     - 0.237 ns (met)
   * - memory clock lead
     - 0.484 (resp) to 0.973 ns
     - 0.663 to 0.970 ns; resp 0.250 ns (missed)
   * - flat timing, every mode and corner
     - setup +0.472, hold +0.042 ns
     - passes (figures in the release record)

Resp's lead
===========

With its capture flops on time, resp shows what its pin really gets: its clock and the registers that capture its
read data hang from the same gate, whose 125 registers span the core's width, so the tree builder puts the gate in
their middle, some 650 um from resp. The pin then arrives 0.5 ns after the gate and the capture flops 0.77 ns after
it, a lead of about 0.25 ns. Three ways were tried, and each failed a limit:

.. list-table::
   :header-rows: 1

   * - Attempt
     - resp lead
     - skew (at the tree stage)
     - outcome
   * - a copy of the gate beside resp, fed from the main tree
     - 0.561 ns (flat)
     - 0.261 ns (flat)
     - refused: sign-off's rtl check leaves resp's clock pin without a partner, and the equivalence check stops on
       the copy (control hazard)
   * - the gate locked beside resp while the tree is built
     - 0.664 ns
     - 0.396 ns
     - the builder delays the whole tree to balance the far registers
   * - delay cells ahead of the capture flops
     - 0.553 ns
     - 0.378 ns
     - the capture flops become the core's latest registers

The lead stays open in signoff/pending under the project's own key. A fix needs the response builder's registers
kept near resp at placement (a region for the unit) or the gate split in the RTL, with the copy named there; both
change more than this round could judge.

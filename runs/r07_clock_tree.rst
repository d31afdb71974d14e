=============================
r07: resp's memory clock lead
=============================

After r06 every memory clock led its capture flops by 0.663 to 0.970 ns at the slow corner but resp, at 0.250 ns
against the plan's 0.5 to 1.0 ns (``make check-clock-figures``). resp's clock pin and the 48 flops that capture its
read data both hang from the response builder's clock gate.

Cause
=====

A trace of r06's tree (estimates at the tree stage, slow corner) shows where the time goes::

    u_response_builder.u_clock_gate.u_icg  sg13g2_slgcp_1  x  998.9 um  out 1.391
    clkbuf_0__000745_                      sg13g2_buf_16   x  994.1 um  out 1.604
    sram_clock_28                          sg13g2_buf_16   x  493.9 um  out 1.793
    sram_clock_29                          sg13g2_buf_16   x  358.1 um  out 1.900   -> resp A_CLK
    capture flops (read_data_q)            via two more levels           at 2.177

The gate stands in the middle of its unit's registers, which reach from the west edge to x = 2,900 um, some 650 um
from resp. The memory tree looks for the latest tap of the gate's tree that still reaches the pin 0.85 ns ahead of
the capture flops. None did: the target was 1.307 ns, earlier than the gate's own output. It then took the earliest
tap, the gated tree's root buffer, and put repeaters every 500 um along the stack, which cost another 0.3 ns.

Fix
===

Where every tap behind a clock gate comes too late, the memory's pin now hangs from a new buffer placed at the gate
and wired straight to the pin, with no repeaters. The gate's output still drives only short wires, which was the
reason in r06 for keeping gate outputs out of the taps.

Results
=======

Slow corner, flat across both levels (``make check-flat-timing check-clock-figures``). The scratch build used the flow
of commit 8aa6026; the release run r07 rebuilt it from a clean checkout (runs/r07_release.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - scratch build
   * - resp's clock pin
     - 1.898 ns (tree stage)
     - 1.712 ns (tree stage), 1.828 ns (flat)
   * - resp's lead over its 48 capture flops
     - 0.250 ns (flat)
     - 0.551 ns (flat; 0.522 to 0.611 over the flops)
   * - clk skew, flops of both levels
     - 0.237 ns
     - 0.239 ns
   * - other memories' leads
     - 0.663 to 0.970 ns
     - unchanged
   * - clock figures check
     - fail
     - pass

resp's lead now sits 0.05 ns inside the window. The typical and fast corners are printed by the check but not judged
(0.352 and 0.237 ns), as before.

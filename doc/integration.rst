=================
Integration notes
=================

zfeq is handed to the chip as one hard block per carrier. The block has its own supply domain for the datapath
(VDD_EQ) and an always-on strip on the chip's VDD; the chip owns TopMetal2 and the off-chip switch.

What the chip provides
======================

- ``clk`` at 138.24 MHz and ``reg_clk`` at 25 MHz, asynchronous to each other, both entering on the north edge above
  the strip. Scan shift runs both at 20 MHz with ``test_mode`` and ``scan_en`` high.
- VDD, VDD_EQ and VSS on its TopMetal2 straps, each rail fed into the block at five TopMetal1 taps: VDD_EQ and VSS
  along the die's east-west centre line, VDD along the strip. The block draws nothing on TopMetal2.
- The off-chip switch on VDD_EQ, driven by ``pwr_req`` and reporting through ``pwr_ack``. The switch must keep VDD_EQ
  up for at least 50 ns after ``pwr_req`` falls, because ``reg_rst_n`` drops ``pwr_req`` at once while the clamps
  close through two ``clk`` flops. ``clk`` must run during a power-down for the same reason.
- Software that starts a slot at chip 0 only while STATUS.READY is 1 (see :doc:`interface`).

Power-up sequence
=================

#. Release ``rst_n`` and ``reg_rst_n``; the controller is in OFF with the clamps closed.
#. Write CTRL, CODE_SEL and SCRAMBLE, then COMMIT. The commit waits until the datapath is on.
#. Write POWER.REQUEST = 1 and wait for POWER.STATE = ON (4).
#. Wait for STATUS.READY, then let the front end start a slot at data chip 0.

Power-down is POWER.REQUEST = 0; the symbol outputs are 0 from the first ``clk`` edge after the clamps close.

Views handed off
================

GDS, LEF, Liberty (slow, typical and fast corners, each written from its own session), the netlist, SPEF, the SDC by
mode (func, domain_off, scan_shift) and the power intent (``upf/zfeq.upf``). The Makefile builds them: ``make gds-top``
(``build/zfeq/6_final.gds``, ``6_final.v``, ``6_final.spef``) and ``make abstract-top`` (``build/zfeq/zfeq.lef`` and
``zfeq_slow.lib``, ``zfeq_typical.lib``, ``zfeq_fast.lib``). The LEF has VDD on the strip's TopMetal1 straps and VDD_EQ
and VSS on zfeq_core's TopMetal1 straps, where the chip's TopMetal2 straps land. The current state of each view is in
the README.

Open for the chip
=================

- Memory test: the 13 SRAMs are black boxes for scan, and no BIST is connected (the macros' BIST ports are tied
  off). Memory test is outside this block.
- The UPF is handed off as written and is not read by the block's sign-off.
- A supply failure (``pwr_ack`` falling while the domain is on) is not handled by the controller; the chip must power
  the block down by software.

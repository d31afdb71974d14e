==========
Own checks
==========

The sign-off command judges each level. These checks cover what it does not: scan chains, the power domain at gate
level and in the routed layout, timing flat across both levels, and the clock figures as we define them below. Each
has a make target and a bad-input target that passes only when the check fails on its bad input for the reason it
must. CI runs both, except where the table says otherwise. Figures are from run r05 (runs/r05_both_levels.rst).

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Reads
     - r05
   * - floorplan and scan settings
     - ``check-floorplan``
     - placed zfeq_core
     - pass
   * - four-state reset, RTL and gates
     - ``check-reset-x``, ``check-reset-x-gates``
     - RTL; synthesized top with placed zfeq_core
     - pass
   * - scan shift, chains 0-7
     - ``check-scan-shift``
     - placed zfeq_core
     - pass
   * - scan shift, all ten chains
     - ``check-scan-top``
     - placed (or routed) netlists of both levels
     - pass, 5,392 steps
   * - power-domain layout
     - ``check-domain-layout``
     - routed DEFs of both levels
     - pass, 148 of 148 crossings clamped
   * - power-up simulation
     - ``check-power-up``
     - routed netlists of both levels
     - pass, 22 of 22 symbols bit-exact
   * - west ports
     - ``check-west-ports``
     - routed DEFs of both levels
     - pass, 74 ports
   * - flat timing
     - ``check-flat-timing``
     - routed netlists and SPEFs of both levels
     - pass, setup +0.472 ns, hold +0.042 ns
   * - clock figures
     - ``check-clock-figures``
     - as flat timing, and both routed DEFs
     - fail (listed miss, outside the CI tally)

Scan shift through the whole top
================================

The check traces chains 0 to 7 from the top's scan ports through the clamps into zfeq_core, and chains 8 and 9 in the
strip, against the chain reports of both levels. It checks that chain 8 is on ``reg_clk``, the others on ``clk``, and
every scan enable on ``scan_en``. It then shifts all ten chains with random data, ``test_mode`` and ``scan_en`` high.
Every step pulses ``clk`` and then ``reg_clk``, so a flop on the wrong clock shortens its chain, and two hold phases
pulse one clock alone, so a whole chain on the wrong clock moves when it must hold. ``pwr_req`` must stay high
throughout. The bad target mutates the top netlist (cut, swap and cross in chains 8 and 9, a chain 9 flop on
``reg_clk``, a clamp enable without ``test_mode``). ``check-scan-top-small`` runs the same check on the hand-written
netlists and chain reports in tests/cases/scan_top.

Weaknesses: the trace does not follow the clamp enable (the shift and the domain check cover it), inverter pairs on the
scan enable tree are allowed, and flops without scan are counted but never fail.

Power-domain layout
===================

The check reads the routed DEFs of zfeq and zfeq_core with the kit's and zfeq_core's LEFs.

- Every net driven by a u_core output reaches only the A input of a clamp (the kit AND gate inside a zfeq_clamp), and
  antenna diodes, which are listed.
- Each clamp's enable computes ``open_q | test_mode`` from u_domain_stage's clamp-enable flop and the ``test_mode``
  port, and the scan outputs' clamps ``test_mode`` alone. The enable may pass only buffers, delay cells, inverters and
  2-input AND, OR, NAND or NOR gates, and it is judged by its truth table.
- Every strip cell has its supply pins on VDD and VSS, u_core on VDD_EQ and VSS, and every cell of zfeq_core on VDD_EQ
  and VSS. An explicit connection takes precedence over a wildcard one.
- No cell overlaps u_core's outline.

A file that cannot be read, a pin on two supply nets, or a net without exactly one driver fails the check. The bad
target builds seven bad layouts from the good DEFs (a bypassed clamp, a clamp on VDD_EQ, a cell over the core, a core
cell on VSS, a clamp enable from ``test_mode`` alone, a wildcard on two nets, a cut file). Each must fail in its own
part, and the other parts must keep their verdict.

Weaknesses: clamps are recognized by name and cell, so a clamp that repair rebuilt fails even when it still works,
and the outline test uses the block's rectangle without halos.

Power-up simulation
===================

We simulate zfeq at gate level, the top's routed netlist with zfeq_core's, on the kit's cell and SRAM models without
specify blocks. The run starts with every zfeq_core flop and SRAM word unknown, and every zfeq_core output is forced to
X while VDD_EQ is off, so only the clamps keep X out of the strip. The bench resets the strip, powers the domain up
through POWER.REQUEST while acting as the supply switch, commits one code and sends one burst slot (samples on
consecutive cycles). At every edge of ``clk`` and ``reg_clk`` after the port resets, no top output and no strip flop
may be X or Z, and every soft symbol must match the reference model bit for bit at the fixed latency. The strip flops
and clamps are listed from the netlist. The bad target bypasses two clamps (one ahead of a ``reg_clk`` synchronizer,
one ahead of the symbol register) and flips one expected bit.

Weaknesses: the core's logic keeps running while it is off and only its outputs are forced, values are sampled 1 ps
after each edge (glitches are not seen), there is one seed and one K = 1 slot at zero delay, and the UPF is not read.

West ports
==========

The sign-off's port-buffer item reads zfeq_core's pins as logic, so this check stands in for it at the 74 west ports
(signoff/pending). Each port's top-level net must reach only zfeq_core's pin of the same name, with at most 20 um of
wire, and inside zfeq_core that pin must feed exactly one buffer (or the delay buffer that hold repair made of it). The
bad cases turn one port buffer into an inverter, add a second load, and stretch one wire to 60 um.

Flat timing
===========

We time zfeq flat across both levels, zfeq_core through its own routed gates and extracted wires rather than its
timing model. Each session loads one corner, links zfeq from both routed netlists, reads the top's SPEF and
zfeq_core's SPEF under u_core, reads the mode's constraints with the flow's 5% early and late derates, and propagates
the clocks. The three modes run at the slow, typical and fast corners, nine sessions in all (about 30 s with 3
threads).

The mode files end two crossing bounds at pins of u_core: the reset pin, and the configuration bus with its requests.
In the flat netlist these are hierarchical pins, where no path ends, so the timer drops both.
constraints/zfeq_flat_boundary.sdc gives them again through the same pins with the same 7.0 ns bound and is read after
each mode file. Every path through the bus pins starts at a ``reg_clk`` register, so its hold false path stays a
crossing.

The check fails when an input is missing or changed while the sessions ran, a session did not run or its report lacks
a section or holds an unread line, the timer warned of anything but those two dropped bounds, a driver lacks
parasitics, an input other than ``rst_n`` and ``reg_rst_n`` has no input delay, or any setup or hold WNS or TNS (also
the worst slack through u_core's pins) is negative. Bad cases: a tightened clock, a missing SPEF, a constraint that
matches nothing, a lost input delay, a cut report and an unread line.

Clock figures
=============

The figures come from the func mode at each corner. A clock arrival is the late rise arrival from the clock port with
the derates applied, flat across both levels.

- Insertion delay is the least, mean and greatest arrival over the register and memory clock pins of a clock.
- Skew is the greatest less the least arrival over the flops of one clock at both levels. The memory clock pins are
  reported apart.
- The lead of a memory clock pin is the mean arrival at its capture flops (those that its read data reach within four
  cells) less the pin's own arrival.
- Utilization is the standard-cell area (fill left out) over the core area of the rows less the macro area inside
  it, and also with the macros counted in.

The limits are a ``clk`` skew of at most 0.35 ns at every corner, and a lead of 0.5 to 1.0 ns for every memory clock
pin at the slow corner, where the read path and the hold that the lead serves are set (Implementation plan, SRAM
timing). At the faster corners the lead is reported only.

.. list-table:: Figures at the slow corner, r05
   :header-rows: 1

   * - Figure
     - Value
   * - clk insertion, register pins of both levels
     - 2.218 / 2.303 / 2.920 ns (least / mean / greatest)
   * - clk skew, flops of both levels
     - 0.702 ns: zfeq_core 2.218 to 2.874 ns, strip 2.875 to 2.920 ns
   * - reg_clk insertion and skew
     - 0.674 / 0.702 / 0.727 ns, 0.052 ns
   * - memory lead
     - 0.701 to 0.973 ns, but resp at 0.484 ns
   * - utilization, zfeq_core
     - 48.4%, 60.4% with the memories
   * - utilization, strip
     - 26.8% of its rows

The check fails on the skew at the slow (0.702 ns) and typical (0.447 ns) corners and on resp's lead. zfeq_core's own
spread is already 0.656 ns. On the r04 layout its late group was traced to the response builder's 227 accumulator
flops behind two clock gates that the tree left unbalanced; on r05 the cause was not traced. The strip's flops sit at
the block's latest registers rather than its mean, because the tree builder balances them against the block's timing
views. resp's memory clock pin arrives at 2.322 ns, far later than the other memories (1.319 to 1.596 ns), and leads
its capture flops by 0.484 ns. Flat timing passes with all of this, so it is a listed miss of the tree, not of
timing.

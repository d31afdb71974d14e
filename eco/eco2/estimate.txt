# Estimate of ECO 2 in zfeq_core, written before the first run of its stage. The stage starts from ECO 1's routed
# zfeq_core and builds the scan enable tree again (design review, finding 19). The figures come from ECO 1's final
# netlist and from the trial of the same tree in ECO 1's stage (run r12), which started from release 1.1's database
# and so also carried ECO 1's own change.

tree cells removed             2,663    the one-input cells below scan_en in ECO 1's netlist: 1,774 buffers (1,771
                                        buf_1) and 889 inverters (885 inv_1), up to 22 on the way to a scan flop
tree cells added               2,167    the placement stage's procedure on 15,164 scan enable pins (14,075 scan flops
                                        with ECO 1's new one, and 1,089 clock gates) at fanout 8, as in r12: 1,896
                                        buf_2, 237 buf_4 and 34 buf_8 in four levels; none from repair, which the
                                        tree is kept from
cells added                    2,200    the tree and a few antenna diodes on its longer nets
cells removed                  2,663    the tree of ECO 1
cells resized, moved               0    every other cell stays locked
fill cells                     3,000    fill in the gaps that new buffers take or removed cells leave, removed or
                                        placed anew; fill that keeps its place but not its width counts as resized
nets rerouted                  5,300    by the sign-off command's count: r12 read 6,454 with ECO 1's change, whose own
                                        count is 1,170
scan enable delay               6.5 ns  at most, slow corner, from the port to a scan flop, against 6.2 ns in r12 and
                                        10.9 ns in ECO 1
setup and hold                     0    change beyond 20 ps: scan_en is held by case analysis in every mode, and the
                                        tree shares no net with a timed path
lef                              pin    only the scan_en pin's antenna figures change outside OBS (gate area 0.4836 to
                                        2.9016 um2 and Metal5 partial area 60.4 to 519.0 um2 in r12); the top's router
                                        can reach about 250 added shapes, all near that pin's tree

goal cells_added               2,420    a tenth over the estimate
goal nets_rerouted             5,830    a tenth over the estimate

# Estimate of ECO 2 in the top, written before the first run of its stage. The cone figures come from eco/cones.py on
# the top's netlists of synthesis (release 1.1 and ECO 2's patched RTL, 377 and 379 registers); the layout figures are
# judged from them and from ECO 1's trials in zfeq_core.

registers changed                 13    u_power_ctrl.state_q[2:0], count_q[5:0], open_q and release_q (the next state
                                        now goes to CLOSE on a lost supply), u_regs.request_q and u_regs.rdata_q[4],
                                        the last found only by proof; none outside eco/eco2/top_registers.txt
registers added                    2    u_power_ctrl.lost_q and u_regs.sticky_q[4], sg13g2_sdfrbpq_1 in chain 8
cells added                      105    97 copied from the cones (14 nand2_1, 13 nor2b_1, 12 a21oi_1, 12 inv_1, 11
                                        nor2_1, 7 nor3_1 and 28 others), the 2 flops, and up to 6 buffers from hold
                                        and load repair on the new nets
cells removed                     36    32 cells of the old cones that lose every load in release 1.1's synthesized
                                        netlist, and a few repair buffers of the layout on the same nets
cells resized                      0    no cell of the release is open to repair
cells moved                        0    every cell of the release is locked
spare cells used                   0    the strip has none, so every new cell is placed in free sites and every layer
                                        may change
fill cells                       250    fill in the strip's gaps that the new cells take or the removed ones leave,
                                        removed or placed anew; fill that keeps its place but not its width counts as
                                        resized
nets rerouted                    250    by the sign-off command's count: about 70 nets of the release whose pins change
                                        (29 leaf nets with new loads, 13 old data nets, some 20 nets that lose a removed
                                        load, the clock, reset, scan enable and scan input nets of the new flops, and
                                        the net on zfeq_core's scan_en pin), about 115 new nets, and a third on top for
                                        neighbours that the router moves, as in ECO 1
nets near the grown OBS            0    on the trial views of ECO 2's zfeq_core: no wire of the top lies within 1 um of
                                        the added obstructions, which stay at least 8 um inside the block's edges
setup and hold                     0    change beyond 20 ps outside the changed cones: reg_clk runs at 25 MHz and the
                                        strip's worst register paths keep ample slack

goal top cells_added             116    a tenth over the estimate
goal top nets_rerouted           275    a tenth over the estimate

# Outcome (release run r16, runs/r16_release.rst, with the stages' records r14 and r15). zfeq_core: 2,168 cells added,
# the estimate's tree and the buffer at the scan_en pin that the top's slew limit called for, 2,663 removed, none moved
# or resized, 5,303 nets rerouted by the sign-off's count; fill missed the estimate (10,420 added, 9,932 removed, 2,357
# resized against 3,000 in all); scan_en reaches the last scan flop in 4.3 ns at slow; with the buffer at the pin, its
# LEF figures are one buf_8's gate (0.7254 um2) on 4.3 um2 of Metal3, not the tree's. Top: 106 cells added (7 of them
# repair buffers), 34 removed, none moved or resized, 230 nets rerouted by the sign-off's count; fill missed as well
# (326 added, 345 removed, 52 resized against 250). Every goal passed.

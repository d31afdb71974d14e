# Estimate of ECO 4 in zfeq_core, written before the first run of its stage. The stage starts from release 1.4's routed
# zfeq_core (ECO 3's). The cone figures come from eco/eco4/cones.py on ECO 3's synthesis and ECO 4's (14,077 registers
# in each); the layout figures are judged from them and from the run of ECO 3 (r19).

registers changed                199    the 46 bits that the change names (the ring's write count and slot base,
                                        next_slot_q, sample_slot_q, outputs_pending_q, in_flight_q and the LATE and
                                        OVERRUN counts) and 153 that the cross-check found: the output scheduler's
                                        deadlines, count and write pointer (69), which a refused slot's missing last
                                        chip reaches, and the row generator's issue state, block1_q, the ring's read
                                        addresses and enables and the response memory's enable (84), which the new
                                        bound on the samples ahead reaches; none outside eco/eco4/registers.txt
registers added                    0
clock gates with a new enable     20    17 inferred gates in the layout, 2 that synthesis gives the ring's slot base
                                        and that are built as multiplexers before D, and the RTL's gate of the
                                        output scheduler
hold multiplexers                 12    u_sample_ring.slot_base_q

cells added                    1,250    961 copied from the D and enable cones (151 inv_1, 128 nand2_1, 116 a22oi_1,
                                        98 o21ai_1, 94 nor2_1 and 374 others), 45 of them in the RTL gate's enable
                                        cone, and the 12 multiplexers; repair may add up to 280 buffers on the cones'
                                        far loads, as ECO 3's added about 300 to 1,292 copied cells
cells removed                    650    591 cells of the old cones that lose every load in ECO 3's synthesized
                                        netlist, and repair buffers of the layout on the same nets (a tenth)
cells resized, moved               0    every cell of release 1.4 is locked and kept from repair
fill cells                     4,000    fill in the gaps that the new cells take or removed cells leave, removed or
                                        placed anew; fill that keeps its place but not its width counts as resized
nets rerouted                  2,750    by the sign-off command's count, which takes in the neighbours that the router
                                        moves: 2.2 for each cell added, as ECO 1 and ECO 3 read (3,304 for 1,675)
lef                            equal    outside OBS; no added shape within reach of the top's router, as for ECO 1
setup and hold                  met     at the changed endpoints after repair, with the 0.3 ns setup margin of ECO 1's
                                        stage; the row generator's issue cone is one comparator longer

goal cells_added               1,380    a tenth over the estimate
goal nets_rerouted             3,030    a tenth over the estimate

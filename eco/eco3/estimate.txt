# Estimate of ECO 3 in zfeq_core, written before the first run of its stage. The stage starts from release 1.3's routed
# zfeq_core (ECO 2's). The cone figures come from eco/eco3/cones.py on ECO 1's synthesis and ECO 3's (14,074 and
# 14,077 registers); the layout figures are judged from them and from the runs of ECO 1 (r09) and ECO 2 (r14).

registers changed                262    the 54 bits that the change names (the four event counts, response_slot_q,
                                        the response builder's state_q and word_count_q, block1_q[11:6] and
                                        drop_pending) and 208 that the cross-check found: the response builder's
                                        pipeline and memory write registers (100), which a refused estimate word
                                        reaches, and the slot control's descriptors, next_slot_q, in_flight_q and
                                        window_active_q (108), which a refused first word reaches; 139 of them only
                                        on counterexample words, none outside eco/eco3/registers.txt
registers added                    3    u_slot_control.outputs_pending_q[2:0], scan flops in existing chains
clock gates with a new enable     25    23 inferred gates (21 in the layout, 2 held by ECO 1's multiplexers for the
                                        read pipeline's 15 flops) and the RTL's gates of the row generator and the
                                        output scheduler
hold multiplexers                  8    late_count_q, which synthesis now puts behind a gate of its own

cells added                    1,600    1,292 copied from the D and enable cones (241 a22oi_1, 201 inv_1, 173
                                        nand2_1, 109 o21ai_1, 96 nor2_1, 91 xnor2_1 and 381 others), 62 in the two
                                        RTL gates' enable cones, the 3 flops and 8 multiplexers; repair may add up to
                                        250 buffers on the cones' far loads, as ECO 1's added 77 to 420 cells
cells removed                    680    611 cells of the old cones that lose every load in ECO 1's synthesized
                                        netlist, and repair buffers of the layout on the same nets (a tenth, as in
                                        ECO 1)
cells resized, moved               0    every cell of release 1.3 is locked and kept from repair
fill cells                     5,000    fill in the gaps that the new cells take or removed cells leave, removed or
                                        placed anew; fill that keeps its place but not its width counts as resized
nets rerouted                  3,500    by the sign-off command's count, which takes in the neighbours that the router
                                        moves: 2.2 for each cell added, as ECO 1 (1,170 for 528) and ECO 2's top
                                        (230 for 106) read
lef                            equal    outside OBS; no added shape within reach of the top's router, as for ECO 1
setup and hold                  met     at the changed endpoints after repair, with the 0.3 ns setup margin of ECO 1's
                                        stage; the event counts now compare with the snapshot, which lengthens their
                                        cones

goal cells_added               1,760    a tenth over the estimate
goal nets_rerouted             3,850    a tenth over the estimate

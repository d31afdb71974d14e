# Estimate of ECO 1, written before the first run of make eco-core on the present patch. The cone figures come from
# eco/cones.py on the netlists of synthesis (release 1.1 and the patched RTL); the layout figures are judged from them.

registers changed                 58    every bit of the list in eco/registers.txt, u_slot_control.engine_start_q found
                                        only by proof; none outside the list
registers added                    1    u_slot_control.disable_pending_q, a scan flop in an existing chain
clock gates with a new enable      5    the response builder's inferred gates of word_count_q, tap_q, output_q and
                                        result_address_q
clock gates added                  2    for the 15 read pipeline bits that now hold while a drop clears read_valid_q
registers moved off a clock gate   1    u_slot_control.committed_enable_q, whose enable synthesis now folds into D

cells added                      423    420 copied from the cones (D cones of 58 registers and 7 gate enables, 76 a22oi_1,
                                        54 inv_1, 43 nor2_1, 40 nand2_1, 30 o21ai_1 and 177 others), the new flop and
                                        2 clock gates; repair buffers may add up to 40
cells removed                    290    264 cells of the old cones that lose every load in the release's synthesized
                                        netlist, and some 25 repair buffers of the layout on the same nets
cells resized                      0    no cell of the release is open to repair
cells moved                        0    every cell of the release is locked
fill cells                       900    fill in the gaps that the new cells take, removed or placed anew; fill that keeps
                                        its place but not its width counts as resized
nets rerouted                    200    186 leaf nets with new loads, the nets of the 7 gate enables and the clock, reset,
                                        scan enable and scan nets of the new flop and gates; neighbours that the router
                                        moves come on top
nets new                         425    one for each added cell
nets removed                     290    one for each removed cell

# Second estimate, for the sign-off goals, written after the trial runs of make eco-core on this patch and before the
# release run. The first estimate missed in two places. The read pipeline's 15 flops each take a hold multiplexer in
# place of the 2 clock gates that synthesis gave them, and timing repair on the cones' far loads added 77 buffers: the
# trials added 528 logic cells. The sign-off command counts as rerouted every net whose wiring differs, the
# neighbours that the router moved included, and read 1,170 on the trial layout, where eco/layout_changes.py reads 343
# of the release's nets and 528 new ones. The goals allow a tenth more than the trials, for a route that differs.

goal cells_added               580    528 in the trials
goal nets_rerouted           1,290    1,170 in the trials, by the sign-off command's count

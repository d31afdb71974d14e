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

# Estimate of the scan enable tree built again in the ECO stage (design review, finding 19), written before the first
# run of make eco-core that builds it. The tree figures come from release 1.1's final netlist of zfeq_core and from the
# report of its placement stage; the patch's figures stay as the second estimate gives them.

tree cells removed             2,663    the release's one-input cells below scan_en: 1,774 buffers (1,771 buf_1) and 889
                                        inverters (885 inv_1), up to 22 on the way to a scan flop; no antenna diode
                                        on their nets
tree cells added               2,167    the placement stage's procedure on the same 15,163 scan enable pins (14,074
                                        scan flops and 1,089 clock gates) at fanout 8: about 1,896 + 237 + 30 + 4,
                                        as its report gave 2,167 for release 1.1; repair of slew and load may add up
                                        to 50
tree nets                      2,664    removed, with about 2,167 new ones; each of the 15,163 scan enable pins moves
                                        to a new net, and scan_en keeps only the tree's top buffers
cells moved, resized               0    every cell of the release stays locked
nets rerouted                  4,500    by the sign-off command's count: ECO 1's 1,170, the tree's new nets and the
                                        nets that the router moves beside them (a third on top, as in ECO 1's trials)
scan enable delay                2 ns   at most, slow corner, from the port to a scan flop: five levels of buf_2 to
                                        buf_8 in place of 22 cells of drive 1, against 10.9 ns in release 1.1
setup and hold                     0    change: scan_en is held by case analysis in every mode

# Outcome of the third estimate (run r12, runs/r12_eco_scan_enable.rst): 2,167 tree buffers added and 2,663 removed as
# estimated, 2,694 cells added in all, 6,454 nets rerouted by the sign-off command's count, latest scan enable arrival
# 6.2 ns at slow. The tree was not carried into the release: it changes the antenna figures of zfeq_core's scan_en
# pin in the LEF, which ECO 1 keeps, so the stage and the goals above stay as they were.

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

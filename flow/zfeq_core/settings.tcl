source [file join [file dirname [info script]] .. common.tcl]

set design zfeq_core

# TIMING
set timing_derate 0.05
set shift_sdc constraints/zfeq_core_scan_shift.sdc  ;# timed beside the mode of the flow from the tree on

# FLOORPLAN
set core_utilization 0.52
set core_aspect 0.5                             ;# height over width
set core_margin {4.8 3.78}                      ;# ten sites, one row
set site CoreSite
set track_pitch {0.48 0.42}                     ;# vertical and horizontal layers, on the cells' grid
set signal_layers Metal2-Metal5

# MACROS
# Zone widths from the west, scaled to the outline. A column stands at its outer edge, or is centred in the zone.
set zone_width {west 660 centre 940 east 830}
set zone_align {west outer centre middle east outer}
# Stacks from the core edge inwards: instance pattern, master.
set macro_stack(west,north) {
  {*u_ring0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist}
  {*u_ring1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist}
}
set macro_stack(west,south) {
  {*u_ring3.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist}
  {*u_ring2.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist}
  {*u_resp.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist}
}
set macro_stack(centre,north) {
  {*u_fin4.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist}
  {*u_win0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist}
}
set macro_stack(centre,south) {
  {*u_win1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist}
}
set macro_stack(east,north) {
  {*u_fin0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist}
  {*u_fin1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist}
}
set macro_stack(east,south) {
  {*u_fin2.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist}
  {*u_fin3.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist}
  {*u_reorder.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist}
}
# The memories have every signal pin on the bottom edge: north stacks stand R0 and south stacks MX, so pins face the band.
set macro_orient(north) R0
set macro_orient(south) MX
set pin_channel 80.0                            ;# between a pin edge and the next macro; 60 overflowed at global route
set macro_halo 20.0                             ;# on sides without pins
set macro_edge_gap 56.50                        ;# between an outer column and the core edge, for wires that pass a stack;
                                                ;# the column edges fall between the two TopMetal1 straps of a pair, 2 um from each
                                                ;# (25.92, one strap pitch less, overflowed beside the reorder memory)
set pin_keepout 5.0                             ;# along the pin edge itself

# PINS
set pin_layer Metal3
set pin_pitch 1.68                              ;# four tracks
set pin_group_gap 8.4                           ;# twenty tracks between groups
# Both edges south to north, each list centred on the band between the memory stacks; "|" leaves a gap.
set west_pins {smp_valid smp_data* | est_valid est_data*}
set east_pins {
  scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
  scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7] scan_en test_mode
  | sym_valid sym_data*
  | rst_n clk |
  cfg_req cfg_enable cfg_k_minus_1* cfg_codes* cfg_scramble* cfg_ack sts_req sts_ack sts_snapshot*
}

# SCAN
set scan_twin(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set scan_enable_port scan_en
set scan_chain_count 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_column 50.0                            ;# width of the serpentine columns inside a chain's half band
set scan_no_end {*stage1_q*}                    ;# a synchronizer's first stage never ends a chain
set scan_out_buffer sg13g2_buf_2
set scan_enable_fanout 8                        ;# most pins on one net of the scan enable tree, the kit's limit
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}  ;# by level from the leaves, the last for the rest

# POWER GRID
set power_net VDD_EQ
set ground_net VSS
set rail_width 0.44
set metal5_width 2.6                             ;# 0.28 um from the rails' Metal5 via pads; 3.0 broke M5.b
set metal5_pitch 30.24                          ;# eight rows: each net crosses every SRAM supply stub at least once
set metal5_wide_spacing 0.24                    ;# from a wire to a strap wider than 0.39 um
set metal5_signal_share 0.75                    ;# least share of Metal5 tracks left to signals
set topmetal1_width 6.0
set topmetal1_spacing 4.0
set topmetal1_pairs_per_tap 20                  ;# pairs between two taps of one rail
set tap_fractions {0.1 0.3 0.5 0.7 0.9}

# PLACEMENT
set place_density 0.60
set channel_mouth {40.0 40}                     ;# depth in um each side of a pin channel's open end, and density cap in percent
set routing_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# CLOCK TREE
set port_buffer sg13g2_buf_4
set case_ports {test_mode}                      ;# held by case analysis, so buffer_ports leaves them
set reset_sync_stage u_reset_sync.stage2_q*          ;# the synchronizer's output flop, ahead of the test-mode mux
set reset_fanout 8
set reset_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}  ;# by level from the leaves, the last for the rest
set extraction_rules $platform_dir/IHP_rcx_patterns.rules   ;# estimates from here on foretell extraction
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8                          ;# the kit's fanout limit binds clock nets too
set cts_max_skew 0.3
set sram_clock_pins {A_CLK B_CLK}
set sram_clock_lead {0.5 1.0}                   ;# memory clock ahead of its capture flops, in ns
set sram_clock_aim 0.85                         ;# the tap choice errs early, and delay cells trim the rest
set sram_tree_buffer sg13g2_buf_16
set sram_tree_step 500.0                        ;# between repeaters of the memory tree, in um
set sram_stage_delay 0.2                        ;# estimate of one repeater with its wire, in ns
set sram_delay_cell sg13g2_dlygate4sd1_1
set sram_gate_cells sg13g2_*lgcp_*             ;# clock gates, whose outputs are no taps
set hold_margin 0.1                             ;# the memories' data hold
set setup_margin 0.0

# ROUTING
set route_adjustment {Metal2 0.2 Metal3 0.1 Metal4 0.1 Metal5 0.05}
set cap_margin 10                               ;# percent under the limits, for the extracted wires to come
set slew_margin 35                              ;# percent: the memories' 0.6 ns input limit is 0.38 ns at the fast corner
set max_wire_length 600                         ;# um: the bottom memories' read data cross their stack to the band
set antenna_diode sg13g2_antennanp
set antenna_margin 30                           ;# percent below the antenna ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Wider pin channels, density caps at their mouths and routing gaps beside the outer columns took the overflow from
# 474 tracks on 242 gcells to 10 tracks on 8 gcells (r05). Wider gaps at the die edges and caps on both sides of each
# mouth left one track beside a memory's band-side corner in the layouts of r06 and r07, and none in r08. Detailed
# routing starts only with no overflow.
set route_overflow_limit 0                      ;# tracks over the adjusted capacity
set route_wns_floor -0.2                        ;# least setup slack at global route that goes on to detailed routing

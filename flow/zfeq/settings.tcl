source [file join [file dirname [info script]] .. common.tcl]

set design zfeq
set block_name zfeq_core
set block_instance u_core
set block_views $::env(FLOW_BLOCK_VIEWS)         ;# zfeq_core's LEF, Liberty by corner, pins.txt and timing report

# TIMING
set timing_derate 0.05
set shift_sdc constraints/zfeq_scan_shift.sdc      ;# timed beside the mode of the flow from the tree on

# VIEWS
# The kit's views and zfeq_core's own, each Liberty under its corner.
proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::block_views/$::block_name.lef
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    read_liberty -corner $corner $::cell_lib($corner)
    read_liberty -corner $corner $::block_views/$::block_name\_[string map {typ typical} $corner].lib
  }
  set_dont_use $::kit_dont_use
}

proc corner_libraries {corner} {
  list $::cell_lib($corner) $::block_views/$::block_name\_[string map {typ typical} $corner].lib
}

# FLOORPLAN
# zfeq_core stands at the west edge of the die, and the strip's rows fill the east end.
set site CoreSite
set track_pitch {0.48 0.42}
set signal_layers Metal2-Metal5
set west_gap 9.6                                ;# die edge to zfeq_core, for the wires to its west pins
set strip_gap 9.6                               ;# zfeq_core to the strip's first site
set strip_width 100.32                          ;# 209 sites: the north edge takes 82 pins two tracks apart
set east_margin 4.8
set row_margin 7.56                             ;# two rows between zfeq_core and the north and south edges, for the VSS bars

# PINS
# West pins stand exactly opposite zfeq_core's, and the symbol pins opposite its symbol pins. North and south pins
# are on Metal2, two tracks apart, from the strip's west end.
set side_layer Metal3
set edge_layer Metal2
set edge_pitch 0.96
set edge_group_gap 8.16
set west_pins {smp_valid smp_data* est_valid est_data*}
set east_pins {sym_valid sym_data*}
set north_pins {clk rst_n | reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* pwr_req pwr_ack}
set south_pins {scan_en test_mode | scan_in* | scan_out*}

# SCAN
set scan_twin(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set scan_enable_port scan_en
set scan_enable_fanout 8                        ;# most pins on one net of the scan enable tree, the kit's limit
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}  ;# by level from the leaves, the last for the rest
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer sg13g2_buf_2
set scan_no_end {*stage1_q*}
# Chains of the strip by clock: the register port and power controller run on reg_clk, the rest on clk.
set scan_chains {8 {u_regs.* u_power_ctrl.*} 9 {u_domain_stage.* u_symbol_port.*}}

# POWER GRID
# The strip's grid has zfeq_core's layers and widths. Its pairs start with VSS, so that the bars that join
# VSS to zfeq_core's last VSS strap cross no VDD strap.
set power_net VDD
set ground_net VSS
set block_power_net VDD_EQ
set rail_width 0.44
set metal5_width 2.6
set metal5_pitch 30.24
set topmetal1_width 6.0
set topmetal1_spacing 4.0
set topmetal1_pitch 30.24
set topmetal1_offset 4.0                        ;# from the strip's west end
set vss_bar_width 3.0                            ;# outside zfeq_core, and clear of its VDD_EQ straps' ends
set vss_bar_gap 2.0                             ;# TopMetal1 space 1.64 um
set vss_stub_overlap 1.64                       ;# into the end of the block's VSS strap
set tap_fractions {0.1 0.3 0.5 0.7 0.9}

# PLACEMENT
set place_density 0.40
set antenna_diode sg13g2_antennanp

# CLOCK TREE
# The strip's clk flops get a delay line ahead of their tree, so that they are clocked as late as zfeq_core's own
# registers behind its clock pin.
set port_buffer sg13g2_buf_4
set case_ports {test_mode}
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew 0.2
set strip_clk_sinks {u_domain_stage.* u_symbol_port.*}
set balance_cell sg13g2_dlygate4sd3_1
set clock_delay_cell sg13g2_dlygate4sd1_1
set balance_tolerance 0.05                      ;# ns between the strip's clk flops and zfeq_core's mean register
set balance_limit 12                            ;# delay cells at most
set hold_margin 0.1
set setup_margin 0.0

# ROUTING
set route_adjustment {Metal2 0.2 Metal3 0.1 Metal4 0.1 Metal5 0.05}
set cap_margin 10
set slew_margin 35
set max_wire_length 600
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_overflow_limit 0
set route_wns_floor -0.2

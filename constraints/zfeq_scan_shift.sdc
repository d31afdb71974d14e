# CLOCKS
# Scan shift runs both functional clock ports at 20 MHz.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROL
# Test mode is held on in shift: it opens the clamps, holds pwr_req high and hands the resets to the ports.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held on so that every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The tester's scan pins get 20 ns, 40% of the shift period. The other ports keep their
# functional budgets.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# clk: sample and estimate streams (west)
set_input_delay {*}$clk_edge -max 3.3 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$clk_edge -max 2.9 [get_ports {est_valid est_data[*]}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {est_valid est_data[*]}]

# clk: symbol stream (east)
set_output_delay {*}$clk_edge -max 3.6 [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {sym_valid sym_data[*]}]

# clk: scan chains 0 to 7 (zfeq_core) and 9 (strip)
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9]}]
set_input_delay {*}$clk_edge -max 20.0 $clk_scan_in
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_in
set_output_delay {*}$clk_edge -max 20.0 $clk_scan_out
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_out

# reg_clk: register port and power request
set_input_delay {*}$reg_clk_edge -max 16.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clk_edge -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_clk_edge -max 16.0 [get_ports {reg_ack reg_rdata[*] pwr_req}]
set_output_delay {*}$reg_clk_edge -min 0.0 [get_ports {reg_ack reg_rdata[*] pwr_req}]

# reg_clk: scan chain 8 (strip)
set_input_delay {*}$reg_clk_edge -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_clk_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_clk_edge -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_clk_edge -min 0.0 [get_ports {scan_out[8]}]

# ASYNCHRONOUS INPUTS AND CROSSINGS
# Every crossing between clk and reg_clk, and every asynchronous input, is held to 7.0 ns of
# datapath (one clk period less the setup uncertainty), so that a held bus settles before its
# synchronized request or acknowledge is seen. zfeq_core's timing model already carries the
# core's 4.5 ns share of the paths that enter or leave it. Hold is not checked on these paths,
# because the receiving synchronizer decides the capture cycle.

# In shift, test mode hands both resets to their ports past the reset synchronizers. They
# keep the functional bound, and their hold is not checked because the tester holds them
# steady through the shift.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# zfeq_core's reset pin is asynchronous inside the core. Its other source, the domain reset
# from u_domain_stage, is a clk path and keeps its hold check.
set_max_delay 7.0 -ignore_clock_latency -to [get_pins u_core/rst_n]

# pwr_ack comes from the off-chip switch and enters a two-flop synchronizer in the power controller.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports pwr_ack]
set_false_path -hold -from [get_ports pwr_ack]
# The synchronizer's first stage is left untimed without a clock reference, so the zero input
# delay gives pwr_ack one, and the max delay above still bounds it.
set_input_delay {*}$reg_clk_edge 0.0 [get_ports pwr_ack]

# reg_clk to clk: the power controller's clamp-open and domain-release requests, each into a
# two-flop synchronizer in u_domain_stage.
set_max_delay 7.0 -ignore_clock_latency -to [get_pins {u_domain_stage.u_open_sync.stage1_q*/D u_domain_stage.u_release_sync.stage1_q*/D}]
set_false_path -hold -to [get_pins {u_domain_stage.u_open_sync.stage1_q*/D u_domain_stage.u_release_sync.stage1_q*/D}]

# reg_clk to clk: the configuration bus and the two requests, synchronized inside zfeq_core.
set_max_delay 7.0 -ignore_clock_latency -to [get_pins {u_core/cfg_req u_core/sts_req u_core/cfg_enable u_core/cfg_k_minus_1[*] u_core/cfg_codes[*] u_core/cfg_scramble[*]}]
set_false_path -hold -to [get_pins {u_core/cfg_req u_core/sts_req u_core/cfg_enable u_core/cfg_k_minus_1[*] u_core/cfg_codes[*] u_core/cfg_scramble[*]}]

# clk to reg_clk: the acknowledges and the status snapshot leave zfeq_core for the register
# port's synchronizers and capture registers.
set_max_delay 7.0 -ignore_clock_latency -through [get_pins {u_core/cfg_ack u_core/sts_ack u_core/sts_snapshot[*]}]
set_false_path -hold -through [get_pins {u_core/cfg_ack u_core/sts_ack u_core/sts_snapshot[*]}]

# clk to reg_clk: the clamp enable reaches the same synchronizers and capture registers
# through the clamps of those outputs.
set_max_delay 7.0 -ignore_clock_latency -through [get_pins {*u_clamp_cfg_ack.u_and/X *u_clamp_sts_ack.u_and/X *u_clamp_sts_snapshot.u_and/X}]
set_false_path -hold -through [get_pins {*u_clamp_cfg_ack.u_and/X *u_clamp_sts_ack.u_and/X *u_clamp_sts_snapshot.u_and/X}]

# clk to reg_clk: the domain release joins the core's combined reset, which clears the
# register port's core-side state and its configuration bus, each through a reset
# synchronizer of its own.
set_max_delay 7.0 -ignore_clock_latency -to [get_pins {u_regs.u_core_reset_sync.stage*/RESET_B u_regs.u_bus_reset_sync.stage*/RESET_B}]
set_false_path -hold -to [get_pins {u_regs.u_core_reset_sync.stage*/RESET_B u_regs.u_bus_reset_sync.stage*/RESET_B}]

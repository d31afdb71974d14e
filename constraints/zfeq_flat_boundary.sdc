# LEVEL BOUNDARY
# Read after a mode's own file when zfeq_core is timed through its gates rather than its timing model. The mode files
# end two crossing bounds at pins of u_core, where the model's arcs carried the core's share of the path. In the flat
# netlist those are hierarchical pins, where no path ends, so the timer drops both exceptions with a warning. They
# are given again through the same pins with the same bounds, so that each reaches the synchronizer inside zfeq_core.

# zfeq_core's reset pin is asynchronous inside the core and reaches its reset synchronizer (and, in shift, every
# flop through the test-mode mux). The mode files bound it to 7.0 ns, of which the core's own file gives itself 4.5.
# Hold and removal stay checked, because the other source, the domain reset from u_domain_stage, is a clk path.
set_max_delay 7.0 -ignore_clock_latency -through [get_pins u_core/rst_n]

# reg_clk to clk: the configuration bus and the two requests enter two-flop synchronizers and registers behind clock
# gates inside zfeq_core. The bus is held from before the request until the acknowledge, so the whole path keeps the
# mode files' 7.0 ns, one clk period less the setup uncertainty.
set_max_delay 7.0 -ignore_clock_latency -through [get_pins {u_core/cfg_req u_core/sts_req u_core/cfg_enable u_core/cfg_k_minus_1[*] u_core/cfg_codes[*] u_core/cfg_scramble[*]}]
# Hold is left to the receiving synchronizer, which decides the capture cycle, as in the mode files.
set_false_path -hold -through [get_pins {u_core/cfg_req u_core/sts_req u_core/cfg_enable u_core/cfg_k_minus_1[*] u_core/cfg_codes[*] u_core/cfg_scramble[*]}]

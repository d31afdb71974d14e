# BAD CASE
# The sample valid input loses its input delays, so that its paths go untimed.
unset_input_delay -clock [get_clocks clk] [get_ports smp_valid]

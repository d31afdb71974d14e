# BAD CASE
# A setup uncertainty of 1.5 ns in place of 0.22 takes 1.28 ns off every clk path, more than the flat setup slack.
set_clock_uncertainty -setup 1.5 [get_clocks clk]

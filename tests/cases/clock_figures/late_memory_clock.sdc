# BAD CASE
# The wire into one memory clock pin is given 1.0 ns, so that the memory leads its capture flops by less than nothing.
set memory_clock [get_pins {u_core/u_back_substitution.u_fin0.u_macro/A_CLK}]
set driver [get_pins -of_objects [get_nets -of_objects $memory_clock] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $memory_clock 1.0

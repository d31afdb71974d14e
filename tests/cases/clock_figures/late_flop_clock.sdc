# BAD CASE
# The wire into the clock pin of the strip's sym_valid register is given 1.5 ns.
set flop_clock [get_pins {u_symbol_port.sym_valid$_DFF_PP0_/CLK}]
set driver [get_pins -of_objects [get_nets -of_objects $flop_clock] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $flop_clock 1.5

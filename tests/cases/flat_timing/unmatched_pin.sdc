# BAD CASE
# A false path to a flop that the netlist does not hold.
set_false_path -to [get_pins {u_core/u_slot_control.no_such_q/D}]

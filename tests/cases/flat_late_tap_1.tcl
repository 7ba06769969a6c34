# The wire from slice 1's tap into the slice is given 400 ps, as if the tap stub had been routed away from the
# spine. The links into slice 1 must then fail hold, and the clock figures must fail too.
set top_net [get_nets -of_objects [get_pins u_slice_1/clk]]
set drivers [get_pins -of_objects $top_net -filter "direction == output"]
foreach load [get_pins -of_objects [get_nets u_slice_1/clk] -filter "direction == input"] {
  set_assigned_delay -net -from $drivers -to $load 400
}

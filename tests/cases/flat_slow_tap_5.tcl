# The wire from slice 5's tap into the slice is given 30 ps, less than any link's hold margin, so that the
# tap spread fails and the links still pass.
set top_net [get_nets -of_objects [get_pins u_slice_5/clk]]
set drivers [get_pins -of_objects $top_net -filter "direction == output"]
foreach load [get_pins -of_objects [get_nets u_slice_5/clk] -filter "direction == input"] {
  set_assigned_delay -net -from $drivers -to $load 30
}

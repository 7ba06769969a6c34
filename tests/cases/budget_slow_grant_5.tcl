# The spine wires into slice 5's grant byte pins are given 600 ps, as if its row pair's spine register had been
# placed at the far end of the column. The late figure of upd_grant_bytes on u_slice_5 must then exceed its budget.
foreach load [get_pins u_slice_5/upd_grant_bytes*] {
  set net [get_nets -of_objects $load]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  foreach inside [get_pins -of_objects [get_nets [get_full_name $load]] -filter "direction == input"] {
    if {[string match u_slice_5/* [get_full_name $inside]] && ![get_property $inside is_hierarchical]} {
      set_assigned_delay -net -from $drivers -to $inside 600
    }
  }
}

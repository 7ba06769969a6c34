set corner SS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# LIBRARIES
foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner}_nldm_*.lib*] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach lib [glob $platform_dir/lib/NLDM/fakeregfile_128x64.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib] {
  read_liberty $lib
}
if {[info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} {
  read_liberty $::env(SLICE_LIB)
}

# ESTIMATED PARASITICS
read_db $::env(ODB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set stem [file rootname [file tail $::env(ODB)]]
estimate_parasitics -placement -spef_file $out_dir/$stem.spef
write_verilog $out_dir/$stem.v
puts "VIEWS [ord::get_db_block] from $::env(ODB): $out_dir/$stem.v, $out_dir/$stem.spef"

yosys -import

source flow/lib/views.tcl
source flow/rqa_slice/setup.tcl
set build_dir $::env(BUILD_DIR)

# LIBRARIES
set lib_dir $build_dir/objects/lib
file mkdir $lib_dir
set liberty_args {}
foreach lib [concat [kit_libs $synth_corner $synth_vts] [macro_libs]] {
  set plain $lib_dir/[file rootname [file tail $lib]].lib
  exec gzip -dcf $lib > $plain
  read_liberty -overwrite -setattr liberty_cell -lib $plain
  lappend liberty_args -liberty $plain
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
set slang_args [list -D SYNTHESIS --top $design --compat=vcs --ignore-assertions]
if {!$synth_flatten} {
  lappend slang_args --keep-hierarchy
}
# Candidate-list depth for the sizing runs; the released netlist uses the RTL's default
if {[info exists ::env(CAND_DEPTH)]} {
  lappend slang_args -G CAND_DEPTH=$::env(CAND_DEPTH)
}
read_slang {*}$slang_args {*}[design_files $::env(DESIGN_JSON)]
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
set synth_args [list -top $design -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$synth_flatten} {
  lappend synth_args -flatten
}
if {$synth_noabc} {
  lappend synth_args -noabc
}
synth {*}$synth_args
chformal -remove
delete t:\$print

# Name each register after the signal it drives, so equivalence can match it.
yosys rename -wire t:\$_*DFF*
opt -purge

# MAPPING
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/objects/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$primary_suffix"
puts $channel "set_load 3.898"                ;# four buffer inputs
close $channel
abc -script $synth_abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_suffix H -locell TIELOx1_ASAP7_75t_$primary_suffix L
insbuf -buf BUFx2_ASAP7_75t_$primary_suffix A Y
check -assert -mapped

# OUTPUT
file mkdir $build_dir/reports
tee -o $build_dir/reports/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

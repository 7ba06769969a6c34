yosys -import
source flow/rqa_top/setup.tcl

# LIBRARIES
# The SRAM views are read too, because slang resolves the slice's wrappers even inside a black box.
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs(SS) {*}$sram_libs

# RTL
# The slice is hardened on its own, so only its ports are elaborated here.
read_slang -D SYNTHESIS --ignore-assertions --top $design_name \
    --blackboxed-module $slice_master {*}$::env(TOP_RTL)
setattr -unset init
hierarchy -check -top $design_name

# The spine repeats registers on purpose, one bank for each column and row pair, so that no register drives
# across the die. Equal registers would otherwise be merged into one.
setattr -set keep 1 w:*u_spine.pair*_q %ci1 {t:$*dff*} %i

# GENERIC SYNTHESIS
# No flop is merged into a memory read port. memory_dff moved the extractor's read pointer into the read ports of its
# entry buffer, and memory_map rebuilt it as an unnamed copy, which sign-off's rtl check could not pair (top_route_5).
synth -top $design_name -flatten -noabc -nordff \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
# Name each flop after the register it holds, so that floorplan queries and proofs find it.
yosys rename -wire t:*DFF*
opt -purge

# MAPPING
set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $synth_flop_lib {*}$dont_use
opt
setundef -zero
set liberty_args {}
foreach lib $synth_libs {
    lappend liberty_args -liberty $lib
}
set constraints_file $build_dir/1_synth.abc.constr
set handle [open $constraints_file w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.9"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
    -constr $constraints_file -D $synth_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# The slices are instantiated without overrides, but slang records the default parameters on each black box,
# and the netlist readers refuse a parameter on a macro.
set slice_cells [tee -q -s result.string dump t:$slice_master]
set parameters {}
foreach {line name} [regexp -all -inline {parameter \\(\S+)} $slice_cells] {
    lappend parameters $name
}
foreach name [lsort -unique $parameters] {
    setparam -unset $name t:$slice_master
}

# REPORTS
tee -o $build_dir/1_synth.check.rpt check
tee -o $build_dir/1_synth.stat.rpt stat {*}$liberty_args
check -assert -mapped

regexp {(\d+) objects} [tee -q -s result.string select -count t:* t:$slice_master %d] -> own_cells
puts "SYNTH $own_cells cells besides the slices"

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

proc liberty_clock_tree {file side} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
        error "no ${side}_clock_tree_path on the clk pin in $file"
    }
    return $value
}

# CLOCK SPREAD ACROSS BOTH LEVELS
# A slice's registers arrive at its clk pin plus the clock tree of its view, from the shortest to the longest. The
# figure is nominal, as in the flat timing, so the derates are dropped and a stage reports it last. With the SS and
# FF views loaded, a clock pin's late arrival is its SS figure and its early arrival its FF figure. The lockup latches
# time only in shift mode and are listed apart.
proc report_clock_spread {stage slice_master corner tree_min tree_max} {
    unset_timing_derate
    set property [dict get {SS arrival_max_rise FF arrival_min_rise} $corner]
    foreach group {top slice lockup} {
        set early($group) 1e9
        set late($group) -1e9
    }
    foreach pin [all_registers -clock clk -clock_pins] {
        set inst [get_cells -of_objects $pin]
        set arrival [get_property $pin $property]
        if {[get_property $inst ref_name] eq $slice_master} {
            set group slice
            set min [expr {$arrival + $tree_min}]
            set max [expr {$arrival + $tree_max}]
        } else {
            set group [expr {[string match scan_lockup_* [get_full_name $inst]] ? "lockup" : "top"}]
            set min $arrival
            set max $arrival
        }
        set early($group) [expr {min($early($group), $min)}]
        set late($group) [expr {max($late($group), $max)}]
    }
    set spread [expr {max($late(top), $late(slice)) - min($early(top), $early(slice))}]
    puts [format "SKEW %s: %.1f ps, top registers %.1f to %.1f ps, slice registers %.1f to %.1f ps, lockup latches %.1f to %.1f ps" \
        $stage $spread $early(top) $late(top) $early(slice) $late(slice) $early(lockup) $late(lockup)]
    return $spread
}

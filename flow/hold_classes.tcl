source flow/settings.tcl

set mode $::env(TIMING_MODE)
set corner FF

# ONE CORNER, ONE MODE
set corners $corner
read_corners
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/fdc_$mode.sdc
read_spef -corner $corner $flow_dir/final_$corner.spef

# CLASSES
# A pin is a port, a macro pin, a clock gate, a scan flop or another register.
proc pin_kind {pin} {
    if {[string first / [get_full_name $pin]] < 0} {
        return port
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    switch -glob -- $master {
        fake*   { return macro }
        ICG*    { return gate }
        SDF*    { return scan_flop }
        default { return flop }
    }
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return none
    }
    get_name $clock
}

# Worst path to each hold endpoint, grouped by launch and capture clocks and by the kind of each end
set paths [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    error "no hold path found in $mode"
}
array set worst {}
array set count {}
array set near {}
array set example {}
foreach path $paths {
    set slack [expr {[get_property $path slack]}]
    set launch [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set crossing [expr {$launch ne $capture && $launch ne "none" ? "crossing" : "same"}]
    set class [format "%-6s %-5s %-5s %-9s %-9s %s" $mode $launch $capture [pin_kind $start] [pin_kind $end] $crossing]
    if {![info exists worst($class)] || $slack < $worst($class)} {
        set worst($class) $slack
        set example($class) "[get_full_name $start] -> [get_full_name $end]"
    }
    incr count($class)
    if {$slack < 10.0} {
        incr near($class)
    }
}

# REPORT
set report [open $flow_dir/reports/hold_classes_$mode.rpt w]
puts $report "hold at $corner in $mode on extracted wires: [llength $paths] endpoints"
puts $report [format "%-6s %-5s %-5s %-9s %-9s %-8s %9s %9s %9s  %s" \
    mode launch capture start end kind worst_ps endpoints below_10 worst_path]
foreach class [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names worst]] {
    set below [expr {[info exists near($class)] ? $near($class) : 0}]
    puts $report [format "%s %9.1f %9d %9d  %s" $class $worst($class) $count($class) $below $example($class)]
}

# HOLD CELLS BY CLASS
# Each hold buffer counts toward the kind of pin, and at a macro the unit, where its chain of hold buffers ends.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
array set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set ends {}
    set nets [list [output_net $inst]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match hold* [[$iterm getInst] getName]]} {
                lappend nets [output_net [$iterm getInst]]
                continue
            }
            set kind [pin_kind [sta::db_to_sta_pin $iterm]]
            if {$kind eq "macro"} {
                append kind " [regsub {\.u_macro$} [regsub {^gen_lane\[[0-9]+\]} [string map {\\ {}} [[$iterm getInst] getName]] {gen_lane[*]}] {}]"
            }
            lappend ends $kind
        }
        foreach bterm [$net getBTerms] {
            lappend ends port
        }
    }
    set ends [lsort -unique $ends]
    set end [expr {[llength $ends] == 1 ? [lindex $ends 0] : [llength $ends] == 0 ? "none" : "several"}]
    incr held([format "%-40s %s" $end [[$inst getMaster] getName]])
}
puts $report ""
puts $report [format "%-40s %-24s %9s" "hold cells ending on" cell cells]
foreach key [lsort [array names held]] {
    puts $report [format "%s %9d" $key $held($key)]
}
puts $report [format "%-65s %9d" total [tcl::mathop::+ 0 {*}[lmap key [array names held] {set held($key)}]]]

close $report
puts "hold classes: [array size worst] classes over [llength $paths] endpoints, written to hold_classes_$mode.rpt"

source flow/settings.tcl

set stage $::env(PADDING_STAGE)
set corner SS
set limit_ps 40.0                     ;# setup ends below this slack are counted by class

# ONE CORNER, MAIN MODE
set corners $corner
read_corners
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/fdc_func.sdc
if {$stage eq "cts"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef -corner $corner $flow_dir/final_$corner.spef
}

# CLASSES
source flow/classes.tcl

# A hold cell is one that the hold repair named hold*, or a kit hold buffer (HB*), which the repair may also
# leave under another name once it resizes or moves a buffer.
proc is_hold_cell {pin} {
    set name [get_full_name $pin]
    if {[regexp {^hold[0-9]+/} $name]} {
        return 1
    }
    set cell [get_cells -of_objects $pin]
    string match HB* [get_property $cell ref_name]
}

# Hold cells on a path and their delay, from the arrival at each one's input to its output; with names, the
# cells' names instead
proc padding_of {path {names 0}} {
    set cells 0
    set delay 0.0
    set found {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && $previous ne "" && [is_hold_cell $pin]} {
            incr cells
            set delay [expr {$delay + [get_property $point arrival] - $previous}]
            lappend found [get_full_name [get_cells -of_objects $pin]]
        }
        set previous [get_property $point arrival]
    }
    expr {$names ? $found : [list $cells $delay]}
}

# CRITICAL SETUP ENDS BY CLASS
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit_ps -sort_by_slack]
array set count {}
array set worst {}
array set padded {}
array set padding {}
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set class "[unit_of $start] -> [end_of [get_property $path endpoint]]"
    lassign [padding_of $path] cells delay
    incr count($class)
    if {$cells > 0} {
        incr padded($class)
    }
    if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
        set worst($class) [list $slack $cells $delay "$start -> [get_full_name [get_property $path endpoint]]"]
    }
    set padding($class) [expr {([info exists padding($class)] ? $padding($class) : 0.0) + $delay}]
}

# NEAR THE WORST SETUP
# Every setup end within near_ps of the worst, its worst path, and the distinct hold cells on those paths
set near_ps 30.0
set worst_setup [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
set near_paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$worst_setup + $near_ps}] -sort_by_slack]
set near_cells {}
set near_padded 0
foreach path $near_paths {
    set names [padding_of $path 1]
    if {[llength $names]} {
        incr near_padded
    }
    foreach name $names {
        dict lappend near_cells $name [get_full_name [get_property $path endpoint]]
    }
}

# MACRO INPUTS
# The worst setup path into every macro input, and the hold cells on it
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input && is_clock == 0"]
array set macro_count {}
array set macro_cells {}
array set macro_delay {}
set macro_padded 0
set macro_total 0
foreach pin $macro_pins {
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        continue
    }
    set class [end_of $pin]
    lassign [padding_of $path] cells delay
    incr macro_count($class)
    incr macro_total
    set macro_cells($class) [expr {([info exists macro_cells($class)] ? $macro_cells($class) : 0) + $cells}]
    set macro_delay($class) [expr {([info exists macro_delay($class)] ? $macro_delay($class) : 0.0) + $delay}]
    if {$cells > 0} {
        incr macro_padded
    }
}

# REPORT
set all_hold [llength [lmap cell [get_cells *] {
    expr {[regexp {^hold[0-9]+$} [get_full_name $cell]] || [string match HB* [get_property $cell ref_name]] ? $cell : [continue]}
}]]
set report [open $flow_dir/reports/hold_padding_$stage.rpt w]
puts $report "setup at $corner in func on the $stage database: [llength $paths] ends below $limit_ps ps, $all_hold hold cells in the block"
puts $report ""
puts $report [format "%-64s %6s %6s %9s %9s %7s %9s  %s" class ends padded pad_sum_ps worst_ps holds hold_ps worst_path]
foreach class [lsort -command {apply {{a b} {expr {[lindex $::worst($a) 0] < [lindex $::worst($b) 0] ? -1 : 1}}}} [array names worst]] {
    lassign $worst($class) slack cells delay example
    set with [expr {[info exists padded($class)] ? $padded($class) : 0}]
    puts $report [format "%-64s %6d %6d %9.1f %9.1f %7d %9.1f  %s" $class $count($class) $with $padding($class) \
        $slack $cells $delay $example]
}
# A shared hold cell drives more than one load, so that it may pad a branch that does not need it
set near_lines {}
set near_shared 0
foreach name [lsort [dict keys $near_cells]] {
    set cell [get_cells $name]
    set out [get_pins -of_objects $cell -filter "direction == output"]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]]
    if {$fanout > 1} {
        incr near_shared
    }
    lappend near_lines [list [expr {-$fanout}] [format "  %-24s %-22s fanout %2d, on %d of these paths, e.g. to %s" $name \
        [get_property $cell ref_name] $fanout [llength [dict get $near_cells $name]] [lindex [dict get $near_cells $name] 0]]]
}
puts $report ""
puts $report [format "near the worst setup: %d ends within %.0f ps of the worst (%.1f ps), %d of their worst paths with hold cells, %d distinct hold cells, %d of them shared (fanout 2 or more)" \
    [llength $near_paths] $near_ps $worst_setup $near_padded [dict size $near_cells] $near_shared]
foreach line [lrange [lsort -integer -index 0 $near_lines] 0 19] {
    puts $report [lindex $line 1]
}
puts $report ""
puts $report "macro inputs: $macro_total pins timed, $macro_padded with hold cells on their worst setup path"
puts $report [format "%-64s %6s %9s %9s" macro_pins pins holds hold_ps]
foreach class [lsort [array names macro_count]] {
    puts $report [format "%-64s %6d %9d %9.1f" $class $macro_count($class) $macro_cells($class) $macro_delay($class)]
}
close $report
puts "hold padding: [llength $paths] setup ends below $limit_ps ps in [array size worst] classes, written to hold_padding_$stage.rpt"

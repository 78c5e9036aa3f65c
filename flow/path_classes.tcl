source flow/settings.tcl

# SETUP BY CLASS BEFORE THE TREE
# The worst setup slack at SS of each class of path (launching unit, capturing unit and, at a macro, the pin's
# bus), with scan flops, clock gates, derates and uncertainty in, on placement (PATHS_STAGE=place: the placed
# database, placement estimates) or on global routes (PATHS_STAGE=groute: the tree's database routed globally
# again here, as the route stage first reads it before its repair). Clocks are ideal on the placed block.
set stage $::env(PATHS_STAGE)
set corners SS
read_corners
if {$stage eq "place"} {
    read_db $flow_dir/place.odb
    read_sdc constraints/fdc_func.sdc
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
} elseif {$stage eq "groute"} {
    read_db $flow_dir/cts.odb
    set ::clock_tree_built 1
    read_constraints
    set_case_analysis 0 [get_ports scan_en]
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layers {M4 M5}
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route
    estimate_parasitics -global_routing
} else {
    error "path-classes: PATHS_STAGE is place or groute, not '$stage'"
}
source flow/classes.tcl

set limit_ps 100.0
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit_ps -sort_by_slack]
array set count {}
array set worst {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_property $path endpoint]
    set class "[unit_of $start] -> [end_of $end]"
    incr count($class)
    if {![info exists worst($class)]} {
        set worst($class) [list [get_property $path slack] "$start -> [get_full_name $end]"]
    }
}
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/path_classes_$stage.rpt w]
puts $report "setup at SS in func on the $stage database: [llength $paths] ends below $limit_ps ps"
puts $report [format "%-64s %6s %9s  %s" class ends worst_ps worst_path]
foreach class [lsort -command {apply {{a b} {expr {[lindex $::worst($a) 0] < [lindex $::worst($b) 0] ? -1 : 1}}}} [array names worst]] {
    lassign $worst($class) slack example
    puts $report [format "%-64s %6d %9.1f  %s" $class $count($class) $slack $example]
}
close $report
puts "path-classes: [llength $paths] ends below $limit_ps ps in [array size worst] classes, written to path_classes_$stage.rpt"

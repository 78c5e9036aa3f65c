source flow/settings.tcl

read_corners
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use
set_wire_rc -clock -layers {M4 M5}
file mkdir $flow_dir/reports

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
constraints_over_wires
report_timing_summary groute

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
hook route_repair
repair_design
repair_setup_and_hold $route_setup_margin $route_hold_margin
repair_hold_in_modes $route_hold_margin
if {$hold_unshare} {
    unshare_hold_cells $route_hold_margin
    repair_hold_in_modes $route_hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_timing_summary groute_repaired
report_clock_tree groute_repaired

# DETAILED ROUTE
# Detailed routing starts only with setup within reach, and stops with what it has after the time limit
# rather than grind on a route that does not converge.
set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
if {$worst < $route_start_slack} {
    error [format "route: setup slack %.1f ps on global routes, detailed routing needs %.1f" $worst $route_start_slack]
}
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -top_routing_layer $top_signal_layer \
    -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1

finish_routed route

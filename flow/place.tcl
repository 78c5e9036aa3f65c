source flow/settings.tcl

read_libraries SS
read_db $flow_dir/scan.odb
read_sdc constraints/fdc_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICGx*DC_ASAP7*}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SPARES
source flow/spares.tcl

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

save_stage place

# TIMING AT SS
estimate_parasitics -placement
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/place_timing.rpt w]
puts $report [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $report ""
puts $report [format "%9s  %-50s %s" slack_ps startpoint endpoint]
set paths [lmap path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    list [get_property $path slack] $path
}]
foreach item [lrange [lsort -real -index 0 $paths] 0 19] {
    set path [lindex $item 1]
    puts $report [format "%9.1f  %-50s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $flow_dir/reports/place_paths.rpt
report_design_area

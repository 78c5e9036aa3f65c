source flow/settings.tcl

read_libraries SS
read_db $flow_dir/place.odb
read_sdc constraints/fdc_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# KERNEL READ
# From every kernel macro's clock to the multiplier's kernel register, ideal clocks, placed wires
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/kernel_read.rpt w]
puts $report [format "%-6s %9s  %s" lane slack_ps endpoint]
set worst {}
for {set lane 0} {$lane < $partitions} {incr lane} {
    set macros [get_cells "gen_lane\\\[$lane\\\].u_lane.u_set_*.u_macro"]
    set ends [get_pins -of_objects [get_cells "gen_lane\\\[$lane\\\].u_lane.kernel_*"] -filter "direction == input"]
    set path [lindex [find_timing_paths -from $macros -to $ends -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $path slack]
    lappend worst $slack
    puts $report [format "%-6d %9.1f  %s" $lane $slack [get_full_name [get_property $path endpoint]]]
}
puts $report [format "worst  %9.1f" [lindex [lsort -real $worst] 0]]
close $report
report_checks -from [get_cells "gen_lane*.u_lane.u_set_*.u_macro"] -path_delay max -fields {slew cap fanout} \
    > $flow_dir/reports/kernel_read_path.rpt

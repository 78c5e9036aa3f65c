source flow/settings.tcl

# PORT TIMING BY CORNER
# Worst setup and hold slack from the input ports and to the output ports. PORT_CORNER names one corner, timed in
# a session of its own as sign-off times it, so that each port's reference pin is chosen at that corner; or
# several, timed together in one session as the flow's repairs see them. PORT_STAGE names the database (final
# by default) and TIMING_MODE the mode (func by default). Routed databases take each corner's SPEF, others
# placement estimates.
set session $::env(PORT_CORNER)
set stage [expr {[info exists ::env(PORT_STAGE)] && $::env(PORT_STAGE) ne "" ? $::env(PORT_STAGE) : "final"}]
set mode [expr {[info exists ::env(TIMING_MODE)] && $::env(TIMING_MODE) ne "" ? $::env(TIMING_MODE) : "func"}]
set corners $session
read_corners
read_db $flow_dir/$stage.odb
set ::clock_tree_built [expr {$stage ni {place floorplan pdn scan}}]
read_sdc constraints/fdc_$mode.sdc
if {$stage in {final route eco}} {
    foreach corner $corners {
        read_spef -corner $corner $flow_dir/final_$corner.spef
    }
    set wires "extracted"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layers {M4 M5}
    estimate_parasitics -placement
    set wires "placement estimates"
}
# As the design's flow reads them: again over the wires where its settings say so
if {$constraints_after_wires} {
    read_sdc constraints/fdc_$mode.sdc
    append wires ", constraints read over them"
}

# Port groups: the sample stream, the APB and the scan ports, each way
set groups [list \
    "sample inputs" [list -from [get_ports {in_valid in_channel[*] in_sample[*]}]] \
    "apb inputs" [list -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]] \
    "scan inputs" [list -from [get_ports {scan_in[*] scan_en scan_mode}]] \
    "sample outputs" [list -to [get_ports {out_valid out_channel[*] out_sample[*]}]] \
    "apb outputs" [list -to [get_ports {apb_prdata[*] apb_pready apb_pslverr}]] \
    "scan outputs" [list -to [get_ports {scan_out[*]}]]]
file mkdir $flow_dir/reports
set label [join $corners _]
set out $flow_dir/reports/port_timing_${stage}_${mode}_$label.rpt
set report [open $out w]
puts $report "# $mode mode, [expr {[llength $corners] > 1 ? "corners $corners in one session" : "$corners alone"}], $stage database, $wires"
foreach corner $corners {
    foreach {group through} $groups {
        foreach side {min max} name {hold setup} {
            set paths [find_timing_paths -path_delay $side -scenes $corner {*}$through -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                puts $report [format "%-15s %-6s %-3s none" $group $name $corner]
                continue
            }
            set path [lindex $paths 0]
            puts $report [format "%-15s %-6s %-3s %8.1f ps  %s -> %s" $group $name $corner [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $report
puts "port-timing: wrote $out"

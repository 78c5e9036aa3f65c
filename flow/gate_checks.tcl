source flow/settings.tcl

set stage $::env(GATE_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(GATE_CORNER)

# ONE CORNER, ONE MODE
# The clock-gating setup and hold checks at every clock gate that drives a macro clock pin, at the placement
# (ideal clocks), after the tree (placement estimates) or after routing (extracted wires)
set report_path [expr {[info exists ::env(GATE_REPORT)] ? $::env(GATE_REPORT) : "$flow_dir/reports/gate_checks_${stage}_${mode}_$corner.rpt"}]
set report [open $report_path w]
set corners $corner
read_corners
read_db $flow_dir/$stage.odb
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc constraints/fdc_$mode.sdc
if {$stage in {place cts}} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layers {M4 M5}
    estimate_parasitics -placement
} else {
    read_spef -corner $corner $flow_dir/final_$corner.spef
}

# GATES OF THE MACROS
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins [sta::db_to_sta_pin [$inst findITerm ENA]]
            break
        }
    }
}
if {[llength $pins] == 0} {
    puts $report "$stage $mode $corner: no clock gate drives a macro clock pin"
    puts "gate checks: FAIL, no clock gate drives a macro clock pin"
    close $report
    exit 1
}

set failed 0
foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -to $pins -group_path_count [llength $pins] \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] != [llength $pins]} {
        puts $report "$stage $mode $corner: [llength $paths] $check paths to [llength $pins] gate enables"
        close $report
        exit 1
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    incr failed [expr {$slack < 0}]
    puts $report [format "%s %s %s gating %s: worst %.1f ps over %d gates, at %s from %s" $stage $mode $corner \
        $check $slack [llength $pins] [get_full_name [get_property $worst endpoint]] \
        [get_full_name [get_property $worst startpoint]]]
}
close $report
puts "gate checks: [expr {$failed ? "FAIL" : "PASS"}], written to [file tail $report_path]"
exit [expr {$failed ? 1 : 0}]

source flow/settings.tcl

set mode $::env(TIMING_MODE)
read_corners
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/fdc_$mode.sdc
foreach corner $corners {
    read_spef -corner $corner $flow_dir/final_$corner.spef
}
if {$constraints_after_wires} {
    read_sdc constraints/fdc_$mode.sdc
}

report_timing_summary final_$mode
report_clock_tree final_$mode
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
        > $flow_dir/reports/final_${mode}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
        > $flow_dir/reports/final_${mode}_${corner}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/final_${mode}_electrical.rpt

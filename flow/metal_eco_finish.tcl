source flow/settings.tcl

# SPLICED BLOCK
read_corners
read_lef $kit_dir/lef/tech.lef
read_lef $kit_dir/lef/cells_L.lef
read_lef $kit_dir/lef/cells_SL.lef
foreach macro $macros {
    read_lef $kit_dir/lef/$macro.lef
}
read_def $flow_dir/metal_eco.def
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CHECKS
# Opens and router markers over the whole block, with the base's own wiring around the change
if {[check_wiring] != 0} {
    error "metal-eco: the spliced wiring has opens or dead ends"
}
detailed_route -check_only -output_drc $flow_dir/reports/route_drc.rpt
check_placement -verbose

save_stage metal_eco
save_stage final

# EXTRACTION AND TIMING
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics
foreach corner $view_corners {
    write_spef $flow_dir/final_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $flow_dir/final_$corner.spef
}
report_timing_summary metal_eco
report_clock_tree metal_eco

# CHANGED PATHS
# Worst setup and hold through the output of each spare that the patch uses, at each corner
set report [open $flow_dir/reports/metal_eco_paths.rpt w]
puts $report [format "%-24s %-6s %10s %10s" spare corner setup_ps hold_ps]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        foreach corner $corners {
            set slacks {}
            foreach side {max min} {
                set path [lindex [find_timing_paths -through $pin -path_delay $side -scenes $corner] 0]
                if {$path eq ""} {
                    error "metal-eco: no timed path through [get_full_name $pin] at $corner"
                }
                lappend slacks [get_property $path slack]
            }
            puts $report [format "%-24s %-6s %10.1f %10.1f" [$inst getName] $corner {*}$slacks]
        }
    }
}
close $report

source flow/settings.tcl

read_corners
read_db $flow_dir/route.odb
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
    read_spef -corner $corner $flow_dir/final_$corner.spef
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
report_timing_summary eco_before

# CELLS BEFORE
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# REPAIR ON EXTRACTED WIRES
remove_fillers
global_route -start_incremental
repair_design
repair_setup_and_hold $route_setup_margin $eco_hold_margin
repair_hold_in_modes $eco_hold_margin

# LEGALISE NEW AND RESIZED CELLS ONLY
# Cells that the repair left alone are locked, so that detailed placement moves only the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# REROUTE TOUCHED NETS
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -top_routing_layer $top_signal_layer \
    -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1

finish_routed eco

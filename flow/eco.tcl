source flow/settings.tcl

read_corners
# The routed block, or what the port sessions of one corner each made of it (ECO_IN), whose cells ECO_PORT_CELLS
# lists in files of names
read_db [expr {[info exists ::env(ECO_IN)] && $::env(ECO_IN) ne "" ? $::env(ECO_IN) : "$flow_dir/route.odb"}]
set port_cells {}
if {[info exists ::env(ECO_PORT_CELLS)]} {
    foreach file $::env(ECO_PORT_CELLS) {
        set stream [open $file]
        foreach name [split [string trim [read $stream]] \n] {
            if {$name ne ""} {
                dict set port_cells $name 1
            }
        }
        close $stream
    }
}
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
    read_spef -corner $corner $flow_dir/final_$corner.spef
}
constraints_over_wires
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# PORT HOLD
# Sign-off times one corner a session and puts each input's reference pin at that corner's mean clock arrival.
# At the sample and scan inputs of release 1.4 it read hold up to 22 ps worse than this session of two corners
# (run 041), so the inputs' earliest arrival is taken that much earlier here.
# A configuration that repairs its ports in a session of each corner (eco_port_corners) takes the margin there.
if {$eco_port_hold_margin > 0 && [llength $eco_port_corners] == 0} {
    set early [expr {-$eco_port_hold_margin}]
    set clk_inputs {in_valid in_channel[*] in_sample[*]}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend clk_inputs "scan_in\[$chain\]"
    }
    set_input_delay {*}[at_mean_arrival clk] -min $early [get_ports $clk_inputs]
    set_input_delay {*}[at_mean_arrival pclk] -min $early [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] \
        apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[15]}]
}
report_timing_summary eco_before

# CELLS BEFORE
set before [cell_states $block]

# REPAIR ON EXTRACTED WIRES
remove_fillers
global_route -start_incremental
repair_design
repair_setup_and_hold $route_setup_margin $eco_hold_margin
repair_hold_in_modes $eco_hold_margin

# LEGALISE NEW AND RESIZED CELLS ONLY
# Cells that the repair left alone are locked, so that detailed placement moves only the new and resized ones.
legalise_changed $block $before

# REROUTE TOUCHED NETS
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] && ![dict exists $port_cells $name]} {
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

set kit_dir $::env(KIT_DIR)
set flow_dir $::env(FLOW_DIR)
set partitions $::env(PARTITIONS)
set macros {fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

# FLOORPLAN
set utilization 0.62                ;# cells and macros over the core
set aspect 1.6                      ;# width over height, wide side north
set core_margin 3.0
set macro_halo 2.0
set min_band 12.0                   ;# least height of the middle band between the tiers
set channel_rule equal              ;# equal shares, pins: by the signal pins that face each channel, or stacked
set east_channel 12.94              ;# um, each east channel under the stacked rule
# Abutting, the router could not keep M4 spacing between the pin 48 nm from one macro's end and the other macro
# (two markers on the first route of the compact block), so the macros of a column stand one row apart.
set stack_gap 0.27                  ;# um between the two macros of a column under the stacked rule
set field_limit 0.70                ;# synthesized cells over a field's free rows, under the stacked rule
set west_units {u_fft_forward u_fft_inverse u_input_window u_output_buffer u_split u_merge u_schedule u_csr
    u_core_reset u_apb_reset}
set min_bank_channel 12.0           ;# um between the two past-spectra banks of a tier
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set footprint ""                    ;# a file of die and signal pins to keep (flow/footprint.py), or none
set die_size ""                     ;# um, width and height of a die that the chip fixes, or none

# POWER GRID
set mesh_width 1.6                  ;# um, each rail's M8 and M9 straps, 2 um at most
set mesh_pitch 8.0                  ;# um between the straps of one rail
# A configuration may give M8 and M9 apart (mesh_m8_width, mesh_m8_pitch, mesh_m9_width, mesh_m9_pitch); what it
# leaves out is the mesh's. M9 straps keep their centres whatever their width, since they are the supply pins.

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chains 16
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# PLACEMENT
set place_density 0.70
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICGx*DC_ASAP7*}

# SPARES
# Clusters of spare cells for metal fixes of the control logic, put in after global placement and fixed there. A
# control fix is mostly a gate or two in a decode or an enable, an inversion, a select between two values, a
# compare bit or one more register stage. Every cluster holds the basic mix, and every other one, as on a
# chessboard, the full mix too. The library has no MUX2, so a select is the full mix's AO22 with its second
# inverter on the select line.
set spare_basic {INVx2 BUFx2 NAND2x1 NOR2x1}
set spare_full {AOI21x1 OAI21x1 INVx2 XOR2x1 XNOR2x1 AO22x1 DFFHQNx1}
# The lattice below gives 142 clusters of 1,391 spares at P = 6 and 176 clusters of 1,735 spares at P = 8, 1.5%
# and 1.7% of the routed cells, ties included.
set spare_share {0.01 0.02}           ;# spares over the cells of the global placement, which later grow by a tenth
set spare_goal 15.0                   ;# um from any standard cell to a spare of each basic type
set spare_reach 2.0                   ;# um allowed from a cluster's centre to a member, which lies 1.2 um away at most
# No point lies farther than a / sqrt(2) from the nodes of a square lattice of pitch a, so the pitch is at most
# sqrt(2) (15 - 2) = 18.4 um. The full mix sits on the chessboard's diagonals, a = 18 um apart.
set spare_pitch 18.0
set spare_cluster_width 1.6           ;# um, to fit the 2 um of rows in the narrowest channel at P = 8
set spare_control_share 0.1           ;# of all u_csr and u_schedule cells in one square make it control field
set spare_mouth_depth 5.0             ;# um either side of a channel's mouth kept free of clusters
# At P = 8 a lattice row lies on the clock trunk's line along the band and a node on the tap. Kept 3.5 um off the
# trunk's path, that row moves by less than a quarter pitch instead of dropping out. The tree's insertion moved by
# up to 20 ps between clearances of 0 to 7 um, and 3.5 um left the most margin at P = 8.
set spare_trunk_clearance 3.5         ;# um either side of the trunk's path, 0 for none

# PORT REFERENCE
# The constraints put each port's budget on the register nearest the mean clock arrival, chosen when they are
# read. Read before any wires, as this flow has read them, that choice leaves out the wires' delay, where
# sign-off reads its parasitics first: on the compact block the sample inputs' hold at TT read 9.6 ps better in
# the flow than in sign-off, and equal once the constraints were read again over sign-off's parasitics.
set constraints_after_wires 0         ;# 1: every session reads the constraints again once its wires are in
set max_slew_ps ""                    ;# ps, a slew limit for every pin in layout below the cells' 320 ps, or none

# CORNERS
set corners {SS FF}                   ;# timed and repaired together from the tree on
set view_corners {SS TT FF}           ;# SPEF and timing views

# CLOCK TREE
set trunk_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
set clock_sink_slew 50                ;# ps at SS, for 60 ps at the typical corner
set macro_clock_buffer BUFx16f_ASAP7_75t_L
# A gate in a macro's place drives 25 fF of pin in about 33 ps with a 45 ps slew at SS, as the buffer does; an ICGx1
# would take 134 ps and 268 ps. Synthesis and repair never take it.
set macro_gate_cell ICGx8DC_ASAP7_75t_L
set macro_late 15.0                   ;# ps after the registers' median at which a macro moves up the tree
set macro_floor 0                     ;# 1: a raised macro clocked before every register goes back to its leaf
set gated_buffer BUFx4f_ASAP7_75t_L
set gated_span 25.0                   ;# um, side of the squares that group the registers behind a clock gate
set gated_fanout 16
set setup_margin 10
set hold_margin 10
set hold_buffers ""                   ;# cells freed for hold repair, or none
set hold_unshare 0                    ;# 1: loads that keep their hold without a shared hold cell move ahead of it

# ROUTE
set top_signal_layer M7
set route_adjustment 0.20             ;# share of each signal layer's tracks held back from global routing
set route_start_slack -20.0           ;# ps at SS on global routes, below which detailed routing does not start
set route_setup_margin 5
set route_hold_margin 15              ;# ps; extraction took 7.5 ps of FF hold from the global-route estimate
set route_time_limit 3600             ;# s of detailed routing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set eco_hold_margin 5                 ;# ps on extracted wires; a wider one pads thousands of ends that meet
set eco_top_layer M4                  ;# a metal-only change is routed on M1 to M4, below the tree and the grid
set routed_eco 0                      ;# 1: the routed block goes through the ECO stage before the GDS
set eco_port_hold_margin 0            ;# ps more of hold that the ECO takes at every input port
set eco_port_corners {}               ;# corners whose own sessions repair the ports' hold before the ECO

# CONFIGURATION
# A derivative's own settings, where it has a file, follow the release's.
set config_settings flow/$::env(CONFIG).tcl
if {[file exists $config_settings]} {
    source $config_settings
}
# A test's settings, last, where FLOW_SETTINGS_TEST names a file
if {[info exists ::env(FLOW_SETTINGS_TEST)] && $::env(FLOW_SETTINGS_TEST) ne ""} {
    source $::env(FLOW_SETTINGS_TEST)
}

proc read_libraries {corner} {
    foreach vt {LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty $::kit_dir/lib/${group}_${vt}_${corner}.lib
        }
    }
    foreach macro $::macros {
        read_liberty $::kit_dir/lib/$macro.lib
    }
}

proc read_corners {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach vt {LVT SLVT} {
            foreach group {INVBUF SIMPLE AO OA SEQ} {
                read_liberty -corner $corner $::kit_dir/lib/${group}_${vt}_${corner}.lib
            }
        }
        foreach macro $::macros {
            read_liberty -corner $corner $::kit_dir/lib/$macro.lib
        }
    }
}

# Layout keeps scan_en free, so that shift paths get their hold repair; sign-off holds it in each mode. A
# configuration may hold the slew of every pin below the cells' own limit (max_slew_ps).
proc read_constraints {} {
    read_sdc constraints/fdc_func.sdc
    unset_case_analysis [get_ports scan_en]
    if {$::max_slew_ps ne ""} {
        set_max_transition $::max_slew_ps [current_design]
    }
}

# The constraints again, where the configuration reads them over the wires: the ports then count from the
# register that sign-off takes with its parasitics.
proc constraints_over_wires {} {
    if {$::constraints_after_wires} {
        read_constraints
    }
}

# Rising clock arrival at a pin, midway between early and late, so without the derates
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2}
}

# Worst setup and hold slack at each corner, TNS, and the 20 worst setup ends
proc report_timing_summary {stage} {
    file mkdir $::flow_dir/reports
    set report [open $::flow_dir/reports/${stage}_timing.rpt w]
    foreach corner $::corners {
        foreach side {max min} name {setup hold} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
            set line [format "%s_%s_wns_ps %.1f" $name $corner [get_property $path slack]]
            puts $report $line
            puts "$stage: $line"
        }
    }
    foreach side {max min} name {setup hold} {
        set line [format "%s_tns_ps %.1f" $name [sta::total_negative_slack -$side]]
        puts $report $line
        puts "$stage: $line"
    }
    puts $report ""
    puts $report [format "%9s  %-50s %s" slack_ps startpoint endpoint]
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        puts $report [format "%9.1f  %-50s %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $report
}

# Insertion delay and skew of each clock over its register and macro clock pins, and the slowest clock edge
proc report_clock_tree {stage} {
    set report [open $::flow_dir/reports/${stage}_clock.rpt w]
    foreach clock {clk pclk} {
        set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1 && direction == input"]
        foreach corner $::corners {
            set arrivals [lsort -real [lmap pin $pins {clock_arrival $pin $corner}]]
            set line [format "%s %s insertion %.1f ps skew %.1f ps over %d pins" $clock $corner \
                [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $arrivals]]
            puts $report $line
            puts "$stage: $line"
        }
        set slews [lsort -real -decreasing [lmap pin $pins {get_property $pin slew_max}]]
        set line [format "%s slowest clock edge %.1f ps, over all corners" $clock [lindex $slews 0]]
        puts $report $line
        puts "$stage: $line"
    }
    close $report
}

# Hold is repaired again with scan_en held low, as in operation, and with the test pins held high, as in shift.
# Case analysis changes which conditional arcs the cells time, and the full adders' arcs read up to 25 ps
# faster with scan_en held than with it free.
proc repair_hold_in_modes {margin} {
    hold_buffers_free 1
    foreach value {0 1} {
        set_case_analysis $value [get_ports scan_en]
        set_case_analysis $value [get_ports scan_mode]
        repair_timing -hold -hold_margin $margin
    }
    set_case_analysis 0 [get_ports scan_mode]
    unset_case_analysis [get_ports scan_en]
    hold_buffers_free 0
}

# Setup and hold in one call, where the hold buffers that a configuration names are free. Repaired apart,
# setup repair sized 10,900 cells up and left the registers 3 mW over release 1.2's (run 040).
proc repair_setup_and_hold {setup_margin hold_margin} {
    hold_buffers_free 1
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
    hold_buffers_free 0
}

# Hold padding on the branches that need it. A hold cell that drives several loads delays them all, and a load
# whose paths keep their hold without the cell pays its delay in setup only: release 1.4's worst setup path
# carried a kit hold buffer of 39 ps with two loads. Each load of a hold cell (named
# hold* by the repair, or a cell of the hold_buffers) whose hold slack, less the cell's least delay, stays at the
# margin goes back to the cell's input net; the cell keeps at least the load with the least hold slack. The
# hold repair that follows pads any branch that the moves left short.
proc unshare_hold_cells {margin} {
    set moved 0
    set cells 0
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        set name [get_full_name $cell]
        if {![regexp {^hold[0-9]+$} $name] && ($::hold_buffers eq "" || "${master}" ni $::hold_buffers)} {
            continue
        }
        set in [get_pins -of_objects $cell -filter "direction == input"]
        set out [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $in] != 1 || [llength $out] != 1} {
            continue
        }
        # A port's own buffer, which the repair may have resized to a hold buffer, keeps every load: a load
        # moved ahead of it would meet the port with no buffer between.
        set input_net [[sta::sta_to_db_pin $in] getNet]
        if {$input_net eq "NULL" || [llength [$input_net getBTerms]] > 0} {
            continue
        }
        set loads [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]
        if {[llength $loads] < 2} {
            continue
        }
        set delay [expr {min([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
            [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
        set ranked [lsort -real -index 1 [lmap load $loads {list $load [get_property $load slack_min]}]]
        set free [lmap item [lrange $ranked 1 end] {
            expr {[lindex $item 1] - $delay >= $margin ? [lindex $item 0] : [continue]}
        }]
        if {![llength $free]} {
            continue
        }
        foreach load $free {
            set iterm [sta::sta_to_db_pin $load]
            $iterm disconnect
            $iterm connect $input_net
        }
        incr cells
        incr moved [llength $free]
    }
    puts "hold cells: $moved loads moved ahead of $cells shared hold cells"
}

proc hold_buffers_free {free} {
    if {$::hold_buffers eq ""} {
        return
    }
    if {$free} {
        unset_dont_use $::hold_buffers
    } else {
        set_dont_use $::hold_buffers
    }
}

# A cell's master, place and orientation, and those of every cell of a block by name, so that a repair on a
# routed block can tell the cells that it added, resized or moved
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

# Detailed placement that moves only the cells whose state differs from before: the others are locked around it.
proc legalise_changed {block before} {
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
}

proc hook {name} {
    set script [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $script]} {
        uplevel #0 [list source $script]
    }
}

proc save_stage {stage} {
    write_db $::flow_dir/$stage.odb
    write_def $::flow_dir/$stage.def
}

# Fill, checkpoints, extraction and reports after a detailed route
# ASAP7 has one set of extraction rules, so the corners share the parasitics and each gets its own copy.
proc finish_routed {stage} {
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    hook route_checks

    save_stage $stage
    save_stage final

    set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    extract_parasitics
    foreach corner $::view_corners {
        write_spef $::flow_dir/final_$corner.spef
    }
    foreach corner $::corners {
        read_spef -corner $corner $::flow_dir/final_$corner.spef
    }
    report_timing_summary $stage
    report_clock_tree $stage
    report_design_area
}

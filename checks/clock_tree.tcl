source flow/settings.tcl

set max_insertion 380.0
set max_skew 60.0
set judged SS

proc fail {reason} {
    puts "check-clock-tree: FAIL $reason"
    exit 1
}

# INPUTS
# The layout is a DEF (CHECK_DEF) or a database (CHECK_ODB). Parasitics come from one SPEF a corner (CHECK_SPEF
# with %s for the corner), or from the placement when CHECK_SPEF is "placement", for a tree not yet routed.
set layout [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : [info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$layout eq "" || ![file exists $layout]} {
    fail "input layout '$layout' is missing"
}
if {$spef eq ""} {
    fail "no parasitics named (CHECK_SPEF)"
}
if {$spef ne "placement"} {
    foreach corner $corners {
        if {![file exists [format $spef $corner]]} {
            fail "SPEF '[format $spef $corner]' is missing"
        }
    }
}

read_corners
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $kit_dir/lef/tech.lef
    read_lef $kit_dir/lef/cells_L.lef
    read_lef $kit_dir/lef/cells_SL.lef
    foreach macro $macros {
        read_lef $kit_dir/lef/$macro.lef
    }
    read_def $layout
}
set ::clock_tree_built 1
read_sdc constraints/fdc_func.sdc
if {$spef eq "placement"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layers {M4 M5}
    estimate_parasitics -placement
} else {
    foreach corner $corners {
        read_spef -corner $corner [format $spef $corner]
    }
}

# SINKS
# Every register clock pin of clk and every macro clock pin; clock gates belong to the tree and are left out.
set sinks {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1 && direction == input"] {
    set inst [get_cells -of_objects $pin]
    set gate 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $out]} {
            set gate 1
        }
    }
    if {!$gate} {
        lappend sinks $pin
    }
}
set block [ord::get_db_block]
set macro_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
                set pin [sta::db_to_sta_pin $iterm]
                incr macro_pins
                if {$pin ni $sinks} {
                    lappend sinks $pin
                }
            }
        }
    }
}
if {[llength $sinks] == 0 || $macro_pins == 0} {
    fail "found [llength $sinks] sinks of clk, $macro_pins of them on macros"
}

# ARRIVALS
# A sink's arrival is midway between its early and late rising edge, which takes the derates out.
set failures 0
foreach corner $corners {
    set arrivals {}
    foreach pin $sinks {
        with_output_to_variable text {report_arrival -scene $corner $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            fail "no rising clk arrival at [get_full_name $pin] at $corner"
        }
        lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    set insertion [lindex $last 0]
    set skew [expr {$insertion - [lindex $first 0]}]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
    set status INFO
    if {$corner eq $judged} {
        set status [expr {$insertion <= $max_insertion && $skew <= $max_skew ? "PASS" : "FAIL"}]
        if {$status eq "FAIL"} {
            incr failures
        }
    }
    puts [format "check-clock-tree: %-4s %s insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), mean %.1f ps over %d sinks, %d on macros" \
        $status $corner $insertion $max_insertion $skew $max_skew $mean [llength $arrivals] $macro_pins]
    puts [format "check-clock-tree:      %s earliest %.1f ps at %s" $corner {*}$first]
    puts [format "check-clock-tree:      %s latest %.1f ps at %s" $corner {*}$last]
    foreach item [lrange $arrivals end-4 end-1] {
        puts [format "check-clock-tree:      %s late %.1f ps at %s" $corner {*}$item]
    }
    foreach item [lrange $arrivals 1 4] {
        puts [format "check-clock-tree:      %s early %.1f ps at %s" $corner {*}$item]
    }
}

# SLEW
# Read against the sink slew that the tree is built to, at every sink, at the macro clock pins and at the clock
# pins of the clock gates, over all corners
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
set macro_pins [lmap pin $sinks {expr {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}}]
set driver_pins {}
foreach pin $macro_pins {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[[$iterm getMTerm] getName] in {A CLK}} {
                lappend driver_pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
}
foreach {kind pins} [list "clock sinks" $sinks "macro clock pins" $macro_pins "clock gate pins" $gate_pins \
        "clock inputs of the cells that drive macro clock pins" [lsort -unique $driver_pins]] {
    set slews [lsort -real -decreasing -index 0 [lmap pin $pins {list [get_property $pin slew_max] [get_full_name $pin]}]]
    if {[llength $slews] == 0} {
        continue
    }
    puts [format "check-clock-tree: INFO slew at %d %s at most %.1f ps at %s, the tree built to %.0f ps at SS" \
        [llength $slews] $kind {*}[lindex $slews 0] $clock_sink_slew]
}

puts "check-clock-tree: [expr {$failures ? "FAIL" : "PASS"}] on $layout"
exit [expr {$failures ? 1 : 0}]

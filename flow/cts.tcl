source flow/settings.tcl

read_corners
read_db $flow_dir/place.odb
read_constraints
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use
# The platform prices clock wires at 51 ohm/um; the tree runs on M4 and M5 at about 20.
set_wire_rc -clock -layers {M4 M5}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked apart from their registers,
# so their clock pins come off now and go onto the register tree once it stands.
# A macro pin behind a clock gate of its own stays on the gate, and the gate's clock pin comes off instead.
proc macro_gate {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return ""
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
        return ""
    }
    return $gate
}

set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            set gate [macro_gate $iterm]
            if {$gate ne ""} {
                dict lappend macro_gates [$inst getName] [list [[$iterm getMTerm] getName] $gate]
                [$gate findITerm CLK] disconnect
                continue
            }
            dict lappend macro_clocks [$inst getName] [[$iterm getMTerm] getName]
            $iterm disconnect
        }
    }
}
if {[dict size $macro_gates] > 0} {
    puts "cts: [llength [concat {*}[dict values $macro_gates]]] macro clock pins behind gates of their own"
}

# TRUNK
# clk enters at the southwest corner. The trunk climbs the west edge on M7 to the middle band and runs east on M6
# to a tap in the middle of the die, in the band between the spectra banks, where the tree builder starts.
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set band_y [expr {$die_h / 2}]
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $dbu}]

proc trunk_buffer {name x y loads} {
    set buffer [insert_buffer -buffer_cell $::trunk_buffer -load_pins $loads -location [list $x $y] \
        -buffer_name $name -net_name $name]
    lappend ::trunk_cells $buffer
    return [sta::sta_to_db_inst $buffer]
}
set trunk_cells {}
set clk_net [$block findNet clk]
set clk_sinks [lmap iterm [$clk_net getITerms] {sta::db_to_sta_pin $iterm}]
set tap [trunk_buffer clk_tap [expr {$die_w / 2}] $band_y $clk_sinks]
set corner [trunk_buffer clk_trunk_corner [expr {$clk_x + 2}] $band_y [list [sta::db_to_sta_pin [$tap findITerm A]]]]
set root [trunk_buffer clk_trunk_root [expr {$clk_x + 2}] 6.0 [list [sta::db_to_sta_pin [$corner findITerm A]]]]
set trunk_nets {}
foreach inst [list $root $corner] {
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
}
set tap_net [[$tap findITerm Y] getNet]
puts "cts: trunk from x [format %.1f $clk_x] um to the tap at [format {%.1f %.1f} [expr {$die_w / 2}] $band_y] um,\
    [llength [$tap_net getITerms]] loads"

# Wide wires on M6 and M7, kept away from the tree builder and repair. Those layers take only the widths of
# their width table (0.032, 0.16, 0.288 um and up), and wires over 0.033 um keep 0.072 um apart.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
hook cts_trunk
set_dont_touch $trunk_cells
set_dont_touch [get_nets $trunk_nets]

# GATED BRANCHES
# The tree builder leaves the nets behind clock gates as they are, and some gates drive registers
# tens of microns apart. Their sinks are grouped by place, at most 16 to a group, each group behind a buffer of
# its own, so the builder sees the branch delay and balances it against the rest.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set gated_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set groups {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lassign [centre_of [$iterm getInst]] x y
            dict lappend groups "[expr {int($x / $gated_span)}] [expr {int($y / $gated_span)}]" $iterm
        }
    }
    set count [tcl::mathop::+ {*}[lmap group [dict values $groups] {llength $group}]]
    if {[dict size $groups] == 1 && $count <= $gated_fanout} {
        continue
    }
    foreach group [dict values $groups] {
        for {set first 0} {$first < [llength $group]} {incr first $gated_fanout} {
            set members [lrange $group $first [expr {$first + $gated_fanout - 1}]]
            set xs [lmap iterm $members {lindex [centre_of [$iterm getInst]] 0}]
            set ys [lmap iterm $members {lindex [centre_of [$iterm getInst]] 1}]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            insert_buffer -buffer_cell $gated_buffer -load_pins [lmap iterm $members {sta::db_to_sta_pin $iterm}] \
                -location [list $x $y] -buffer_name clk_gated -net_name clk_gated
            incr gated_buffers
        }
    }
}
puts "cts: $gated_buffers buffers behind clock gates"

# TREE
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$tap_net getName] pclk] -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_sink_slew $clock_sink_slew

# MACROS ONTO THE TREE
# Each macro gets a buffer of its own beside its clock pin, fed from the net that feeds the nearest leaf buffer,
# so it sits at the level of the registers around it. Leaves behind clock gates are passed over.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set out [[$inst findITerm Y] getNet]
    set in [[$inst findITerm A] getNet]
    if {$out eq "NULL" || $in eq "NULL" || [set driver [$in getFirstOutput]] eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    foreach iterm [$out getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}
# The feed of the leaf nearest a macro clock pin, and the place for the cell that drives the pin: beside it, just
# outside the halo, on the side where the macro's rows are
proc macro_clock_site {macro pin} {
    set box [[$macro findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set best ""
    foreach leaf $::leaves {
        lassign [centre_of $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set side [expr {[$macro getOrient] in {MY R180} ? $::macro_halo + 1.0 : -$::macro_halo - 1.0}]
    list [[$best findITerm A] getNet] [expr {$x + $side}] [expr {$y > $::band_y ? $y - 2.0 : $y + 2.0}]
}

set macro_buffers {}
dict for {name pins} $macro_clocks {
    set macro [$block findInst $name]
    lassign [macro_clock_site $macro [lindex $pins 0]] feed x y
    foreach pin $pins {
        [$macro findITerm $pin] connect $feed
    }
    set loads [lmap pin $pins {sta::db_to_sta_pin [$macro findITerm $pin]}]
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads -location [list $x $y] \
        -buffer_name clk_macro -net_name clk_macro]
    dict set macro_buffers $name [sta::sta_to_db_inst $buffer]
}

# GATED MACROS ONTO THE TREE
# A gated macro's gate takes the place of its clock buffer, beside the pin and fed from the nearest leaf's feed,
# sized to drive the pin as the buffer does.
set gate_inputs {}
dict for {name entries} $macro_gates {
    set macro [$block findInst $name]
    foreach entry $entries {
        lassign $entry pin gate
        lassign [macro_clock_site $macro $pin] feed x y
        $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        [$gate findITerm CLK] connect $feed
        dict set gate_inputs "$name/$pin" [list [$gate findITerm CLK] [$macro findITerm $pin]]
        puts [format "cts: gate %s of %s/%s, %s, on %s at %.1f %.1f um" [$gate getName] $name $pin $macro_gate_cell \
            [$feed getName] $x $y]
    }
}

# A macro that comes out late against the registers moves one level up the tree.
estimate_parasitics -placement
set registers [lsort -real [lmap pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == 1"] {
    clock_arrival $pin SS
}]]
set median [lindex $registers [expr {[llength $registers] / 2}]]
set raised 0
set leaf_nets {}
set leaf_late {}
dict for {name buffer} $macro_buffers {
    set pin [sta::db_to_sta_pin [[$block findInst $name] findITerm [lindex [dict get $macro_clocks $name] 0]]]
    set late [expr {[clock_arrival $pin SS] - $median}]
    set input [$buffer findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$late > $macro_late && $driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} {
        set upper [[[$driver getInst] findITerm A] getNet]
        dict set leaf_nets $name [$input getNet]
        dict set leaf_late $name $late
        $input disconnect
        $input connect $upper
        incr raised
    }
}
puts "cts: [dict size $macro_clocks] macros hung on the register tree, $raised of them one level up"

set gates_raised 0
dict for {name pins} $gate_inputs {
    lassign $pins input macro_pin
    set late [expr {[clock_arrival [sta::db_to_sta_pin $macro_pin] SS] - $median}]
    set driver [[$input getNet] getFirstOutput]
    if {$late > $macro_late && $driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} {
        set upper [[[$driver getInst] findITerm A] getNet]
        $input disconnect
        $input connect $upper
        incr gates_raised
    }
}
if {[dict size $gate_inputs] > 0} {
    puts "cts: [dict size $gate_inputs] gated macro pins hung on the register tree, $gates_raised of them one level up"
}

# A raised macro that now comes before the earliest register goes back to its leaf, where it stays within the
# registers' spread. Its input pins then need more hold padding, which its reads can pay for.
if {$macro_floor && $raised > 0} {
    estimate_parasitics -placement
    set lowered 0
    dict for {name net} $leaf_nets {
        set pin [sta::db_to_sta_pin [[$block findInst $name] findITerm [lindex [dict get $macro_clocks $name] 0]]]
        set arrival [clock_arrival $pin SS]
        if {$arrival < [lindex $registers 0]} {
            set input [[dict get $macro_buffers $name] findITerm A]
            $input disconnect
            $input connect $net
            incr lowered
            puts [format "cts: %s back to its leaf, raised at %.1f ps against the earliest register at %.1f ps, %.1f ps late there" \
                $name $arrival [lindex $registers 0] [dict get $leaf_late $name]]
        }
    }
    puts "cts: $lowered raised macros back to their leaves"
}

detailed_placement

# PORT BUDGETS
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
constraints_over_wires
report_timing_summary cts_tree
report_clock_tree cts_tree

# PORT BUFFERS
# Setup repair can take out the buffer that placement put on an input, and sign-off wants one between each port
# and its logic, so a configuration that sets keep_port_buffers holds them.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
    set port_buffers {}
    foreach port [get_ports -filter "direction == input"] {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match BUF* [get_property $cell ref_name]]} {
                lappend port_buffers $cell
            }
        }
    }
    set_dont_touch $port_buffers
    puts "cts: [llength $port_buffers] port buffers held"
}

# REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at SS and FF in one pass.
hook cts_repair
repair_design
repair_setup_and_hold $setup_margin $hold_margin
repair_hold_in_modes $hold_margin
if {$hold_unshare} {
    unshare_hold_cells $hold_margin
    repair_hold_in_modes $hold_margin
}
detailed_placement
improve_placement
check_placement -verbose

save_stage cts

estimate_parasitics -placement
report_timing_summary cts
report_clock_tree cts
report_design_area

source flow/settings.tcl

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
if {$def_file eq "" || ![file exists $def_file]} {
    puts "check-floorplan: FAIL input DEF '$def_file' is missing"
    exit 1
}

read_lef $kit_dir/lef/tech.lef
read_lef $kit_dir/lef/cells_L.lef
read_lef $kit_dir/lef/cells_SL.lef
foreach macro $macros {
    read_lef $kit_dir/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

set failures 0
proc verdict {name ok detail} {
    puts [format "check-floorplan: %-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
        continue
    }
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set measured [expr {$used / $core_area}]
# Scan flops and repair buffers add some area after the floorplan fixed the core at the target.
verdict utilization [expr {$measured >= $utilization - 0.01 && $measured <= $utilization + 0.08}] \
    [format "%.3f of the core, target %.2f" $measured $utilization]

# DIE
set die [$block getDieArea]
set die_w [expr {[$die dx] / $dbu}]
set die_h [expr {[$die dy] / $dbu}]
set ratio [expr {$die_w / $die_h}]
verdict aspect_ratio [expr {abs($ratio - $aspect) <= 0.02 && $die_w > $die_h}] \
    [format "%.3f (%.2f x %.2f um), target %.2f with the wide side north" $ratio $die_w $die_h $aspect]

# PINS
proc pin_place {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set layer [[$box getTechLayer] getName]
    set edge none
    if {$y >= $::die_h - 0.5} {
        set edge top
    } elseif {$y <= 0.5} {
        set edge bottom
    } elseif {$x <= 0.5} {
        set edge left
    } elseif {$x >= $::die_w - 0.5} {
        set edge right
    }
    list $edge $x $y $layer
}
set wrong {}
set apb_top 0.0
set scan_top 0.0
set signal_layers_used {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_place $bterm] edge x y layer
    dict set signal_layers_used $layer 1
    switch -glob -- $name {
        in_* { set ok [expr {$edge eq "top" && $x <= $die_w / 2}] }
        out_* { set ok [expr {$edge eq "bottom" && $x <= $die_w / 2}] }
        apb_* - pclk - presetn {
            set ok [expr {$edge eq "left"}]
            set apb_top [expr {max($apb_top, $y)}]
        }
        scan_* {
            set ok [expr {$edge eq "left" && $y <= $die_h / 2}]
            set scan_top [expr {max($scan_top, $y)}]
        }
        clk - rst_n { set ok [expr {hypot($x, $y) <= 0.1 * $die_h}] }
        default { set ok 1 }
    }
    if {!$ok} {
        lappend wrong "$name ($edge [format %.1f $x] [format %.1f $y])"
    }
}
set apb_low [tcl::mathfunc::min {*}[lmap bterm [$block getBTerms] {
    expr {[string match apb_* [$bterm getName]] ? [lindex [pin_place $bterm] 2] : [continue]}
}]]
if {$scan_top >= $apb_low} {
    lappend wrong "scan pins reach [format %.1f $scan_top] um, above the lowest APB pin"
}
verdict pin_sides [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : "in_ north, out_ south, apb_ west, scan_ west south end, clk southwest"}]

# MACROS
set wrong {}
set halo_short {}
set count 0
set die_middle [expr {$die_h / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr count
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set orient [$inst getOrient]
    set allowed [expr {$centre > $die_middle ? {R0 MY} : {MX R180}}]
    if {$orient ni $allowed} {
        lappend wrong "[$inst getName] $orient, tier wants [join $allowed /]"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) / $dbu}] < $macro_halo - 0.001} {
        lappend halo_short [$inst getName]
    }
}
verdict macro_count [expr {$count == 2 * $partitions + 12}] "$count macros at PARTITIONS=$partitions"
verdict macro_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "north tier R0/MY, south tier MX/R180"}]

# KEEP-OUTS
set intruders 0
set halo_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {round($macro_halo * $dbu) - 1}]
        lappend halo_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach halo $halo_boxes {
        lassign $halo x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            incr intruders
            break
        }
    }
}
verdict halos [expr {[llength $halo_short] == 0 && $intruders == 0}] \
    "[llength $halo_short] macros without a $macro_halo um halo, $intruders cells inside a keep-out"

# ROUTING LAYERS
lassign [split $signal_layers -] low_layer high_layer
set top_signal [[[$block getTech] findLayer $high_layer] getRoutingLevel]
set above {}
foreach layer [dict keys $signal_layers_used] {
    if {[[[$block getTech] findLayer $layer] getRoutingLevel] > 7} {
        lappend above $layer
    }
}
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict set supply_pins [[$box getTechLayer] getName] 1
                }
            }
        }
    }
}
verdict routing_layers [expr {$top_signal <= 7 && [llength $above] == 0 && [dict keys $supply_pins] eq "M9"}] \
    "signals $signal_layers, signal pins on [lsort [dict keys $signal_layers_used]], supply pins on [dict keys $supply_pins]"

# SCAN CHAINS
# Buffers and inverters from repair, clock inverters among them, may stand anywhere between a scan output and
# the next scan input, and each chain leaves through an AND with scan_mode, which repair may buffer too.
source flow/scan_mode.tcl
proc buffered_nets {net} {
    set found [list $net]
    for {set i 0} {$i < [llength $found]} {incr i} {
        foreach iterm [[lindex $found $i] getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set gate_ok [expr {[string match AND2* $master] && [from_scan_mode [[$inst findITerm B] getNet]] \
                && [[$iterm getMTerm] getName] eq "A"}]
            if {[$iterm isInputSignal] && ([regexp {^(BUF|INV|HB|CKINV)} $master] || $gate_ok)} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && $out ni $found} {
                    lappend found $out
                }
            }
        }
    }
    return $found
}
proc next_flop {nets} {
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                return [$iterm getInst]
            }
        }
    }
    return NULL
}
set chains 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        continue
    }
    set nets [buffered_nets [$port getNet]]
    set length 0
    while {[set flop [next_flop $nets]] ne "NULL" && $length <= [llength [$block getInsts]]} {
        incr length
        set nets [buffered_nets [[$flop findITerm QN] getNet]]
    }
    if {$length > 0 && [[$block findBTerm "scan_out\[$chain\]"] getNet] in $nets} {
        incr chains
        lappend lengths $length
    }
}
verdict scan_chains [expr {$chains == $scan_chains}] "$chains of $scan_chains chains from scan_in to scan_out, lengths [lsort -integer -unique $lengths]"

puts "check-floorplan: [expr {$failures ? "FAIL, $failures checks" : "PASS"}] on $def_file"
exit [expr {$failures ? 1 : 0}]

source flow/settings.tcl

proc fail {message} {
    puts "scan-def: FAIL $message"
    exit 1
}

foreach name {SCAN_SOURCE SCAN_STITCHED SCAN_DEF SCAN_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {SCAN_SOURCE SCAN_STITCHED} {
    if {![file isfile $::env($name)]} {
        fail "input '$::env($name)' is missing"
    }
}

# LAYOUT
if {[file extension $::env(SCAN_SOURCE)] eq ".def"} {
    read_lef $kit_dir/lef/tech.lef
    read_lef $kit_dir/lef/cells_L.lef
    read_lef $kit_dir/lef/cells_SL.lef
    foreach macro $macros {
        read_lef $kit_dir/lef/$macro.lef
    }
    read_def $::env(SCAN_SOURCE)
} else {
    read_db $::env(SCAN_SOURCE)
}
set block [ord::get_db_block]
set scan_mode [[$block findBTerm scan_mode] getNet]

proc driver_of {net where} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
        fail "$where: net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

# Back from a net through buffers and inverters to a scan flop's QN or a scan input port. Returns the source
# and whether the link inverts, the flop's own QN included.
proc scan_source {net where} {
    set inverted 0
    while 1 {
        if {$net eq "NULL"} {
            fail "$where is not connected"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                if {![string match {scan_in\[*\]} [$bterm getName]]} {
                    fail "$where comes from port [$bterm getName]"
                }
                return [list [$bterm getName] $inverted]
            }
        }
        set iterm [driver_of $net $where]
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[incr steps] > 50} {
            fail "$where: more than 50 buffers up to $cell [$inst getName]"
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[string match SDF* $cell] && $pin eq "QN"} {
            return [list [$inst getName] [expr {!$inverted}]]
        } else {
            fail "$where: driven by $cell [$inst getName] pin $pin, not by a chain"
        }
    }
}

# LINKS
# Each scan input has exactly one source, so the links are read backwards from the scan inputs.
set following {}
set flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    lassign [scan_source [[$inst findITerm SI] getNet] $name/SI] source inverted
    if {[dict exists $following $source]} {
        fail "$source feeds the scan inputs of [lindex [dict get $following $source] 0] and $name"
    }
    dict set following $source [list $name $inverted]
    incr flops
}

# CHAINS
# A chain leaves through an AND with scan_mode, which repair may buffer, and one or more buffers to its
# scan_out port.
source flow/scan_mode.tcl

set chains {}
set placed {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start "scan_in\[$chain\]"
    set stop "scan_out\[$chain\]"
    if {[$block findBTerm $start] eq "NULL" || [$block findBTerm $stop] eq "NULL"} {
        fail "chain $chain has no port $start or $stop"
    }
    set order {}
    set parity 0
    set current $start
    while {[dict exists $following $current]} {
        lassign [dict get $following $current] current inverted
        if {[dict exists $placed $current]} {
            fail "chain $chain runs into $current a second time"
        }
        dict set placed $current $chain
        lappend order $current
        set parity [expr {$parity ^ $inverted}]
    }

    set net [[$block findBTerm $stop] getNet]
    set steps 0
    while 1 {
        if {$net eq "NULL"} {
            fail "$stop is not connected"
        } elseif {[incr steps] > 50} {
            fail "$stop: more than 50 buffers"
        }
        set gate [[driver_of $net $stop] getInst]
        set cell [[$gate getMaster] getName]
        if {[regexp {^(BUF|HB)} $cell]} {
            set net [[$gate findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
            set net [[$gate findITerm A] getNet]
            set parity [expr {!$parity}]
        } elseif {[string match AND2* $cell] && [from_scan_mode [[$gate findITerm B] getNet]]} {
            break
        } else {
            fail "$stop: driven by $cell [$gate getName], not by the scan_mode gate"
        }
    }
    lassign [scan_source [[$gate findITerm A] getNet] [$gate getName]/A] last inverted
    if {![llength $order]} {
        fail "chain $chain holds no flop"
    }
    if {$last ne $current} {
        fail "chain $chain from $start ends at $current, but $stop comes from $last"
    }
    lappend chains [list $chain $start $order [$gate getName] [expr {$parity ^ $inverted}]]
}
if {[dict size $placed] != $flops} {
    set outside [lmap source [dict keys $following] {
        set name [lindex [dict get $following $source] 0]
        expr {[dict exists $placed $name] ? [continue] : $name}
    }]
    fail "[expr {$flops - [dict size $placed]}] scan flops lie on no chain, such as [lindex $outside 0]"
}

# AGAINST THE STITCHING
# Hold buffers may sit in the links since, but every chain keeps the length and last flop it was stitched with.
set channel [open $::env(SCAN_STITCHED)]
set stitched {}
foreach line [split [read $channel] \n] {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s*$} $line -> chain clock length last]} {
        dict set stitched $chain [list $clock $length $last]
    }
}
close $channel
if {[dict size $stitched] != $scan_chains} {
    fail "$::env(SCAN_STITCHED) lists [dict size $stitched] chains, not $scan_chains"
}
foreach item $chains {
    lassign $item chain start order gate
    lassign [dict get $stitched $chain] clock length last
    if {[llength $order] != $length || [lindex $order end] ne $last} {
        fail "chain $chain has [llength $order] flops up to [lindex $order end], and was stitched with $length up to $last"
    }
}

# SCAN DEF
# The chains keep their order: each ends away from a synchroniser's first stage, and a reorder could undo that.
# A partition holds the chains of one clock. OpenROAD's DEF reader stops on a chain without one.
set channel [open $::env(SCAN_DEF) w]
puts $channel "VERSION 5.8 ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DESIGN [$block getName] ;"
puts $channel "UNITS DISTANCE MICRONS [$block getDefUnits] ;"
puts $channel ""
puts $channel "SCANCHAINS [llength $chains] ;"
foreach item $chains {
    lassign $item chain start order gate
    puts $channel "  - chain_$chain"
    puts $channel "    + PARTITION [lindex [dict get $stitched $chain] 0]"
    puts $channel "    + START PIN $start"
    puts $channel "    + ORDERED"
    foreach name $order {
        puts $channel "      $name ( IN SI ) ( OUT QN )"
    }
    puts $channel "    + STOP $gate A ;"
}
puts $channel "END SCANCHAINS"
puts $channel ""
puts $channel "END DESIGN"
close $channel

# CHAIN TABLE
# An inverted chain gives at scan_out the complement of what entered at scan_in.
set channel [open $::env(SCAN_REPORT) w]
puts $channel [format "%-8s %-6s %6s %9s  %-13s %s" chain clock flops inverted start stop]
set total 0
foreach item $chains {
    lassign $item chain start order gate inverted
    puts $channel [format "%-8s %-6s %6d %9d  %-13s %s" chain_$chain [lindex [dict get $stitched $chain] 0] \
        [llength $order] $inverted $start "$gate A"]
    incr total [llength $order]
}
close $channel
set lengths [lmap item $chains {llength [lindex $item 2]}]
puts "scan-def: PASS [llength $chains] chains, $total flops, lengths [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths], as stitched"

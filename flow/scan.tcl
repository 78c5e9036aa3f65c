source flow/settings.tcl

read_libraries SS
read_db $flow_dir/pdn.odb
read_sdc constraints/fdc_func.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# The scan flops have two more pins than their plain twins, so each flop is rebuilt under its own name.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|SL)$} $master -> cell vt] || ![dict exists $scan_swap $cell]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $cell]_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# CLOCK GATE TEST PINS
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm SE]
        if {[$pin getNet] ne $scan_en} {
            $pin disconnect
            $pin connect $scan_en
            incr gates
        }
    }
}
puts "scan: $gates clock gates tied to scan_en"
global_connect

# FIRST PLACEMENT
global_placement -density $place_density -skip_io

# DOMAINS
set domain {}
set registers {}
foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        dict set domain [$inst getName] $clock
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict lappend registers $clock $inst
        }
    }
}
set total [llength [concat {*}[dict values $registers]]]
set chains_pclk [expr {max(1, round($scan_chains * [llength [dict get $registers pclk]] / double($total)))}]
set chains [dict create clk [expr {$scan_chains - $chains_pclk}] pclk $chains_pclk]

# SYNCHRONISER FIRST STAGES
# A flop whose data comes, through at most one gate, from a register of the other clock is a first stage.
proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc is_first_stage {inst} {
    set own [dict get $::domain [$inst getName]]
    set sources [list [driver_of [[$inst findITerm D] getNet]]]
    set gate [lindex $sources 0]
    if {$gate ne "NULL" && ![dict exists $::domain [$gate getName]]} {
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sources [driver_of [$iterm getNet]]
            }
        }
    }
    foreach source $sources {
        if {$source ne "NULL" && [dict exists $::domain [$source getName]] && [dict get $::domain [$source getName]] ne $own} {
            return 1
        }
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create $::block "[$inst getName]_scan"]
    }
    return [$pin getNet]
}

# STITCH
# Each domain is cut into upright slabs of equal count; a chain climbs the west half of its slab and comes
# back down the east half, so both ends lie near the south edge and the scan pins.
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s  %s" chain clock flops "last flop"]
set chain 0
# Each chain leaves through an AND with scan_mode, so scan_out is low in functional use as the RTL has it,
# and a buffer, so that every output port has one.
set out_gate [$db findMaster AND2x2_ASAP7_75t_L]
set out_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set scan_mode [[$block findBTerm scan_mode] getNet]
foreach clock {clk pclk} {
    set flops [lsort -integer -index 1 [lmap inst [dict get $registers $clock] {list $inst {*}[center $inst]}]]
    set count [dict get $chains $clock]
    for {set slab 0} {$slab < $count} {incr slab} {
        set first [expr {$slab * [llength $flops] / $count}]
        set last [expr {($slab + 1) * [llength $flops] / $count - 1}]
        set members [lrange $flops $first $last]
        set split [expr {[llength $members] / 2}]
        set order [concat [lsort -integer -index 2 [lrange $members 0 [expr {$split - 1}]]] \
            [lsort -integer -decreasing -index 2 [lrange $members $split end]]]
        set order [lmap item $order {lindex $item 0}]

        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [is_first_stage [lindex $order $end]]} {
            incr end -1
        }
        set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [lindex $order $end]]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        if {[$scan_in getNet] eq "NULL"} {
            $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
        }
        set previous [$scan_in getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
        }

        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set old [driver_of $port_net]
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                if {[$iterm getNet] eq $port_net} {
                    $iterm disconnect
                }
            }
        }
        set out [odb::dbInst_create $block $out_gate "scan_out_gate_$chain"]
        [$out findITerm A] connect $previous
        [$out findITerm B] connect $scan_mode
        set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
        [$out findITerm Y] connect $gated
        set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $port_net
        if {$old ne "NULL" && [llength [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? 1 : [continue]}}]] == 0} {
            odb::dbInst_destroy $old
        }
        puts $report [format "%-6d %-6s %7d  %s" $chain $clock [llength $order] [[lindex $order end] getName]]
        incr chain
    }
}
close $report

# DANGLING TIE CELLS
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
}
global_connect
puts "scan: $chain chains, [dict get $chains clk] on clk and [dict get $chains pclk] on pclk"

save_stage scan

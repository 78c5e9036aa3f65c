source flow/settings.tcl

set patch_file $::env(ECO_PATCH)
read_db $flow_dir/base.odb
set block [ord::get_db_block]

# PATCH
# Only pins change: the spares named in the patch leave their tie nets, and the sinks at the cut move
# to the spares' outputs. No cell is added, removed, resized or moved.
proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} {
            error "metal-eco: no net $name in the base"
        }
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

# Spare gates and their tie nets are dont_touch, which bars any change of their pins: it is lifted for the
# move and set again.
proc move_pin {iterm net} {
    set objects [list [$iterm getInst] $net]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend objects $old
    }
    set kept [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        dict set ::lost [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
    foreach object $objects state $kept {
        $object setDoNotTouch $state
    }
}

set touched {}
set lost {}
set spares {}
foreach line [split [read [open $patch_file]] "\n"] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    switch -- [lindex $words 0] {
        use {
            lassign $words - gate spare master
            set inst [$block findInst $spare]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || ![string match spare_* $spare]} {
                error "metal-eco: $spare is no spare $master in the base"
            }
            dict set spares $spare $gate
        }
        connect {
            lassign $words - spare pin net
            if {![dict exists $spares $spare]} {
                error "metal-eco: $spare is not a used spare"
            }
            move_pin [[$block findInst $spare] findITerm $pin] [net_named $net]
        }
        sinks {
            lassign $words - old new
            set moved 0
            foreach iterm [[net_named $old] getITerms] {
                if {![$iterm isOutputSignal] && ![dict exists $spares [[$iterm getInst] getName]]} {
                    move_pin $iterm [net_named $new]
                    incr moved
                }
            }
            if {$moved == 0} {
                error "metal-eco: net $old has no sinks to move"
            }
        }
        pin {
            lassign $words - inst_name pin net
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "metal-eco: no pin $inst_name/$pin"
            }
            move_pin [$inst findITerm $pin] [net_named $net]
        }
        "" {}
        default {
            error "metal-eco: cannot read '$line'"
        }
    }
}
puts "metal-eco: [dict size $spares] spares used, [dict size $touched] nets to route again"

# HELD WIRING
# The router moves neighbouring wires to make way, so every net that the patch leaves alone is turned into
# a special net for this session, with its shapes as fixed special wires. Only the touched nets are routed,
# and their wiring is spliced into the base's DEF afterwards. A net that lost a pin loses its wiring, while
# one that only gained a pin keeps it and gets a branch.
foreach name [dict keys $lost] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal-eco: [dict size $lost] nets lost a pin and are routed anew"
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $touched [$net getName]] || $wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal-eco: $held nets held as fixed wiring"

# ROUTE THE TOUCHED NETS
# New wire stays on M2 to M4. The router routes anew a net that has wire above its top layer, so the
# report of changed layers is read after every patch.
set_routing_layers -signal M2-$eco_top_layer -clock M2-$eco_top_layer
global_route -verbose
detailed_route -output_drc $flow_dir/reports/metal_eco_route_drc.rpt -top_routing_layer $eco_top_layer \
    -droute_end_iter 64 -verbose 1

set routed [open $flow_dir/metal_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $routed $name
}
close $routed
write_def $flow_dir/metal_eco_routed.def

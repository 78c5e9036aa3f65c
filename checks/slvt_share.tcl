set max_share 0.35

proc fail {reason} {
    puts "check-slvt: FAIL $reason"
    exit 1
}

set netlist [lindex $argv 0]
if {$netlist eq "" || ![file exists $netlist] || [file size $netlist] == 0} {
    fail "netlist '$netlist' is missing or empty"
}

# CELLS
# Fill, taps and decaps carry no logic and count neither way.
set counts [dict create L 0 SL 0]
set physical 0
set unknown {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell instance]} {
        continue
    }
    if {$cell eq "module"} {
        continue
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $cell -> flavour]} {
        dict incr counts $flavour
    } elseif {![regexp {^fake(ram|regfile)} $cell]} {
        dict incr unknown $cell
    }
}
close $channel

if {[dict size $unknown]} {
    fail "cells of no known flavour: [lrange [dict keys $unknown] 0 4]"
}
set logic [tcl::mathop::+ {*}[dict values $counts]]
if {$logic == 0} {
    fail "no standard cell found in $netlist"
}

# SHARE
set share [expr {double([dict get $counts SL]) / $logic}]
set ok [expr {$share <= $max_share}]
puts [format "check-slvt: %s %.1f %% SLVT, %d of %d cells (limit %.0f %%), %d fill and tap cells left out, on %s" \
    [expr {$ok ? "PASS" : "FAIL"}] [expr {100 * $share}] [dict get $counts SL] $logic [expr {100 * $max_share}] \
    $physical $netlist]
exit [expr {$ok ? 0 : 1}]

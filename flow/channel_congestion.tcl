source flow/settings.tcl

read_db $flow_dir/cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech [[ord::get_db] getTech]
set vertical [lmap name {M3 M5 M7} {$tech findLayer $name}]

proc cell_index {edges value} {
    set index 0
    foreach edge $edges {
        if {$edge > $value} {
            break
        }
        incr index
    }
    expr {$index - 1}
}

# Vertical tracks and global-route use across one row of gcells between two x coordinates
proc row_use {x_lo x_hi row} {
    set first [cell_index $::grid_x $x_lo]
    set last [cell_index $::grid_x [expr {$x_hi - 1}]]
    set capacity 0
    set usage 0
    for {set column $first} {$column <= $last} {incr column} {
        foreach layer $::vertical {
            incr capacity [expr {int([$::grid getCapacity $layer $column $row])}]
            incr usage [expr {int([$::grid getUsage $layer $column $row])}]
        }
    }
    list $capacity $usage
}

# CHANNELS
# Each tier's channels are the gaps between neighbouring macros. The mouth is the row of gcells at the tier's
# edge that faces the middle band, where every wire of the channel's pins turns into the band.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set report [open $flow_dir/reports/channel_congestion.rpt w]
puts $report [format "%-6s %-34s %-34s %7s %9s %9s %6s %6s" tier west east width_um tracks used mouth worst]
foreach tier {north south} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {($tier eq "north") == ([$box yMin] > $middle)} {
                lappend macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
            }
        }
    }
    set macros [lsort -integer -index 0 $macros]
    foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
        lassign $west -> x_lo west_lo west_hi west_name
        lassign $east x_hi -> east_lo east_hi east_name
        if {$x_hi - $x_lo < (2 * $macro_halo + 1.0) * $dbu} {
            continue
        }
        if {$tier eq "north"} {
            set edge [expr {max($west_lo, $east_lo)}]
            set mouth [cell_index $grid_y $edge]
            set rows [lmap y $grid_y {expr {$y >= $edge ? [cell_index $grid_y $y] : [continue]}}]
        } else {
            set edge [expr {min($west_hi, $east_hi)}]
            set mouth [cell_index $grid_y [expr {$edge - 1}]]
            set rows [lmap y $grid_y {expr {$y < $edge ? [cell_index $grid_y $y] : [continue]}}]
        }
        lassign [row_use $x_lo $x_hi $mouth] capacity usage
        set worst 0.0
        foreach row $rows {
            lassign [row_use $x_lo $x_hi $row] row_capacity row_usage
            if {$row_capacity > 0} {
                set worst [expr {max($worst, double($row_usage) / $row_capacity)}]
            }
        }
        puts $report [format "%-6s %-34s %-34s %7.2f %9d %9d %5.0f%% %5.0f%%" $tier \
            [string map {\\ ""} $west_name] [string map {\\ ""} $east_name] [expr {($x_hi - $x_lo) / $dbu}] \
            $capacity $usage [expr {100.0 * $usage / max($capacity, 1)}] [expr {100 * $worst}]]
    }
}
close $report

source flow/settings.tcl

# The tree's database, or another stage's that CONGESTION_STAGE names (place)
set stage [expr {[info exists ::env(CONGESTION_STAGE)] && $::env(CONGESTION_STAGE) ne "" ? $::env(CONGESTION_STAGE) : "cts"}]
read_db $flow_dir/$stage.odb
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

# Tracks and global-route use across one row of gcells between two x coordinates, on the vertical layers or
# on those given
proc row_use {x_lo x_hi row {layers ""}} {
    if {$layers eq ""} {
        set layers $::vertical
    }
    set first [cell_index $::grid_x $x_lo]
    set last [cell_index $::grid_x [expr {$x_hi - 1}]]
    set capacity 0
    set usage 0
    for {set column $first} {$column <= $last} {incr column} {
        foreach layer $layers {
            incr capacity [expr {int([$::grid getCapacity $layer $column $row])}]
            incr usage [expr {int([$::grid getUsage $layer $column $row])}]
        }
    }
    list $capacity $usage
}

# CHANNELS
# Each tier's channels are the gaps between neighbouring macro columns. The mouth is the row of gcells at the
# column edges that face the middle band, where every wire of the channel's pins turns into the band.
source flow/columns.tcl
set core [$block getCoreArea]
set report_name [expr {$stage eq "cts" ? "channel_congestion" : "channel_congestion_$stage"}]
set report [open $flow_dir/reports/$report_name.rpt w]
puts $report "# Global-route use of the vertical tracks at each channel's mouth and worst row, and of the horizontal tracks in each"
puts $report "# gcell row of the middle band, west and east of the fields' boundary, on the database of stage $stage"
puts $report [format "%-6s %-34s %-34s %7s %9s %9s %6s %6s" tier west east width_um tracks used mouth worst]
foreach channel [channel_mouths $block [expr {2 * $macro_halo + 1.0}]] {
    lassign $channel tier x_lo x_hi edge west_names east_names
    if {![llength $west_names] || ![llength $east_names]} {
        continue
    }
    set x_lo [expr {round($x_lo * $dbu)}]
    set x_hi [expr {round($x_hi * $dbu)}]
    set edge [expr {round($edge * $dbu)}]
    if {$tier eq "north"} {
        set mouth [cell_index $grid_y $edge]
        set rows [lmap y $grid_y {expr {$y >= $edge ? [cell_index $grid_y $y] : [continue]}}]
    } else {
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
    set west_name [string map {\\ ""} [join $west_names +]]
    set east_name [string map {\\ ""} [join $east_names +]]
    puts $report [format "%-6s %-34s %-34s %7.2f %9d %9d %5.0f%% %5.0f%%" $tier $west_name $east_name \
        [expr {($x_hi - $x_lo) / $dbu}] $capacity $usage [expr {100.0 * $usage / max($capacity, 1)}] [expr {100 * $worst}]]
}

# MIDDLE BAND
# The band runs between the two tiers' edges toward it. Its gcell rows are read on the horizontal layers, west
# and east of the boundary between the fields, the first lane macro's west edge.
set tiers [tier_macros $block]
set band_lo [tcl::mathfunc::max {*}[lmap box [dict get $tiers south] {lindex $box 3}]]
set band_hi [tcl::mathfunc::min {*}[lmap box [dict get $tiers north] {lindex $box 1}]]
set field_x [tcl::mathfunc::min {*}[lmap box [dict get $tiers north] {
    expr {[string match *u_lane* [lindex $box 4]] ? [lindex $box 0] : [continue]}}]]
set horizontal [lmap name {M2 M4 M6} {$tech findLayer $name}]
puts $report ""
puts $report [format "band from %.2f to %.2f um, fields split at x = %.2f um" $band_lo $band_hi $field_x]
puts $report [format "%-8s %-8s %9s %9s %6s %9s %9s %6s" row_y_um height west_tr used use east_tr used use]
set lo [expr {round($band_lo * $dbu)}]
set hi [expr {round($band_hi * $dbu)}]
set split [expr {round($field_x * $dbu)}]
set band_rows {}
foreach y [lrange $grid_y 0 end-1] next [lrange $grid_y 1 end] {
    if {$next <= $lo || $y >= $hi} {
        continue
    }
    set row [cell_index $grid_y $y]
    lassign [row_use [$core xMin] $split $row $horizontal] west_capacity west_usage
    lassign [row_use $split [$core xMax] $row $horizontal] east_capacity east_usage
    set west_use [expr {100.0 * $west_usage / max($west_capacity, 1)}]
    set east_use [expr {100.0 * $east_usage / max($east_capacity, 1)}]
    puts $report [format "%-8.2f %-8.2f %9d %9d %5.0f%% %9d %9d %5.0f%%" [expr {$y / $dbu}] [expr {($next - $y) / $dbu}] \
        $west_capacity $west_usage $west_use $east_capacity $east_usage $east_use]
    lappend band_rows [list [expr {$y / $dbu}] $west_use $east_use $west_usage $west_capacity $east_usage $east_capacity]
}
set summary {}
foreach field {west east} index {1 2} used {3 5} capacity {4 6} {
    set worst [lindex [lsort -real -decreasing -index $index $band_rows] 0]
    set total_used [tcl::mathop::+ {*}[lmap row $band_rows {lindex $row $used}]]
    set total [tcl::mathop::+ {*}[lmap row $band_rows {lindex $row $capacity}]]
    lappend summary [format "%s worst row %.0f%% at y = %.2f um, all rows %.0f%%" $field [lindex $worst $index] \
        [lindex $worst 0] [expr {100.0 * $total_used / max($total, 1)}]]
}
puts $report "band: [join $summary {; }]"
close $report

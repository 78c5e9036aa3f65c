# Macros of one tier as columns, west to east, each {x1 y1 x2 y2 names}. Macros stacked in one column overlap in
# x and count as one box, so that a channel's mouth, at the column's edge toward the band, is that of the column
# and not of whichever stacked macro comes last.
proc macro_columns {boxes} {
    set merged {}
    foreach box [lsort -real -index 0 $boxes] {
        lassign $box x1 y1 x2 y2 name
        if {[llength $merged] && $x1 < [lindex $merged end 2]} {
            lassign [lindex $merged end] cx1 cy1 cx2 cy2 names
            lset merged end [list $cx1 [expr {min($cy1, $y1)}] [expr {max($cx2, $x2)}] [expr {max($cy2, $y2)}] \
                [concat $names [list $name]]]
        } else {
            lappend merged [list $x1 $y1 $x2 $y2 [list $name]]
        }
    }
    return $merged
}

# The macros of each tier of the block, in um, split at the core's middle: {north {box ...} south {box ...}}
proc tier_macros {block} {
    set dbu [expr {double([$block getDefUnits])}]
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
    set tiers {north {} south {}}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set box [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
                [expr {[$box yMax] / $dbu}] [$inst getName]]
            dict lappend tiers [expr {[lindex $box 1] > $middle ? "north" : "south"}] $box
        }
    }
    return $tiers
}

# Each tier's channels wider than min_width: {tier x1 x2 mouth_y west_names east_names}, where the mouth is the
# inner edge of the shorter side, toward the band. The core's edges bound the first and last channel.
proc channel_mouths {block min_width} {
    set dbu [expr {double([$block getDefUnits])}]
    set core [$block getCoreArea]
    set core_x1 [expr {[$core xMin] / $dbu}]
    set core_x2 [expr {[$core xMax] / $dbu}]
    set found {}
    dict for {tier macros} [tier_macros $block] {
        set west_x $core_x1
        set west_edge ""
        set west_names {}
        foreach column [concat [macro_columns $macros] [list [list $core_x2 {} {} {} {}]]] {
            lassign $column x1 y1 x2 y2 names
            set edge [expr {$y1 eq "" ? "" : ($tier eq "north" ? $y1 : $y2)}]
            set edges [lmap value [list $west_edge $edge] {expr {$value eq "" ? [continue] : $value}}]
            if {$x1 - $west_x > $min_width} {
                set mouth_y [expr {$tier eq "north" ? [tcl::mathfunc::max {*}$edges] : [tcl::mathfunc::min {*}$edges]}]
                lappend found [list $tier $west_x $x1 $mouth_y $west_names $names]
            }
            set west_x $x2
            set west_edge $edge
            set west_names $names
        }
    }
    return $found
}

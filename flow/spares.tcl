set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDefUnits])}]

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::dbu}}
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# ROWS
# Rows stop at the macro halos, so a cluster that lies on rows keeps out of every macro. The taps and end caps
# are fixed, and so are the spares, so the two must not overlap.
set rows {}
foreach row [$block getRows] {
    lassign [microns [$row getBBox]] x1 y1 x2 y2
    dict lappend rows [format %.3f $y1] [list $x1 $x2 [$row getOrient]]
}
set fixed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
        lassign [microns [$inst getBBox]] x1 y1 x2 y2
        dict lappend fixed [format %.3f $y1] [list $x1 $x2]
    }
}
set row_bottoms [lsort -real [dict keys $rows]]
set row_h [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set site_w [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
set row_base [lindex $row_bottoms 0]
lassign [microns [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2

proc row_at {x1 x2 y} {
    set key [format %.3f $y]
    if {![dict exists $::rows $key]} {
        return ""
    }
    foreach span [dict get $::rows $key] {
        lassign $span row_x1 row_x2 orient
        if {$x1 >= $row_x1 && $x2 <= $row_x2} {
            return $orient
        }
    }
    return ""
}

proc free_of_fixed {x1 x2 y} {
    set key [format %.3f $y]
    if {[dict exists $::fixed $key]} {
        foreach span [dict get $::fixed $key] {
            lassign $span fixed_x1 fixed_x2
            if {$x1 < $fixed_x2 && $fixed_x1 < $x2} {
                return 0
            }
        }
    }
    return 1
}

# CHANNEL MOUTHS
# A channel is a gap of a tier wider than two halos, between two macros or between a macro and the core edge.
# Its mouth is where it opens onto the middle band, at the inner edge of the shorter side.
source flow/columns.tcl
set mouths {}
foreach channel [channel_mouths $block [expr {2 * $macro_halo + 1.0}]] {
    lassign $channel tier west_x x1 mouth_y
    lappend mouths [list $west_x [expr {$mouth_y - $spare_mouth_depth}] $x1 [expr {$mouth_y + $spare_mouth_depth}]]
}

# CLOCK TRUNK
# The tree stage runs the trunk up from the clk pin, 2 um east of it, and then east along the die's middle to the
# tap at its centre.
set trunk {}
if {$spare_trunk_clearance > 0} {
    lassign [microns [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
    lassign [microns [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] pin_x1 -> pin_x2
    set trunk_x [expr {($pin_x1 + $pin_x2) / 2 + 2}]
    set band_y [expr {($die_y1 + $die_y2) / 2}]
    set half $spare_trunk_clearance
    lappend trunk [list [expr {$trunk_x - $half}] $die_y1 [expr {$trunk_x + $half}] [expr {$band_y + $half}]]
    lappend trunk [list [expr {$trunk_x - $half}] [expr {$band_y - $half}] [expr {($die_x1 + $die_x2) / 2 + $half}] \
        [expr {$band_y + $half}]]
}

# CLUSTER CONTENTS
proc library_cell {cell} {
    set found [$::db findMaster ${cell}_ASAP7_75t_L]
    if {$found eq "NULL"} {
        error "spares: no master ${cell}_ASAP7_75t_L"
    }
    return $found
}

# Members go side by side in rows of at most the cluster width, ties first, from the lower left corner.
proc arrange {kind} {
    set x 0.0
    set row 0
    set slots {}
    foreach cell [concat TIELOx1 TIEHIx1 $::spare_basic [expr {$kind eq "full" ? $::spare_full : ""}]] {
        set width [expr {[[library_cell $cell] getWidth] / $::dbu}]
        if {$x > 0 && $x + $width > $::spare_cluster_width} {
            set x 0.0
            incr row
        }
        lappend slots [list $cell $x $row]
        set x [expr {$x + $width}]
    }
    return $slots
}
set extent [expr {([lindex [lsort -integer -index 2 [arrange full]] end 2] + 1) * $row_h}]

proc centre_of {box} {
    lassign $box x1 y1 x2 y2
    list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# A cluster's box, snapped to sites and rows, with its centre given
proc cluster_box {x y} {
    set x1 [expr {$::core_x1 + round(($x - $::spare_cluster_width / 2 - $::core_x1) / $::site_w) * $::site_w}]
    set y1 [expr {$::row_base + round(($y - $::extent / 2 - $::row_base) / $::row_h) * $::row_h}]
    list $x1 $y1 [expr {$x1 + $::spare_cluster_width}] [expr {$y1 + $::extent}]
}

proc fits {box} {
    lassign $box x1 y1 x2 y2
    for {set y $y1} {$y < $y2 - 0.001} {set y [expr {$y + $::row_h}]} {
        if {[row_at $x1 $x2 $y] eq "" || ![free_of_fixed $x1 $x2 $y]} {
            return 0
        }
    }
    foreach keepout [concat $::mouths $::trunk] {
        if {[overlaps $box $keepout]} {
            return 0
        }
    }
    return 1
}

# Nearest centre within reach whose box fits, searched on a 0.5 um grid outwards, or nothing
proc nearest_fit {x y reach} {
    set offsets {}
    set steps [expr {int($reach / 0.5)}]
    for {set i -$steps} {$i <= $steps} {incr i} {
        for {set j -$steps} {$j <= $steps} {incr j} {
            set distance [expr {hypot($i, $j) * 0.5}]
            if {$distance <= $reach} {
                lappend offsets [list $distance $j $i]
            }
        }
    }
    foreach offset [lsort -real -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $offsets]]] {
        lassign $offset -> j i
        set box [cluster_box [expr {$x + $i * 0.5}] [expr {$y + $j * 0.5}]]
        if {[fits $box]} {
            return $box
        }
    }
    return ""
}

# STANDARD CELLS AFTER GLOBAL PLACEMENT
set cells 0
set control {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    incr cells
    if {[regexp {^u_(csr|schedule)[./]} [$inst getName]]} {
        lassign [microns [$inst getBBox]] x1 y1 x2 y2
        lappend control [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    }
}
if {[llength $control] == 0} {
    error "spares: no u_csr or u_schedule cell found to mark the control field"
}

# LATTICE
# Square lattice centred on the core. A square that holds the setting's share of all control cells is control
# field and takes four full clusters at half the pitch. Elsewhere the kinds alternate as on a chessboard. A node
# whose cluster does not fit may move by a quarter pitch.
set columns [expr {int(ceil(($core_x2 - $core_x1) / $spare_pitch))}]
set lines [expr {int(ceil(($core_y2 - $core_y1) / $spare_pitch))}]
set lattice_x [expr {$core_x1 + (($core_x2 - $core_x1) - ($columns - 1) * $spare_pitch) / 2}]
set lattice_y [expr {$core_y1 + (($core_y2 - $core_y1) - ($lines - 1) * $spare_pitch) / 2}]
proc square_of {point} {
    lassign $point x y
    list [expr {round(($x - $::lattice_x) / $::spare_pitch)}] [expr {round(($y - $::lattice_y) / $::spare_pitch)}]
}
set square_control {}
foreach point $control {
    dict incr square_control [square_of $point]
}

set clusters {}
set control_squares 0
set nudge [expr {$spare_pitch / 4}]
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$lattice_x + $i * $spare_pitch}]
        set y [expr {$lattice_y + $j * $spare_pitch}]
        set square [list $i $j]
        set share 0.0
        if {[dict exists $square_control $square]} {
            set share [expr {[dict get $square_control $square] / double([llength $control])}]
        }
        if {$share >= $spare_control_share} {
            incr control_squares
            foreach dx {-0.25 0.25} {
                foreach dy {-0.25 0.25} {
                    set box [nearest_fit [expr {$x + $dx * $spare_pitch}] [expr {$y + $dy * $spare_pitch}] $nudge]
                    if {$box ne ""} {
                        lappend clusters [list $box full control]
                    }
                }
            }
        } else {
            set box [nearest_fit $x $y $nudge]
            if {$box ne ""} {
                lappend clusters [list $box [expr {($i + $j) % 2 ? "basic" : "full"}] lattice]
            }
        }
    }
}

# FILL
# Channels, the west field's gaps and the mouths leave parts of the rows out of reach of the lattice. The rows are
# sampled on a grid, since repair and the tree add cells later, and the first point out of reach, in y and then
# x, gets a cluster at the nearest place that fits, until every point is within reach of one.
set cover [expr {$spare_goal - $spare_reach}]
set step 1.5
set points {}
for {set y [expr {$row_base + $row_h / 2}]} {$y < $core_y2} {set y [expr {$y + $step}]} {
    set row_y [expr {$row_base + floor(($y - $row_base) / $row_h) * $row_h}]
    for {set x [expr {$core_x1 + $step / 2}]} {$x < $core_x2} {set x [expr {$x + $step}]} {
        if {[row_at $x $x $row_y] ne ""} {
            lappend points [list $x $y]
        }
    }
}
proc bin_of {x y} {
    list [expr {int(floor($x / $::cover))}] [expr {int(floor($y / $::cover))}]
}
set bins {}
proc add_to_bins {box} {
    set centre [centre_of $box]
    dict lappend ::bins [bin_of {*}$centre] $centre
}
proc covered {x y} {
    lassign [bin_of $x $y] bx by
    foreach i {-1 0 1} {
        foreach j {-1 0 1} {
            set key [list [expr {$bx + $i}] [expr {$by + $j}]]
            if {[dict exists $::bins $key]} {
                foreach centre [dict get $::bins $key] {
                    if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $::cover} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}
foreach cluster $clusters {
    add_to_bins [lindex $cluster 0]
}
set uncovered {}
set filled 0
foreach point $points {
    lassign $point x y
    if {[covered $x $y]} {
        continue
    }
    # Shifted towards the uncovered points around, so that the cluster stands in the middle of a channel
    # rather than against its wall
    set near [lmap other $points {
        lassign $other ox oy
        expr {abs($ox - $x) <= $cover && abs($oy - $y) <= $cover && ![covered $ox $oy] ? $other : [continue]}
    }]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap other $near {lindex $other 0}]] / [llength $near]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap other $near {lindex $other 1}]] / [llength $near]}]
    set box [nearest_fit $mean_x $mean_y $nudge]
    if {$box eq "" || hypot([lindex [centre_of $box] 0] - $x, [lindex [centre_of $box] 1] - $y) > $cover} {
        set box [nearest_fit $x $y $cover]
    }
    if {$box eq ""} {
        lappend uncovered $point
        continue
    }
    lappend clusters [list $box [expr {$filled % 2 ? "basic" : "full"}] fill]
    add_to_bins $box
    incr filled
}

# INSTANCES
# The NAND2 and OAI21 inputs hang on the high tie and the rest on the low one, so that both ties carry loads and
# an ECO finds either constant in the cluster. The flops' clock pins are held low, so the tree builder never
# takes them for sinks, and they stay touchable because the builder stops on a dont_touch register. Every spare
# is fixed where it is put, because legalization otherwise spread a cluster 16 um along a narrow channel.
set clusters [lsort -real -index {0 1} [lsort -real -index {0 0} $clusters]]
set report_lines {}
set gates {}
set tie_nets {}
set counts {}
set index 0
foreach cluster $clusters {
    lassign $cluster box kind origin
    lassign $box x1 y1
    set prefix [format spare_c%03d $index]
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    lappend tie_nets ${prefix}_lo ${prefix}_hi
    set used {}
    foreach slot [arrange $kind] {
        lassign $slot cell dx row
        set type [string tolower [regsub {^DFFHQN} [regsub {x[0-9]+$} $cell ""] DFF]]
        if {[string match TIE* $cell]} {
            set name ${prefix}_$type
        } else {
            set name ${prefix}_${type}_[expr {[dict exists $used $type] ? [dict get $used $type] : 0}]
            dict incr used $type
        }
        set inst [odb::dbInst_create $block [library_cell $cell] $name]
        set y [expr {$y1 + $row * $row_h}]
        $inst setOrient [row_at $x1 [expr {$x1 + $spare_cluster_width}] $y]
        $inst setLocation [expr {round(($x1 + $dx) * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {$cell eq "TIELOx1"} {
                    $iterm connect $low
                } elseif {$cell eq "TIEHIx1"} {
                    $iterm connect $high
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [expr {$type in {nand2 oai21} ? $high : $low}]
            }
        }
        if {![string match DFF* $cell]} {
            lappend gates $name
        }
        dict incr counts $cell
        lappend report_lines [format "%-28s %-24s %-6s %-7s %-5s %9.3f %9.3f" $name [[$inst getMaster] getName] \
            $prefix $origin $kind [expr {$x1 + $dx}] $y]
    }
    incr index
}
global_connect
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets $tie_nets]

# REPORT
set total [llength $report_lines]
set share [expr {100.0 * $total / $cells}]
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/spares.rpt w]
puts $report [format "%-28s %-24s %-6s %-7s %-5s %9s %9s" instance master cluster origin kind x_um y_um]
foreach line [lsort $report_lines] {
    puts $report $line
}
close $report
set by_origin {}
foreach cluster $clusters {
    dict incr by_origin [lindex $cluster 2]
}
puts [format "spares: %d clusters (%s), %d control squares, pitch %.1f um" [llength $clusters] \
    [join [lmap {origin count} $by_origin {format "%d %s" $count $origin}] ", "] $control_squares $spare_pitch]
puts [format "spares: %d cells, %.2f%% of %d placed cells: %s" $total $share $cells \
    [join [lmap {cell count} [lsort -stride 2 $counts] {format "%d %s" $count $cell}] ", "]]
if {[llength $uncovered]} {
    puts "spares: [llength $uncovered] points of the rows are farther than [format %.1f $cover] um from any cluster,\
        such as [join [lmap point [lrange $uncovered 0 4] {format "(%.1f %.1f)" {*}$point}]]"
}
lassign $spare_share low high
if {$share < 100 * $low || $share > 100 * $high} {
    error [format "spares: %.2f%% of the placed cells, outside %.0f to %.0f%%" $share \
        [expr {100 * $low}] [expr {100 * $high}]]
}

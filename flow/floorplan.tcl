source flow/settings.tcl

# DESIGN
read_lef $kit_dir/lef/tech.lef
read_lef $kit_dir/lef/cells_L.lef
read_lef $kit_dir/lef/cells_SL.lef
foreach macro $macros {
    read_lef $kit_dir/lef/$macro.lef
}
read_libraries SS
read_verilog $::env(SYNTH_NETLIST)
link_design fdc
read_sdc constraints/fdc_func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MACROS BY ROLE
# Names keep the escaped brackets of the netlist, as in gen_lane\[0\].u_lane.u_set_a.u_macro.
proc find_macro {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    return $found
}
set lane_a [find_macro fakeram_256x128 {^gen_lane\\?\[([0-9]+)\\?\][./]u_lane[./]u_set_a[./]u_macro$}]
set lane_b [find_macro fakeram_256x128 {^gen_lane\\?\[([0-9]+)\\?\][./]u_lane[./]u_set_b[./]u_macro$}]
set banks [find_macro fakeram7_256x256 {^u_spectra_delay[./]u_bank([0-3])[./]u_macro$}]
set window [find_macro fakeram_256x64 {^u_input_window[./]u_ram([01])[./]u_macro$}]
set output [find_macro fakeram_256x64 {^u_output_buffer[./]u_ram([01])[./]u_macro$}]
set forward [find_macro fakeregfile_64x64 {^u_fft_forward[./]u_delay[./]u_(macro)$}]
set inverse [find_macro fakeregfile_64x64 {^u_fft_inverse[./]u_delay[./]u_(macro)$}]
set split [find_macro fakeregfile_128x64 {^u_split[./]u_reorder[./]u_(macro)$}]
set merge [find_macro fakeregfile_128x64 {^u_merge[./]u_reorder[./]u_(macro)$}]

set expected [expr {2 * $partitions + 12}]
set found [llength [concat [dict values $lane_a] [dict values $lane_b] [dict values $banks] [dict values $window] \
    [dict values $output] [dict values $forward] [dict values $inverse] [dict values $split] [dict values $merge]]]
set blocks [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {$found != $expected || $blocks != $expected} {
    error "floorplan: found $found macros by role and $blocks in all, expected $expected at PARTITIONS=$partitions"
}

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h [expr {[$site getHeight] / double($dbu)}]

set margin_x [expr {ceil($core_margin / $site_w) * $site_w}]
set margin_y [expr {ceil($core_margin / $row_h) * $row_h}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
if {$footprint ne "" || $die_size ne ""} {
    # A speed grade keeps the die of the footprint that it shares, and a design drawn for a slot of the chip keeps
    # that slot; the core is that die less its margins.
    if {$footprint ne ""} {
        source $footprint
        lassign $footprint_die die_w die_h
    } else {
        lassign $die_size die_w die_h
    }
    set core_w [expr {$die_w - 2 * $margin_x}]
    set core_h [expr {$die_h - 2 * $margin_y}]
    if {abs($core_h / $row_h - round($core_h / $row_h)) > 1e-6 || abs($core_w / $site_w - round($core_w / $site_w)) > 1e-6} {
        error "floorplan: the die of [format "%.3f x %.3f" $die_w $die_h] um leaves a core off the rows and sites"
    }
} else {
    # The die keeps the aspect ratio and the core is the die less its margins: (a h - 2 mx)(h - 2 my) = core area.
    set linear [expr {2 * $margin_x + 2 * $aspect * $margin_y}]
    set die_h [expr {($linear + sqrt($linear * $linear - 4 * $aspect * (4 * $margin_x * $margin_y - $core_area))) / (2 * $aspect)}]
    set core_h [expr {round(($die_h - 2 * $margin_y) / $row_h) * $row_h}]
    set die_h [expr {$core_h + 2 * $margin_y}]
    set core_w [expr {round(($aspect * $die_h - 2 * $margin_x) / $site_w) * $site_w}]
    set die_w [expr {$core_w + 2 * $margin_x}]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set die [$block getDieArea]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_w $core_h [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# TIERS
# Two tiers of upright macros against the north and south core edges, with the middle band between them.
# Each tier runs west to east: an edge channel, the two west pairs, a channel between the fields, then the
# lane pairs with the past-spectra pair in their middle. Every pair faces across its own channel, and pairs
# stand back to back. The channels take up what the tier leaves free, so they follow P and the area: in equal
# shares, or under the pins rule in proportion to the signal pins that face each channel, with the edge and
# the gap between the fields, which face macro backs alone, left at the halos.
proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
set tier_h [lindex [size_of [dict get $lane_a 0]] 1]
set band [expr {$core_h - 2 * ($tier_h + $macro_halo)}]
if {$band < $min_band} {
    error "floorplan: middle band of [format %.1f $band] um at PARTITIONS=$partitions; the tiers need a new arrangement"
}

set north_lanes [expr {($partitions + 1) / 2}]
set lanes_n {}
set lanes_s {}
for {set lane 0} {$lane < $partitions} {incr lane} {
    set pair [list [dict get $lane_a $lane] [dict get $lane_b $lane]]
    if {$lane < $north_lanes} {
        lappend lanes_n $pair
    } else {
        lappend lanes_s $pair
    }
}
set middle_n [expr {[llength $lanes_n] / 2}]
set middle_s [expr {[llength $lanes_s] / 2}]
set east_n [linsert $lanes_n $middle_n [list [dict get $banks 0] [dict get $banks 1]]]
set east_s [linsert $lanes_s $middle_s [list [dict get $banks 2] [dict get $banks 3]]]
set west_n [list [list [dict get $window 0] [dict get $window 1]] [list [dict get $forward macro] [dict get $split macro]]]
set west_s [list [list [dict get $output 0] [dict get $output 1]] [list [dict get $inverse macro] [dict get $merge macro]]]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc signal_pins {inst} {
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

proc place_tier {west east north} {
    set pairs [concat $west $east]
    set used 0.0
    foreach pair $pairs {
        foreach inst $pair {
            set used [expr {$used + [lindex [size_of $inst] 0]}]
        }
    }
    set backs [expr {[llength $pairs] - 2}]
    if {$::channel_rule eq "pins"} {
        set edge $::macro_halo
        set gap [expr {2 * $::macro_halo}]
        set free [expr {$::core_w - $used - $backs * 2 * $::macro_halo - $edge - $gap}]
        set weights [lmap pair $pairs {expr {[signal_pins [lindex $pair 0]] + [signal_pins [lindex $pair 1]]}}]
        set total [tcl::mathop::+ {*}$weights]
        set widths [lmap weight $weights {expr {$free * $weight / double($total)}}]
    } else {
        set channels [expr {[llength $pairs] + 2}]
        set channel [expr {($::core_w - $used - $backs * 2 * $::macro_halo) / $channels}]
        set edge $channel
        set gap $channel
        set widths [lrepeat [llength $pairs] $channel]
    }
    foreach width $widths {
        if {$width < 2 * $::macro_halo} {
            error "floorplan: channel of [format %.1f $width] um leaves no room between the macros"
        }
    }
    set x [expr {$::margin_x + $edge}]
    set index 0
    foreach pair $pairs width $widths {
        lassign $pair left right
        lassign [size_of $left] left_w left_h
        lassign [size_of $right] right_w right_h
        if {$north} {
            set top [expr {$::margin_y + $::core_h}]
            set left_y [expr {floor(($top - $left_h) / $::row_h) * $::row_h}]
            set right_y [expr {floor(($top - $right_h) / $::row_h) * $::row_h}]
            set orients {MY R0}
        } else {
            set left_y $::margin_y
            set right_y $::margin_y
            set orients {R180 MX}
        }
        place_macro -macro_name [$left getName] -orientation [lindex $orients 0] \
            -location [list [snap $x $::site_w] $left_y]
        set x [expr {$x + $left_w + $width}]
        place_macro -macro_name [$right getName] -orientation [lindex $orients 1] \
            -location [list [snap $x $::site_w] $right_y]
        set x [expr {$x + $right_w}]
        incr index
        if {$index == [llength $west]} {
            set x [expr {$x + $gap}]
        } else {
            set x [expr {$x + 2 * $::macro_halo}]
        }
    }
    set tier [expr {$north ? "north" : "south"}]
    if {$::channel_rule eq "pins"} {
        puts [format "floorplan: %s tier edge %.2f um, gap %.2f um, channels %s um" $tier $edge $gap \
            [join [lmap width $widths {format %.2f $width}] " "]]
    } else {
        puts [format "floorplan: %s tier channel %.2f um" $tier $channel]
    }
    return $widths
}
# Under the stacked rule the east field keeps channels of east_channel um, and the west field takes the rest of
# the tier. There each west pair stands in one column, its first macro against the tier's edge and the second
# abutting it on the band's side: the input window (or output buffer) column faces east and the register file
# column faces west, across the channel of the west field's logic. The two macros of a column stand stack_gap
# apart. The column's backs keep a halo from the core
# edge and two from the east field.
proc place_tier_stacked {west east north} {
    set east_used 0.0
    foreach pair $east {
        foreach inst $pair {
            set east_used [expr {$east_used + [lindex [size_of $inst] 0]}]
        }
    }
    set east_w [expr {$east_used + [llength $east] * $::east_channel + ([llength $east] - 1) * 2 * $::macro_halo}]
    set west_w [expr {$::core_w - $east_w}]
    lassign $west column_a column_b
    set column_a_w [tcl::mathfunc::max {*}[lmap inst $column_a {lindex [size_of $inst] 0}]]
    set column_b_w [tcl::mathfunc::max {*}[lmap inst $column_b {lindex [size_of $inst] 0}]]
    set edge $::macro_halo
    set gap [expr {2 * $::macro_halo}]
    set channel [expr {$west_w - $edge - $column_a_w - $column_b_w - $gap}]
    if {$channel < 2 * $::macro_halo} {
        error [format "floorplan: west field of %.2f um leaves a channel of %.2f um between its columns" $west_w $channel]
    }
    set top [expr {$::margin_y + $::core_h}]
    set orients [expr {$north ? {MY R0} : {R180 MX}}]
    foreach column [list $column_a $column_b] \
            x [list [expr {$::margin_x + $edge}] [expr {$::margin_x + $edge + $column_a_w + $channel}]] \
            orient $orients {
        set x [snap $x $::site_w]
        if {$north} {
            set y [expr {floor(($top - [lindex [size_of [lindex $column 0]] 1]) / $::row_h) * $::row_h}]
        } else {
            set y $::margin_y
        }
        foreach inst $column {
            set h [lindex [size_of $inst] 1]
            place_macro -macro_name [$inst getName] -orientation $orient -location [list $x $y]
            if {$north} {
                set y [expr {$y - [lindex [size_of [lindex $column 1]] 1] - $::stack_gap}]
            } else {
                set y [expr {$y + $h + $::stack_gap}]
            }
        }
    }
    # The east field from the gap on, as under the equal rule
    set x [expr {$::margin_x + $west_w}]
    set widths {}
    set index 0
    foreach pair $east {
        lassign $pair left right
        lassign [size_of $left] left_w left_h
        lassign [size_of $right] right_w right_h
        if {$north} {
            set left_y [expr {floor(($top - $left_h) / $::row_h) * $::row_h}]
            set right_y [expr {floor(($top - $right_h) / $::row_h) * $::row_h}]
        } else {
            set left_y $::margin_y
            set right_y $::margin_y
        }
        place_macro -macro_name [$left getName] -orientation [lindex $orients 0] \
            -location [list [snap $x $::site_w] $left_y]
        set x [expr {$x + $left_w + $::east_channel}]
        place_macro -macro_name [$right getName] -orientation [lindex $orients 1] \
            -location [list [snap $x $::site_w] $right_y]
        set x [expr {$x + $right_w + 2 * $::macro_halo}]
        lappend widths $::east_channel
    }
    set tier [expr {$north ? "north" : "south"}]
    puts [format "floorplan: %s tier west field %.2f um (edge %.2f, column %.2f, channel %.2f, column %.2f, gap %.2f), east field %.2f um, channels %.2f um" \
        $tier $west_w $edge $column_a_w $channel $column_b_w $gap $east_w $::east_channel]
    set ::west_field_w $west_w
    # The channels as place_tier lists them: the west pairs' channel, then the east pairs'
    return [concat [list $channel $channel] $widths]
}
if {$channel_rule eq "stacked"} {
    set channels_n [place_tier_stacked $west_n $east_n 1]
    set channels_s [place_tier_stacked $west_s $east_s 0]
} else {
    set channels_n [place_tier $west_n $east_n 1]
    set channels_s [place_tier $west_s $east_s 0]
}
puts [format "floorplan: middle band %.2f um" $band]

# The banks' channel carries two 224-bit reads and two 256-bit write-backs, whatever P.
foreach widths [list $channels_n $channels_s] west [list $west_n $west_s] middle [list $middle_n $middle_s] {
    set bank_channel [lindex $widths [expr {[llength $west] + $middle}]]
    if {$bank_channel < $min_bank_channel} {
        error [format "floorplan: bank channel of %.2f um, below %.1f um" $bank_channel $min_bank_channel]
    }
}

# HALOS
# A halo box holds the margins on the four sides, not coordinates.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set halo [expr {round($macro_halo * $dbu)}]
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# FIELDS
# Each field's free rows, the rows left between the macros' halos less the taps, against the synthesized area of
# the units that it holds: the west field the FFTs, the window, the reorders, the output buffer and the control,
# the east field the lanes, the banks, the bin adder and the rest. A field fuller than field_limit stops here.
if {$channel_rule eq "stacked"} {
    set field_x [expr {$margin_x + $west_field_w}]
    set fields {west 0.0 east 0.0}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x1 [expr {[$box xMin] / double($dbu)}]
        set x2 [expr {[$box xMax] / double($dbu)}]
        set h [expr {[$box dy] / double($dbu)}]
        dict set fields west [expr {[dict get $fields west] + max(0.0, min($x2, $field_x) - $x1) * $h}]
        dict set fields east [expr {[dict get $fields east] + max(0.0, $x2 - max($x1, $field_x)) * $h}]
    }
    set units {west 0.0 east 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
            set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
            set field [expr {$x < $field_x ? "west" : "east"}]
            dict set fields $field [expr {[dict get $fields $field] - $area}]
            continue
        }
        set unit [lindex [split [string map {\\ ""} [$inst getName]] ./] 0]
        set field [expr {$unit in $west_units ? "west" : "east"}]
        dict set units $field [expr {[dict get $units $field] + $area}]
    }
    set full {}
    foreach field {west east} {
        set share [expr {[dict get $units $field] / [dict get $fields $field]}]
        puts [format "floorplan: %s field %.0f um2 of free rows for %.0f um2 of its units' cells, %.1f%% full" \
            $field [dict get $fields $field] [dict get $units $field] [expr {100 * $share}]]
        if {$share > $field_limit} {
            lappend full [format "%s %.1f%%" $field [expr {100 * $share}]]
        }
    }
    if {[llength $full]} {
        error [format "floorplan: fuller than %.0f%%: %s" [expr {100 * $field_limit}] [join $full ", "]]
    }
}

# PINS
set half_w [expr {$die_w / 2}]
set band_lo [expr {$margin_y + $tier_h + $macro_halo}]
set band_hi [expr {$band_lo + $band}]
set apb_lo [expr {max($margin_y, $band_lo - $tier_h / 2)}]
set apb_hi [expr {min($margin_y + $core_h, $band_hi + $tier_h / 2)}]
if {$footprint ne ""} {
    # Every signal pin where the shared footprint has it, on its layer and at its size, and none left over
    set placed {}
    foreach pin $footprint_pins {
        lassign $pin name layer x y w h
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $w $h]
        lappend placed $name
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
            error "floorplan: pin [$bterm getName] is not in the footprint $footprint"
        }
    }
    puts "floorplan: [llength $placed] signal pins from $footprint"
} else {
    set_io_pin_constraint -pin_names [get_ports {in_*}] -region top:0-$half_w
    set_io_pin_constraint -pin_names [get_ports {out_*}] -region bottom:0-$half_w
    set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn}] -region left:$apb_lo-$apb_hi
    set_io_pin_constraint -pin_names [get_ports {scan_*}] -region left:[expr {2 * $core_margin}]-[expr {$apb_lo - 2}]
    set_io_pin_constraint -pin_names [get_ports {rst_n}] -region bottom:[expr {2 * $core_margin}]-[expr {4 * $core_margin}]
    place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$margin_x + 1}] 0] -force_to_die_boundary
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan

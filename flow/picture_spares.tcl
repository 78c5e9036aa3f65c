source flow/picture_layout.tcl

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 600}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $dbu}}]

# Selection works only with the viewer's window open, so the picture is taken inside it. The macros stay as
# outlines and every other cell, net and layer is hidden, so that only the spares show.
gui::show {
    foreach control {Nets/* Instances/StdCells/* Instances/Physical/* Misc/Instances/* Tracks/* Layers/*} {
        gui::set_display_controls $control visible false
    }
    select -type Inst -name spare_* -highlight 0
    save_image -area $area -width $width $::env(PICTURE_PNG)
    gui::hide
} true

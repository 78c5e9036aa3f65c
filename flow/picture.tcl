source flow/picture_layout.tcl

# A heat map by name (Placement Density, RUDY for congestion from the placed nets), or none
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set heat_map [expr {[info exists ::env(PICTURE_HEAT_MAP)] ? $::env(PICTURE_HEAT_MAP) : "Placement Density"}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$heat_map ne ""} {
    lappend options -display_option [list "Heat Maps/$heat_map" true]
}

# The viewer starts headless inside save_image, so display settings go with the command
save_image -width $width {*}$options $::env(PICTURE_PNG)

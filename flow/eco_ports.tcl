source flow/settings.tcl

# PORT HOLD, ONE CORNER A SESSION
# Sign-off times one corner a session and puts each port's reference pin at that corner's mean clock arrival,
# where the flow's sessions of two corners take one pin for both and never time TT. This session holds the one
# corner ECO_PORT_CORNER, reads the constraints at it, so that the ports count from the pin that sign-off takes
# there, and repairs the hold of the paths from the inputs and to the outputs with the extracted wires of the
# routed block, in both modes. Cells that an earlier corner's session added have no extracted wires here. It reads ECO_PORT_IN and
# writes ECO_PORT_OUT, with the names of the cells that it added or changed in ECO_PORT_OUT's .cells file, for
# the ECO stage to route their nets; only those cells move in legalisation.
set corner $::env(ECO_PORT_CORNER)
set corners [list $corner]
read_corners
read_db $::env(ECO_PORT_IN)
set ::clock_tree_built 1
read_spef -corner $corner $flow_dir/final_$corner.spef
# The constraints over the wires, so that the reference pin is the one that sign-off takes with its parasitics
read_constraints
# Only the ports: with one corner loaded, setup is not seen at SS, and a repair of hold between registers here
# resized buffers on paths that were critical at SS (48.9 ps lost at SS on the compact block's first ECO).
set_false_path -hold -from [all_registers] -to [all_registers]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

report_timing_summary eco_ports_${corner}_before

set before [cell_states $block]

# The fill leaves no room for hold cells; the ECO stage puts it back after its route.
remove_fillers
# The ports keep the configuration's port margin where it is wider than the ECO's hold margin.
repair_hold_in_modes [expr {max($eco_hold_margin, $eco_port_hold_margin)}]

legalise_changed $block $before

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
        lappend changed $name
    }
}
set out $::env(ECO_PORT_OUT)
write_db $out
set list [open [file rootname $out].cells w]
puts $list [join $changed \n]
close $list
puts "eco-ports: $corner: [llength $changed] cells new, resized or moved"
report_timing_summary eco_ports_$corner

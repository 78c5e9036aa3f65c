source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff $handoff/sdc

# ONE CORNER
# With several corners loaded, the fast view gets the slow corner's clock-to-output, so each corner has a session.
define_corners $corner
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty -corner $corner $kit_dir/lib/${group}_${vt}_${corner}.lib
    }
}
foreach macro $macros {
    read_liberty -corner $corner $kit_dir/lib/$macro.lib
}
read_db $flow_dir/final.odb

# CONSTRAINTS WITHOUT DRIVING CELLS
# The model would count the ports' driving cell into every arc (about 25 ps), and the top would then read hold
# from the block too kindly, so the views come from a copy of the constraints without set_driving_cell.
set channel [open constraints/fdc_common.sdc]
set common [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $common "" common
set channel [open $handoff/sdc/fdc_common_views.sdc w]
puts $channel $common
close $channel
set channel [open constraints/fdc_func.sdc]
set func [read $channel]
close $channel
set channel [open $handoff/sdc/fdc_func_views.sdc w]
puts $channel [string map [list constraints/fdc_common.sdc $handoff/sdc/fdc_common_views.sdc] $func]
close $channel

set ::clock_tree_built 1
read_sdc $handoff/sdc/fdc_func_views.sdc
read_spef -corner $corner $flow_dir/final_$corner.spef

# TIMING VIEW
write_timing_model -corner $corner -library_name fdc_$corner -cell_name fdc $handoff/fdc_$corner.lib
file copy -force $flow_dir/final_$corner.spef $handoff/fdc_$corner.spef

# PHYSICAL VIEWS, NETLIST AND CONSTRAINTS
# The constraints go out as the block's own, without the driving cells that stand for a neighbour.
if {$corner eq [lindex $view_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $handoff/fdc.lef
    write_verilog -remove_cells $fill_cells $handoff/fdc.v
    write_sdc -no_timestamp $handoff/fdc.sdc
}

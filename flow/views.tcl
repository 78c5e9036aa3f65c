source flow/settings.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# ONE MODE AND ONE CORNER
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
# from the block too kindly, so the views come from the mode's constraints without set_driving_cell. They are
# read from one flat copy outside the hand-off folder, because it still sources the sign-off installation.
proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
set constraints [read_text constraints/fdc_$mode.sdc]
set include {^\s*source\s+constraints/fdc_common\.sdc\s*$}
if {[llength [regexp -all -inline -line $include $constraints]] != 1} {
    error "constraints/fdc_$mode.sdc does not source constraints/fdc_common.sdc exactly once"
}
regexp -indices -line $include $constraints span
set constraints [string replace $constraints {*}$span [read_text constraints/fdc_common.sdc]]
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints
set channel [file tempfile flat .sdc]
puts $channel $constraints
close $channel

set ::clock_tree_built 1
try {
    read_sdc $flat
} finally {
    file delete $flat
}
read_spef -corner $corner $flow_dir/final_$corner.spef

# TIMING VIEW
write_timing_model -corner $corner -library_name fdc_${mode}_$corner -cell_name fdc $handoff/fdc_${mode}_$corner.lib

# CONSTRAINTS OF THE MODE
# The constraints go out as the block's own, without the driving cells that stand for a neighbour. The port
# budgets refer to the register nearest the mean clock arrival at the first view corner.
if {$corner eq [lindex $view_corners 0]} {
    write_sdc -no_timestamp $handoff/fdc_$mode.sdc
}

# PARASITICS, ABSTRACT AND NETLIST
if {$mode eq "func"} {
    file copy -force $flow_dir/final_$corner.spef $handoff/fdc_$corner.spef
    if {$corner eq [lindex $view_corners 0]} {
        write_abstract_lef -bloat_occupied_layers $handoff/fdc.lef
        write_verilog -remove_cells $fill_cells $handoff/fdc.v
    }
}

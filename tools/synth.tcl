lassign $argv design_json kit_dir out_dir partitions threads sdc_file defines

# The interpreter has no JSON package, so pick the top-level "files" list by hand
proc design_files {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set depth 0
    set length [string length $text]
    for {set i 0} {$i < $length} {incr i} {
        set char [string index $text $i]
        if {$char eq "\""} {
            set end [string first "\"" $text [expr {$i + 1}]]
            set word [string range $text [expr {$i + 1}] [expr {$end - 1}]]
            set i $end
            if {$depth == 1 && $word eq "files"} {
                set open [string first "\[" $text $i]
                set close [string first "\]" $text $open]
                return [regexp -all -inline {[^\s",\[\]]+} [string range $text $open $close]]
            }
        } elseif {$char in {"\{" "\["}} {
            incr depth
        } elseif {$char in {"\}" "\]"}} {
            incr depth -1
        }
    }
    error "no top-level files list in $path"
}

set_thread_count $threads

# LIBRARIES
# Slow corner, LVT ahead of SLVT so that flops and clock cells come from LVT; macros last.
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty $kit_dir/lib/${group}_${vt}_SS.lib
    }
}
set channel [open $kit_dir/macros.txt]
foreach macro [split [string trim [read $channel]] \n] {
    read_liberty $kit_dir/lib/$macro.lib
}
close $channel
read_lef -tech $kit_dir/lef/tech.lef
read_lef $kit_dir/lef/cells_L.lef $kit_dir/lef/cells_SL.lef

# DONT USE
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops replace the plain ones after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* ICGx*DC_ASAP7*}

# REGISTERS
# Keep constant and equal registers, so that every register of the RTL has its own flop for the checks that pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Inferred gates get SE tied low here; the scan step ties them to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# HIERARCHY
# Optimise across module borders, but group the cells by module so that names carry their unit.
set_keep_hierarchy -all -across

# DESIGN
# The lane count comes first, as it always has; the design description's other defines follow it.
set define_options [list -define FDC_PARTITIONS=$partitions]
foreach define $defines {
    if {![string match FDC_PARTITIONS=* $define]} {
        lappend define_options -define $define
    }
}
read_rtl -top fdc {*}$define_options {*}[design_files $design_json]
link_design fdc
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file

synthesize

# RESULTS
write_netlist -flat -paths $out_dir/fdc.v
report_results
report_cell_usage -flat > $out_dir/cells_by_type.rpt

# CELLS BY UNIT
foreach cell [get_cells *] {
    if {![regexp {^(gen_lane\[[0-9]+\][./]u_lane|u_[^./]+)[./]} [get_full_name $cell] -> unit]} {
        set unit fdc
    }
    dict lappend units $unit $cell
}
set report [open $out_dir/cells_by_unit.rpt w]
set line "%-24s %8s %10s %12s"
puts $report [format $line unit cells registers area_um2]
foreach unit [lsort [dict keys $units]] {
    set registers 0
    set area 0.0
    foreach cell [dict get $units $unit] {
        incr registers [regexp {^(DFF|SDF|DHL|DLL)} [get_property $cell ref_name]]
        set area [expr {$area + [get_property $cell area]}]
    }
    puts $report [format $line $unit [llength [dict get $units $unit]] $registers [format %.1f $area]]
}
close $report

set kit_dir $::env(KIT_DIR)
set flow_dir $::env(FLOW_DIR)
set partitions $::env(PARTITIONS)
set macros {fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

# FLOORPLAN
set utilization 0.62                ;# cells and macros over the core
set aspect 1.6                      ;# width over height, wide side north
set core_margin 3.0
set macro_halo 2.0
set min_band 12.0                   ;# least height of the middle band between the tiers
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chains 16
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# PLACEMENT
set place_density 0.70

proc read_libraries {corner} {
    foreach vt {LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty $::kit_dir/lib/${group}_${vt}_${corner}.lib
        }
    }
    foreach macro $::macros {
        read_liberty $::kit_dir/lib/$macro.lib
    }
}

proc save_stage {stage} {
    write_db $::flow_dir/$stage.odb
    write_def $::flow_dir/$stage.def
}

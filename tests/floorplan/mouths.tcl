# The channel mouths that the spare clusters and the channel congestion report take, from the DEF that
# MOUTHS_DEF names, one line a channel: tier, west and east x, mouth y in um, and the columns either side.
source flow/settings.tcl
read_lef $kit_dir/lef/tech.lef
read_lef $kit_dir/lef/cells_L.lef
read_lef $kit_dir/lef/cells_SL.lef
foreach macro $macros {
    read_lef $kit_dir/lef/$macro.lef
}
if {![file exists $::env(MOUTHS_DEF)]} {
    puts "mouths: FAIL no DEF $::env(MOUTHS_DEF)"
    exit 1
}
read_def $::env(MOUTHS_DEF)
source flow/columns.tcl
foreach channel [channel_mouths [ord::get_db_block] [expr {2 * $macro_halo + 1.0}]] {
    lassign $channel tier x1 x2 y west east
    puts [format "mouth %s %.3f %.3f %.3f %s | %s" $tier $x1 $x2 $y [string map {\\ ""} $west] [string map {\\ ""} $east]]
}

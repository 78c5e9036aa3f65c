# The kit's LEFs and the DEF that a picture draws
set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/tech.lef
read_lef $kit_dir/lef/cells_L.lef
read_lef $kit_dir/lef/cells_SL.lef
foreach lef [glob $kit_dir/lef/fake*.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

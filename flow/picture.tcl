set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/tech.lef
read_lef $kit_dir/lef/cells_L.lef
read_lef $kit_dir/lef/cells_SL.lef
foreach lef [glob $kit_dir/lef/fake*.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The viewer starts headless inside save_image, so display settings go with the command
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE_PNG)

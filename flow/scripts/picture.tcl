# ============================================================================
# picture.tcl : image of the placed block for the documents
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $flow_dir/10_detail_place.def

# The supply straps would hide the placement, so they are left out. Under
# about 2000 pixels across, the viewer stops drawing single cells.
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $flow_dir/nsv_placed_large.png

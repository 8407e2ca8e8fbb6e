# ============================================================================
# picture_routed.tcl : image of the routed block for the documents
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $flow_dir/final.def

# The supply straps are left out, so that the signal routing shows.
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $flow_dir/nsv_routed_large.png

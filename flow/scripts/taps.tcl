# ============================================================================
# taps.tcl : well taps and row ends
# ============================================================================

source flow/scripts/flow_procs.tcl
load_stage 4_pins

# The rows are cut a halo around every macro. Taps repeat in a checkerboard,
# so no cell lies farther from one than the 30 um that the kit allows.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# The keep-out has no rows, so it must have no taps either.
lassign [keepout_box] keepout_x1 keepout_y1
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $keepout_x1 && [$box yMax] > $keepout_y1} {
        flow_fail "taps: [$inst getName] lies in the keep-out"
    }
}

save_stage 5_taps

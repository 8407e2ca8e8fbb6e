# ============================================================================
# global_place.tcl : first timing-driven global placement
# ============================================================================

source flow/scripts/flow_procs.tcl
load_stage 6_pdn
check_macros global_place
check_supplies global_place 0

global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect

# The scan inputs are open until the chains are stitched, so the constraint
# check waits for that stage.

check_macros global_place
check_supplies global_place 0

save_stage 7_global_place

# ============================================================================
# damage_macro.tcl : moves one bank off the site grid
# ============================================================================

source flow/scripts/flow_procs.tcl
read_libraries
read_db $flow_dir/6_pdn.odb
set bank [find_macro fakeregfile_64x64 {u_lane0[./]u_bank[./]u_macro$}]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 1}] $y
$bank setPlacementStatus FIRM
write_db $flow_dir/6_pdn.odb

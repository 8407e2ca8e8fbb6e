# ============================================================================
# repair.tcl : electrical and setup repair on the placement
# ============================================================================

source flow/scripts/flow_procs.tcl
load_stage 8_scan_stitch

estimate_parasitics -placement
repair_design

# One tie cell for each load
set tie_pins {}
foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^TIE(LO|HI)} $master_name -> level]} {
        dict set tie_pins $master_name/[expr {$level eq "LO" ? "L" : "H"}] 1
    }
}
foreach lib_pin [dict keys $tie_pins] {
    repair_tie_fanout [get_lib_pins */$lib_pin]
}

repair_timing -setup -setup_margin $setup_margin
global_connect

check_supplies repair 0
save_stage 9_repair

# ============================================================================
# write_netlist.tcl : Verilog netlist of a layout stage
# ============================================================================

source flow/scripts/flow_procs.tcl
set stage [expr {[info exists ::env(NETLIST_STAGE)] ? $::env(NETLIST_STAGE) : "10_detail_place"}]
read_libraries
read_db $flow_dir/$stage.odb

# Taps and other cells without signal pins carry no logic, so they are left
# out of the netlist that the equivalence check reads.
set physical {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $flow_dir/$stage.v
puts "write_netlist: [llength [dict keys $physical]] masters without signal pins left out: [dict keys $physical]"

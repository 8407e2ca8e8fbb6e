# ============================================================================
# final.tcl : final database, DEF and netlist of the block
# ============================================================================

source flow/scripts/flow_procs.tcl
read_libraries
read_db $flow_dir/15_eco.odb

check_macros final
check_supplies final

write_db $flow_dir/final.odb
write_def $flow_dir/final.def

# Taps, decaps and fillers have no signal pins and stay out of the netlist.
set physical {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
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
write_verilog -remove_cells [dict keys $physical] $flow_dir/final.v

# ============================================================================
# damage_supply.tcl : takes one flop's VDD pin off its net
# ============================================================================

source flow/scripts/flow_procs.tcl
read_libraries
read_db $flow_dir/6_pdn.odb
foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "damage_supply: [$inst getName]/VDD is open"
        break
    }
}
write_db $flow_dir/6_pdn.odb

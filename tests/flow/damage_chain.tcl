# ============================================================================
# damage_chain.tcl : takes one flop's scan input off its chain
# ============================================================================

source flow/scripts/flow_procs.tcl
read_libraries
read_db $flow_dir/10_detail_place.odb
foreach inst [[block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] eq "NULL" || [llength [[$scan_input getNet] getBTerms]] > 0} continue
    $scan_input disconnect
    puts "damage_chain: [$inst getName] has no scan input"
    break
}
write_db $flow_dir/10_detail_place.odb

# ============================================================================
# abstract.tcl : LEF abstract of the routed block
# ============================================================================

source flow/scripts/flow_procs.tcl
read_libraries
read_db $flow_dir/final.odb

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/nsv.lef

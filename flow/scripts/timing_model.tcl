# ============================================================================
# timing_model.tcl : Liberty model and parasitics of one corner
# ============================================================================

source flow/scripts/flow_procs.tcl
set corner      $::env(MODEL_CORNER)
set model_name  $::env(MODEL_NAME)
set handoff_dir $::env(HANDOFF_DIR)

# One corner alone, since with both loaded the fast model takes the slow
# clock-to-output times.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach library [set ${corner}_libraries] {
    read_liberty $library
}
read_db $flow_dir/final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $handoff_dir/nsv_$model_name.spef
read_spef $handoff_dir/nsv_$model_name.spef

set clock_tree_built 1
read_sdc $handoff_dir/model.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

write_timing_model -library_name nsv_$model_name -cell_name nsv $handoff_dir/nsv_$model_name.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

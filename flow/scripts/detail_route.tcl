# ============================================================================
# detail_route.tcl : detailed routing on the global guides
# ============================================================================

source flow/scripts/flow_procs.tcl
set clock_tree_built 1
load_stage 12_global_route {slow fast}

set_thread_count $route_threads
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -or_seed $route_seed -verbose 1 \
    -output_drc $flow_dir/reports/detail_route_drc.rpt

check_keepout_wires detail_route
check_macros detail_route
check_supplies detail_route

save_stage 13_detail_route

# ============================================================================
# Reports
# ============================================================================
set violations 0
if {[file exists $flow_dir/reports/detail_route_drc.rpt]} {
    set violations [regexp -all -line {^violation type:} [exec cat $flow_dir/reports/detail_route_drc.rpt]]
}
set report [open [stage_report detail_route] w]
puts $report [format "%-22s %8d" "router violations" $violations]
close $report
puts [exec cat [stage_report detail_route]]

# ============================================================================
# global_route.tcl : global routes on M2 to M7 and repair on them
# ============================================================================

source flow/scripts/flow_procs.tcl
set clock_tree_built 1
load_stage 11_cts {slow fast}

# ============================================================================
# Layers
# ============================================================================
# M8 and M9 carry the supply mesh alone. The keep-out's obstructions on M1
# to M4 hold every signal wire there to M5 and above.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Routes
# ============================================================================
# Overflow ends the stage with an error, since no -allow_congestion is given.
utl::teeStringBegin
global_route -congestion_iterations 100 \
    -congestion_report_file $flow_dir/reports/global_route_congestion.rpt
set route_text [utl::teeStringEnd]
set overflow_lines [regexp -all -line -inline {^.*(?:GRT-9010|GRT-9038|Overflow).*$} $route_text]

# ============================================================================
# Repair on the routes
# ============================================================================
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $post_cts_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# ============================================================================
# Antennas
# ============================================================================
# The kit's technology LEF has no antenna rules, so the check must find
# nothing and there is nothing to repair.
utl::teeStringBegin
check_antennas
set antenna_text [utl::teeStringEnd]
if {![regexp {Found ([0-9]+) net violations} $antenna_text -> antenna_nets]} {
    flow_fail "global_route: the antenna check printed no count"
}
if {$antenna_nets > 0} {
    flow_fail "global_route: $antenna_nets nets break the antenna rules"
}

check_macros global_route
check_supplies global_route

save_stage 12_global_route

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -global_routing
set report [stage_report global_route]
set output [open $report w]
puts $output "first global route: [lindex $overflow_lines end]"
close $output
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
puts [exec cat $report]

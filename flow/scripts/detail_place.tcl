# ============================================================================
# detail_place.tcl : legal placement and the placed timing reports
# ============================================================================

source flow/scripts/flow_procs.tcl
load_stage 9_repair

detailed_placement
optimize_mirroring
check_placement -verbose

check_macros detail_place
check_supplies detail_place

save_stage 10_detail_place
save_def 10_detail_place

# ============================================================================
# Reports at the slow corner
# ============================================================================
# Ideal clocks with uncertainty and derates, on the placed netlist with its
# scan flops and clock gates.
estimate_parasitics -placement
set report [stage_report detail_place]
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
    -format summary >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} \
    > $flow_dir/reports/detail_place_paths.rpt

# Threshold flavours of the standard cells, spares left out
set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[block] getInsts] {
    if {[is_spare $inst]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
}
set output [open $report a]
puts $output [format "%-22s %8d" "standard cells" $cells]
dict for {flavour count} $flavours {
    puts $output [format "%-22s %8d %6.1f %%" "flavour $flavour" $count [expr {100.0 * $count / $cells}]]
}
close $output
puts [exec cat $report]

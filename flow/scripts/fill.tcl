# ============================================================================
# fill.tcl : decap and filler cells in every row gap
# ============================================================================

source flow/scripts/flow_procs.tcl
read_libraries
read_db $flow_dir/13_detail_route.odb

# Each gap takes the widest decaps that fit and the rest is filler. The
# decaps draw no metal above M1, so they go in after routing, where every
# gap is known.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

check_macros fill
check_supplies fill

save_stage 14_fill

# ============================================================================
# Report
# ============================================================================
set counts [dict create decap 0 filler 0]
foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DECAP* $master_name]} {
        dict incr counts decap
    } elseif {[string match FILLER* $master_name]} {
        dict incr counts filler
    }
}
set report [open [stage_report fill] w]
dict for {kind count} $counts {
    puts $report [format "%-22s %8d" "$kind cells" $count]
}
close $report
puts [exec cat [stage_report fill]]

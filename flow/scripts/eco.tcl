# ============================================================================
# eco.tcl : repair of the routed block on extracted parasitics
# ============================================================================

source flow/scripts/flow_procs.tcl
set clock_tree_built 1
load_stage 14_fill {slow fast}

# ============================================================================
# Parasitics
# ============================================================================
# The kit has one set of extraction rules, so both corners read the same
# parasitics.
proc extract_routed {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::flow_dir/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_dir/$name.spef
    }
}

# Setup and hold count once each, slew and capacitance once a pin. Hold
# counts below its margin, because the routed hold of near scan flops on
# different leaf buffers settles a few ps under the margin that the repair
# on estimated wires held.
extract_routed 14_fill
set misses 0
if {[worst_slack -max] < 0} {
    incr misses
}
if {[worst_slack -min] < $eco_hold_margin} {
    incr misses
}
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
incr misses [regexp -all -line {\(VIOLATED\)} [utl::teeStringEnd]]
puts "eco: $misses failing checks on the routed block"

# ============================================================================
# Repair
# ============================================================================
# Options of the router's own for the hold repair come from the tool
# include, so the margin means the same with any router.
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : {}}]

# Only new and resized cells may move, so every other cell is locked around
# the legalization. Each net whose pins changed or moved loses its wires and
# is routed again.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][[$inst getMaster] getName]"
    }
    return [lsort $pins]
}

if {$misses > 0} {
    set before [dict create]
    foreach net [[block] getNets] {
        if {![$net isSpecial]} {
            dict set before [$net getName] [net_signature $net]
        }
    }
    set masters [dict create]
    foreach inst [[block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options

    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched 0
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "eco: $touched nets routed again"
    global_route -end_incremental

    set_thread_count $route_threads
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -or_seed $route_seed -verbose 1 \
        -output_drc $flow_dir/reports/eco_drc.rpt

    filler_placement [concat $decap_cells $filler_cells]
    global_connect
    check_placement -verbose
} else {
    puts "eco: nothing to repair"
}

check_keepout_wires eco
check_macros eco
check_supplies eco

save_stage 15_eco

# ============================================================================
# Reports on the routed block
# ============================================================================
if {$misses > 0} {
    extract_routed 15_eco
}
set report [stage_report eco]
set output [open $report w]
puts $output [format "%-22s %8d" "failing checks before" $misses]
foreach corner {slow fast} {
    puts $output [format "%-22s %8.1f ps" "setup WNS $corner" [worst_slack -max -corner $corner]]
    puts $output [format "%-22s %8.1f ps" "setup TNS $corner" [total_negative_slack -max -corner $corner]]
    puts $output [format "%-22s %8.1f ps" "hold WNS $corner" [worst_slack -min -corner $corner]]
    puts $output [format "%-22s %8.1f ps" "hold TNS $corner" [total_negative_slack -min -corner $corner]]
}
close $output
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
    > $flow_dir/reports/eco_paths.rpt
puts [exec cat $report]

source scripts/clock_report.tcl
write_clock_report $flow_dir/reports/eco_clocks.rpt

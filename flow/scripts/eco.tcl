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

extract_routed 14_fill

# The port budgets follow the mean clock arrival, which the constraints
# measure as they are read. Read again on the extracted block, they measure
# the routed tree as the sign-off does. With the arrivals of the database's
# own estimate, input port hold at FF read 5.5 ps above the sign-off's.
read_constraints

# ============================================================================
# Threshold swap
# ============================================================================
# Cells on the setup paths below the margin take their SLVT twin, which has
# the same footprint and pins, so no wire moves. Rounds repeat on the new
# timing until no path is below the margin, no cell on them can change, or
# the SLVT share reaches its cap. Clock gates and clock buffers keep their
# cells, since they set the clock arrivals that hold depends on.
proc slvt_twin {master_name} {
    if {[regsub {_ASAP7_75t_(R|L)$} $master_name {_ASAP7_75t_SL} twin]} {
        return [[ord::get_db] findMaster $twin]
    }
    return NULL
}

proc threshold_share {} {
    set cells 0
    set slvt 0
    foreach inst [[block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
        incr cells
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
    return [list $slvt $cells]
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Leakage of the whole block at the slow corner, in mW
proc leakage_mw {} {
    utl::teeStringBegin
    report_power -corner slow
    set text [utl::teeStringEnd]
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage]} {
        flow_fail "threshold swap: no total in the power report"
    }
    return [expr {$leakage * 1e3}]
}

proc threshold_swap {margin share_cap} {
    lassign [threshold_share] slvt cells
    set swapped 0
    set rounds 0
    set ends {}
    while {$rounds < $::vt_swap_rounds} {
        incr rounds
        set ends [find_timing_paths -path_delay max -group_path_count $::vt_swap_paths \
                      -endpoint_path_count 1 -slack_max $margin]
        set changed 0
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set inst [[block] findInst [get_full_name [$pin instance]]]
                if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
                set master_name [[$inst getMaster] getName]
                if {[string match ICG* $master_name] || [drives_clock $inst]} continue
                set twin [slvt_twin $master_name]
                if {$twin eq "NULL"} continue
                if {100.0 * ($slvt + 1) / $cells > $share_cap} {
                    puts "threshold swap: SLVT share cap of $share_cap % reached"
                    return [list $swapped $rounds]
                }
                $inst swapMaster $twin
                incr slvt
                incr swapped
                incr changed
            }
        }
        if {$changed == 0} break
    }
    return [list $swapped $rounds]
}

set leakage_before [leakage_mw]
lassign [threshold_share] slvt_before cells
lassign [threshold_swap $vt_swap_margin $vt_swap_cap] vt_swapped vt_rounds
lassign [threshold_share] slvt_after cells
set leakage_after [leakage_mw]
puts [format "threshold swap: %d cells to SLVT in %d rounds, SLVT %.1f %% to %.1f %%, leakage at SS %.3f to %.3f mW" \
          $vt_swapped $vt_rounds [expr {100.0 * $slvt_before / $cells}] [expr {100.0 * $slvt_after / $cells}] \
          $leakage_before $leakage_after]

# Setup and hold count once each, slew and capacitance once a pin. Hold
# counts below its margin, because the routed hold of near scan flops on
# different leaf buffers settles a few ps under the margin that the repair
# on estimated wires held.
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
    read_constraints
}
set report [stage_report eco]
set output [open $report w]
puts $output [format "%-22s %8d" "cells to SLVT" $vt_swapped]
puts $output [format "%-22s %8.1f %%" "SLVT share before" [expr {100.0 * $slvt_before / $cells}]]
puts $output [format "%-22s %8.1f %%" "SLVT share after" [expr {100.0 * $slvt_after / $cells}]]
puts $output [format "%-22s %8.3f mW" "leakage SS before" $leakage_before]
puts $output [format "%-22s %8.3f mW" "leakage SS after" $leakage_after]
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

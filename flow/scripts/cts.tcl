# ============================================================================
# cts.tcl : clock trees, then setup and hold repair
# ============================================================================

source flow/scripts/flow_procs.tcl
load_stage 10_detail_place {slow fast}

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================
# The tree builder would put every SRAM on a macro tree of its own, clocked
# well ahead of the registers that it talks to. Their clock pins are taken
# off before the tree and joined to the register tree after it. An SRAM pin
# behind a clock gate of its own stays on the gate's output, and the gate's
# clock pin is taken off in its place.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sram_gate {net} {
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
        return ""
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        return ""
    }
    return $gate
}

set sram_clock_pins {}
set sram_clock_gates {}
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || ![sta::is_clock $pin]} continue
        set gate [sram_gate $net]
        if {$gate ne ""} {
            set gate_clock [$gate findITerm CLK]
            lappend sram_clock_gates [list $gate $iterm [[$gate_clock getNet] getName]]
            $gate_clock disconnect
            continue
        }
        lappend sram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins and [llength $sram_clock_gates] SRAM clock gates taken off the tree"

# ============================================================================
# Trees
# ============================================================================
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

# ============================================================================
# Trunk rule
# ============================================================================
# The tree is built without rules, since repair after a ruled tree can stop
# with ODB-0445. The nets above the last level then get double width and
# spacing. Leaf nets keep the default rule to save tracks near the registers.
create_ndr -name clock_trunk -width *$clock_ndr_scale -spacing *$clock_ndr_scale

set trunk_nets 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set loads 0
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {![regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set trunk 0
            break
        }
    }
    if {$trunk && $loads > 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "cts: clock_trunk rule on $trunk_nets nets"

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================
# Each SRAM gets a buffer of its own beside its clock pins, driven from the
# net above the leaf that lies nearest to it, below the net that the pins
# left and that can take one more load. The SRAM then sits at the level of
# the leaves. The walk passes buffers only, so the polarity stays. An SRAM
# clock gate takes the place of that buffer and moves beside its pin.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match BUF* $master_name]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[regexp {^(DFF|SDF)} $master_name]} {
                set leaf 1
            }
        }
        if {$leaf && $net ne $root} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Returns the net above the nearest leaf buffer, the buffer and its distance
proc nearest_leaf {root x y} {
    global clock_max_fanout
    set nearest {}
    set nearest_distance -1
    foreach net [leaf_nets $root] {
        set leaf_buffer [[driver_of $net] getInst]
        set parent [[$leaf_buffer findITerm A] getNet]
        if {[llength [$parent getITerms]] > $clock_max_fanout} continue
        lassign [$leaf_buffer getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest [list $parent $leaf_buffer $distance]
            set nearest_distance $distance
        }
    }
    return $nearest
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_root {net_name owner} {
    set root [[block] findNet $net_name]
    if {$root eq "NULL"} {
        flow_fail "cts: the clock net $net_name of $owner is gone"
    }
    return $root
}

set pins_by_macro [dict create]
foreach entry $sram_clock_pins {
    lassign $entry iterm net_name
    dict lappend pins_by_macro "[[$iterm getInst] getName] $net_name" $iterm
}

set sram_buffers 0
dict for {key iterms} $pins_by_macro {
    lassign $key macro_name net_name
    set root [clock_root $net_name $macro_name]
    lassign [iterm_centre [lindex $iterms 0]] pin_x pin_y

    set nearest [nearest_leaf $root $pin_x $pin_y]
    if {$nearest eq ""} {
        foreach iterm $iterms {
            $iterm connect $root
        }
        puts "cts: $macro_name back on $net_name, which has no leaves"
        continue
    }
    lassign $nearest parent leaf_buffer distance

    set buffer [odb::dbInst_create [block] [$leaf_buffer getMaster] clkbuf_sram_$sram_buffers]
    set output [odb::dbNet_create [block] clknet_sram_$sram_buffers]
    $output setSigType CLOCK
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm connect $output
    }
    puts [format "cts: %-44s on %-26s beside leaf %s, %.1f um away" $macro_name [$parent getName] \
              [$leaf_buffer getName] [to_microns $distance]]
    incr sram_buffers
}

# The RTL's gate is the smallest, whose output slew on an SRAM clock pin is
# near 400 ps. The gate takes the drive of a leaf buffer instead.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach entry $sram_clock_gates {
    lassign $entry gate iterm net_name
    set gate_name [$gate getName]
    set root [clock_root $net_name $gate_name]
    lassign [iterm_centre $iterm] pin_x pin_y
    $gate swapMaster $sram_gate_master
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED

    set nearest [nearest_leaf $root $pin_x $pin_y]
    if {$nearest eq ""} {
        [$gate findITerm CLK] connect $root
        puts "cts: $gate_name back on $net_name, which has no leaves"
        continue
    }
    lassign $nearest parent leaf_buffer distance
    [$gate findITerm CLK] connect $parent
    puts [format "cts: %-44s on %-26s beside leaf %s, %.1f um away" $gate_name [$parent getName] \
              [$leaf_buffer getName] [to_microns $distance]]
}

# ============================================================================
# Scan chains along the tree
# ============================================================================
source flow/scripts/scan_order.tcl

# ============================================================================
# Constraints on the built tree
# ============================================================================
# Port delays count from the mean clock arrival, which exists only now.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ============================================================================
# Repair at both corners
# ============================================================================
repair_design
repair_timing -setup -setup_margin $post_cts_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_macros cts
check_supplies cts

save_stage 11_cts
save_def 11_cts

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
set report [stage_report cts]
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
puts [exec cat $report]

source scripts/clock_report.tcl
write_clock_report $flow_dir/reports/cts_clocks.rpt

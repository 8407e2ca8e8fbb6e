# ============================================================================
# clone_record.tcl : broadcast registers and pivot loop of the routed block
# ============================================================================

source flow/settings.tcl
set spef       $::env(CLONE_SPEF)
set record_dir $::env(RECORD_DIR)
file mkdir $record_dir
set_thread_count 2

# ============================================================================
# Design at the slow corner
# ============================================================================
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach library $slow_libraries {
    read_liberty $library
}
read_def $flow_dir/final.def
read_spef $spef

set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ============================================================================
# Registers by name
# ============================================================================
# Flop names carry an escaped bit index and a suffix from synthesis, such as
# u_lane0.entry_a\[3\]$_DFF_P_. The register name is what is left without
# them.
proc register_name {inst_name} {
    regsub {\$_.*$} [string map {\\ {}} $inst_name] {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

set flops_by_register [dict create]
set lanes {}
set output [open $record_dir/flops.tsv w]
puts $output [join {instance master} \t]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^u_lane([0-9]+)\.} [$inst getName] -> lane] && $lane ni $lanes} {
        lappend lanes $lane
    }
    if {![regexp {^(SDF|DFF)} $master_name]} continue
    dict lappend flops_by_register [register_name [$inst getName]] $inst
    puts $output [join [list [string map {\\ {}} [$inst getName]] $master_name] \t]
}
close $output
set lanes [lsort -integer $lanes]

# Broadcast registers: the reciprocal's result, the sequencer's issue
# register, and each lane's entry register
set groups {}
lappend groups u_reciprocal.result
foreach field {valid class mod aux slots} {
    lappend groups u_sequencer.issue_$field
}
foreach lane $lanes {
    foreach field {valid class mod aux a b} {
        lappend groups u_lane$lane.entry_$field
    }
}
foreach group $groups {
    if {![dict exists $flops_by_register $group]} {
        puts "clone_record: no register $group in the netlist"
        exit 1
    }
}

# ============================================================================
# Netlist walks
# ============================================================================
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]}]
}

# Scan inputs and scan enables are left out, since the chains cross units
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set length 0
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                incr length [expr {max([$shape getDX], [$shape getDY])}]
            }
        }
    }
    return $length
}

# Loads beyond the buffers and inverters of a register's output, each with
# the number of buffers passed, and the routed length of the nets on the way
proc buffered_loads {inst} {
    set loads {}
    set routed 0
    set pending {}
    foreach net [output_nets $inst] {
        lappend pending [list $net 0]
    }
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        incr routed [wire_length $net]
        foreach iterm [net_loads $net] {
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                foreach next [output_nets $load] {
                    lappend pending [list $next [expr {$depth + 1}]]
                }
            } else {
                lappend loads [list $iterm $depth]
            }
        }
    }
    return [list $loads $routed]
}

# Lanes whose registers a load feeds: the lane in its name, or else the
# lanes of the first registers in its fanout cone
proc load_lanes {inst} {
    if {[regexp {^u_lane([0-9]+)\.} [$inst getName] -> lane]} {
        return [list $lane]
    }
    set lanes {}
    set seen [dict create [$inst getName] 1]
    set pending [list $inst]
    while {[llength $pending] > 0 && [dict size $seen] < 20000} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach net [output_nets $current] {
            foreach iterm [net_loads $net] {
                set load [$iterm getInst]
                set name [$load getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {[is_register $load]} {
                    if {[regexp {^u_lane([0-9]+)\.} $name -> lane] && $lane ni $lanes} {
                        lappend lanes $lane
                    }
                } else {
                    lappend pending $load
                }
            }
        }
    }
    if {[llength $lanes] == 0} {
        return other
    }
    return $lanes
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc timer_cells {insts} {
    set cells {}
    foreach inst $insts {
        lappend cells [get_cells [$inst getName]]
    }
    return $cells
}

proc worst_setup {from to} {
    set ends [sta::find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return -
    }
    return [ps [[lindex $ends 0] slack]]
}

# ============================================================================
# Broadcast registers
# ============================================================================
set output [open $record_dir/clone_timing.tsv w]
puts $output [join {register bits fanout depth routed_um lane loads distance_um slack_ps} \t]
foreach group $groups {
    set flops [dict get $flops_by_register $group]
    set fanout 0
    set depth 0
    set routed 0
    set by_lane [dict create]
    foreach inst $flops {
        foreach net [output_nets $inst] {
            set fanout [expr {max($fanout, [llength [net_loads $net]] + [llength [$net getBTerms]])}]
        }
        lassign [buffered_loads $inst] loads length
        set routed [expr {max($routed, $length)}]
        set box [$inst getBBox]
        set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
        set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach entry $loads {
            lassign $entry iterm levels
            set depth [expr {max($depth, $levels)}]
            lassign [pin_point $iterm] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            foreach lane [load_lanes [$iterm getInst]] {
                dict incr by_lane $lane.loads
                if {![dict exists $by_lane $lane.distance] || [dict get $by_lane $lane.distance] < $distance} {
                    dict set by_lane $lane.distance $distance
                }
            }
        }
    }

    set from [timer_cells $flops]
    foreach lane [concat $lanes other] {
        if {![dict exists $by_lane $lane.loads]} continue
        if {$lane eq "other"} {
            set slack -
        } else {
            set slack [worst_setup $from [get_cells u_lane$lane.*]]
        }
        puts $output [join [list $group [llength $flops] $fanout $depth [format %.1f [expr {$routed / $micron}]] \
                                $lane [dict get $by_lane $lane.loads] \
                                [format %.1f [expr {[dict get $by_lane $lane.distance] / $micron}]] $slack] \t]
    }
}
close $output

# ============================================================================
# Pivot loop
# ============================================================================
# Bank read data to the reciprocal's divisor register, and the result
# register back to each lane (above)
proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set divisor [dict get $flops_by_register u_reciprocal.divisor_held]
set result [dict get $flops_by_register u_reciprocal.result]
lassign [centroid $divisor] divisor_x divisor_y
lassign [centroid $result] result_x result_y

set output [open $record_dir/pivot_loop.tsv w]
puts $output [join {lane bank_x_um bank_y_um read_pins_to_divisor_um bank_to_divisor_slack_ps divisor_x_um divisor_y_um
                    result_x_um result_y_um lane_flops_x_um lane_flops_y_um} \t]
foreach lane $lanes {
    set bank ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match u_lane$lane.* [$inst getName]]} {
            set bank $inst
        }
    }
    if {$bank eq ""} {
        puts "clone_record: lane $lane has no bank"
        exit 1
    }
    set pins {}
    foreach iterm [$bank getITerms] {
        if {[string match rdata_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [pin_point $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set lane_flops {}
    dict for {name insts} $flops_by_register {
        if {[string match u_lane$lane.* $name]} {
            lappend lane_flops {*}$insts
        }
    }
    lassign [centroid $lane_flops] lane_x lane_y
    set slack [worst_setup [timer_cells [list $bank]] [timer_cells $divisor]]
    puts $output [join [list $lane [format %.1f [expr {$x / $micron}]] [format %.1f [expr {$y / $micron}]] \
                            [format %.1f [expr {(abs($x - $divisor_x) + abs($y - $divisor_y)) / $micron}]] $slack \
                            [format %.1f [expr {$divisor_x / $micron}]] [format %.1f [expr {$divisor_y / $micron}]] \
                            [format %.1f [expr {$result_x / $micron}]] [format %.1f [expr {$result_y / $micron}]] \
                            [format %.1f [expr {$lane_x / $micron}]] [format %.1f [expr {$lane_y / $micron}]]] \t]
}
close $output

report_worst_slack -max -digits 1
puts "clone_record: [llength $groups] registers, [llength $lanes] lanes"

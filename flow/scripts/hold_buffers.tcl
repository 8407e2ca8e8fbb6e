# ============================================================================
# hold_buffers.tcl : hold buffers and hold paths of the routed block
# ============================================================================

source flow/settings.tcl
set spef       $::env(HOLD_SPEF)
set record_dir $::env(RECORD_DIR)
set hold_prefix hold
file mkdir $record_dir
set_thread_count 2

# ============================================================================
# Design at the fast corner
# ============================================================================
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach library $fast_libraries {
    read_liberty $library
}
read_def $flow_dir/final.def
read_spef $spef

# The port delays count from the mean clock arrival, which the constraints
# take from the built tree.
set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ============================================================================
# Netlist walks
# ============================================================================
# Buffers and inverters pass a hold path on unchanged
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc clock_pin {inst} {
    foreach name {CLK clk rclk wclk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc master_of {inst} {
    return [expr {$inst eq "" ? "port" : [[$inst getMaster] getName]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock gate and leaf buffer above a clock pin. The walk passes buffers and
# inverters and stops at the first clock gate or at the port.
proc clock_branch {iterm} {
    set leaf ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list none $leaf]
        }
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] $leaf]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list none $leaf]
        }
        set inst [$driver getInst]
        if {$leaf eq ""} {
            set leaf [$inst getName]
        }
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            return [list [$inst getName] $leaf]
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return [list none $leaf]
        }
    }
    return [list none $leaf]
}

# Loads of a net beyond every buffer on it, as instance/pin names, or a port
proc loads_beyond_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            lappend found [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc instance_of_pin {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    return [sta::sta_to_db_inst [$pin instance]]
}

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

# ============================================================================
# Worst hold path of every endpoint
# ============================================================================
set output [open $record_dir/hold_endpoints.tsv w]
puts $output [join {endpoint endpoint_master start start_master hold_buffers slack_ps arrival_ps required_ps
                    launch_ps capture_ps distance_um launch_gate launch_leaf capture_gate capture_leaf buffer_names} \t]
set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
foreach end $ends {
    if {[$end is_unconstrained]} continue
    set path [$end path]
    set pins [$path pins]
    set endpoint_pin [lindex $pins 0]
    set start_path [$path start_path]
    set start_pin [expr {$start_path eq "NULL" ? [lindex $pins end] : [$start_path pin]}]
    set endpoint [get_full_name $endpoint_pin]
    set start [get_full_name $start_pin]
    set buffers {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[regexp "^(${hold_prefix}\[0-9\]+)/" $name -> buffer] && [sta::pin_direction $pin] eq "output"} {
            lappend buffers $buffer
        }
    }

    set launch_inst [instance_of_pin $start_pin]
    set capture_inst [instance_of_pin $endpoint_pin]
    set distance ""
    set launch_branch {- -}
    set capture_branch {- -}
    set launch ""
    if {$launch_inst ne "" && $capture_inst ne ""} {
        lassign [center $launch_inst] x1 y1
        lassign [center $capture_inst] x2 y2
        set distance [format %.1f [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $micron}]]
    }
    if {$launch_inst ne "" && [clock_pin $launch_inst] ne ""} {
        set launch_branch [clock_branch [clock_pin $launch_inst]]
        set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]
        if {$clock_pin ne "" && [$clock_pin instance] eq [$start_pin instance]} {
            set launch [ps [[sta::vertex_worst_arrival_path [lindex [$clock_pin vertices] 0] min] arrival]]
        }
    }
    if {$capture_inst ne "" && [clock_pin $capture_inst] ne ""} {
        set capture_branch [clock_branch [clock_pin $capture_inst]]
    }
    set capture ""
    set capture_path [$end target_clk_path]
    if {$capture_path ne "NULL" && $capture_path ne ""} {
        set capture [ps [$capture_path arrival]]
    }
    puts $output [join [list $endpoint [master_of $capture_inst] $start [master_of $launch_inst] \
                            [llength $buffers] [ps [$end slack]] [ps [$end data_arrival_time]] \
                            [ps [$end data_required_time]] $launch $capture $distance \
                            {*}$launch_branch {*}$capture_branch [join $buffers ,]] \t]
}
close $output

# ============================================================================
# Every hold buffer and the pins that it serves
# ============================================================================
set output [open $record_dir/hold_buffers.tsv w]
puts $output [join {buffer master x_um y_um loads} \t]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^${hold_prefix}\[0-9\]+\$" $name]} continue
    set net [[$inst findITerm Y] getNet]
    set loads [expr {$net eq "NULL" ? {} : [loads_beyond_buffers $net]}]
    lassign [center $inst] x y
    puts $output [join [list $name [[$inst getMaster] getName] [format %.2f [expr {$x / $micron}]] \
                            [format %.2f [expr {$y / $micron}]] [join $loads " "]] \t]
    incr count
}
close $output
puts "hold buffers: $count"
puts "hold endpoints: [llength $ends]"
report_worst_slack -min -digits 1

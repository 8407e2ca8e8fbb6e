# ============================================================================
# flow_procs.tcl : procedures shared by the layout stages
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

# ============================================================================
# Errors and reports
# ============================================================================
proc flow_fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

proc stage_report {stage} {
    return $::flow_dir/reports/$stage.rpt
}

# ============================================================================
# Libraries and design
# ============================================================================
# With more than one corner, each corner's libraries are read under its name.
proc read_libraries {{corners slow}} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach master $::macro_masters {
        read_lef $::platform_dir/lef/$master.lef
    }
    foreach corner $corners {
        foreach library [set ::${corner}_libraries] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $library
            } else {
                read_liberty $library
            }
        }
    }
}

# Any warning while the constraints are read stops the stage, because an SDC
# line that matches nothing drops its constraint silently.
proc read_constraints {} {
    # A second read in the same session would first oust the ring_clk delay
    # that layout adds on scan_en below, with a warning, so it goes first.
    if {[info exists ::constraints_read]} {
        unset_input_delay -clock ring_clk [get_ports scan_en]
    }
    set ::constraints_read 1

    utl::teeStringBegin
    read_sdc $::func_sdc
    set text [utl::teeStringEnd]
    # The FF libraries lack a few XNOR and XOR arcs (STA-1122), which the
    # timer reports when it first links the cells, often inside read_sdc.
    set warnings [regexp -all -line -inline {^\[WARNING (?!STA-1122)[A-Z]+-[0-9]+\].*$} $text]
    if {[llength $warnings] > 0} {
        flow_fail "the constraints left [llength $warnings] warnings:\n[join $warnings \n]"
    }

    # Every sign-off mode holds scan_en, but layout leaves it free so that
    # shift paths get hold repair. It then reaches the flops of both clocks,
    # each timed against its own clock only.
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    set_input_delay {*}[at_mean_arrival ring_clk] -add_delay -max 4000 $scan_enable
    set_input_delay {*}[at_mean_arrival ring_clk] -add_delay -min 0 $scan_enable
    set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks ring_clk]
    set_false_path -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks clk]

    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells

    # Once the tree is built, clocks are propagated and the clock wires are
    # estimated on their own layer.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
        set_wire_rc -clock -layer $::clock_wire_layer
    }
}

proc load_stage {stage {corners slow}} {
    file mkdir $::flow_dir/reports
    read_libraries $corners
    read_db $::flow_dir/$stage.odb
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_def {stage} {
    write_def $::flow_dir/$stage.def
}

proc save_stage {stage} {
    file mkdir $::flow_dir/reports
    write_db $::flow_dir/$stage.odb
}

# ============================================================================
# Queries
# ============================================================================
proc block {} {
    return [ord::get_db_block]
}

proc to_dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc macro_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Instance names are flat, so a level of hierarchy is '.' or '/'.
proc find_macro {master path_pattern} {
    set found {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp -- $path_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        flow_fail "expected one $master matching '$path_pattern', found [llength $found]"
    }
    return [lindex $found 0]
}

proc is_spare {inst} {
    return [string match $::spare_prefix* [$inst getName]]
}

proc keepout_box {} {
    set die [[block] getDieArea]
    set size [to_dbu $::keepout_size]
    return [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
}

# ============================================================================
# Gate checks
# ============================================================================
proc check_constraints {stage} {
    utl::teeStringBegin
    check_setup -verbose
    set text [utl::teeStringEnd]
    set findings [regexp -all -line -inline {^Warning: .*$} $text]
    if {[llength $findings] > 0} {
        flow_fail "$stage: the constraints leave paths untimed:\n[join $findings \n]"
    }
}

proc check_macros {stage} {
    set core [[block] getCoreArea]
    set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
    set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
    set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
    set macros [macro_instances]
    # One bank a lane (3 to 5) and four single-port RAMs
    set banks 0
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
            incr banks
        }
    }
    set others [expr {[llength $macros] - $banks}]
    if {$banks < 3 || $banks > 5 || $others != 4} {
        flow_fail "$stage: expected 3 to 5 banks and 4 other macros, found $banks and $others"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            flow_fail "$stage: macro $name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "$stage: macro $name lies outside the core"
        }
        set dx [expr {[$box xMin] - [$core xMin]}]
        set dy [expr {[$box yMin] - [$core yMin]}]
        if {[$box xMin] % $grid || [$box yMin] % $grid || $dx % $site_width || $dy % $row_height} {
            flow_fail "$stage: macro $name at ([to_microns [$box xMin]], [to_microns [$box yMin]]) is off the site grid"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                flow_fail "$stage: macros [$first getName] and [$second getName] overlap"
            }
        }
    }
}

# Before legal placement the cells are not yet on their rails, so only the
# grid itself is checked, with every cell's supply pins on the nets.
proc check_supplies {stage {placed 1}} {
    set options [expr {$placed ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            flow_fail "$stage: supply $net is not one connected grid: $message"
        }
    }
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                if {$open < 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        flow_fail "$stage: $open supply pins are not on a supply net"
    }
}

# Signal wires and vias on the keep-out's layers must stay out of it. Only
# nets whose wiring reaches the corner are walked shape by shape.
proc check_keepout_wires {stage} {
    lassign [keepout_box] x1 y1 x2 y2
    set found {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        if {[$box xMax] <= $x1 || [$box yMax] <= $y1} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set layer [[$shape getTechVia] getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getName] ni $::keepout_layers} continue
            if {[$shape xMax] > $x1 && [$shape yMax] > $y1 && [$shape xMin] < $x2 && [$shape yMin] < $y2} {
                lappend found "[$net getName] on [$layer getName]"
                break
            }
        }
    }
    if {[llength $found] > 0} {
        flow_fail "$stage: [llength $found] nets route through the keep-out: [join [lrange $found 0 9] {, }]"
    }
}

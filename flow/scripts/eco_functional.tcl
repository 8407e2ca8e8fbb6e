# ============================================================================
# eco_functional.tcl : patched cones copied into the routed block
# ============================================================================

source flow/scripts/flow_procs.tcl
set clock_tree_built 1
set start_time [clock seconds]

set start_odb  $::env(ECO_START)
set edit_list  $::env(ECO_EDITS)
set old_chains $::env(ECO_CHAINS)

file mkdir $flow_dir/reports
read_libraries {slow fast}
read_db $start_odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Start state
# ============================================================================
proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient][[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc net_signatures {} {
    set signatures [dict create]
    foreach net [[block] getNets] {
        if {![$net isSpecial]} {
            dict set signatures [$net getName] [net_signature $net]
        }
    }
    return $signatures
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [is_fill $inst]]
    }
    return $states
}

# A gate whose outputs all drive nothing
proc is_dead {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

proc is_sweepable {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [is_spare $inst] || [$inst isDoNotTouch]} {
        return 0
    }
    return [expr {![regexp {^(SDF|DFF|ICG|TAP|DECAP|FILLER)} $name]}]
}

set start_cells [cell_states]
set start_nets  [net_signatures]
set dead_before [dict create]
foreach inst [[block] getInsts] {
    if {[is_dead $inst]} {
        dict set dead_before [$inst getName] 1
    }
}
puts "eco: [dict size $start_cells] cells and [dict size $start_nets] signal nets at the start,\
      [dict size $dead_before] gates already without loads"

remove_fillers
global_route -start_incremental

# ============================================================================
# Edits
# ============================================================================
# The edit list calls the procedures below. A word names a new net
# (eco_net:NAME), a register pin of the routed block (reg:INST/PIN), an
# input port (port:NAME) or a macro or clock gate pin (pin:INST/PIN).
set new_nets      [dict create]
set new_registers {}
set new_gates     {}
set moved_sinks   {}
set clock_members [dict create]
set register_clock [dict create]

proc eco_add_net {name} {
    set net [odb::dbNet_create [block] eco$name]
    if {$net eq "NULL"} {
        flow_fail "eco: net eco$name exists already"
    }
    dict set ::new_nets $name $net
}

proc pin_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [block] "[$inst getName]_[[$iterm getMTerm] getName]_eco"]
        $iterm connect $net
    }
    return $net
}

proc find_iterm {path} {
    set split [string last / $path]
    set inst [[block] findInst [string range $path 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        flow_fail "eco: no instance [string range $path 0 [expr {$split - 1}]]"
    }
    set iterm [$inst findITerm [string range $path [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        flow_fail "eco: no pin $path"
    }
    return $iterm
}

# An input port is read after its port buffer.
proc resolve {word} {
    lassign [split $word :] kind
    set name [string range $word [expr {[string length $kind] + 1}] end]
    switch -- $kind {
        eco_net {
            if {![dict exists $::new_nets $name]} {
                flow_fail "eco: the edit list uses net $name before it is made"
            }
            return [dict get $::new_nets $name]
        }
        reg - pin {
            return [pin_net [find_iterm $name]]
        }
        port {
            set bterm [[block] findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                flow_fail "eco: no net on port $name"
            }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set inst [[lindex $loads 0] getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    return [pin_net [$inst findITerm Y]]
                }
            }
            return $net
        }
    }
    flow_fail "eco: cannot read word $word"
}

proc make_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        flow_fail "eco: no master $master_name"
    }
    set inst [odb::dbInst_create [block] $master $name]
    if {$inst eq "NULL"} {
        flow_fail "eco: instance $name exists already"
    }
    return $inst
}

proc eco_add_gate {name master_name connections} {
    set inst [make_cell eco$name $master_name]
    foreach {pin word} $connections {
        [$inst findITerm $pin] connect [resolve $word]
    }
    lappend ::new_gates $inst
}

proc eco_add_register {name master_name data output clock} {
    set inst [make_cell $name $master_name]
    [$inst findITerm D] connect [resolve $data]
    [$inst findITerm QN] connect [resolve $output]
    dict set ::register_clock $name $clock
    lappend ::new_registers $inst
}

proc eco_move_sink {target word} {
    set iterm [find_iterm [string range $target [string length reg:] end]]
    $iterm disconnect
    $iterm connect [resolve $word]
    lappend ::moved_sinks $iterm
}

proc eco_clock_members {clock names} {
    dict set ::clock_members $clock $names
}

source $edit_list
puts "eco: [llength $new_gates] gates, [llength $new_registers] registers and\
      [dict size $new_nets] nets added, [llength $moved_sinks] register inputs moved to new cones"

# ============================================================================
# Sweep
# ============================================================================
# Gates left without loads go, and then the gates that fed only them.
set swept 0
set candidates {}
foreach inst [[block] getInsts] {
    if {![dict exists $dead_before [$inst getName]]} {
        lappend candidates [$inst getName]
    }
}
while {[llength $candidates] > 0} {
    set next {}
    foreach name $candidates {
        set inst [[block] findInst $name]
        if {$inst eq "NULL" || ![is_sweepable $inst] || ![is_dead $inst]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend inputs $net
            }
        }
        odb::dbInst_destroy $inst
        incr swept
        foreach net $inputs {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend next [[$iterm getInst] getName]
                }
            }
        }
    }
    set candidates [lsort -unique $next]
}
puts "eco: $swept dead gates swept"

# ============================================================================
# First placement of the new cells
# ============================================================================
# Each new cell starts at the mean of the placed cells on its nets. Cells
# that see only new cells wait for a later pass. Nets of more than 24 pins
# say little about a place and are left out.
set new_cells [concat $new_gates $new_registers]
set core [[block] getCoreArea]
set unplaced $new_cells
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set pins [$net getITerms]
            if {[llength $pins] > 24} continue
            foreach other $pins {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count == 0} {
            lappend waiting $inst
            continue
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
foreach inst $unplaced {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $unplaced] new cells had no placed neighbour"

# ============================================================================
# Clock and scan enable of the new registers
# ============================================================================
# The leaves of the ungated clk tree already drive their limit of 24 flops
# nearly everywhere, so the new registers of each clock get leaf buffers of
# their own. Each takes a group of registers in scan order, is a copy of the
# leaf buffer of the nearest register on the same clock port or clock gate,
# hangs on that buffer's input net and starts at the group's mean place.
# The scan enable comes from the nearest register whose enable net has room.
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc nearest {x y places {pin ""}} {
    set keyed {}
    foreach place $places {
        lassign $place other other_x other_y
        lappend keyed [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
    }
    foreach item [lsort -integer -index 0 $keyed] {
        set other [lindex $item 1]
        if {$pin eq ""} {
            return $other
        }
        set net [[$other findITerm $pin] getNet]
        if {$net ne "NULL" && [load_count $net] < $::clock_max_fanout} {
            return $other
        }
    }
    return ""
}

proc snake_order {cells band_height} {
    set keyed {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc mean_place {cells} {
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

set all_places {}
set member_places [dict create]
dict for {clock names} $clock_members {
    set places {}
    foreach name $names {
        set other [[block] findInst $name]
        if {$other ne "NULL"} {
            lappend places [list $other {*}[$other getLocation]]
        }
    }
    dict set member_places $clock $places
    lappend all_places {*}$places
}

set by_clock [dict create]
foreach inst $new_registers {
    dict lappend by_clock [dict get $register_clock [$inst getName]] $inst
}

set leaf_group_size [expr {$clock_max_fanout - 4}]
set leaf_buffers {}
dict for {clock cells} $by_clock {
    if {![dict exists $member_places $clock]} {
        flow_fail "eco: no register of the routed block on clock $clock"
    }
    set ordered [snake_order $cells [to_dbu 10.0]]
    set groups [expr {([llength $ordered] + $leaf_group_size - 1) / $leaf_group_size}]
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * [llength $ordered] / $groups}]
        set last [expr {($group + 1) * [llength $ordered] / $groups - 1}]
        set members [lrange $ordered $first $last]
        lassign [mean_place $members] x y

        set neighbour [nearest $x $y [dict get $member_places $clock]]
        set leaf_net [[$neighbour findITerm CLK] getNet]
        set leaf_driver ""
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf_driver [$iterm getInst]
            }
        }
        if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
            flow_fail "eco: the clock leaf of [$neighbour getName] has no buffer to copy"
        }

        set index [llength $leaf_buffers]
        set buffer [odb::dbInst_create [block] [$leaf_driver getMaster] eco_clock_leaf_$index]
        set net [odb::dbNet_create [block] eco_clock_leaf_net_$index]
        $net setSigType CLOCK
        $net setNonDefaultRule [$leaf_net getNonDefaultRule]
        [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach inst $members {
            [$inst findITerm CLK] connect $net
        }
        lappend leaf_buffers $buffer
        puts "eco: [llength $members] $clock registers on [$buffer getName], a copy of [$leaf_driver getName]"
    }
}

foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set neighbour [nearest $x $y $all_places SE]
    if {$neighbour eq ""} {
        flow_fail "eco: no scan enable net has room for [$inst getName]"
    }
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
}

# ============================================================================
# Scan chains
# ============================================================================
# The new registers of each clock form one segment, in bands of rows as the
# scan stitch orders them, appended to the shortest chain of that clock.
# The segment takes over the chain's path to its scan output.
set chain_rows [dict create]
set chain_clock [dict create]
set record [open $old_chains]
gets $record header
while {[gets $record line] >= 0} {
    lassign [split $line \t] chain clock position name
    dict lappend chain_rows $chain $name
    dict set chain_clock $chain $clock
}
close $record

# The pin that leads from a chain's last net to its scan output, through
# buffers and inverters that feed nothing else, with the number of
# inverters passed before it. The segment takes that pin over.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc only_port {net port} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set bterms [lmap bterm [$net getBTerms] {$bterm getName}]
    if {$bterms eq [list $port] && [llength $loads] == 0} {
        return 1
    }
    if {[llength $bterms] > 0 || [llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
        return 0
    }
    set output [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    return [expr {$output ne "NULL" && [only_port $output $port]}]
}

proc scan_out_load {net port {inverters 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return [list $bterm $inverters]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output eq "NULL"} continue
        if {[only_port $output $port]} {
            return [list $iterm $inverters]
        }
        set passed [expr {$inverters + [string match INV* [[[$iterm getInst] getMaster] getName]]}]
        set found [scan_out_load $output $port $passed]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

set segments [dict create]
foreach inst $new_registers {
    set clock [string range [dict get $register_clock [$inst getName]] [string length port:] end]
    dict lappend segments $clock $inst
}
set appended 0
dict for {clock cells} $segments {
    set shortest ""
    dict for {chain names} $chain_rows {
        if {[dict get $chain_clock $chain] ne $clock} continue
        if {$shortest eq "" || [llength $names] < [llength [dict get $chain_rows $shortest]]} {
            set shortest $chain
        }
    }
    if {$shortest eq ""} {
        flow_fail "eco: no chain on clock $clock"
    }
    set last [[block] findInst [lindex [dict get $chain_rows $shortest] end]]
    set last_net [[$last findITerm QN] getNet]
    set found [scan_out_load $last_net "scan_out\[$shortest\]"]
    if {$found eq ""} {
        flow_fail "eco: [$last getName] does not reach scan_out\[$shortest\]"
    }
    lassign $found port_load inverters

    set previous $last_net
    foreach inst [snake_order $cells [to_dbu 10.0]] {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        dict lappend chain_rows $shortest [$inst getName]
        incr appended
    }
    # The chain's own inverters before that pin stay behind, so an odd
    # count of them is made up by an inverter of the segment. A chain that
    # reached its port through an odd count would no longer be a chain of
    # flops, buffers and inverter pairs.
    if {$inverters % 2} {
        set inverter [make_cell eco_scan_inverter_$shortest INVx1_ASAP7_75t_R]
        set output [odb::dbNet_create [block] eco_scan_out_$shortest]
        [$inverter findITerm A] connect $previous
        [$inverter findITerm Y] connect $output
        $inverter setLocation {*}[$inst getLocation]
        $inverter setPlacementStatus PLACED
        set previous $output
    }
    $port_load disconnect
    $port_load connect $previous
    puts "eco: [llength $cells] $clock registers appended to chain $shortest,\
          now [llength [dict get $chain_rows $shortest]] long"
}

set record [open $flow_dir/scan_chains.tsv w]
puts $record $header
foreach chain [lsort -integer [dict keys $chain_rows]] {
    set position 0
    foreach name [dict get $chain_rows $chain] {
        puts $record "$chain\t[dict get $chain_clock $chain]\t$position\t$name"
        incr position
    }
}
close $record

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ============================================================================
# Legal placement
# ============================================================================
# Only cells that are new or changed master may move, so every other cell
# is fixed (FIRM) around the legalization.
proc legalize {} {
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $::start_cells $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus FIRM
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize

# ============================================================================
# Timing repair on the changed nets
# ============================================================================
# Every start cell and every start net whose pins stayed as they were is
# dont_touch during the repair, so that only the patch's paths change. The
# repair also shifts dont_touch cells to make room for the cells that it
# sizes or adds, so the start cells are fixed as well.
read_constraints

proc hold_start {state} {
    foreach inst [[block] getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} continue
        $inst setDoNotTouch $state
        if {$state && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend ::held_cells $inst
        }
    }
    if {!$state} {
        foreach inst $::held_cells {
            $inst setPlacementStatus PLACED
        }
        set ::held_cells {}
    }
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {$state && [dict exists $::start_nets $name] && [dict get $::start_nets $name] eq [net_signature $net]} {
            $net setDoNotTouch 1
        } elseif {!$state} {
            $net setDoNotTouch 0
        }
    }
}
set held_cells {}

# Port buffers and spare cells carry dont_touch from the release's repair
# stage and keep it.
set kept_cells [lmap inst [[block] getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
set kept_nets  [lmap net [[block] getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]

proc repair_round {setup_margin hold_margin} {
    hold_start 1
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    hold_start 0
    foreach object [concat $::kept_cells $::kept_nets] {
        $object setDoNotTouch 1
    }
    legalize
}

estimate_parasitics -placement
repair_round $setup_margin $hold_margin

# ============================================================================
# Routing
# ============================================================================
# Each net whose pins changed or moved loses its wires. The router may stop
# on a pin without access (DRT-1231) on a net that was not touched: that
# net's wires go too, and the route runs again.
set rerouted [dict create]

proc clear_changed_wires {} {
    set count 0
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $::start_nets $name] && [dict get $::start_nets $name] eq [net_signature $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set ::rerouted $name 1
        incr count
    }
    return $count
}

proc route_changed {round} {
    puts "eco: [clear_changed_wires] nets to route in round $round"
    global_route -end_incremental
    set_thread_count $::route_threads
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
                -top_routing_layer [lindex [split $::signal_layers -] 1] \
                -or_seed $::route_seed -verbose 1 \
                -output_drc $::flow_dir/reports/eco_functional_drc.rpt
        } message]
        set text [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt == 3 || ![regexp {DRT-1231} "$message\n$text"]} {
            flow_fail "eco: detailed routing stopped: $message"
        }
        set cleared 0
        foreach line [regexp -all -line -inline {^.*DRT-1231.*$} "$message\n$text"] {
            foreach word [regexp -all -inline {[^\s,;:'"()]+} $line] {
                set net [[block] findNet $word]
                if {$net eq "NULL"} {
                    set inst [[block] findInst [lindex [split $word /] 0]]
                    if {$inst eq "NULL"} continue
                    set nets {}
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                            lappend nets [$iterm getNet]
                        }
                    }
                } else {
                    set nets [list $net]
                }
                foreach net $nets {
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                        dict set ::rerouted [$net getName] 1
                        incr cleared
                    }
                }
            }
        }
        if {$cleared == 0} {
            flow_fail "eco: DRT-1231 named no net with wires: $message"
        }
        puts "eco: DRT-1231 on attempt $attempt, $cleared more nets lose their wires"
    }
    filler_placement [concat $::decap_cells $::filler_cells]
    global_connect
    check_placement -verbose
}

route_changed 1

# ============================================================================
# Timing on the routed block
# ============================================================================
# The kit has one set of extraction rules, so both corners read the same
# parasitics.
proc extract_routed {} {
    if {![info exists ::process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner X
    }
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::flow_dir/final.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_dir/final.spef
    }
}

proc timing_misses {} {
    set misses 0
    foreach side {max min} {
        if {[worst_slack -$side] < 0} {
            incr misses
        }
    }
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    incr misses [regexp -all -line {\(VIOLATED\)} [utl::teeStringEnd]]
    return $misses
}

extract_routed
set misses [timing_misses]
puts "eco: $misses failing checks after the first route"

# The second round repairs on the extracted parasitics. Its setup margin of
# 15 ps covers the difference of up to 10 ps between this timer and the
# sign-off timer on the broadcast paths. With 10 ps the new step timer's
# carry path stayed 0.2 ps short here.
remove_fillers
global_route -start_incremental
repair_round 15 $hold_margin
route_changed 2
extract_routed
set misses [timing_misses]
puts "eco: $misses failing checks after the second route"

check_keepout_wires eco_functional
check_macros eco_functional
check_supplies eco_functional

# ============================================================================
# Final views
# ============================================================================
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
foreach corner {ss ff} {
    file copy -force $flow_dir/final.spef $flow_dir/final_$corner.spef
}

# Taps, decaps and fillers have no signal pins and stay out of the netlist.
set physical {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $flow_dir/final.v

# ============================================================================
# Figures
# ============================================================================
set figures [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 \
                 fill_added 0 fill_removed 0 fill_moved 0 spares_used 0]
set end_cells [cell_states]
dict for {name state} $end_cells {
    lassign $state master location orient fill
    set prefix [expr {$fill ? "fill" : "cells"}]
    if {![dict exists $start_cells $name]} {
        dict incr figures ${prefix}_added
        continue
    }
    lassign [dict get $start_cells $name] start_master start_location start_orient
    if {$master ne $start_master && !$fill} {
        dict incr figures cells_resized
    }
    if {$location ne $start_location || $orient ne $start_orient} {
        dict incr figures ${prefix}_moved
    }
}
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} {
        dict incr figures [expr {[lindex $state 3] ? "fill_removed" : "cells_removed"}]
    }
}
foreach inst [[block] getInsts] {
    if {[is_spare $inst] && ![string match ${spare_prefix}tie_* [$inst getName]] && ![is_dead $inst]} {
        dict incr figures spares_used
    }
}
dict set figures nets_rerouted [dict size $rerouted]
dict set figures gates_copied [llength $new_gates]
dict set figures registers_added [llength $new_registers]
dict set figures gates_swept $swept
dict set figures scan_registers_appended $appended
dict set figures failing_checks $misses
dict set figures run_time_s [expr {[clock seconds] - $start_time}]

set output [open $flow_dir/eco_figures.tsv w]
puts $output "figure\tvalue"
dict for {name value} $figures {
    puts $output "$name\t$value"
}
close $output

set report [stage_report eco_functional]
set output [open $report w]
dict for {name value} $figures {
    puts $output [format "%-24s %8s" $name $value]
}
foreach corner {slow fast} {
    puts $output [format "%-24s %8.1f ps" "setup WNS $corner" [worst_slack -max -corner $corner]]
    puts $output [format "%-24s %8.1f ps" "hold WNS $corner" [worst_slack -min -corner $corner]]
}
close $output
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
puts [exec cat $report]

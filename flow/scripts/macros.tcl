# ============================================================================
# macros.tcl : SRAM placement by region of the floorplan
# ============================================================================

source flow/scripts/flow_procs.tcl
load_stage 2_scan_swap

# ============================================================================
# Procedures
# ============================================================================
# Places one macro with its lower left corner at x y (um), snapped to the
# site grid of the core, and fixes it there.
proc put_macro {inst x y orientation} {
    set core [[block] getCoreArea]
    set site [[lindex [[block] getRows] 0] getSite]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set x [expr {[$core xMin] + round(([to_dbu $x] - [$core xMin]) / double($step_x)) * $step_x}]
    set y [expr {[$core yMin] + round(([to_dbu $y] - [$core yMin]) / double($step_y)) * $step_y}]
    set master [$inst getMaster]
    while {$x + [$master getWidth] > [$core xMax]} {
        set x [expr {$x - $step_x}]
    }
    while {$y + [$master getHeight] > [$core yMax]} {
        set y [expr {$y - $step_y}]
    }

    # The pins are on a horizontal layer along the west edge, and the router
    # reaches them only if they lie on its tracks. The macro moves up row by
    # row until they do.
    lassign [pin_track_offset $master] pin_y track_offset track_pitch
    for {set rows 0} {($y + $pin_y - $track_offset) % $track_pitch != 0} {incr rows} {
        if {$rows > 64} {
            flow_fail "macros: no row puts the pins of [$inst getName] on their tracks"
        }
        set y [expr {$y + ($y + $step_y + [$master getHeight] > [$core yMax] ? -$step_y : $step_y)}]
    }
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-44s %-18s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
              $orientation [to_microns [$box xMin]] [to_microns [$box yMin]]]
}

# Center of the first signal pin above the macro's origin, and the offset
# and pitch of its layer's tracks, all in database units
proc pin_track_offset {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set grid [[block] findTrackGrid [$shape getTechLayer]]
        set tracks [$grid getGridY]
        return [list $pin_y [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    }
    flow_fail "macros: [$master getName] has no signal pin"
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}

# ============================================================================
# Core geometry
# ============================================================================
set core [[block] getCoreArea]
set core_x1 [to_microns [$core xMin]]
set core_y1 [to_microns [$core yMin]]
set core_x2 [to_microns [$core xMax]]
set core_y2 [to_microns [$core yMax]]
set center_x [expr {($core_x1 + $core_x2) / 2.0}]
set center_y [expr {($core_y1 + $core_y2) / 2.0}]

lassign [master_size fakeram_256x64]    schedule_width schedule_height
lassign [master_size fakeregfile_64x64] bank_width bank_height
lassign [master_size fakeram7_128x64]   table_width table_height

# Every macro has its pins on the west edge in R0, so MY turns them east.

# ============================================================================
# Schedule RAMs, south center
# ============================================================================
# The two halves stand on the core's south edge with their pins facing each
# other across a channel that holds the sequencer's read path.
set schedule_low  [find_macro fakeram_256x64 {u_sequencer[./]u_schedule_low[./]u_macro$}]
set schedule_high [find_macro fakeram_256x64 {u_sequencer[./]u_schedule_high[./]u_macro$}]
set schedule_west_x [expr {$center_x - $schedule_channel / 2.0 - $schedule_width}]
set schedule_east_x [expr {$center_x + $schedule_channel / 2.0}]
put_macro $schedule_low  $schedule_west_x $core_y1 MY
put_macro $schedule_high $schedule_east_x $core_y1 R0

# ============================================================================
# Lane banks, east of their lanes
# ============================================================================
# Each lane's nets to the working vector outweigh those to its bank, so the
# placer keeps the lanes beside the vector, east of it, and each bank stands
# on the far side of its lane with its pins facing west (R0).
#
# One column, bank_edge_gap in from the core's east edge, leaves a strip
# behind the banks for the reciprocal, the solution store's read logic and
# the multiply-adds. Nearer the edge the lanes' register centres fall behind
# their banks, farther in the lanes slip east of them.
#
# The column takes the lower bank_span of the core height. The netlist
# closed at 952.3 ps gathers each lane 30 to 40 um further north than that
# of release 1.3 did, so the column reached higher in release 1.4. That of
# release 1.6 gathers the lanes between 25 and 90 um from the south, and
# over 92% of the height bank 1 stood north of lane 1 and nearer the
# vector than the lane's registers, so the column takes the lower 60%. Lanes follow
# bank_order from the north, the order the placer took with the pins of the
# pin table; before the pins were fixed it chose 0, 2, 1. The netlists of
# release 1.6 took 1, 0, 2 and 0, 1, 2 on two RTL commits a few flops apart,
# so global placement moves the banks into the order that it finds.
set bank_count 0
foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        incr bank_count
    }
}
if {$bank_count != [llength $bank_order]} {
    flow_fail "macros: found $bank_count lane banks, bank_order places [llength $bank_order]"
}

set bank_x [expr {$core_x2 - $bank_edge_gap - $bank_width}]
set bank_top [expr {$core_y1 + $bank_span * ($core_y2 - $core_y1)}]
set band [expr {($bank_top - $core_y1) / $bank_count}]
set row 0
foreach lane $bank_order {
    set bank [find_macro fakeregfile_64x64 "u_lane$lane\[./\]u_bank\[./\]u_macro\$"]
    set y [expr {$bank_top - ($row + 0.5) * $band - $bank_height / 2.0}]
    put_macro $bank $bank_x $y R0
    incr row
}

# ============================================================================
# Node table west, solution store east
# ============================================================================
# Both stand on the core's edge at mid height, pins facing the logic inside.
# They stay, as do the schedule RAMs: the node table feeds the event unit
# beside the stream inputs, the store feeds the solution pins, and the pin
# placement keeps the edge in front of each of them clear.
set node_table [find_macro fakeram7_128x64 {u_event[./]u_node_table[./]u_macro$}]
set solution_store [find_macro fakeram7_128x64 {u_solution_out[./]u_solution_store[./]u_macro$}]
set table_y [expr {$center_y - $table_height / 2.0}]
put_macro $node_table     $core_x1 $table_y MY
put_macro $solution_store [expr {$core_x2 - $table_width}] $table_y R0

# ============================================================================
# Checks
# ============================================================================
check_macros macros

lassign [keepout_box] keepout_x1 keepout_y1
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$box xMax] + [to_dbu $macro_halo] > $keepout_x1 && [$box yMax] + [to_dbu $macro_halo] > $keepout_y1} {
        flow_fail "macros: [$inst getName] or its halo reaches into the keep-out"
    }
}

save_stage 3_macros

# ============================================================================
# pins.tcl : block pins by interface edge
# ============================================================================

source flow/scripts/flow_procs.tcl
load_stage 3_macros

# ============================================================================
# Edges closed to pins
# ============================================================================
# No pins on the north edge, none beside the keep-out, and none in front of a
# macro that stands on the core's edge.
set die [[block] getDieArea]
set core [[block] getCoreArea]
set die_width  [to_microns [$die xMax]]
set die_height [to_microns [$die yMax]]
set halo_dbu [to_dbu $macro_halo]

set excluded [list -exclude top:* \
                   -exclude right:[expr {$die_height - $keepout_size - $macro_halo}]-$die_height]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set x1 [to_microns [expr {max([$box xMin] - $halo_dbu, 0)}]]
    set x2 [to_microns [expr {min([$box xMax] + $halo_dbu, [$die xMax])}]]
    set y1 [to_microns [expr {max([$box yMin] - $halo_dbu, 0)}]]
    set y2 [to_microns [expr {min([$box yMax] + $halo_dbu, [$die yMax])}]]
    if {[$box xMin] - [$core xMin] < $halo_dbu} { lappend excluded -exclude left:$y1-$y2 }
    if {[$core xMax] - [$box xMax] < $halo_dbu} { lappend excluded -exclude right:$y1-$y2 }
    if {[$box yMin] - [$core yMin] < $halo_dbu} { lappend excluded -exclude bottom:$x1-$x2 }
}

# ============================================================================
# Interfaces
# ============================================================================
# Streams in on the west edge, the solution stream on the east edge. On the
# south edge the load port lies west of the schedule RAMs, the ring east of
# them, and clocks, resets and scan in the channel between them.
set schedule_low  [[find_macro fakeram_256x64 {u_sequencer[./]u_schedule_low[./]u_macro$}] getBBox]
set schedule_high [[find_macro fakeram_256x64 {u_sequencer[./]u_schedule_high[./]u_macro$}] getBBox]
set channel_x1 [to_microns [expr {[$schedule_low xMax] + $halo_dbu}]]
set channel_x2 [to_microns [expr {[$schedule_high xMin] - $halo_dbu}]]
set load_x2    [to_microns [expr {[$schedule_low xMin] - $halo_dbu}]]
set ring_x1    [to_microns [expr {[$schedule_high xMax] + $halo_dbu}]]

proc port_names {patterns} {
    set names {}
    foreach bterm [[block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set_io_pin_constraint -region left:*  -pin_names [port_names {gate_* source_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {solution_*}]
set_io_pin_constraint -region bottom:0-$load_x2 -pin_names [port_names {load_*}]
set_io_pin_constraint -region bottom:$ring_x1-$die_width -pin_names [port_names {ring_in_* ring_out_*}]
set_io_pin_constraint -region bottom:$channel_x1-$channel_x2 \
    -pin_names [port_names {clk rst_n ring_clk ring_rst_n scan_*}]

# Keep each bus together
foreach bus {gate_tdata source_tdata solution_tdata load_tdata ring_in_data ring_out_data} {
    set_io_pin_constraint -group -order -pin_names [lsort -dictionary [port_names [list "$bus\\\[*"]]]
}

place_pins -hor_layers $pin_layer_edge_h -ver_layers $pin_layer_edge_v \
    -min_distance $pin_spacing -min_distance_in_tracks {*}$excluded

save_stage 4_pins

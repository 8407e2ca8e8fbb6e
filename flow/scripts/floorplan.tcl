# ============================================================================
# floorplan.tcl : outline, rows, tracks and the corner keep-out
# ============================================================================

source flow/scripts/flow_procs.tcl

# ============================================================================
# Netlist and constraints
# ============================================================================
read_libraries
read_verilog $synth_netlist
link_design $design_top
read_constraints
check_constraints floorplan

# ============================================================================
# Outline
# ============================================================================
# The die is fixed in the settings and the core lies the margin inside it.
# The synthesized area (cells and macros, before scan) is only reported.
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]
set margin [expr {$core_margin_rows * $row_height}]

# Off-grid sizes
foreach {name size step} [list width $die_width $site_width height $die_height $row_height] {
    set steps [expr {$size / $step}]
    if {abs($steps - round($steps)) > 1e-6} {
        flow_fail "die $name $size um is not a whole number of $step um steps"
    }
}
set core_width  [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
set core_rows   [expr {round($core_height / $row_height)}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Keep-out for the process and thermal monitor
# ============================================================================
# No cells in the northeast corner, and no signal routing on M1 to M4 there.
# The rows end at its edge, so neither taps nor rails enter it.
lassign [keepout_box] keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y1 || [$box xMax] <= $keepout_x1} continue
    set site [$row getSite]
    set sites [expr {($keepout_x1 - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create [block] $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
    }
}
create_blockage -region [list [to_microns $keepout_x1] [to_microns $keepout_y1] \
                             [to_microns $keepout_x2] [to_microns $keepout_y2]]
foreach layer_name $keepout_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create [block] $layer $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}

# ============================================================================
# Report
# ============================================================================
save_stage 1_floorplan
set report [open [stage_report floorplan] w]
puts $report [format "%-22s %10.1f um2" "standard cell area" $cell_area]
puts $report [format "%-22s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-22s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-22s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-22s %10.3f um" "core margin" $margin]
puts $report [format "%-22s %10d" "core rows" $core_rows]
puts $report [format "%-22s %10.4f" "die aspect" [expr {$die_width / $die_height}]]
puts $report [format "%-22s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat [stage_report floorplan]]

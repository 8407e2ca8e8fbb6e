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
# The synthesized area (cells and macros, before scan) sets the core at the
# starting utilization. The die is 1.5 times as wide as it is tall, and both
# core and die lie on the site grid.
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
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]
set margin [expr {$core_margin_rows * $row_height}]

# (aspect * h - 2m) (h - 2m) = core area, solved for the die height h
set a $die_aspect
set b [expr {-2.0 * $margin * (1.0 + $a)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_rows  [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set core_sites [expr {round(($die_aspect * $die_height - 2.0 * $margin) / $site_width)}]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]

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
puts $report [format "%-22s %10.4f" "die aspect" [expr {$die_width / $die_height}]]
puts $report [format "%-22s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat [stage_report floorplan]]

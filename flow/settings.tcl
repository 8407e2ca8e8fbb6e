# ============================================================================
# settings.tcl : layout settings of the nsv block by stage
# ============================================================================

# ============================================================================
# Design and kit
# ============================================================================
set design_top        nsv
set flow_home         [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir      $flow_home/platforms/asap7
set library_dir       $platform_dir/lib/NLDM
set thread_count      8

set synth_dir         [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set flow_dir          [expr {[info exists ::env(FLOW_DIR)]  ? $::env(FLOW_DIR)  : "build/flow"}]
set synth_netlist     $synth_dir/nsv.v
# Core clock period in ps, which the constraints read as CLK_PERIOD_PS. The
# layout is closed at the 1.05 GHz grade, whose sign-off judges the same
# database as the 960 MHz one. A hand-off or record session of the other
# grade names its own period in GRADE_PERIOD_PS; the layout stages never
# set it.
set clk_period_ps     952.3
if {[info exists ::env(GRADE_PERIOD_PS)]} {
    set clk_period_ps $::env(GRADE_PERIOD_PS)
}
set ::env(CLK_PERIOD_PS) $clk_period_ps
set func_sdc          [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "flow/constraints/nsv_func.sdc"}]
set shift_sdc         flow/constraints/nsv_shift.sdc

set tech_lef          $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs         [list \
                        $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters     {fakeregfile_64x64 fakeram_256x64 fakeram7_128x64}
set macro_lefs        [lmap master $macro_masters {string cat $platform_dir/lef/$master.lef}]

# Slow corner only: SS at 0.63 V and 100 C, stdcells first for their units
set slow_libraries    {}
foreach flavour {RVT LVT SLVT} {
    lappend slow_libraries \
        $library_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
        $library_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
foreach master $macro_masters {
    lappend slow_libraries $library_dir/$master.lib
}

# Fast corner for hold: FF at 0.77 V and 0 C. The SRAMs have their typical
# view at both corners.
set fast_libraries    {}
foreach flavour {RVT LVT SLVT} {
    lappend fast_libraries \
        $library_dir/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib \
        $library_dir/asap7sc7p5t_INVBUF_${flavour}_FF_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_SIMPLE_${flavour}_FF_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_AO_${flavour}_FF_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_OA_${flavour}_FF_nldm_211120.lib.gz
}
foreach master $macro_masters {
    lappend fast_libraries $library_dir/$master.lib
}
set rc_rules          $platform_dir/rcx_patterns.rules

# Cells never placed by the layout steps
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx*}

# ============================================================================
# Floorplan
# ============================================================================
# The outline is fixed at the synthesis of the final RTL, 1.5:1 at 54%
# starting utilization. Die width and height are whole sites and rows.
set site_name         asap7sc7p5t
set die_width         217.836
set die_height        145.260
set core_margin_rows  8
set keepout_size      20.0
set keepout_layers    {M1 M2 M3 M4}
set signal_layers     M2-M7
set clock_layers      M4-M7

# ============================================================================
# Macros
# ============================================================================
set macro_halo        5.0
set schedule_channel  24.0
# Lane banks: column distance from the core's east edge, share of the core
# height from the south, lanes from the north before placement
set bank_edge_gap     52.0
set bank_span         0.60
set bank_order        {0 1 2}

# ============================================================================
# Pins
# ============================================================================
# Every signal pin keeps the layer and place of release 1.2
set pin_table         flow/pin_table.tsv

# ============================================================================
# Power grid
# ============================================================================
set rail_width        0.018
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m5_offset         0.300
set channel_inset     0.6
set sram_m5_pitch     2.16
set sram_m5_offset    0.300
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set m6_offset         0.513
set m7_width          0.544
set m7_spacing        0.544
set m7_pitch          10.8
set m7_offset         2.0
set m8_width          1.6
set m8_spacing        1.6
set m8_pitch          21.6
set m8_offset         4.0
set m9_width          1.6
set m9_spacing        1.6
set m9_pitch          21.6
set m9_offset         4.0
set v6_cut_pitch      0.078
set v8_cut_pitch      0.114
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3

# ============================================================================
# Taps
# ============================================================================
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25

# ============================================================================
# Scan
# ============================================================================
set scan_chain_limit  1000
set scan_clock_order  {ring_clk clk}
set sync_first_stage  {*_sync.stage1*}
# After the clock tree a chain may end up to so many flops off an even
# share, where the order changes leaf or clock gate.
set scan_cut_window   16
# A new hop longer than this in um starts with a buffer of its own, and a
# repeater of an old hop within it of its source may serve a new hop.
set scan_hop_reach    10.0
set scan_hop_buffer   BUFx2_ASAP7_75t_R

# ============================================================================
# Placement and repair
# ============================================================================
set place_density     0.62
set place_seed        1
set setup_margin      25.0

# ============================================================================
# Spare cells
# ============================================================================
# The kit has no two-input mux, so AO22x1 stands in for it. Every second
# group also holds a flop.
set spare_prefix      spare_
set spare_columns     8
set spare_rows        6
set spare_group       {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
                       INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AO22x1_ASAP7_75t_R}
set spare_flop        DFFHQNx1_ASAP7_75t_R
set spare_flop_every  2

# ============================================================================
# Clock tree and repair on it
# ============================================================================
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer  M5
set clock_max_skew    30.0
set clock_max_slew    50.0
set clock_max_fanout  24
set clock_ndr_scale   2
set hold_margin       10.0
set post_cts_margin   15.0

# ============================================================================
# Repair on the routed block
# ============================================================================
# The sign-off read hold at FF up to 2.4 ps below the layout's timer
# (+12.0 against +9.6 ps on the first layout closed at 952.3 ps), so the
# routed block is repaired to 13.5 ps for a goal of 10. A 15 ps margin
# took 536 buffers in this stage against 269.
set eco_hold_margin   13.5
# Setup paths below this slack in ps take SLVT cells, in up to so many
# rounds of so many paths, while SLVT stays under the share in percent
set vt_swap_margin    30.0
set vt_swap_rounds    4
set vt_swap_paths     2000
set vt_swap_cap       26.0

# ============================================================================
# Routing
# ============================================================================
# A quarter of every layer is held back. The congestion is horizontal only,
# in two columns at the center, and more held back on M2 to M4 left three
# times the edges over capacity for the same routed result.
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_threads     8
set route_seed        0

# ============================================================================
# Fill
# ============================================================================
# Gaps take cells of their neighbours' threshold flavour, so every flavour
# has its own decaps and fillers.
set decap_cells       {}
set filler_cells      {}
foreach flavour {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend decap_cells DECAPx${size}_ASAP7_75t_$flavour
    }
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ============================================================================
# Final views
# ============================================================================
set gds_files         [list $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
                            $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                            $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_allow_empty   {fake.*}
set klayout_tech      $platform_dir/KLayout/asap7.lyt

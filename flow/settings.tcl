# Erinite layout settings

# Design
set design erinite
set project_root [file normalize [file join [file dirname [info script]] ..]]
set build_root [file join $project_root build erinite]
if {[info exists ::env(LAYOUT_BUILD)]} {
  set build_root [file normalize $::env(LAYOUT_BUILD)]
}
set netlist [file join $project_root build erinite synth erinite.v]
if {[info exists ::env(LAYOUT_NETLIST)]} {
  set netlist [file normalize $::env(LAYOUT_NETLIST)]
}
set sdc_dir [file join $project_root constraints]
if {[info exists ::env(LAYOUT_SDC_DIR)]} {
  set sdc_dir [file normalize $::env(LAYOUT_SDC_DIR)]
}
set modes {func shift capture}
set thread_count 4

# Kit
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set threshold_flavors {R L SL}
set ram_master fakeregfile_128x64
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Floorplan
set target_utilization 0.62
set utilization_band 1.5
set aspect_ratio 2.0
set growth_allowance 0.04
set core_margin 2.16

# Outline fixed at RTL freeze
set outline_frozen 1
set die_width_frozen 317.52
set die_height_frozen 158.76
set west_strip 25.0
set east_gap 2.0
set pin_channel 8.28
set ram_halo 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set min_row_width 14.0

# RAM pin edges
# Pin edge offsets (x modulo the M5 pitch) that routed clean on M5 tracks at 0.012 + 0.048 k um.
# With pins at west, 0.024 left 12 to 17 markers at three of four RAMs and is not used.
set ram_pin_track_grid {0.012 0.048}
set ram_clean_offsets_west {0.012 0.018 0.030 0.042}
set ram_clean_offsets_east {0.002 0.008 0.026 0.032 0.038 0.044}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set edge_pin_pitch_tracks 6
set clock_pin_step 3.0

# Routing layers
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4

# Power grid
set rail_width 0.018
set strap_m8_width 0.08
set strap_m8_pitch 21.6
set strap_m8_spacing 10.53
set strap_m9_width 1.0
set strap_m9_pitch 7.2
set via_cut_pitch_m8_m9 0.114

# Scan
set scan_chains_in 1
set scan_chains_core 15
set scan_no_tail {*stage_first*}
set scan_output_gate AND2x2_ASAP7_75t_R
set scan_column_width 3.0

# Placement
set place_density 0.68

# Sites of padding on each side of a functional clock gate
set clock_gate_padding 6
set gated_flop_padding 1
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* TIE*}
set max_fanout 24

# Spare cells
# The mix and the pitch are derived in the specification's floorplan section.
set spare_pitch 15.0
set spare_cluster_width 6.48
set spare_cluster_rows 3
set spare_cells {INVx1_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 6 BUFx4f_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 3
                 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1
                 OAI22x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flops 1
set spare_ties {TIEHIx1_ASAP7_75t_R 1 TIELOx1_ASAP7_75t_R 2}
set spare_tie_fanout 16
set spare_displacement 3.0
set spare_max_distance 20.0

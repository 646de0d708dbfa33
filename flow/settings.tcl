# Flow settings by stage

# design and kit
set top adrastea_sre
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set vt_default LVT
set vt_available {LVT SLVT RVT}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Placement stages time the slow corner alone. The hold corner joins with the clock tree.
set place_corners {SS}

# synthesis
# DFFHQx4 has no scan twin, and the x1p and xp cells are the kit's slow or sparse drives.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}

# floorplan
set core_utilization 0.54
set aspect_ratio 1.4
set core_margin 2.16
# Core width and height in um, frozen with the RTL (the 54% sizing of the frozen netlist; die 133.056 x 186.300 um)
set frozen_core {128.736 181.980}
set row_height 0.27
set site_width 0.054
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# macro placement
# Halos keep rows and cells 1.08 um off every macro edge. A pin channel is the gap between a macro's pin face and
# the back of its western neighbour. It is sized so that the rows left between the two halos are at least 14 um
# long, which keeps a tap at each end of every row piece and leaves more than the 10 um that a pin face needs.
set macro_halo 1.08
set min_row_length 14.0
set min_pin_channel 10.0
set pin_channel [expr {ceil(($min_row_length + 2 * $macro_halo) / $site_width) * $site_width}]
set east_strip 20.0
set min_edge_band 4.0
set macro_pin_grid 0.048
set macro_orientation R0

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_track_step {M4 3 M6 2 M5 3 M7 2}
set pin_length 0.216
set pass_through_span 80.0
set clock_pin_gap 2.0

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
# Straps are given as width, spacing between the VDD and VSS strap of a pair, pitch of the pairs and offset. M8 and
# M9 carry power only, so their pairs stand at twice the M7 density, and each M9 pair is a feed point.
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.096 pitch 10.8 offset 1.0}
set strap_m8 {width 1.6 spacing 1.0 pitch 10.8 offset 3.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 10.8 offset 6.0}
# Over each macro: four M5 pairs across an 8.36 um macro (eight across the error log), M6 at the core pitch, and two
# M7 pairs up to the M8 straps.
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set macro_strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.5}
set macro_strap_m7 {width 0.544 spacing 0.096 pitch 4.18 offset 1.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
set pad_layer_rc {M8 8.4e-3 M9 8.9e-3}

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set supply_only_layers {M8 M9}
set routing_adjustment 0.25
set place_density 0.62
set place_padding 1
set slvt_share_max 0.10

# scan
set scan_chains_core 16
set scan_chains_apb 1
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_first_stage_pattern {*stage1_q*}

# clock tree
# The tree and every later repair see the slow and the fast corner together.
set flow_corners {SS FF}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set gate_delay_buffer BUFx4_ASAP7_75t_L
set gate_delay_step 10.0
# The macros' clock pins hang on the register tree through one buffer each, so that at the fast corner they see
# the clock about 40 ps ahead of the registers' mean arrival, which covers the hold of the macro inputs.
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_corner FF
set macro_clock_lead 40.0
set macro_clock_tolerance 5.0
set macro_clock_reach 60.0
set setup_margin 5.0
set hold_margin 5.0

# global route
set grt_congestion_iterations 100
# Port registers must stand within 5% of the period of the core_clk register mean at every corner. The global
# route's clock balance aims port_skew_guard ps inside that, for what the detailed route adds.
set port_skew_pct 5.0
set port_skew_guard 15.0
set port_balance_rounds 6
set tap_reach 45.0

# detailed route
set drt_end_iteration 64

# repair on the routed database
set eco_setup_margin 5.0
set eco_hold_margin 3.0

# finish
# Each Vt needs fill of its own flavour beside it.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

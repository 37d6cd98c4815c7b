# KIT
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set macro_master fakeregfile_128x64

# FLOORPLAN
set utilization 0.48
set aspect_ratio 3.0
set core_margin 2.16
set frozen_core {344.682 112.050}
set transmit_share_min 0.62

# MACROS
set macro_channel 5.04
set macro_pair_gap 2.0
set macro_halo 1.0
set macro_north_band 30.24
set macro_order {0 8 1 9 2 10 3 11 4 12 5 13 6 14 7 15}

# PINS
set pin_layers_long {M5 M7}
set pin_layers_short {M4 M6}
set fdi_bus_order interleaved
set pin_register_row 72

# TAPS
set tap_distance 25

# POWER
set rail_pitch 0.54
set strap_m5_pitch 10.8
set strap_m6_pitch 10.8
set mesh_pitch 21.6
set top_mesh_pitch 10.8

# SCAN
set scan_link_chains 32
set scan_sb_chains 1

# PLACEMENT
set place_density 0.60
set place_setup_margin 0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set slvt_cells {*_ASAP7_75t_SL}
set slew_margin 30
set cap_margin 20

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5
set clock_skew_bound 60
set clock_insertion_max 350
set clock_skew_max 80
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_buffers_max 6
set macro_clock_tolerance 16
set hold_margin 3
set hold_uncertainty 10
set macro_hold_margin 15
set hold_buffer_percent_max 40

# ROUTING
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set supply_layer_max M9

# ECO
set eco_hold_margin 2
set eco_setup_margin 20
set vt_setup_margin 10
set vt_rounds 4
set split_slew_limit 290
set split_buffer BUFx4_ASAP7_75t_SL
set split_route_rounds 3

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# LIMITS
set hold_share_max 0.10
set slvt_share_max 0.25
set utilization_max 0.70

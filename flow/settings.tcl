set design gfpt_demap
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 4

# floorplan
set utilization 0.62
set aspect_ratio 1.3
set core_margin 2.16
set site asap7sc7p5t
set macro_halo 2.0
set lane_macro_x 12.0
set lane_column_pitch 18.0
set egress_east_margin 14.0
set macro_gap 4.0

# pins
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pin_corner_margin 3.0
set pin_pitch 2.0

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_pitch 0.54
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0}
set strap_m8 {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.0}
set macro_strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0}
# the deck wants 45 nm between V6 and between V7 cuts, more than the via arrays give
set upper_cut_pitch {0.08 0.08}

# scan
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_core_chains 20
set scan_chain_order {core_clk tx_clk_a tx_clk_b tx_clk_c reg_clk}
set scan_sync_first_stage {(^|\.)stage\[0\](\[[0-9]+\])?\$}

# placement
set routing_layers M2-M7
set clock_routing_layers M4-M7
set place_density 0.65
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

set design gfpt_demap
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# floorplan
set utilization 0.62
# core of release 1.0, held so that later releases drop into the chip unchanged
set release_core {261.738 201.420}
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

# clock muxes
set mux_clock_ports {core_clk tx_clk_a tx_clk_b tx_clk_c reg_clk}
set mux_clock_cell AO22x2_ASAP7_75t_SL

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
# any stage of a synchronizer or reset synchronizer; names in the database escape their brackets
set scan_sync_stage {sync\.stage\\?\[}

# placement
set routing_layers M2-M7
set clock_routing_layers M4-M7
set place_density 0.65
# input ports that get no buffer: the clocks, which get trees, and the scan controls, constant in each mode
set unbuffered_ports {core_clk tx_clk_a tx_clk_b tx_clk_c reg_clk scan_clk scan_mode scan_en}
set port_buffer BUFx2_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# spare cells
set spare_cells {INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_L AOI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_share 0.01
set spare_bin_size 20

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 40
# a clock gate gets a copy in each bin of this size (um) that holds some of its registers
set gate_copy_bin 60
set macro_clock_pins {rclk wclk}

# shift mode
# the scan clock reaches the other domains' muxes late enough to meet the core tree's mean arrival
set shift_balanced_clocks {tx_clk_a tx_clk_b tx_clk_c reg_clk}
set shift_balance_buffer BUFx2_ASAP7_75t_SL
set shift_balance_tolerance 5
set shift_balance_max_buffers 40
set shift_hold_margin 10
# scan clock trunk from the pin to the muxes, one repeater a segment
set scan_trunk_buffer $clock_root_buffer
set scan_trunk_segment 50
set scan_trunk_tolerance 5

# skew schedule
# planned offset of every macro clock pin on core_clk from the mean register arrival, per corner
set schedule_planned {slow -72 fast -47}
set macro_clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set macro_cluster_size 6
set macro_cluster_diameter 90
set schedule_trim 3
set schedule_max_delays 4
set schedule_leaf_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set schedule_root_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# timing repair
set hold_margin 5
set eco_hold_margin 5
set eco_timing_rounds 3
set eco_reroute_rounds 4
set macro_net_layers M2-M4
set setup_margin 0

# routing
set routing_adjustment 0.25
set antenna_margin 30
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

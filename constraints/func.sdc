# times in ps, loads in fF

# core clock
create_clock -name core_clk -period 709 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# tile clocks
create_clock -name tx_clk_a -period 4706 [get_ports tx_clk_a]
create_clock -name tx_clk_b -period 4706 [get_ports tx_clk_b]
create_clock -name tx_clk_c -period 4706 [get_ports tx_clk_c]
set_clock_uncertainty -setup 150 [get_clocks tx_clk_*]
set_clock_uncertainty -hold 8 [get_clocks tx_clk_*]

# register clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# functional mode
# the clock muxes select the functional clocks and the scan flops their data inputs
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the context and egress macros have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# payload input, west edge
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 460 [get_ports slot_*]
set_input_delay {*}$outside -min 0 [get_ports slot_*]

# client status, south edge
set_output_delay {*}$outside -max 300 [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# tile outputs, east edge
foreach tile {a b c} {
  set outside [at_mean_arrival tx_clk_$tile]
  set_output_delay {*}$outside -max 2100 [get_ports tile_${tile}_data*]
  set_output_delay {*}$outside -min 0 [get_ports tile_${tile}_data*]
}

# management port, south edge
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 2500 [get_ports {mgmt_req mgmt_write mgmt_addr* mgmt_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {mgmt_req mgmt_write mgmt_addr* mgmt_wdata*}]
set_output_delay {*}$outside -max 2500 [get_ports {mgmt_ack mgmt_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {mgmt_ack mgmt_rdata*}]

# resets
# each reset input is asynchronous and enters its domain through a reset synchronizer,
# so it gets a bound of one core period in place of a setup check, and no hold check
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_*]
set_false_path -hold -from [get_ports rst_*]

# core and tile crossings
# egress pointers cross in Gray code through synchronizers, so each path is bounded
# by one core period to keep the pointer bits within one cycle of each other
foreach tile {a b c} {
  set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk_$tile]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk_$tile]
  set_max_delay 709 -ignore_clock_latency -from [get_clocks tx_clk_$tile] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks tx_clk_$tile] -to [get_clocks core_clk]
}

# core and register crossings
# the request and its data are held stable until the synchronized acknowledge, and
# the read data until the request falls, so these paths need only a bound of one core period
set_max_delay 709 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# scan ports
# the chains carry no functional data, but their ports stay timed against the clock of
# their own chain with a small budget outside
source constraints/scan_chains.tcl
foreach {chain clock} $scan_chain_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 100 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 100 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# scan_clk is held low in the functional mode, so the clock muxes see a constant
# on their test input and get no clock gating check against it
set_case_analysis 0 [get_ports scan_clk]

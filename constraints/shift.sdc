# times in ps, loads in fF

# scan clock
# every clock mux selects scan_clk, so it reaches every domain
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# the clock muxes select scan_clk and every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# scan ports, south edge
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports
# they are held or unobserved while the chains shift, but keep the scan ports' budget
# against scan_clk so that no port of this mode is left untimed
set functional_inputs [get_ports {slot_* mgmt_req mgmt_write mgmt_addr* mgmt_wdata* rst_* core_clk tx_clk_* reg_clk}]
set functional_outputs [get_ports {stat_* tile_* mgmt_ack mgmt_rdata*}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# functional crossings
# while the chains shift every flop takes its scan input (scan_en is held high), so the D pin at
# the end of a crossing between functional domains is never captured, and the hold check there
# is cut because the domains' trees are not balanced against each other on scan_clk
set shift_crossings {
  {u_mgmt_port.req$*/CLK u_mgmt_port.reg_ready$*/CLK} {u_reg_engine.u_req_sync.stage?0?*/D}
  {u_reg_engine.ack$*/CLK u_reg_engine.core_ready$*/CLK} {u_mgmt_port.u_ack_sync.stage?0?*/D}
  {u_mgmt_port.req_write$*/CLK u_mgmt_port.req_addr*/CLK u_mgmt_port.req_wdata*/CLK} {u_reg_engine.cmd_*/D}
  {u_reg_engine.rdata*/CLK} {u_mgmt_port.mgmt_rdata*/D}
  {g_client?*?.u_egress.u_read.read_gray*/CLK} {g_client?*?.u_egress.u_read_gray_sync.stage?0?*/D}
  {g_client?*?.u_egress.tx_ready$*/CLK} {g_client?*?.u_egress.u_tx_ready_sync.stage?0?*/D}
  {g_client?*?.u_egress.write_gray*/CLK} {g_client?*?.u_egress.u_write_gray_sync.stage?0?*/D}
  {g_client?*?.u_egress.core_ready$*/CLK} {g_client?*?.u_egress.u_core_ready_sync.stage?0?*/D}
}
foreach {sources targets} $shift_crossings {
  set_false_path -hold -from [get_pins $sources] -to [get_pins $targets]
}

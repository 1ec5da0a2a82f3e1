lassign $argv top file_list sdc out_dir threads

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# liberty at ss
# lvt first, so flops and clock buffers come from it and times are in its units
foreach flavour {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_*.lib*]
  }
}

# rvt buffers only as the port driver that the constraints name
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_*.lib*]
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# dont-use cells
# the platform bars the fractional drives, DFFHQx4 has no scan twin, and every
# flop is swapped to SDFH later, so only the DFFHQN family may be mapped
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  DFFHQN*_ASAP7_75t_SL *_ASAP7_75t_R
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
foreach line [split [string trim [read [open $file_list]]] \n] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
read_slang -top $top {*}$files

read_sdc -read_dir /opt/signoff $sdc

# core_clk is synthesized about 70 ps tighter than its period, so that the
# layout's wires and buffers find that margin left
create_clock -name core_clk -period 640 [get_ports core_clk]

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/$top.v
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/counts.txt
report_results
report_design_area
report_checks -path_count 5 -format end
report_wns

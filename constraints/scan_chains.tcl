# chain and clock of each scan port pair, as the stitch assigns them
set scan_chain_clocks {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend scan_chain_clocks $chain core_clk
}
lappend scan_chain_clocks 20 tx_clk_a 21 tx_clk_b 22 tx_clk_c 23 reg_clk

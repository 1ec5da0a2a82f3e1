Clock gates and spare cells
===========================

Release 1.1 gates the clocks of the pool entries' superblock store and of the
counters (specification, section "Clock gates"), adds 1,584 spare gates and
keeps the die, core and pins of release 1.0. The first gated layout, run
route-r12, routed clean and met timing in the flow, but its hold buffers took
7.46% of the cell area against the limit of 7%. Run route-r13 is the layout
of release 1.1.

Gates in the RTL
----------------

Synthesis gates no register whose clock passes a scan clock mux, and every
register of the design does, so an inferred gate was not an option (the
synthesis notes in tools/README.rst give the message). The gates are written
into the RTL behind the ``clock_gate`` wrapper. The synthesized netlist holds
257 gates (160 in the pool entries, 97 in the counters: four for each
client and one for the lane's slot drops), and synthesis took
the cell count from 157,404 to 134,518 and the area from 30,401 to 28,563
um2, since the hold multiplexers in front of the gated flops go.

The floorplan derives the core from the cell area, so the smaller netlist
first gave a die of 258.552 x 200.070 um. The floorplan now holds release
1.0's core of 261.738 x 201.420 um (58.5% utilization for the gated netlist),
and the pins land where release 1.0 has them.

Hold buffers at the scan inputs
-------------------------------

In route-r12 the clock report counted 23,006 hold buffers (1,882.8 um2,
7.46%), against 7,363 in release 1.0. Tracing each buffer to the first pin it
drives that is not another hold buffer:

::

    15818 g_lane[].u_pool.g_entry[]/SI
      377 g_lane[].u_lane.u_context/SI
      376 g_lane[].u_pool.g_channel[]/SI
      345 g_lane[].u_lane.in_data[]/D

The chains run in a serpentine by location, and the 20 entries' blocks lie
interleaved, so nearly every pool entry flop had a neighbour on its chain
behind another gate. The gated branches sit up to 35 ps apart at SS, and a
scan input is a bare wire from the previous flop, so the shift-mode hold
repair, with its 10 ps margin, buffered almost every such scan input. The
stitch now takes, within each band of the serpentine, the flops behind one
gate one after another at the mean position of that gate's flops in the
band. At the shift balance the hold buffers fell from 15,211 (4.99%) in
route-r12 to 7,223 (2.39%) in route-r13.

Two other tries were stopped:

- A chain that took each gate's flops together across the whole die, ordered
  as one unit at the gate's centre, made the scan wires so long that global
  routing read a slew of 807 ps at a scan input and a setup slack of -157 ps.
- The clock muxes held dont_touch from the floorplan on kept the tree builder
  from buffering behind them, and the core tree came out 65 ps later (351 to
  373 ps at SS).

Clock muxes sized down
----------------------

In the first run of the new stitch, the shift balance stopped with tx_clk_a
12.8 ps later than the core tree's mean, where it can only delay a domain. A
repair before the stage had sized that domain's clock mux from
AO22x2_ASAP7_75t_SL to the LVT cell, which put its registers 27 ps later. The
balance stage now puts every mux back to the floorplan's cell before it
measures, and logs each one (route-r13 put back the mux of tx_clk_c).

Results
-------

=================================  ================  ================  ================
Figure                             route-r11 (1.0)   route-r12         route-r13 (1.1)
=================================  ================  ================  ================
synthesized cells                  157,404           134,518           134,518
clock gates                        0                 257               257
spare gates and ties               0                 1,584 and 132     1,584 and 132
standard cells, routed             177,428           173,225           162,552
cell area, routed                  25,306.5 um2      25,246.2 um2      24,359.6 um2
global route overflow              51                224               351
router violations, final           0                 0                 0
hold buffers (share)               7,363 (2.39%)     23,006 (7.46%)    11,731 (3.92%)
core_clk insertion SS / FF         298.0 / 196.9 ps  321.6 / 209.0 ps  309.5 / 200.8 ps
core_clk skew SS / FF              14.4 / 14.8 ps    35.1 / 23.3 ps    39.9 / 28.0 ps
schedule, worst error SS / FF      7.7 / 7.5 ps      not read          7.8 / 3.2 ps
func setup SS, flow                +7.8 ps           +8.0 ps           +8.4 ps
func hold FF, flow                 +10.4 ps          +10.0 ps          +10.1 ps
shift hold SS / FF, flow           +8.8 / +7.5 ps    +16.6 / +5.3 ps   +17.1 / +5.2 ps
gate enable setup SS / hold FF     none              +68.6 / +62.3 ps  +54.2 / +61.3 ps
SLVT share                         14.1%             not read          17.9%
standard-cell power, sign-off      90.3 mW           65.8 mW           see runs/power.rst
=================================  ================  ================  ================

The flow's slack figures are the one-corner sessions of the final stage, on
extracted wires. The power of route-r12 comes from the power check of its
whole sign-off run, which was stopped after that check once route-r13 was
built, and summed by ``runs/power_sums.py``.

Not checked here: the scan capture cycle, as in release 1.0.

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

Second gating round
-------------------

Route-r13 missed the standard-cell power goal (66.05 mW against 63), and the
power record ("Power of release 1.0", section "Superblock path and small
enables") traced most of what was left to the superblock path, whose three
registers loaded in every cycle, and to small load enables. The RTL of commit
37703bb holds each stage of the path between superblocks with one gate on its
registered valid and gates the small enables that save more than five times a
gate's cost (specification, section "Clock gates"). Synthesis gives 343 gates
and 132,264 cells (28,334.4 um2) against 257 and 134,518 (28,563 um2). The
pool entry's store became one packed register in each gated block, which
sign-off's rtl check needs (run record "Whole sign-off run", section
"Route-r13"). Route-r14 is the layout of that RTL.

Scan clock trunk
~~~~~~~~~~~~~~~~

In route-r13 ``scan_clk`` reached the five clock muxes over one net from its
pin, through the port's weak driver. Each delay buffer that the shift balance
put at one mux changed that net's load and slew, and so the arrival at every
other mux, the core mux among them. Measured on route-r13's databases, the
core mux input moved from 365.0 to 272.2 ps at SS over the balance, the mean
of all registers went with it, and the domains balanced first ended 50 to 140
ps after the mean. The target was also the mean of all registers, which rises
as the balance delays the other domains.

The shift balance stage now builds a trunk first (flow/scan_trunk.tcl): a
root buffer at the pin and one branch of six BUFx12f for each mux, all as long
as the longest, each ending in a buffer that drives only its mux. The balance
aims at the mean of the core domain's registers. In route-r14:

::

    # scan trunk: 31 BUFx12f_ASAP7_75t_SL, 6 a branch over 222.0 um
    # scan trunk spread at ss 3.5 ps, at ff 3.0 ps
    # tx_clk_a gap at ss -10.1 ps, at ff -0.1 ps
    # reg_clk gap at ss -3.3 ps, at ff 6.3 ps
    # shift hold before repair: worst slack min -63.1

The management and reset input arcs return to within 24 ps of release 1.0's
(integration notes, section "Changes from release 1.0"). The shift hold
repair, however, found 2,470 endpoints and inserted 3,681 buffers, against 723
and 1,107 in route-r13. A list of the endpoints under 10 ps before that repair,
read on an earlier placement of the same RTL, held pool entry scan inputs
(399), slot inputs (127) and lane context scan inputs (55) at its top. The
next section traces the count on route-r14 itself. The functional hold repair
of the clock tree stage fell from 6,058 to 3,848 buffers in the same run, and
the clock report counts 10,986 hold buffers in all (3.71%, route-r13 3.92%).

Shift hold repair traced
~~~~~~~~~~~~~~~~~~~~~~~~

runs/shift_hold_trace.tcl reads route-r14's shift balance database (the flow
of commit 48e9acb), takes out the 3,681 hold buffers that the stage's repair
added (runs/shift_hold_trace.py names them, as the difference between the
stage's DEF and the clock tree stage's), and lists every shift-mode endpoint
under the repair's margin of 10 ps as the repair saw it, on placement
estimates at SS and FF. ``make shift-hold-trace THREADS=4`` ran it on
route-r14's build folder and summed the list with the same script.
The summary reads:

::

    slow: 32 endpoints under the margin, 18 missing hold
    fast: 2247 endpoints under the margin, 82 missing hold

    fast, every endpoint under twice the margin, by slack before the repair (ps):
      kind                    < 0    0-2    2-4    4-6    6-8   8-10  10-12  12-14  14-16  16-18  18-20
      scan hop                  0      0      0      9    357    996   1562   2033   5783   6596   3706
      register to output        0     35    130    114    129    284    177     69     40     58     76
      register to D             0      0      0      0      0      0      5     10     43     69    110
      input to D               80     15     12     14     31     24     13      6      0      1      1
      input to SI               2      0      3      5      2      3      2      3      0      0      0

    fast, scan hops under the margin, by what stands above the two registers' clock leaves:
      gate copy  to gate copy  (different)   627, capture minus launch: median   0.3 ps, from -10.6 to   4.2 ps
      clock mux  to clock mux  (same     )   269, capture minus launch: median   0.9 ps, from  -8.5 to   7.6 ps
      RTL gate   to RTL gate   (different)   221, capture minus launch: median   0.0 ps, from -10.1 to   3.4 ps
      gate copy  to RTL gate   (different)   113, capture minus launch: median   0.2 ps, from -10.1 to   4.0 ps
      RTL gate   to gate copy  (different)    93, capture minus launch: median  -1.0 ps, from -10.1 to   9.9 ps
      RTL gate   to clock mux  (different)    25, capture minus launch: median   4.6 ps, from   0.7 to  11.9 ps
      RTL gate   to RTL gate   (same     )     6, capture minus launch: median   2.4 ps, from   1.7 to   4.8 ps
      gate copy  to clock mux  (different)     5, capture minus launch: median   5.9 ps, from   3.3 to   7.5 ps
      clock mux  to RTL gate   (different)     2, capture minus launch: median  -1.3 ps, from  -1.8 to  -0.8 ps
      gate copy  to gate copy  (same     )     1, capture minus launch: median   3.9 ps, from   3.9 to   3.9 ps
      hops whose two registers share a clock leaf: 0
      slack from 5.1 to 10.0 ps

    fast, scan hops under twice the margin, by the credit for their shared clock path:
      credit 20-24 ps:   751 hops, slack median  15.8 ps,    2 under 10 ps
      credit 24-28 ps:  1213 hops, slack median  14.7 ps,   73 under 10 ps
      credit 28-32 ps:  1736 hops, slack median  13.9 ps,  303 under 10 ps
      credit 32-36 ps:  4055 hops, slack median  13.2 ps,  829 under 10 ps
      credit 36-40 ps:  4553 hops, slack median  16.1 ps,  155 under 10 ps
      credit 40-44 ps:  8723 hops, slack median  16.5 ps,    0 under 10 ps
      credit 44-48 ps:    22 hops, slack median  15.8 ps,    0 under 10 ps

    fast, register to output under the margin: 694, slack 0.3 to 10.0 ps, launch clock median 270.4 ps
      ports: tile_c_data 317, tile_a_data 213, tile_b_data 164
    fast, input ports under the margin: 191, of which missing hold:
      slot_data 61, mgmt_wdata 10, mgmt_addr 4, scan_in 2, rst_core_n 1, rst_tx_a_n 1, rst_tx_c_n 1, rst_reg_n 1, rst_tx_b_n 1

The repair itself reported 2,470 endpoints, where this reading finds 2,247 at
FF and 32 at SS. The difference was not traced. The list shows the following.

- Only 82 endpoints miss hold at FF, and all are input ports, which launch at
  their input delay on the mean arrival of ``scan_clk``: 61 slot data
  inputs, 14 management inputs, the five reset inputs and two scan inputs.
- 1,362 are scan hops, one register's QN to the next one's SI, and none of
  them misses hold: their slack lies between 5.1 and 10.0 ps. Skew is not the
  cause, since their capture and launch clocks differ by a median of 0.3 ps.
  None of them has both registers on one clock leaf. Against the 5% derates,
  a hop gets back the part of the clock path that its two registers share
  (common-path credit). The 8,745 hops that get 40 to 48 ps back at FF, whose
  registers part at or near their leaves, never come under 10 ps. The hops
  with 20 to 40 ps back give all 1,362. Of these, 1,086 join registers behind
  different gates or muxes, and 838 have a gate copy on at least one side.
  The copies, new in route-r14, split the registers of a pool gate into
  groups of 60 um, so more chain neighbours part above their leaves.
- 694 are the tile data outputs, with 0.3 to 10.0 ps. Their registers now
  launch at the core domain's mean (a median of 270.4 ps at FF). Route-r13's
  balance left the tile domains 50 to 140 ps late (section "Scan clock
  trunk"), which held those outputs away from the bound.

So most of the count comes from the margin, not from misses. The scan hops'
slack starts at 5 ps and grows dense above 6 ps (1,353 hops from 6 to 10 ps,
1,562 from 10 to 12), so each picosecond of margin or of lost credit moves
hundreds of hops across it. Route-r14 adds two causes: the trunk's balance
brings the tile outputs in, and the gate copies add the hops that part
above their leaves. Route-r13's databases are no longer on this machine, so
its hops were not read the same way. The rise from 723 endpoints is therefore
explained only as far as this route-r14 reading shows.

A shift margin of 5 ps, the functional repair's, would leave the 1,362 hops
and most of the outputs to the flow's later rounds. It was not tried, because
sign-off's shift hold at FF is +4.7 ps with the margin of 10 ps. Sign-off's
help (section "closing") also reports hold inside a block read 4 to 6 ps worse
in flat timing at a top than in the block alone.

Global-route overflow
~~~~~~~~~~~~~~~~~~~~~

The congestion report of route-r13 put 317 of its 351 tracks of overflow in
one spot of the pool, 45 to 105 um by 150 to 205 um, nearly all horizontal
(M4 208, M6 73, M2 68). In that spot the routed clock wire had grown from
1,644 um in release 1.0 to 21,619 um, with 607 clock buffers against 61 and
135 clock gates against none. The placer groups the pool's registers by bit,
so the registers behind one pool gate spanned a median of 100 x 81 um, and the
160 pool gates sat together by their enables, each fanning its tree out across
the pool. The spare clusters were no cause (59 of the 318 tracks lay within 4
um of one), nor were the macro pin edges (17).

Detailed placement now copies each gate into every further 60 um bin of its
registers, placed at their middle (specification, section "Clocking").

=====================================  ================  ==============
Global route                           without copies    with copies
=====================================  ================  ==============
placement of route-r13                 406               130
placement of route-r14                 777               453 (772 copies)
=====================================  ================  ==============

Each pair runs the same placement through the same clock tree, shift balance
and global route stages, the first without and the second with the copies.
On route-r14 the 453 left sit at 80 to 100 um by 140 to 180 um, on the paths
from the pool entries to the channels' fetch multiplexers: repair buffers on
those paths take about 40% of the congested gcell entries, clock nets 25%,
and scan and hold nets among the entry registers most of the rest. A variant
that also moved each original gate to the middle of its largest bin gave 510,
and was not kept. Detailed routing left 49 violations at the egress macros'
pins, which the first ECO cleared; the final layout has none.

Port buffers in the ECO
~~~~~~~~~~~~~~~~~~~~~~~

The ECO of the functional mode at SS started at +0.1 ps on 80 endpoints and
stopped at +5.9 ps, short of its 8 ps margin, because its repair weighed the
slot inputs' port buffers against their area. It now first moves the port
buffer of every input path under the margin to BUFx4 (56 of them), and ends
at +7.6 ps. The final stage reads +6.0 ps.

Results of route-r14
~~~~~~~~~~~~~~~~~~~~

=================================  ================  ================
Figure                             route-r13         route-r14 (1.1)
=================================  ================  ================
synthesized cells                  134,518           132,264
clock gates, RTL and cells         257, 257          343, 1,115
flops behind the gates             12,072            16,087
spare gates and ties               1,584 and 132     1,560 and 130
standard cells, routed             162,552           159,825
cell area, routed                  24,359.6 um2      24,226.4 um2
global route overflow              351               453
router violations, final           0                 0
hold buffers (share)               11,731 (3.92%)    10,986 (3.71%)
core_clk insertion SS / FF         309.5 / 200.8 ps  324.9 / 209.1 ps
core_clk skew SS / FF              39.9 / 28.0 ps    41.8 / 24.9 ps
schedule, worst error SS / FF      7.8 / 3.2 ps      5.7 / 5.3 ps
func setup SS, flow                +8.4 ps           +6.0 ps
func hold FF, flow                 +10.1 ps          +10.3 ps
shift hold SS / FF, flow           +17.1 / +5.2 ps   +10.9 / +6.6 ps
gate enable setup SS / hold FF     +54.2 / +61.3 ps  +30.6 / +60.0 ps
=================================  ================  ================

The flow's figures are the one-corner sessions of the final stage on
extracted wires, the clock figures the clock report's. The tightest gate
enable is a channel's selection gate, whose enable takes the fetched block's
last flag through the entry select. Sign-off's figures and the power are in
the run records "Whole sign-off run" and "Power of release 1.0".

Not checked here: the scan capture cycle, as in release 1.0.

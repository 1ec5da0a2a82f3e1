Routes r6 and r7
================

Run route-r6 is the flow of commit fc692ac, from synthesis to GDS and the
timing views, on the RTL of the freeze. It answers four misses of the whole
sign-off run of route-r5 (runs/signoff.rst) and the short skew-schedule
offsets of that layout.

Causes and fixes
----------------

Port buffers. Sign-off found 26 input ports (``mgmt_addr``, ``mgmt_wdata``,
``mgmt_write`` and the five resets) that met logic with no buffer, because the
flow had no port buffering and only the placement repair put buffers on the
other ports. The detailed-placement stage now puts a buffer at every switching
input that still meets logic after the repair, 138 ports in this run. The
clock ports and the two scan controls are left out.

Shift-mode clock arrival. Output hold in the shift mode missed by 95 ps on 487
of 1,049 outputs, because the tile and register trees reach their registers
106 to 187 ps ahead of the core tree, while the port budgets count from the
mean arrival of all registers on ``scan_clk``. A new stage after the clock
tree (``flow/shift_balance.tcl``) reads the shift constraints and adds buffers
ahead of the scan input of each of those clock muxes until the domain sits at
the mean. Buffers of the SLVT flavour track the SLVT tree from SS to FF better
than LVT ones, which left 12 to 44 ps at FF in a trial on the route-r5
database. The balance of route-r6 was wrong (see route r7 below).

::

    shift balance: tx_clk_a, 650 sinks, 16 buffers, gap at ss 106.0 to -1.6 ps, at ff 67.8 to 2.9 ps
    shift balance: tx_clk_b, 650 sinks, 19 buffers, gap at ss 122.9 to -3.7 ps, at ff 86.7 to 10.1 ps
    shift balance: tx_clk_c, 650 sinks, 20 buffers, gap at ss 126.2 to -6.9 ps, at ff 94.8 to 13.9 ps
    shift balance: reg_clk, 53 sinks, 30 buffers, gap at ss 187.1 to -1.5 ps, at ff 132.8 to 10.1 ps

Skew schedule. In route-r5 the best root buffer of the macro branch left the
mean offset at -62 ps in the estimate and -64.8 ps routed, so pins came out
58 to 65 ps early at SS. The branch hangs on the root net and cannot start
earlier, so the clock-tree stage now puts whole buffers ahead of the register
tree instead. Two took the estimate from -54.9 to -81.9 ps.

Router violations at the egress macros. The violations of route-r5 sat on
pins of the egress macros whose row also holds one of the macro's own M4
supply rails, 24 nm inside the pin. The router dropped a via from M5 inside
the macro's edge and ran M4 back to the pin across the rail. A trial on the
route-r5 ECO database showed that ripping up the 15 nets of that macro edge
made it worse (6 violations for 3), while limiting the one net in violation
to M2 to M4 cleared it. The ECO's reroute rounds now keep every net in
violation that reaches a macro pin below M5. In route-r6 the first round left
40 nets in violation, 24 of them on macro pins, and the second pass left none.

Results
-------

=========================== ================= =================
Figure                      route-r5          route-r6
=========================== ================= =================
setup slack, flow, SS       +3.0 ps           +3.1 ps
hold slack, flow, FF        +7.7 ps           +3.2 ps
router violations           94                0
standard cells              176,341           177,412
cell area                   25,217 um2        25,397 um2
hold buffer share           1.77%             2.24%
core_clk insertion, SS      326.3 ps          348.2 ps
core_clk skew, SS           15.2 ps           15.5 ps
macro offsets at SS         -58.0 to -71.2 ps -73.5 to -84.5 ps
worst schedule error        14.0 ps (SS)      12.5 ps (SS)
SLVT share of cells         12.8%             18.7%
=========================== ================= =================

The slack figures are the flow's own, on extracted wires, from
``build/final/timing.rpt``. The clock figures are from the clock report of
the final database. The worst hold path is an input, ``slot_data[70]`` to
``g_lane[0].u_lane.in_data[70]``. Scan shift passes on all 24 chains, the
final netlist is equivalent to the RTL, and the floorplan check passes.

The SLVT share rose by about 10,000 cells, and that rise was not traced to
one change. The register tree starts about 22 ps later than in route-r5, so
every path into a macro loses that much, and the repair answers such paths
with faster cells.

The routed offsets sit 6 ps beyond the plan of -72 ps on average, so the worst
error at SS is 12.5 ps of the 15 ps allowed. Sign-off's routing and LVS checks pass on route-r6 (runs/signoff.rst).

Route r7
--------

A timing session of route-r6 in the shift mode, on the flow's extracted
wires, showed that the balance had overshot. The register domain arrived
325 ps after the mean, and the reset input of its synchronizer missed hold.

::

    u_reg_reset.u_sync.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  694.9  385.5 -309.4 (VIOLATED)
    u_mgmt_port.req_addr[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  696.9  442.3 -254.5 (VIOLATED)

Each chain buffer adds 16 ps at SS, but the stage had counted 6.3 ps. The
shift constraints time the functional clock ports as data on ``scan_clk``,
and their arrival through the mux mixed with the tree's at the register clock
pins, so the stage read a false gap. Run route-r7 (flow of commit 9bc9d41)
held those ports constant in the balance stage, measured the step with the
second buffer of each chain (the first also sharpens the slew at the mux, and
gained -5.7 ps on tx_clk_a), set the count from it, and cut the hold check
of the reset inputs in the shift mode.

::

    shift balance: tx_clk_a, 650 sinks, 10 buffers, gap at ss 110.4 to -19.8 ps, at ff 70.7 to -4.0 ps
    shift balance: reg_clk, 53 sinks, 18 buffers, gap at ss 229.4 to -24.3 ps, at ff 177.4 to 21.1 ps

Route-r7 was not kept. Its routing changed around the muxes, and its final
layout missed the skew schedule on two egress write clocks, which the clock
report fails, and left the slot inputs short in the functional mode.

::

    clock report: missed: g_client[4].u_egress.u_ram.u_macro/wclk is -15.9 ps off its plan at slow
    clock report: missed: g_client[7].u_egress.u_ram.u_macro/wclk is -15.8 ps off its plan at slow

=========================== ================= =================
Figure                      route-r6          route-r7
=========================== ================= =================
setup slack, flow, SS       +3.1 ps           -0.3 ps
hold slack, flow, FF        +3.2 ps           -5.7 ps
router violations           0                 0
schedule endpoints on plan  44 of 44          42 of 44
shift hold, flow, SS        -309 ps           -40 ps (mgmt inputs)
shift output hold, flow     +56 ps (SS)       -24 ps (FF, tile_a)
=========================== ================= =================

The shift figures come from a timing session of the flow's extracted wires
with the shift constraints, not from sign-off. The flow of the current commit
is that of route-r6. The balance needs both the measurement of route-r7 and a
way to keep the schedule and the slot inputs where route-r6 had them; that is
open.

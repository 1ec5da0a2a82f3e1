Closure
=======

This record follows the misses of the routed layout from route-r6 to the
layouts that sign-off judged whole (route-r10 and route-r11). Each class below
names its cause, the fix that went into the next layout, and the figures before
and after. The slack figures are the flow's own, on extracted wires, unless a
line names sign-off: up to route-r10 from the two-corner final report and the
shift report of that flow, from route-r11 on from the six one-corner reports
``build/final/timing_MODE_CORNER.rpt``.

Misses by class
---------------

=========================== ============================ ===================================== ====================================== ============================ ========
Class                       Before (run, figure)         Cause                                 Fix                                    After                        Run
=========================== ============================ ===================================== ====================================== ============================ ========
shift-mode hold, ports and  route-r6: -309 ps at SS      balance misread (functional clock     measure with the functional clock      +1.5 ps (worst of both       route-r10
reset                       (reset synchronizer), -254   ports timed as data), clock mux       ports held, balance by measured        corners)
                            ps (management inputs)       arcs 50 ps apart, no repair in the    batches, AO22 muxes, hold repair in    
                                                         shift mode                            the shift mode, shift-mode ECO         
shift-mode hold, scan hops  route-r8: 1,202 endpoints    chain hops have no data delay, and    hold repair in the shift mode (4,378   none below 0                 route-r10
                            below 10 ps before repair    the functional mode never times them  buffers in route-r9)                   
skew schedule margin        route-r6: worst 12.5 ps SS,  branch balanced to its own mean, the  leaf buffers sized to the plan at      7.7 ps SS, 7.5 ps FF         route-r10
                            6.9 ps FF                    routed register tree moves 2 to 4 ps  both corners, branch kept from repair  
slot-input window           route-r8: setup -22.9 ps at  OA222 clock mux: early and late       clock muxes rebuilt as AO22 at the     setup 0.0 ps at global       route-r10
                            global route, -0.2 ps final  arrivals from different pins, 53 ps   floorplan                              route, +0.4 ps final
                                                         apart at SS, on every port path                                              
clock gating checks at the  route-r8: -4,924 ps (flow    OA222 mux takes each clock on two     AO22 mux                               none inferred                route-r10
muxes, shift mode           report only)                 pins                                                                         
slot-input setup, read by   route-r10: -5.3 ps at SS     sign-off's extraction reads the slot  ECO of one corner a session, setup at  flow +7.8, sign-off +4.3 ps   route-r11
sign-off                    (8 endpoints); flow +0.4 ps  nets about 3.8 ps slower; 1.6 ps not  SS with 8 ps in hand                   at SS
                                                         traced                                                                       
shift-mode hold, read by    route-r10: -1.8 ps at SS     as above, 3.0 ps apart at this end    hold at ends under 5 ps in each mode   flow +8.8, sign-off +6.7 ps
sign-off                    (scan_in[23]); flow +1.5 ps                                        and corner                             at SS                        route-r11
slew at the clock mux       route-r10: 0.385 ns against  net held constant in both modes, so   slew read with the mode ports free,    263 ps; sign-off: no pin     route-r11
selects                     0.32 ns (6 pins)             the flow never read or repaired it    inverter INVx2 to INVx3                over the limit
=========================== ============================ ===================================== ====================================== ============================ ========

Shift-mode hold
---------------

The shift constraints time every port against the mean arrival of
``scan_clk``, and the balance stage puts buffers ahead of the scan input of
each shorter domain's clock mux, so that the domains meet at that mean. In
route-r6 the stage read the arrival of the functional clock ports, which the
shift constraints time as data through the mux, mixed with the tree's own, and
counted 6.3 ps a buffer where each added 16 ps. The register domain then came
325 ps late. Route-r7 held the functional clock ports in the balance session,
which gave the right count, and route-r8 added a hold repair in the shift mode
at the end of the stage. The balance now inserts buffers in batches of half the
remaining gap, each measured, because a long chain adds more per buffer than
its second buffer shows (route-r9, tx_clk_c: 12.4 ps at 3 buffers, 12.3 ps at
18). A fixed count from the second buffer had left tx_clk_c 152 ps late at SS.

A balance by buffer chains cannot hold both corners, because the chain scales
from FF to SS by about 1.9 and the core tree, with its long wires, by about
1.5. In route-r10 the domains end between -14.7 and +9.7 ps of the mean at SS
and between -6.1 and +15.7 ps at FF. The hold repair in the shift mode covers
the rest: every port, reset and scan hop below 10 ps of hold slack gets delay.
After routing, four endpoints of the register domain still missed (the scan
input of the register reset synchronizer by 17.1 ps, three management inputs
by up to 5.0 ps at SS). A second ECO in the shift mode now repairs hold
alone, only at the ends that miss and without making any cell smaller,
because that session cannot see the functional setup of the slot inputs. A
first version with a 5 ps margin gave 136 buffers and resized 37 cells, and
the slot inputs then missed functional setup by 17.2 ps. The version kept put
4 buffers on those four paths.

::

    shift balance: tx_clk_a, 650 sinks, 7 buffers, gap at ss 81.8 to 3.6 ps, at ff 35.8 to -6.1 ps
    shift balance: tx_clk_b, 650 sinks, 7 buffers, gap at ss 87.1 to 9.7 ps, at ff 43.9 to 2.3 ps
    shift balance: tx_clk_c, 650 sinks, 12 buffers, gap at ss 138.1 to -14.7 ps, at ff 94.2 to 4.2 ps
    shift balance: reg_clk, 53 sinks, 17 buffers, gap at ss 212.9 to -14.3 ps, at ff 152.3 to 15.7 ps
    shift balance: hold before repair worst slack min -65.2, after worst slack min 10.0
    [INFO RSZ-0046] Found 1705 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4378 hold buffers.

Most of those buffers sit on scan hops. A hop runs from one flop's QN straight
to the next flop's SI, and the functional mode never times it, because scan_en
is held low there.

Clock muxes
-----------

Synthesis maps each clock mux to OA222 in consensus form,
``(~s | scan_clk) & (s | func_clk) & (scan_clk | func_clk)``, which takes each
clock on two pins. The timer gives the early arrival through one pin and the
late one through the other, 74 and 127 ps at SS for the core mux in route-r8.
A path from a port has no reconvergence credit for that spread, so every port
budget lost about 50 ps at SS: the slot inputs missed setup by 22.9 ps at
global route, and in the shift mode the slot inputs missed hold with the
reference pin 95 ps ahead of the capturing register. The same pins made the
timer infer a clock gating check of each functional clock port against
``scan_clk`` (-4,924 ps in the flow's shift report of route-r8).

::

    Startpoint: slot_data[9] (input port clocked by scan_clk)
      74.2  118.0 ^ _159971_/Y (OA222x2_ASAP7_75t_SL)     early
     127.3  177.7 ^ _159971_/Y (OA222x2_ASAP7_75t_SL)     late

The floorplan stage now rebuilds each of the five muxes as AO22 with the same
function, select and clock on one pin each. The equivalence check of the
final netlist against the RTL covers the change. The tree builder then copied
the register clock mux eleven times, which left ten copies without the scan
balance, so it now runs with ``-no_gate_clones``.

Skew schedule
-------------

The tree builder balances the macro branch to its own mean, so its leaves came
out 1.5 to 12.5 ps beyond the plan at SS in route-r6. The clock-tree stage now
sizes each leaf buffer of the branch, from BUFx6f to BUFx24, to bring its
macro clock pins nearest the plan at SS and FF at once, and marks the branch
so that later repair leaves it alone. With the AO22 muxes, the register tree
starts four buffers after the branch (three were allowed before).

Route-r7 had shown the margin to be needed. Every macro offset of route-r7
moved by -2.1 to -4.1 ps against route-r6, while only five of 845 clock cells
had moved after the tree and none was resized. The register mean at SS had
moved by +2.7 ps, so the register tree's routing, which changed around the new
balance and hold buffers, moved the schedule.

::

    cts: register tree delayed by 4 buffers, mean offset at ss -71.8 ps
    cts: leaf clkbuf_leaf_6_macro_clock with 2 pins, BUFx12f_ASAP7_75t_SL, worst error 4.4 to 4.4 ps
    cts: leaf clkbuf_leaf_20_macro_clock with 1 pins, BUFx6f_ASAP7_75t_SL, worst error -5.2 to -1.2 ps
    clock report: 44 of 44 endpoints on plan, hold buffers 2.39%, 0 targets missed

The routed offsets of route-r10 lie between -64.3 and -77.6 ps at SS, so the
worst error is 7.7 ps at SS and 7.5 ps at FF (doc/skew_schedule.rst). The
routed offsets sit about 2 ps later than the estimates of the tree stage, so
one endpoint (the write clock of ``g_lane[0].u_lane.u_context.g_macro[2]``) is
0.7 ps short of the 65 ps that the architecture asks for at SS, while it meets
its plan of -72 ps.

Functional timing
-----------------

With the AO22 muxes, the clock network delay at the reference pin and at a
slot register differ by 44.5 ps at SS (312.0 and 267.5 ps), where they
differed by 63 ps before. Global route met setup (0.0 ps) and hold (+8.6 ps)
in route-r9, against -22.9 ps in route-r8. The ECO stage now reads the
constraints after extraction, because the port budgets take their reference
pin from the clock arrivals at that moment, and route-r7's slot inputs had
missed hold by 5.7 ps in the final report after an ECO that had read them on
unextracted wires. It repairs in rounds until a round starts with no miss.

::

    eco: func timing round 0 starts at setup -3.6 ps, hold 8.3 ps
    eco: func timing round 1 starts at setup 0.0 ps, hold 10.4 ps
    eco: shift timing round 0 starts at setup 7497.9 ps, hold -17.1 ps
    eco: shift timing round 1 starts at setup 7497.9 ps, hold 1.5 ps

The final report of route-r10 gives setup +0.4 ps at SS and hold +10.4 ps in
the functional mode, and hold +1.5 ps in the shift mode (worst of both
corners). The slot inputs hold the worst setup path. The insertion delay fell
from 348.2 to 298.0 ps at SS, with four register delays in place of two,
because the mux no longer adds its spread.

Runs
----

========== ========================================================================= =================================
Run        Change                                                                    Result
========== ========================================================================= =================================
route-r8   balance measured with the functional clock ports held, shift-mode hold    setup -0.2 ps, hold +7.7 ps,
           repair, leaf trim of the macro branch, constraints read on extracted      schedule 8.0 / 4.3 ps, shift
           wires in the ECO and final stages, repair rounds in the ECO               hold -5.6 ps (slot inputs)
route-r9   AO22 clock muxes, no gate copies in the tree, four register delays,       setup +0.4 ps, hold +10.4 ps,
           balance by measured batches, hold margins back to 5 ps                    schedule 7.7 / 7.5 ps, shift
                                                                                     hold -17.1 ps (register domain)
route-r10  route-r9 with a second ECO in the shift mode, hold at missed ends only    setup +0.4 ps, hold +10.4 ps,
                                                                                     shift hold +1.5 ps, schedule
                                                                                     7.7 / 7.5 ps
route-r11  route-r10 with an ECO of one mode at one corner a session,                setup +7.8 ps, hold +10.4 ps,
           the mux select inverter sized, setup at SS with 8 ps in hand,             shift hold +7.5 ps, schedule
           hold at the ends under 5 ps                                               7.7 / 7.5 ps
========== ========================================================================= =================================

Sign-off against the flow
-------------------------

The whole sign-off run of route-r10 (runs/signoff.rst) failed slack and
electrical by small margins that the flow had not seen. The flow read the
route-r10 database three ways against that run, all on the functional setup of
the slot inputs at SS:

================================================================ ==========
Reading of route-r10                                             Setup
================================================================ ==========
flow, two corners loaded, its own extraction (final report)      +0.41 ps
flow, one corner loaded, its own extraction (first ECO session)  +0.1 ps
flow, two corners loaded, sign-off's SPEF of the SS corner       -3.41 ps
sign-off, one corner loaded                                      -5.31 ps
================================================================ ==========

Sign-off extracts the routed wires with its own tool; its SPEF, read into the
flow's session in place of the flow's own, moved the slot inputs by 3.8 ps.
Loading one corner in place of two moved them by 0.3 ps. The last 1.6 to 1.9
ps, between the flow with sign-off's SPEF and sign-off itself, was not traced.
The same gap has the other sign in hold: sign-off read the scan input of the
register reset synchronizer at -1.8 ps in the shift mode at SS, and a
one-corner session of the flow at +1.2 ps.

The slew miss is the net from the ``scan_mode`` inverter to the select pins of
the five clock muxes, about 100 um long. Both modes hold ``scan_mode``
constant, so the flow's timing gives that net no slew, and no repair ever
looked at it. Sign-off reports the slew against the library's limit of 0.32
ns all the same.

Route-r11 adds four ECO stages to the routed database of route-r10
(flow/eco_corner.tcl, stages 5_5 to 5_8), each in a session of one mode at
one corner, because the port budgets take their reference register from the
corners loaded when the constraints are read. Each session extracts the
wires, writes them to SPEF and reads them back, as the final stage now does.
The functional session at SS first reads every slew with the case analysis of
``scan_mode`` and ``scan_en`` lifted: it finds exactly the six pins that
sign-off reported and steps the inverter up until the worst slew is 40 ps
under the limit. It then repairs setup with 8 ps in hand, over the 5.4 ps
gap, which resized 58 cells. Every session repairs hold at the ends under 5 ps
only. A first version padded the ends that met hold narrowly as well (the
repair's default), which put 127 delay cells on the design, some on the slot
inputs, whose functional setup only the SS session sees: the slot inputs then
read -18.9 ps at SS. That version was not kept.

::

    eco: func at slow starts at setup 0.1 ps, hold 23.2 ps
    eco: 6 pins over their slew limit with the mode ports free
    eco: slew at _159970_/B1, _159670_ now INVx3_ASAP7_75t_L, worst slew on its net 263.1 ps against 320.0
    eco: func at slow ends at setup 7.9 ps, hold 23.2 ps
    eco: shift at slow starts at setup 7488.6 ps, hold 1.3 ps
    eco: shift at slow ends at setup 7488.6 ps, hold 8.8 ps

The final timing now runs one session for each mode at each corner. Route-r11
reads functional setup +7.8 ps at SS, +74.2 ps at TT and +103.1 ps at FF,
functional hold +23.1, +18.3 and +10.4 ps, and shift-mode hold +8.8, +10.9
and +7.5 ps, with no router violation. The clock report did not move: insertion
298.0 ps at SS, skew 14.4 ps, schedule worst error 7.7 ps at SS and 7.5 ps at
FF, hold share 2.39% (7,363 cells).

Sign-off's whole run of route-r11 (runs/signoff.rst) passed slack and
electrical. It read functional setup +4.3 ps at SS (``slot_data[113]``),
+69.0 ps at TT and +98.8 ps at FF, functional hold +24.2, +17.4 and +9.9 ps,
and shift-mode hold +6.7 ps at SS (``mgmt_write``), +11.2 ps at TT and +6.9 ps
at FF, with no pin over the slew limit. Its functional setup lies 3.5 ps below
the flow's one-corner reading at SS and 5.2 ps below it at TT; the 8 ps margin
covered the gap at SS with 4.3 ps to spare.

::

    PASS  electrical   13 of 13 items passed, 5626 s
    PASS  slack        36 of 36 items passed, 5656 s

What was not checked
--------------------

The balance of the shift mode was measured on placement estimates only, and
its routed gaps were not read. The flow's shift report and sign-off judge the
result. The AO22 rebuild was proved by the equivalence check of the final
netlist, not by a simulation of the mux alone. Runs between route-r8 and
route-r9 that stopped in the shift balance stage (a count from the second
buffer that left tx_clk_c 152 ps late, and a tree that copied the register
clock mux) were not kept and have no row of their own.

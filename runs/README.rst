Runs
====

One row for each run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty,
in picoseconds. Cells count every instance of the netlist or layout at that
stage, macros included.

==========  ==========================  =========  ========  ===========  ======  ========  ======  ==========
Run         Stage reached               Cells      WNS       TNS          Hold    Overflow  DRC     Cell area
==========  ==========================  =========  ========  ===========  ======  ========  ======  ==========
synth-l2    synthesis, LANES = 2        222,166    -247      n/a          n/a     n/a       n/a     41,608 um2
place-l2    detailed placement, L = 2   not kept   -242      -90,690      n/a     n/a       n/a     n/a
synth-l1    synthesis, LANES = 1        154,452    -71       n/a          n/a     n/a       n/a     29,978 um2
place-l1    detailed placement, L = 1   168,136    -74.9     -2,314       n/a     n/a       n/a     24,174 um2
synth-l1r   synthesis, retimed lane     157,404    -8 (1)    n/a          n/a     n/a       n/a     30,401 um2
place-l1r   detailed placement          167,115    -5.5      -12.6        n/a     n/a       n/a     24,432 um2
cts-trim    clock tree, trims on tree   not kept   -76.9     -2,351       +5.1    n/a       n/a     n/a
cts-branch  clock tree, macro branch    not kept   0.0       0.0          +6.7    n/a       n/a     n/a
route-r1    detailed route (stopped)    not kept   0.0 (3)   0.0          +2.0    61        n/a     n/a
route-r2    detailed route              not kept   0.0 (3)   0.0          -0.4    100       2,949   n/a
route-r3    detailed route, extracted   not kept   +4.3 (4)  0.0          -6.1    not kept  65      n/a
route-r4    detailed route (stopped)    not kept   n/a       n/a          n/a     n/a       45,952  n/a
route-r5    ECO on extracted wires      176,375    +3.0 (4)  0.0          +7.7    83        94      25,217 um2
route-r6    ECO, shift balance          177,446    +3.1 (4)  0.0          +3.2    143       0       25,397 um2
route-r7    ECO, balance corrected      not kept   -0.3 (4)  -0.6         -5.7    not kept  0       n/a
route-r8    ECO, leaf trim, shift hold  not kept   -0.2 (4)  -0.2         +7.7    not kept  0       n/a
route-r9    ECO, AO22 clock muxes       177,423    +0.4 (4)  0.0          +10.4   51        0       n/a
route-r10   ECO in both modes           177,427    +0.4 (4)  0.0          +10.4   51        0       25,308 um2
route-r11   ECO, one corner a session   177,428    +7.8 (5)  0.0          +7.5    51        0       25,307 um2
route-r12   clock gates, spare gates    173,225    +8.0 (5)  0.0          +5.3    224       0       25,246 um2
route-r13   scan stitch by gate         162,552    +8.4 (5)  0.0          +5.2    351       0       24,360 um2
route-r14   superblock path gated       159,825    +6.0 (5)  0.0          +6.6    453       0       24,226 um2
eco-r1      metal-only ECO of 1.2       159,825    +5.8 (5)  0.0          +6.6    453 (6)   0       24,226 um2
route-r15   release 1.3, new layout     161,727    +8.7 (5)  0.0          +5.7    144       0       24,407 um2
==========  ==========================  =========  ========  ===========  ======  ========  ======  ==========

Synthesis slack is the synthesis tool's own layout estimate, with ideal clocks.
From the clock tree on, slack is read at SS for setup and at FF for hold, with
clocks propagated. (3) on global-route estimates. (4) worst setup slack on
extracted wires, read in the flow, not by sign-off. Overflow counts the gcell
edges over the adjusted capacity, all of which still had free tracks. Cells of
route-r5 and route-r6 count standard cells without taps and fill, and the 34 macros.
Cells of route-r9 to route-r14 count standard cells without taps and fill, and
leave out the 34 macros. (5) worst setup slack on extracted wires, read in the
flow with one corner loaded; hold of route-r11 is the worst of both modes at
SS, TT and FF, read the same way, and so is that of route-r12 to route-r15.
(6) the base's global route; the ECO routes its nets incrementally on
route-r14's routed database. (1) against the 640 ps that synthesis is given for core_clk. Placement slack
is read after detailed placement with ideal clocks and no repair. Hold is not
read before the clock tree. Placed cell area counts the scan flops, so it
differs from the synthesis figure.

The records:

- ``first_synthesis.rst``: the first count and the choice of LANES.
- ``lane_retiming.rst``: the placed paths of place-l1 and the lane changes
  that took place-l1r to -5.5 ps.
- ``skew_schedule.rst``: the macro clock trims that did not converge, and the
  macro branch that replaced them.
- ``first_route.rst``: pin access, the pin column off the M5 tracks, the scan
  chains off the synchronizers and the ECO on extracted wires.
- ``power.rst``: the power of release 1.0 by group, unit and register kind,
  the gates planned from it, the power of route-r13, the estimate of the
  second gating round and the power of route-r14.
- ``clock_gates.rst``: the gated layouts route-r12 to route-r14, the hold
  buffers at the scan inputs and the stitch that removed them, the second
  gating round, the scan clock trunk and the gate copies against the
  global-route overflow.
- ``signoff.rst``: the whole sign-off runs, from route-r5 to route-r15.
- ``eco_release_1_2.rst``: the metal-only ECO of release 1.2 on route-r14,
  its base, patch, routing, wires and the timing of the rewired registers.
- ``release_1_3.rst``: the four faults of release 1.2 and their fixes, the
  testbench's new runs, the open net check and the new layout route-r15.
- ``route_r6_r7.rst``: port buffers, the scan clock held back at the shorter
  trees, the register tree delayed for the schedule, macro-pin nets kept
  below M5 in the ECO, and the corrected shift balance that was not kept.
- ``closure.rst``: the misses of route-r6 to route-r11 by class (shift-mode
  hold, skew schedule margin, the slot-input window and the clock muxes, and
  the gap between the flow's timing and sign-off's), the ECO in both modes
  and the ECO of one corner a session.

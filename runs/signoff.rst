Whole sign-off run
==================

Route-r10
---------

The whole sign-off run (``signoff run signoff/gfpt_demap.toml -j 4 --record``)
judged the routed layout of run route-r10, built by the flow of commit 91a8a24,
in both modes at SS, TT and FF. It started with an empty pending list and took
3 h 5 min before it was stopped, with its routing, clocks, sdc, constrained, exceptions, levels, goals, faults and record items still to report, so it printed no verdict line, with a CI run beside it for its first 50 minutes.

::

    signoff run -j 4 --record of route-r10, stopped after 3 h 5 min: 20 passed; failed: slack, electrical;
    not reported: routing, clocks, sdc, constrained, exceptions, levels, goals, faults, record
    fail setup/func/SS: -0.005314 ns (at least 0), slot_data[115] to g_lane[0].u_lane.in_data[115]$_DFF_P_/D; 8 of 58776 endpoints miss, by 0.01038 ns in all
    fail hold/shift/SS: -0.001796 ns (at least 0), scan_in[23] to u_reg_reset.u_sync.stage[0]$_DFF_P_/SI; 1 of 58340 endpoints miss, by 0.001796 ns in all
    fail slew/func/SS: 6 pins over; worst _159970_/B1 0.3846 ns (at most 0.32), _159997_/B1 0.3812 ns (at most 0.32)
    fail slew/shift/SS: 6 pins over; worst _159970_/B1 0.3846 ns (at most 0.32), _159997_/B1 0.3812 ns (at most 0.32)

=====================  ==================================  ==================================
Figure                 flow, extracted                     sign-off
=====================  ==================================  ==================================
setup slack, func      +0.4 ps at SS                       -5.3 ps at SS (8 slot inputs)
hold slack, func       +10.4 ps                            met
hold slack, shift      +1.5 ps                             -1.8 ps at SS (scan_in[23])
slew at mux selects    no violator                         0.385 ns against 0.32 ns
IR drop                not run                             2.54% VDD, 2.35% VSS (limit 3%)
=====================  ==================================  ==================================

The six slew misses are the net of the ``scan_mode`` inverter ``_159670_``
(INVx2) and the select pins ``B1`` of the five AO22 clock muxes, which it
reaches over about 100 um. The net is constant in both modes. The flow's
extraction read every one of these nets faster than sign-off's, by 5 to 6 ps
on the slot inputs. The misses were recorded in signoff/pending after the
run, for the next layout.

Checks that passed: lock, design, size, structure, placement, bench,
crossings, equiv, coverage, grid, lvs, rtl, power, parasitics, corners,
gatesim, ir, macros, drc and mutants. Not applicable: rebuilt, frozen and
antenna. Not reported when the run was stopped: routing, clocks, sdc,
constrained, exceptions, levels, goals, faults and record. The routing and
LVS checks passed whole on route-r6 before, and LVS passed here again.

Route-r5
--------

The whole sign-off run (``signoff run signoff/gfpt_demap.toml -j 4 --record``)
judged the routed layout of run route-r5 in both modes. It took about three
hours with CI running beside it. Its verdict was FAIL, and every failed item
but the misses below was a pending row that no longer had anything to cover
(mutants, power, ir, drc, clocks, record), which were then taken out of
signoff/pending.

::

    SIGNOFF FAIL gfpt_demap (not signed off): 18 passed; failed: mutants, power, ir, drc, clocks, record;
      open: routing, lvs, slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults
    fail hold/shift/SS: -0.21999 ns, u_mgmt_port.reg_ready to u_reg_engine.u_req_sync.stage[0][0]/D; 241 of 58776 endpoints miss
    fail output_hold/shift/SS: -0.095322 ns, u_mgmt_port.mgmt_rdata[4] to mgmt_rdata[4]; 487 of 1049 endpoints miss
    fail port_buffers: 26 ports meet logic with no buffer or pad between: mgmt_addr[0], ...
    fail shorts: 3 shorts: VDD to _029287_ to _029351_ to _029484_, VSS to _028628_ to _028692_ to _028975_, _064131_ to net19583

=====================  ==================================
Figure                 route-r5
=====================  ==================================
setup slack, func      +4.5 ps at SS
hold slack, func       +9.5 ps at FF
hold slack, shift      -220 ps at SS
power                  305.8 mW
IR drop                2.53% (limit 3%)
utilization            65.8%
router violations      81 (sign-off's own checker)
=====================  ==================================

Checks that passed: lock, design, bench, coverage, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, parasitics, corners, sdc,
constrained, exceptions, and the items of power, ir, drc and clocks. The
shift-mode crossings were cut afterwards by the shift constraints (with the
scan flop's function as proof), and the early run passes on them; the whole
run has not been repeated on that change, and sign-off's slack check was not
re-run.

Partial run of route-r6
-----------------------

Layout route-r6 (runs/route_r6_r7.rst) was judged by one partial run,
``--only routing,lvs``, with its own output folder. A run of
``--only slack,electrical`` was started and stopped before it ended, once the
shift balance of route-r6 was found wrong, and a whole run of route-r6 was not
made.

::

    FAIL  lvs          7 of 8 items passed, 592 s
            fail pending/*: nothing fails under the pending row gfpt_demap:lvs: remove the row

    FAIL  routing      5 of 6 items passed, 2380 s
            fail pending/*: nothing fails under the pending row gfpt_demap:routing: remove the row

Every LVS and routing item passes on route-r6, so both pending rows were taken
out (the failed items are those stale rows). The shorts of route-r5 were at
the router violations, which route-r6 does not have.

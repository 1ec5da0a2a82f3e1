Whole sign-off run
==================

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

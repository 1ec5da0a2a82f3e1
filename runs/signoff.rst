Whole sign-off run
==================

Route-r15
---------

The whole sign-off run (``signoff run signoff/gfpt_demap.toml -j 4 --record``)
judged run route-r15, release 1.3, built by the flow of commit 4597a3e from the
RTL of commit e7aa1f9, in both modes at SS, TT and FF, with an empty pending
list and the testbench of commit 8460d7a. It took 1 h 50 min (6,615 s to its
last check), with a CI run of commit 8460d7a beside it for 31 minutes. It
wrote runs/signoff.csv. A first whole run, on commit 39f1f38, was stopped
after its design check failed on "bench/runs: 13 runs (at most 12)"; the
remainders then joined the restart run.

::

    PASS  coverage     3 of 3 items passed, 521 s
    PASS  bench        20 of 20 items passed, 1085 s
    PASS  rtl          7 of 7 items passed, 1752 s
    PASS  slack        36 of 36 items passed, 3360 s
    PASS  power        8 of 8 items passed, 3433 s
    PASS  ir           2 of 2 items passed, 3789 s
    PASS  drc          3 of 3 items passed, 4925 s
    PASS  mutants      2 of 2 items passed, 5470 s
    PASS  routing      5 of 5 items passed, 6538 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=271 period_ns=0.709 setup_slack_ns=0.004949 hold_slack_ns=0.003393 ... standard_cell_power_mw=56.562
    SIGNOFF PASS gfpt_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==================================  ==================================
Figure                      flow, one corner a session          sign-off
==========================  ==================================  ==================================
setup slack, func, SS       +8.7 ps                             +4.9 ps (in_data[23])
setup slack, func, TT       +72.9 ps                            +71.4 ps
setup slack, func, FF       +103.7 ps                           +100.2 ps
hold slack, func, SS/TT/FF  +31.2, +17.1, +9.9 ps               +29.8, +16.7, +9.7 ps
hold, shift, SS/TT/FF       +19.8, +10.8, +5.7 ps               +18.2, +7.1, +3.4 ps (in_data[117])
gate enables, setup SS      +34.9 ps                            +44.4 ps, 1,329 gates
gate enables, hold FF       +61.6 ps                            +60.5 ps, 1,329 gates
IR drop                     not run                             2.50% VDD, 2.38% VSS (limit 3%)
standard-cell power         not run                             56.56 mW (goal 63)
total power                 not run                             271.0 mW
==========================  ==================================  ==================================

The gate figures of sign-off are the least slack over the 1,329 ``ENA``
endpoints in its per-path tables (``timing/MODE/CORNER/sta.tsv``). Shift hold at
FF is 1.3 ps below route-r14's and sits on a slot input register, as
before. Coverage is 99.24% of lines (1,300 of 1,310) and 97.41% of branches
(414 of 425). The mutant draw is the same as in the runs of route-r14 and
eco-r1, and the same seven mutants survive (8, 10, 15, 91, 97, 102 and 103).
The bench's throughput figure is 128 payload bits a lane cycle. The workload
run from which the power check takes its activity carries data words of zero
under Verilator (testbench notes, section "Random numbers under Verilator"),
so the power figures of this and every earlier run rest on that stimulus.

Checks that passed: lock, size, design, structure, placement, grid, equiv, coverage, lvs, bench, crossings, rtl, macros, electrical, parasitics, slack, corners, gatesim, power, ir, drc, mutants, routing, exceptions, constrained, clocks, sdc, goals. Not applicable: frozen, antenna, rebuilt, levels, faults, record.

Eco-r1
------

The whole sign-off run (``signoff run signoff/gfpt_demap.toml -j 4 --record``)
judged run eco-r1, release 1.2, the metal-only ECO of route-r14 built by the
flow of commit 30e964e, in both modes at SS, TT and FF, with the frozen check
against route-r14 as rebuilt from commit b8a633b and an empty pending list.
It ran on commit 6a7b778, whose changes after 30e964e touch no input of the
layout, and took 2 h 18 min (8,202 s to its last check), with CI runs of
commits 30e964e and 017688b beside it. It wrote runs/signoff.csv.

::

    PASS  equiv        6 of 6 items passed, 596 s
    PASS  frozen       14 of 14 items passed, 912 s
    PASS  slack        36 of 36 items passed, 3927 s
    PASS  rtl          7 of 7 items passed, 4396 s
    PASS  power        8 of 8 items passed, 4465 s
    PASS  ir           2 of 2 items passed, 5221 s
    PASS  drc          3 of 3 items passed, 7016 s
    PASS  routing      5 of 5 items passed, 8136 s
    PASS  mutants      2 of 2 items passed, 8202 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=270.26 period_ns=0.709 setup_slack_ns=0.002911 hold_slack_ns=0.005825 ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=42 ...
    SIGNOFF PASS gfpt_demap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ==================================  ==================================
Figure                      flow, one corner a session          sign-off
==========================  ==================================  ==================================
setup slack, func, SS       +5.8 ps                             +2.9 ps (in_data[125])
setup slack, func, TT       +71.3 ps                            +68.9 ps
setup slack, func, FF       +102.6 ps                           +100.1 ps
hold slack, func, SS/TT/FF  +29.1, +16.9, +10.3 ps              +28.3, +16.6, +10.0 ps
hold, shift, SS/TT/FF       +12.4, +10.2, +6.6 ps               +10.4, +9.6, +5.8 ps
gate enables, setup SS      +30.6 ps                            +41.7 ps, 1,115 gates
gate enables, hold FF       +60.0 ps                            +57.6 ps, 1,115 gates
IR drop                     not run                             2.51% VDD, 2.36% VSS (limit 3%)
standard-cell power         not run                             55.74 mW (goal 63)
total power                 not run                             270.26 mW
frozen                      n/a                                 0 cells added, removed, resized
                                                                or moved, 42 nets rerouted
==========================  ==================================  ==================================

Against route-r14, sign-off's functional setup at SS lost 1.0 ps on the same
slot input, and shift hold at FF gained 1.1 ps. The ECO's wires do not touch
the slot input path; both moves come from the extraction of wires beside the
new ones. The frozen check found the base layers, placement, clock tree,
ports, pin shapes, pin order and outline of route-r14 unchanged, and no change
on V0 or on V7 and the layers above. Its 42 rerouted nets are the patch's 41
and the one net whose wire the router moved (run record "Metal-only ECO of
release 1.2"). The equiv check compared the final netlist with the netlist
synthesized from the RTL of release 1.2, and the rtl check with that RTL.

Checks that passed: lock, size, design, structure, placement, equiv, grid, bench, crossings, frozen, coverage, macros, lvs, electrical, parasitics, slack, corners, rtl, power, gatesim, ir, drc, exceptions, clocks, constrained, sdc, routing, mutants, goals. Not applicable: antenna, rebuilt, levels, faults, record. The mutant draw is that of route-r14's run, and the same seven mutants survive (8, 10, 15, 91, 97, 102 and 103); none of the draw lies in the logic that release 1.2 changed. Coverage is 99.23% of lines and 97.39% of branches, and the bench's throughput figure 128 payload bits a lane cycle.

Route-r14
---------

The whole sign-off run (``signoff run signoff/gfpt_demap.toml -j 4 --record``)
judged the routed layout of run route-r14, release 1.1, built by the flow of
commit 48e9acb from the RTL of commit 37703bb, in both modes at SS, TT and FF,
with an empty pending list. It took 2 h 35 min (9,293 s to its last
check), with a CI run of commit 0a8b34f beside it for 37 minutes. It wrote runs/signoff.csv.

::

    PASS  rtl          7 of 7 items passed, 2684 s
    PASS  slack        36 of 36 items passed, 5289 s
    PASS  power        8 of 8 items passed, 4882 s
    PASS  ir           2 of 2 items passed, 5844 s
    PASS  drc          3 of 3 items passed, 6857 s
    PASS  routing      5 of 5 items passed, 9220 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=270.26 period_ns=0.709 setup_slack_ns=0.003908 hold_slack_ns=0.004657 ...
    SIGNOFF PASS gfpt_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==================================  ==================================
Figure                      flow, one corner a session          sign-off
==========================  ==================================  ==================================
setup slack, func, SS       +6.0 ps                             +3.9 ps (in_data[125])
setup slack, func, TT       +69.8 ps                            +67.4 ps
setup slack, func, FF       +102.4 ps                           +100.1 ps
hold slack, func, SS/TT/FF  +29.1, +16.9, +10.3 ps              +28.3, +16.6, +10.0 ps
hold, shift, SS/TT/FF       +10.9, +11.7, +6.6 ps               +8.5, +9.6, +4.7 ps
gate enables, setup SS      +30.6 ps                            +41.7 ps, 1,115 gates
gate enables, hold FF       +60.0 ps                            +57.6 ps, 1,115 gates
IR drop                     not run                             2.51% VDD, 2.36% VSS (limit 3%)
standard-cell power         not run                             55.74 mW (goal 63)
total power                 not run                             270.26 mW
==========================  ==================================  ==================================

The sign-off slack figures are the worst of each mode and corner in the
run's timing reports, and the gate figures the worst of the gate enables in
its timing tables. The rtl check, which stopped with an error on route-r13,
read the RTL and passed (cause and fix under "Route-r13"), and the power goal
is met, so the pending list is empty again.

Checks that passed: lock, size, design, structure, placement, coverage, crossings, grid, equiv, lvs, rtl, bench, macros, power, electrical, parasitics, slack, corners, gatesim, ir, drc, mutants, routing, exceptions, constrained, clocks, sdc, goals. Not applicable: frozen, antenna, rebuilt, levels, faults, record. The exceptions check notes the false path of the shift constraints inside one clock, whose proof is the scan flop's function (specification, section "Modes and scan"), as in earlier runs.

Route-r13
---------

The whole sign-off run (``signoff run signoff/gfpt_demap.toml -j 4 --record``)
judged the routed layout of run route-r13, release 1.1, built by the flow of
commit c8018be, in both modes at SS, TT and FF. Its pending list held one row,
the standard-cell power goal. It took 3 h 2 min (10,945 s to its last
check), with a CI run of commit 52b606a beside it for 52 minutes. It wrote
runs/signoff.csv.

::

    ERROR rtl          0 of 1 items passed, 547 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/decode_65b.sv:26: ERROR: syntax error, unexpected TOK_ID
    PASS  slack        36 of 36 items passed, 5113 s
    PASS  power        8 of 8 items passed, 5295 s
    PASS  ir           2 of 2 items passed, 5986 s
    PASS  drc          3 of 3 items passed, 7806 s
    PASS  routing      5 of 5 items passed, 10945 s
    OPEN  goals        2 of 3 items passed, 0 s
    figures: ... power_mw=280.52 period_ns=0.709 setup_slack_ns=0.004448 hold_slack_ns=0.005579 ...
    SIGNOFF FAIL gfpt_demap (not signed off): 26 passed; failed: rtl; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==================================  ==================================
Figure                      flow, one corner a session          sign-off
==========================  ==================================  ==================================
setup slack, func, SS       +8.4 ps                             +4.4 ps (in_data[92])
setup slack, func, TT       +73.1 ps                            +70.6 ps
setup slack, func, FF       +106.9 ps                           +102.2 ps
hold slack, func, SS/TT/FF  +31.0, +17.4, +10.1 ps              +30.5, +17.2, +9.6 ps
hold, shift, SS/TT/FF       +17.1, +13.6, +5.2 ps               +17.6, +12.3, +5.6 ps
gate enables, setup SS      +54.2 ps                            +67.4 ps, 257 gates
gate enables, hold FF       +61.3 ps                            +59.8 ps, 257 gates
IR drop                     not run                             2.53% VDD, 2.34% VSS (limit 3%)
standard-cell power         not run                             66.05 mW (goal 63, pending)
total power                 not run                             280.5 mW
==========================  ==================================  ==================================

The sign-off slack figures are the worst of each mode and corner in the
run's timing reports, and the gate figures the worst of the 257 gate enables
in its timing tables. The route-r12 run before it, of the first gated layout,
was stopped after its power check, which read 65.81 mW of standard-cell
power; its lock, design, size, structure, placement, bench, equiv,
crossings, grid, lvs, coverage, macros, parasitics, slack, corners and power
checks had passed.

Checks that passed: lock, size, design, structure, placement, grid, lvs, bench, equiv, crossings, coverage, macros, electrical, parasitics, slack, corners, power, gatesim, ir, drc, mutants, exceptions, clocks, constrained, sdc, routing. Open: goals (the standard-cell power goal, pending). Failed: rtl, which stopped with an error while it read the RTL and compared nothing; its cause was not traced. Not applicable: rebuilt, frozen, antenna, levels, faults, record.

The rtl check's error was traced after the run. Its first reader elaborated
the pool entry as commit a08d4fd writes it, where the superblock store is the
unpacked array ``logic [64:0] blocks [8]``, written from eight clocked blocks
on eight gated clocks. A SystemVerilog front end takes such an array as a
memory, here with eight write ports on eight clocks, which the check's
mapping cannot turn into flops, and that is the ``$mem_v2`` cell of the
error. The syntax error at rtl/decode_65b.sv:26 (a ``return`` in a function)
comes from the check's second reader, plain Verilog, which runs after the
first has failed, and is no fault of its own. Release 1.0 declared the store
packed and wrote it from one clocked block. Commit 0cb3c7f declares it packed,
with one register in each gated block. The check's own read script of this
run (its read.ys up to ``memory_map``), run by hand on the RTL of route-r14,
gives flops and 343 clock gates and no memory.

Route-r11
---------

The whole sign-off run (``signoff run signoff/gfpt_demap.toml -j 4 --record``)
judged the routed layout of run route-r11, built by the flow of commit b89ef26,
in both modes at SS, TT and FF, with an empty pending list. It took 2 h 53 min
(10,353 s to its last check), with a CI run of commit 1f3f240 beside it for
61 minutes. It wrote runs/signoff.csv.

::

    PASS  electrical   13 of 13 items passed, 5626 s
    PASS  slack        36 of 36 items passed, 5656 s
    PASS  ir           2 of 2 items passed, 8329 s
    PASS  drc          3 of 3 items passed, 9266 s
    PASS  routing      5 of 5 items passed, 10353 s
    figures: ... power_mw=304.73 period_ns=0.709 setup_slack_ns=0.004272 hold_slack_ns=0.006673 timed_endpoints=1.1965e+05 ...
    SIGNOFF PASS gfpt_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==================================  ==================================
Figure                      flow, one corner a session          sign-off
==========================  ==================================  ==================================
setup slack, func, SS       +7.8 ps                             +4.3 ps (slot_data[113])
setup slack, func, TT       +74.2 ps                            +69.0 ps
setup slack, func, FF       +103.1 ps                           +98.8 ps
hold slack, func, SS/TT/FF  +23.1, +18.3, +10.4 ps              +24.2, +17.4, +9.9 ps
hold slack, shift, SS       +8.8 ps                             +6.7 ps (mgmt_write)
hold slack, shift, TT/FF    +10.9, +7.5 ps                      +11.2, +6.9 ps
slew, mode ports free       no pin over the limit               no pin over the limit
IR drop                     not run                             2.54% VDD, 2.35% VSS (limit 3%)
total power                 not run                             304.7 mW
==========================  ==================================  ==================================

The notes that the run printed, in short: the macros' timing views are typical
only, so paths through them are estimates, and so are power and IR drop; the
deck ran on 114 of the die's 567 windows; equivalence and the RTL check compare
with ``scan_en`` and ``scan_mode`` at 0, and 42 of 91,466 compare points rest on
20,000 random cycles; the hold cut of the shift-mode crossings
(constraints/shift.sdc) needs the project's own proof, which the specification
gives in its section "Modes and scan" from the scan flop's function; the eight surviving
mutants are those listed in tb/README.rst. The record check compared nothing,
because this run wrote the figures.

Checks that passed: lock, design, size, structure, equiv, bench, grid,
coverage, crossings, lvs, placement, rtl, electrical, parasitics, slack,
corners, power, gatesim, macros, ir, drc, mutants, exceptions, clocks,
constrained, sdc, routing and goals. Not applicable: rebuilt, frozen,
antenna, levels, faults and record.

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

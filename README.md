# gfpt_demap

`gfpt_demap` is the 24-client GFP-T demapper partition of a 200G
storage-over-OTN muxponder, built for ASAP7 at 1.41 GHz. It takes the calendar
slots of the ODU demultiplexer, delineates each client's GFP frames,
descrambles and corrects its superblocks, transcodes 64B/65B to 8b/10b with the
client's running disparity, and hands each client's characters to its tile
clock through a two-clock egress buffer. Registers that hold their value for
long stretches, and the superblock path between superblocks, have gated
clocks, and the layout carries spare gates for metal-only fixes. The design is written in
SystemVerilog, implemented by Tcl stages under make, and judged by the
installed `signoff` command.

![floorplan of run route-r14](doc/layout_floorplan.png)

The picture shows the floorplan of run route-r14, drawn from its routed DEF by
flow/floorplan_picture.py (`make build/final/floorplan.png`) without wires or
power grid. Each standard cell is coloured by its unit: lane logic blue, pool
orange, egress green, register engine purple, management port yellow, clock
tree and reset cells black, and repair, hold and port buffers grey. The
synthesized gates have no hierarchy in their names and take the unit that most
of their neighbours on the same nets have, so the borders between units are
approximate. The ten context macros, numbered by slice, sit in the lane logic
in the west, and the 24 egress macros, numbered by client, fill the eastern
third. The slot inputs are on the west edge, the tile outputs with their clocks
and resets on the east edge, the management, status and scan ports on the south
edge, and the core clock and reset on the north edge. The routed layout with
its wires is shown in doc/layout_route.png for reference.

**Release 1.1 is signed off.** Release 1.1 is the routed layout of run
route-r14 with its hand-off views. It takes release 1.0's place in the chip
without a change at the chip's level: the die, the pins and their order are
those of release 1.0, which `make drop-in-check` holds to a committed pin
table. It gates the clocks of 16,087 of the 28,499 flops with 343 integrated
clock gates in the RTL (1,115 gate cells with the copies that placement makes)
and carries 1,560 spare gates in 130 clusters. It rests on the whole sign-off
run of route-r14, whose verdict line reads:

```
SIGNOFF PASS gfpt_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

Every check passed, with an empty pending list (see "What is closed and what
is open"). The layout figures come from run route-r14, built by the flow
of commit 48e9acb from the RTL of commit 37703bb; a CI run of commit
0a8b34f on a clean clone rebuilt its DEF bit for bit. The bench,
coverage and mutant figures come from sign-off's function checks on the RTL
of commit 37703bb. Run route-r13, the first layout of release 1.1, ended
SIGNOFF FAIL on the rtl check and the power goal, and its figures stand in the
run records.

Release 1.0 stays as built: run route-r11, signed off with SIGNOFF PASS, from
the flow of commit b89ef26. To rebuild it, check out commit 4f6df6a in a clean
clone and run `make final`, which took 54 minutes at eight threads in the CI
run of commit 1f3f240 (whose flow 4f6df6a keeps) and rebuilt route-r11's DEF
bit for bit.

## Targets and results

Release 1.0 is run route-r11 and release 1.1 run route-r14. Sign-off figures
come from each release's whole sign-off run, flow figures from the six
one-corner timing sessions `build/final/timing_MODE_CORNER.rpt` of the final
stage.

| Target | Specification | Release 1.0 (route-r11) | Release 1.1 (route-r14) |
|---|---|---|---|
| core clock | 709 ps at SS with OCV, hold at SS and FF, in func and shift | sign-off: func setup +4.3 ps at SS, +69.0 at TT, +98.8 at FF; func hold +24.2, +17.4, +9.9 ps; shift hold +6.7, +11.2, +6.9 ps | sign-off: func setup +3.9 ps at SS (slot input in_data[125]), +67.4 at TT, +100.1 at FF; func hold +28.3, +16.6, +10.0 ps; shift hold +8.5, +9.6, +4.7 ps. Flow: func setup +6.0 ps at SS, +69.8 at TT, +102.4 at FF; func hold +29.1, +16.9, +10.3 ps; shift hold +10.9, +11.7, +6.6 ps |
| clock gate enables | setup and hold met in both modes at SS, TT and FF | no gates | flow: setup +30.6 ps at SS, hold +60.0 ps at FF, 1,115 gate cells, each mode and corner met; sign-off: setup +41.7 ps at SS, hold +57.6 ps at FF over the 1,115 gates in both modes |
| standard-cell power | at most 63 mW on sign-off's workload (release 1.1) | 90.3 mW (52.0 sequential, 21.4 clock, 16.8 combinational) | 55.7 mW (25.0 sequential, 17.4 clock, 13.4 combinational), 38.3% below release 1.0, 7.3 mW under the goal |
| size | about 85,000 placed instances | 157,404 synthesized cells; 177,428 standard cells and 34 macros routed | 132,264 synthesized cells; 159,825 standard cells (1,115 clock gates, 1,690 spare gates and ties) and 34 macros routed |
| lane count | 1 to 2, planned 2 | 1, set from the first synthesis | 1 |
| throughput | 128 payload bits per lane cycle | 128.00 | 128.00 (bench test=workload, sign-off's bench check on commit 37703bb) |
| superblock latency | at most 13 core cycles | 13 (12 when the first group holds a character) over 2,714 superblocks, commit 3a67503 | 13 (12 when the first group holds a character), latency run on the RTL of commit 37703bb |
| macros | 44 at LANES = 2, 34 at LANES = 1 | 34 placed, 44 clock pins on core_clk | the same |
| outline | at most 54,740 um2, about 1.3 to 1 at 62% | die 266.058 x 205.740 um (54,738.8 um2), core 261.738 x 201.420 um, 62.0% of the synthesized area | the same die, core and pins (drop-in check) |
| insertion delay | at most 380 ps | 298.0 ps at SS, 196.9 ps at FF | 324.9 ps at SS, 209.1 ps at FF, registers behind the gates included |
| core_clk skew | at most 60 ps | 14.4 ps at SS, 14.8 ps at FF | 41.8 ps at SS, 24.9 ps at FF |
| skew schedule | plan at least 65 ps early at SS and within 100 ps, met within 15 ps | 44 of 44 met, -64.3 to -77.6 ps at SS, worst error 7.7 ps at SS and 7.5 ps at FF | 44 of 44 met, -69.1 to -77.7 ps at SS, worst error 5.7 ps at SS and 5.3 ps at FF (doc/skew_schedule.rst) |
| hold buffers | under 7% of cell area | 2.39% (7,363 cells, 604.2 um2) | 3.71% (10,986 cells, 899.3 um2) |
| port registers | within 30 ps of the mean at every corner | met | 257 registers, the farthest 13.2 ps from the mean at SS |
| SLVT share | at most 32% of cells | 14.1% (25,058 of 177,428) | 17.8% (28,438 of 159,825) |
| routing | M1 to M7 for signals, no router violation | 0 router violations, overflow 51 at global route | 0 router violations, overflow 453 at global route |
| scan | every flop on a chain, 24 chains | 28,499 flops, 24 chains, every chain shifts without a lost bit | the same, through the clock gates and their copies; 4 chains fail with one gate's test enable tied low |
| spare cells | about 1% of the standard cells (release 1.1) | none | 1,560 gates and 130 ties in 130 clusters over the lane, pool, egress and register engine |
| coverage | 90% of lines and branches | 99.2% of lines, 97.9% of branches | 99.2% of lines, 97.4% of branches |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | 27 of 30, 16 of 20 |
| IR drop | 3% per rail | 2.54% on VDD, 2.35% on VSS; total power 304.7 mW | 2.51% on VDD, 2.36% on VSS; total power 270.3 mW |
| views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS | all built; view check passes | all built; view check passes at SS, TT and FF (68,377 figures); the LEF matches release 1.0's pin table |

The bench, coverage and mutant figures of release 1.1 come from sign-off's
function checks on the RTL of commit 37703bb (`make function`), with the
locked testbench of release 1.0. The flow's figures of release 1.1 come from
the flow of commit 48e9acb.

## Sign-off

The whole sign-off run of route-r14 (`signoff run signoff/gfpt_demap.toml -j 4
--record`, 2 h 35 min, with an empty pending list) judged the layout in both
modes at SS, TT and FF (runs/signoff.rst, section "Route-r14"). Short
excerpts:

```
PASS  rtl          7 of 7 items passed, 2684 s
PASS  slack        36 of 36 items passed, 5289 s
PASS  power        8 of 8 items passed, 4882 s
PASS  ir           2 of 2 items passed, 5844 s
PASS  drc          3 of 3 items passed, 6857 s
PASS  routing      5 of 5 items passed, 9220 s
PASS  goals        3 of 3 items passed, 0 s
figures: ... power_mw=270.26 period_ns=0.709 setup_slack_ns=0.003908 hold_slack_ns=0.004657 ...
SIGNOFF PASS gfpt_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

Sign-off's timing of route-r14: functional setup +3.9 ps at SS (slot input
`in_data[125]`), +67.4 ps at TT, +100.1 ps at FF; functional hold +28.3,
+16.6, +10.0 ps; shift hold +8.5, +9.6, +4.7 ps; the gating checks at all
1,115 gate enables +41.7 ps setup at SS and +57.6 ps hold at FF, in both
modes. Its rtl check read the RTL and passed, and its power check put the
standard cells at 55.74 mW against the goal of 63.

Route-r13, the first layout of release 1.1, ended SIGNOFF FAIL: its rtl check
stopped on the pool entry store, an unpacked array written on eight gated
clocks that the check's reader took as a memory, and its standard-cell power
was 66.05 mW (runs/signoff.rst, section "Route-r13", and runs/power.rst).
Route-r14 declares the store packed, holds the superblock path between
superblocks and gates the small enables that the power record supports, and
builds the scan clock a trunk of its own (runs/clock_gates.rst).

A CI run of commit 0a8b34f on a clean clone with an empty HOME passed, "17
passed, 0 failed", in 37 minutes with the whole sign-off run beside it, and
rebuilt the DEF of route-r14 bit for bit. CI runs of commits 7453756 and
ce46231 on clean clones passed in the same way, in 37 and 39 minutes, each
rebuilding the same DEF. Later commits change only comments and documents.

## Hand-off views

`make views` writes every view into `build/final/` from the final routed
database, and `make view-check` holds the LEF to the DEF and each Liberty arc
to the block's own timing at its corner.

| View | File | Corners and modes |
|---|---|---|
| routed database and DEF | `gfpt_demap.odb`, `gfpt_demap.def` | one |
| GDS with the macros merged | `gfpt_demap.gds` | one |
| netlist | `gfpt_demap.v`, `gfpt_demap_power.v` | one |
| LEF abstract | `gfpt_demap.lef` | one |
| Liberty port model | `gfpt_demap_slow.lib`, `_typical.lib`, `_fast.lib` | SS, TT, FF, functional mode |
| SPEF | `gfpt_demap_slow.spef`, `_typical.spef`, `_fast.spef` | one extraction (the kit has one rule set) |
| SDC | `gfpt_demap_func.sdc`, `gfpt_demap_shift.sdc` | func, shift |
| skew schedule table | doc/skew_schedule.rst | SS, FF |

The integration notes (doc/integration.rst) give the pin map, clocks,
budgets, resets, power, scan and the known limits for the chip team.

## What is closed and what is open

Closed: release 1.1, signed off by the whole sign-off run of route-r14
(SIGNOFF PASS, empty pending list), with the specification, interface, design
review table, integration notes and the skew schedule table of route-r14
(doc/), the reference model and its table checks (model/), the full RTL at
LANES = 1 with its clock gates, the locked testbench of release 1.0 (all ten
runs pass in sign-off's bench check on the RTL of commit 37703bb, coverage and
mutants meet their bars, and the resets run passes in four states), the
latency simulation, the constraints for the functional and scan shift modes,
and the flow through synthesis, floorplan on release 1.0's outline, scan,
placement with spare cells and gate copies, clock tree through the gates with
the skew schedule, the scan clock trunk and shift-mode balance, repair at both
corners, routing, the ECOs, fill, GDS and the hand-off views. The project's
own checks pass on route-r14 and each is shown failing on a bad input: scan
shift through the gates (and its failure with one gate's test enable tied
low), clock report (schedule, insertion, skew, hold share), the committed skew
schedule table, the view check, the drop-in check against release 1.0's pins,
SLVT share, floorplan check, equivalence of the final netlist with the RTL
(with the gate copies folded back into their gates, tools/README.rst), the pin
table, the flow's timing check with the clock gates' enable slack, the routing
check and the latency run. Sign-off's rtl check error of route-r13 is traced
and fixed (runs/signoff.rst, section "Route-r13"): the pool entry's store was
an unpacked array written on eight gated clocks, which the check's reader took
as a memory, and the check passes on route-r14. Standard-cell power is 55.7 mW
on sign-off's workload against the goal of 63 (runs/power.rst, section
"Route-r14"), so the pending list is empty. The scan clock now reaches the
clock muxes over a buffered trunk of its own, and the management and reset
arcs are back within 24 ps of release 1.0's (integration notes, section
"Changes from release 1.0").

Open:

- Global routing of route-r14 ends with an overflow of 453, against 51 for
  release 1.0 and 351 for route-r13. The gate copies took it from 777 to 453
  on route-r14's placement; what is left sits on the pool's fetch paths from
  the entries to the channels (runs/clock_gates.rst, section "Global-route
  overflow"). Detailed routing and the ECO rounds leave no violation.
- The shift-mode hold repair of route-r14 inserts 3,681 buffers at 2,470
  endpoints, against 1,107 at 723 in route-r13. A trace on route-r14's
  database (runs/clock_gates.rst, section "Shift hold repair traced") finds
  only 82 endpoints that miss hold, all input ports. The rest lie between 0
  and 10 ps, under the repair's margin of 10 ps: 1,362 scan hops whose
  registers part above their clock leaves (838 of them beside a gate copy)
  and 694 tile data outputs, which the balance now launches at the core
  domain's mean. Route-r13 was not read the same way, and the margin is kept,
  since sign-off's shift hold at FF is +4.7 ps. The clock report counts 3.71%
  of hold buffers in all, under the 7% limit.
- Sign-off's timing has read functional setup 3.5 to 5.2 ps below the flow's
  own one-corner reading since release 1.0, partly untraced, and the ECO keeps
  8 ps in hand for it; route-r14's ECO reached 7.6 ps and the final stage
  reads 6.0 ps.
- The equivalence checker gives no answer on the final netlist with the clock gate copies as
  they are; `make equiv` folds them into their gates first, so the copies'
  own enable wiring is taken from a trace rather than proved (tools/README.rst).
- The specification's coding rule that registers are declared packed is
  applied to the pool entry store, the only register written on several
  clocks; unpacked register arrays written from one clocked block, among them
  the synchronizer stages whose names the crossing checks use, stand.
- The capture cycle of scan is neither constrained nor simulated.
- The simulator's own Verilator front end fails the pool and pooldrop runs of
  the testbench, which pass under Verilator as sign-off runs it; the cause was
  not found.
- Seven mutants survive on the RTL of commit 37703bb (numbers 8, 10, 15, 91,
  97, 102 and 103 of this draw). They are those of release 1.0 with the
  reasons in tb/README.rst (8, 10, 15, 91, 99, 103 and 104 there), renumbered
  by the new draw. No mutant of this draw holds a clock gate open.
- The cell count is about twice the planned size (runs/first_synthesis.rst).
- CI takes 37 to 39 minutes (the runs of commits 0a8b34f, 7453756 and
  ce46231), against an aim of 30.

## Use

| Command | What it does |
|---|---|
| `make test` | the continuous-integration run: model checks, the pin table check, sign-off's lock, design, bench, coverage and mutant checks, the four-state resets run, the latency run, the flow through routing to GDS and the views, the early sign-off, the floorplan check, scan shift, the skew schedule table, the view check, the drop-in check, SLVT share, equivalence and the flow's layout, routing and timing checks on the routed layout. The checks run side by side, beside the flow or after it, and each writes its log to `build/logs/ci/` |
| `make final` | the whole flow to the routed database, DEF, netlist, SPEF, SDC, GDS, LEF and Liberty views in `build/final/` |
| `make views` | the hand-off views alone: database, DEF, netlist, GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, and the SDC of each mode |
| `make view-check` | the LEF against the DEF and each Liberty arc against the block's own timing at its corner, and the check's failure on a moved pin and on a changed arc |
| `make signoff` | the flow, the project's own checks and the whole `signoff` run, outside CI |
| `make place`, `make cts`, `make route` | the flow up to that stage |
| `make function` | sign-off's lock, design, bench, coverage and mutant checks |
| `make four-state` | the resets run in the four-state simulator |
| `make latency` | the superblock latency at the egress macros' write ports, and its failure on a copy of the RTL with one more write stage |
| `make scan-shift` | the scan shift simulation of the routed netlist (`NETLIST=FILE` for another), through the clock gates, and its failure on a copy with broken chains and on one with a clock gate's test enable tied low |
| `make drop-in-check` | the LEF abstract against the pin table of release 1.0 (flow/release_1_0_pins.txt), and its failure on a moved pin |
| `make clock-report` | skew schedule, hold share, insertion delay, skew and clock slew of a layout (`DATABASE=FILE`), and the skew schedule table (`SKEW_SCHEDULE=FILE`) |
| `make skew-schedule` | the clock report, then a comparison of doc/skew_schedule.rst with the table that it wrote, which fails on a difference |
| `make pin-table` | a comparison of the pin table in doc/integration.rst with flow/pin_order.txt, which fails on a difference |
| `make equiv`, `make equiv-broken` | equivalence of the last netlist with the RTL, and of a broken copy, which must fail |
| `make versions` | the versions of the implementation tools |
| `make shift-hold-trace` | the endpoints that the shift balance stage's hold repair buffered, read again without its buffers and summed in `build/trace/summary.txt` |

Build results go to `build/`, which is best made a link to a folder under
/var/cache. Every stage reruns only when the content of its inputs changes.
A clean build with the CI checks writes about 11 GB there, and `.ci/run`
stops at once when fewer than 16 GB are free (`CI_DISK_GB` sets the figure).

The project needs the installed `signoff` command (sign-off), OpenROAD,
Yosys, KLayout, Verilator, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each runs are described in
tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file, with the clock gates behind rtl/clock_gate.sv |
| macros/ | behavioural models of the two macros, with the LEF pins |
| tb/ | the self-checking top-level testbench |
| scan/ | the scan shift simulation |
| model/ | the reference model and its checks |
| tests/cases/ | directed cases written by tests/cases/gen_cases.py |
| constraints/ | SDC for the func and shift modes |
| flow/ | layout stages, floorplan and pin scripts, settings, clock report |
| tools/ | everything that names the implementation tools |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes and the generated skew schedule table |
| runs/ | the run table and run records |

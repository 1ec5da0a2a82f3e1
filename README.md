# gfpt_demap

`gfpt_demap` is the 24-client GFP-T demapper partition of a 200G
storage-over-OTN muxponder, built for ASAP7 at 1.41 GHz. It takes the calendar
slots of the ODU demultiplexer, delineates each client's GFP frames,
descrambles and corrects its superblocks, transcodes 64B/65B to 8b/10b with the
client's running disparity, and hands each client's characters to its tile
clock through a two-clock egress buffer. Registers that hold their value for
long stretches, and the superblock path between superblocks, have gated
clocks, and the layout carries spare gates for metal-only fixes. The design is
written in SystemVerilog, implemented by Tcl stages under make, and judged by
the installed `signoff` command.

![floorplan of run route-r15](doc/layout_floorplan.png)

The picture shows the floorplan of run route-r15, release 1.3, drawn from its
routed DEF by flow/floorplan_picture.py (`make build/final/floorplan.png`)
without wires or power grid. Each standard cell is coloured by its unit: lane
logic blue, pool orange, egress green, register engine purple, management port
yellow, clock tree and reset cells black, and repair, hold and port buffers
grey. The synthesized gates have no hierarchy in their names and take the unit
that most of their neighbours on the same nets have, so the borders between
units are approximate. The ten context macros, numbered by slice, sit in the
lane logic in the west, and the 24 egress macros, numbered by client, fill the
eastern third. The slot inputs are on the west edge, the tile outputs with
their clocks and resets on the east edge, the management, status and scan ports
on the south edge, and the core clock and reset on the north edge. The routed
layout with its wires is shown in doc/layout_route.png for reference.

## Releases

**Release 1.3 is signed off.** Release 1.3 is run route-r15 with its hand-off
views. It rests on the whole sign-off run of route-r15, whose verdict line
reads:

```
SIGNOFF PASS gfpt_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

Every check passed with an empty pending list (see "What is closed and what
is open"). The layout is built by the flow of commit 4597a3e from the RTL of
commit e7aa1f9, and a CI run of commit 8460d7a on a clean clone rebuilt its DEF
bit for bit. The whole run judged it with the testbench of commit 8460d7a.
Releases 1.2 (run eco-r1), 1.1 (run route-r14) and 1.0 (run route-r11) stay
signed off as built, each by its own whole run (runs/signoff.rst).

Release 1.3 mends four faults of release 1.2 that traffic allowed by the
interface description reaches, each stated in the specification as the RTL of
commit e7aa1f9 keeps it:

- A stopped read side discards stored words one a tile cycle up to the first
  fill word or SOF whose stored disparity matches its line, and restarts there
  once 64 words are stored from that word on. Release 1.2 could restart with
  two words stored, run dry at once and then discard a whole stored frame
  without a count (specification, section "Read side"; interface
  description, section "Tile outputs").
- The first slot accepted after an enable's access edge takes the initial
  context and clears the fresh flag. In release 1.2 a slot read in the cycle
  of the fresh pulse left the flag set, and the next slot was decoded from the
  initial context again (specification, section "Fresh contexts").
- A word of a client still in the lane at a change of its enable or lane
  leaves the lane's view of sync clear, so `stat_sync` rises only on a word
  decoded from the initial context (specification, section "Delineation").
- A frame remainder of 64 to 66 bytes in front of a core header at byte 13, 14
  or 15 is dropped. Release 1.2 completed an uncorrectable superblock from it
  and the header's first bytes (specification, section "Formats").

The pins, their order and the die are those of release 1.0 (drop-in check),
and the registers and counters are unchanged; REVISION still reads 0x0102.
The layout is new on every layer, because the read side lost a register and
the lane gained one, which the spare gates of a metal-only ECO could not
provide (runs/release_1_3.rst).

| Release | Run | How it is built |
|---|---|---|
| 1.3 | route-r15 | `make final` on main, from synthesis of the RTL to the views; 35 minutes at eight threads, 27 in CI |
| 1.2 | eco-r1 | `make final` in a clone of commit 8068588 with its history back to commit b8a633b: the base (release 1.1) rebuilt from that commit, the metal-only ECO on its routed database and the views |
| 1.1 | route-r14 | `make final` in a clean clone of commit b8a633b, DEF bit for bit equal to route-r14's |
| 1.0 | route-r11 | `make final` in a clean clone of commit 4f6df6a |

The scripts and patch of release 1.2's metal-only ECO (flow/eco_patch.py,
flow/eco_patch.txt, flow/eco_apply.tcl, flow/eco_report.py,
flow/eco_paths.tcl, flow/base_def.sha256 and tools/eco.mk) stay in the tree,
outside the build and CI, and run at commit 8068588. The layout of release
1.3 needs none of them.

## Targets and results

Release 1.2 is run eco-r1 and release 1.3 run route-r15. Sign-off figures
come from each release's whole sign-off run, flow figures from the six
one-corner timing sessions `build/final/timing_MODE_CORNER.rpt` of the final
stage, for release 1.3 those of the build of commit 4597a3e's flow on the RTL
of commit e7aa1f9. Release 1.0's and 1.1's figures stand in runs/signoff.rst,
runs/clock_gates.rst and in the integration notes.

| Target | Specification | Release 1.2 (eco-r1) | Release 1.3 (route-r15) |
|---|---|---|---|
| core clock | 709 ps at SS with OCV, hold at SS and FF, in func and shift | sign-off: func setup +2.9 ps at SS (in_data[125]), +68.9 at TT, +100.1 at FF; func hold +28.3, +16.6, +10.0 ps; shift hold +10.4, +9.6, +5.8 ps. Flow: func setup +5.8 ps at SS, +71.3 at TT, +102.6 at FF; func hold +29.1, +16.9, +10.3 ps; shift hold +12.4, +10.2, +6.6 ps | sign-off: func setup +4.9 ps at SS (slot input in_data[23]), +71.4 at TT, +100.2 at FF; func hold +29.8, +16.7, +9.7 ps; shift hold +18.2, +7.1, +3.4 ps. Flow: func setup +8.7 ps at SS, +72.9 at TT, +103.7 at FF; func hold +31.2, +17.1, +9.9 ps; shift hold +19.8, +10.8, +5.7 ps |
| clock gate enables | setup and hold met in both modes at SS, TT and FF | flow: setup +30.6 ps at SS, hold +60.0 ps at FF, 1,115 gate cells; sign-off: setup +41.7 ps at SS, hold +57.6 ps at FF | flow: setup +34.9 ps at SS, hold +61.6 ps at FF, 1,329 gate cells (343 of the RTL and 986 copies), each mode and corner met; sign-off: setup +44.4 ps at SS, hold +60.5 ps at FF over the 1,329 gates in both modes |
| standard-cell power | at most 63 mW on sign-off's workload | 55.7 mW | 56.6 mW (sign-off's power check on the workload run, which carries zero data, see "What is closed and what is open") |
| size | about 85,000 placed instances | 133,265 synthesized cells of the new RTL; the routed cells of route-r14 (159,825 standard cells) | 134,995 synthesized cells; 161,727 standard cells (1,329 clock gates, 1,596 spare gates and 133 ties) and 34 macros routed |
| lane count | 1 to 2, planned 2 | 1 | 1 |
| throughput | 128 payload bits per lane cycle | 128.00 (bench test=workload) | 128.00 (bench test=workload, sign-off's bench check in the whole run of route-r15) |
| superblock latency | at most 13 core cycles | 13, latency run on the RTL of commit 9afef0c | 13, latency run on the RTL of commit e7aa1f9 (`make latency`) |
| macros | 44 at LANES = 2, 34 at LANES = 1 | 34 placed, 44 clock pins on core_clk | the same |
| outline | at most 54,740 um2, about 1.3 to 1 at 62% | die 266.058 x 205.740 um (54,738.8 um2), core 261.738 x 201.420 um, release 1.0's pins | the same die, core and pins (drop-in check: 1,250 pins, 1,267 shapes) |
| insertion delay | at most 380 ps | 324.9 ps at SS, 209.1 ps at FF | 321.4 ps at SS, 206.5 ps at FF, registers behind the gates included |
| core_clk skew | at most 60 ps | 41.8 ps at SS, 24.9 ps at FF | 38.0 ps at SS, 25.1 ps at FF |
| skew schedule | plan at least 65 ps early at SS and within 100 ps, met within 15 ps | 44 of 44 met, worst error 5.7 ps at SS and 5.3 ps at FF | 44 of 44 met, worst error 14.1 ps at SS (client 7's write clock) and 6.7 ps at FF (doc/skew_schedule.rst) |
| hold buffers | under 7% of cell area | 3.71% (10,986 cells) | 3.29% (9,924 cells, 801.9 um2) |
| port registers | within 30 ps of the mean at every corner | 257 registers, the farthest 13.2 ps from the mean at SS | 257 registers, the farthest 12.4 ps from the mean at SS |
| SLVT share | at most 32% of cells | 17.8% | 16.1% (25,979 of 161,727) |
| routing | M1 to M7 for signals, no router violation, no open or unrouted net | 0 router violations, overflow 453 at global route (route-r14) | 0 router violations, overflow 144 at global route; 0 open and 0 unrouted of 162,518 signal nets with two pins or more (`make route-check`) |
| scan | every flop on a chain, 24 chains | 28,499 flops, 24 chains, every chain shifts without a lost bit | 28,476 flops, 24 chains, every chain shifts without a lost bit; 5 chains fail with one gate's test enable tied low, as they must |
| spare cells | about 1% of the standard cells | 18 gates used by the ECO, 1,542 gates and 130 ties left | 1,596 gates and 133 ties in 133 clusters, 1.00% of the cells, none used |
| coverage | 90% of lines and branches | 99.2% of lines, 97.4% of branches | 99.2% of lines (1,300 of 1,310), 97.4% of branches (414 of 425) |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | 27 of 30, 16 of 20; the same seven survivors as release 1.2 |
| IR drop | 3% per rail | 2.51% on VDD, 2.36% on VSS | 2.50% on VDD, 2.38% on VSS; total power 271.0 mW |
| views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS | all rebuilt from eco-r1; view check passes (68,377 figures) | all built from route-r15; view check passes at SS, TT and FF (69,361 figures); the LEF matches release 1.0's pin table |

## Sign-off

The whole sign-off run of route-r15 (`signoff run signoff/gfpt_demap.toml -j 4
--record`, 1 h 50 min to its last check, with an empty pending list and a CI
run beside it for half an hour) judged the layout in both modes at SS, TT and
FF (runs/signoff.rst, section "Route-r15"). Short excerpts:

```
PASS  coverage     3 of 3 items passed, 521 s
PASS  bench        20 of 20 items passed, 1085 s
PASS  rtl          7 of 7 items passed, 1752 s
PASS  slack        36 of 36 items passed, 3360 s
PASS  gatesim      24 of 24 items passed, 3422 s
PASS  power        8 of 8 items passed, 3433 s
PASS  ir           2 of 2 items passed, 3789 s
PASS  drc          3 of 3 items passed, 4925 s
PASS  mutants      2 of 2 items passed, 5470 s
PASS  routing      5 of 5 items passed, 6538 s
PASS  goals        3 of 3 items passed, 0 s
figures: ... power_mw=271 period_ns=0.709 setup_slack_ns=0.004949 hold_slack_ns=0.003393 ... standard_cell_power_mw=56.562
SIGNOFF PASS gfpt_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

Sign-off's timing of route-r15: functional setup +4.9 ps at SS (slot input
register `in_data[23]`), +71.4 ps at TT, +100.2 ps at FF; functional hold
+29.8, +16.7, +9.7 ps; shift hold +18.2, +7.1, +3.4 ps (slot input
`in_data[117]` at FF); the gating checks at all 1,329 gate enables +44.4 ps
setup at SS and +60.5 ps hold at FF, in both modes. Its power check put the
standard cells at 56.56 mW against the goal of 63 and the block at 271.0 mW,
and static IR drop at 2.50% on VDD and 2.38% on VSS.

The CI run of commit 8460d7a on a clean clone with an empty HOME ended "19
passed, 0 failed" in 31 minutes, of which the flow took 27, beside the whole
sign-off run, and rebuilt route-r15's DEF bit for bit. The commits after
8460d7a change only documents and runs/signoff.csv, which the whole run wrote.
A CI run of commit a2259b8, on its own, ended "19 passed, 0 failed" in 30
minutes, of which the flow took 26, with the same DEF.

## What is closed and what is open

Closed: release 1.3, signed off by the whole sign-off run of route-r15
(SIGNOFF PASS, empty pending list). For release 1.3:

- The four faults are mended where they arise (commit e7aa1f9), and the
  specification and interface description state each rule as the RTL keeps it
  (commit 5116b5d): the read side's restart, the first read of a fresh context
  at the access edge, the lane's view of sync after a change, and the frame
  remainder of 64 to 66 bytes.
- The testbench's restart run (with the remainders) and enable run fail on
  release 1.2's files and pass on release 1.3's, and `make bench-r12-fails`
  shows the failures in CI (tb/README.rst, section "Changes in release 1.3").
  The resets run's recovery window now allows for a false core header's
  presync wait after a core reset, which the read side's new timing met.
- CI's route-check fails on an open or unrouted signal net of the final DEF
  that signoff/pending does not list, and is seen to fail on a net with its
  wiring taken out and on one with a wire segment taken out (0 open and 0
  unrouted of 162,518 nets on route-r15).
- The layout is a new implementation run with release 1.1's stage scripts,
  which met timing in the flow and at sign-off without a change to them.
  `make equiv` proves its final netlist equal to the RTL, with the gate-copy
  fold now taking the synthesized netlist's gate where the registers' module
  leaves it open (tools/README.rst).
- The specification and interface description also close nine gaps that a
  reader met (commit 00ce651), among them the pool depth: the worst burst
  under the calendar rule holds all 20 entries, with none spare.
- The hand-off views are rebuilt from route-r15, with the integration notes'
  section "Release 1.3".

Open:

- Under Verilator, in which sign-off runs the testbench, the client sources'
  random state is 0 from the start, so every sign-off run sends data words of
  zero, the shortest frames and gaps and no control word but K28.5. Coverage,
  mutants, gate-level simulation and the power figures rest on that
  stimulus, for release 1.3 and every release before it, and surviving mutant
  10 (a control octet's position) may be one that real stimulus would catch.
  With the state kept, in a copy outside the project, the workload, pool,
  pooldrop, sweep and enable runs fail on the checker's control character and
  EOF checks. A trace of the first failure of each found the design as the
  specification describes it and the checker too strict in three places
  (tb/README.rst, section "Random numbers under Verilator"). These are also
  the failures of the simulator's own four-state runs of those runs. Neither
  the state fix nor the checker change is made here, since both change the
  stimulus and checks of every run.
- REVISION still reads 0x0102, so software cannot tell release 1.3 from
  release 1.2 by it. The register was left as it is, since the release
  changes no register.
- The recovery windows of the pool, provision, delineation and enable runs
  could be met by a false core header in the same way as the resets run's.
  They pass with their seeds and were not widened.
- Shift hold at FF is +3.4 ps at sign-off, on a slot input, against +4.7 ps in
  route-r14 and +5.8 ps in eco-r1. Between the block's own registers the
  margin is 9.7 ps. The skew schedule's worst error is 14.1 ps at SS against
  the 15 ps allowed.
- The open net check leaves supply nets to sign-off's grid check, and does
  not look for loose wire pieces that touch no pin or for shorts. A removed
  wire of 3 to 36 nm inside the via ends or pin metal around it is not an
  open, and it passed 28 such cases in a trial.
- Sign-off's functional setup reads 3.8 ps below the flow's own one-corner
  reading on route-r15 (+4.9 against +8.7 ps), as in earlier releases, partly
  untraced. The ECO stages keep 8 ps in hand for it.
- Global routing ends with an overflow of 144, against 453 in route-r14;
  detailed routing leaves no violation.
- The shift-mode hold repair count was traced on route-r14 only
  (runs/clock_gates.rst, section "Shift hold repair traced").
- The equivalence checker gives no answer with the clock gate copies as they
  are; `make equiv` folds them into their gates first, so the copies' own
  enable wiring is taken from a trace rather than proved.
- The specification's coding rule that registers are declared packed is
  applied to the pool entry store only (specification, section "RTL freeze").
- The capture cycle of scan is neither constrained nor simulated.
- Seven mutants survive (numbers 8, 10, 15, 91, 97, 102 and 103 of this draw),
  as on the RTL of release 1.2. They are those of release 1.0 with the reasons
  in tb/README.rst (8, 10, 15, 91, 99, 103 and 104 there), renumbered by the
  draw.
- The cell count is about twice the planned size (runs/first_synthesis.rst).
- CI takes 30 to 31 minutes, against an aim of 30, most of it the flow.

## Hand-off views

`make views` writes every view into `build/final/` from the final routed
database, for release 1.3 that of route-r15, and `make view-check` holds the LEF
to the DEF and each Liberty arc to the block's own timing at its corner.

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

## Use

| Command | What it does |
|---|---|
| `make test` | the continuous-integration run: model checks, the pin table check, sign-off's lock, design, bench, coverage and mutant checks, the four-state resets run, the latency run, the provision run's failure on release 1.1's RTL, the restart and enable runs' failures on release 1.2's RTL, the flow through to GDS and the views, the early sign-off and floorplan check on the placement, scan shift, the skew schedule table, the view check, the drop-in check, SLVT share, equivalence and the flow's layout, routing (router violations, open and unrouted nets) and timing checks on the routed layout. The checks run side by side, beside the flow or after it, and each writes its log to `build/logs/ci/` |
| `make final` | release 1.3: synthesis, floorplan, placement, clock tree, routing, the ECO stages on extracted wires and the routed database, DEF, netlist, SPEF, SDC, GDS, LEF and Liberty views in `build/final/` |
| `make place`, `make cts`, `make route` | the flow up to that stage |
| `make route-check` | the router's violations and the open and unrouted nets of the final DEF (flow/open_nets.py), held to signoff/pending, and the check's failures on a router report with a violation and on DEFs with one net's wiring or one of its wire segments taken out |
| `make bench-r12-fails` | the restart and enable runs on a copy of the RTL with release 1.2's egress_read.sv, lane.sv, lane_context.sv and lane_delineate.sv, which must fail on each fault |
| `make bench-r11-fails` | the provision run on a copy of the RTL with release 1.1's lane.sv and reg_engine.sv, which must fail on the changed checks |
| `make views` | the hand-off views alone: database, DEF, netlist, GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, and the SDC of each mode |
| `make view-check` | the LEF against the DEF and each Liberty arc against the block's own timing at its corner, and the check's failure on a moved pin and on a changed arc |
| `make signoff` | the flow, the project's own checks and the whole `signoff` run, outside CI |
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
/var/cache. Every stage reruns only when the content of its inputs changes. A
clean build with the CI checks writes about 10 GB, and `.ci/run` stops at once
when fewer than 16 GB are free (`CI_DISK_GB` sets the figure). The clone must
hold the history back to commit b8a633b, since `make bench-r11-fails` and
`make bench-r12-fails` take release 1.1's and 1.2's files from commits
b8a633b and 8068588.

The project needs the installed `signoff` command (sign-off), OpenROAD,
Yosys with ABC, git, KLayout, Verilator, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs
are described in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file, with the clock gates behind rtl/clock_gate.sv |
| macros/ | behavioural models of the two macros, with the LEF pins |
| tb/ | the self-checking top-level testbench |
| scan/ | the scan shift simulation |
| model/ | the reference model and its checks |
| tests/cases/ | directed cases written by tests/cases/gen_cases.py, and the scripts that write the checks' bad inputs |
| constraints/ | SDC for the func and shift modes |
| flow/ | layout stages, floorplan and pin scripts, settings, clock report and the open net check; the patch derivation, committed patch, apply stage, report and base checksum of release 1.2's metal-only ECO, which run at commit 8068588 and are outside the build |
| tools/ | everything that names the implementation tools |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes and the generated skew schedule table |
| runs/ | the run table and run records |

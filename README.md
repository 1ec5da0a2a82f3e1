# gfpt_demap

`gfpt_demap` is the 24-client GFP-T demapper partition of a 200G
storage-over-OTN muxponder, built for ASAP7 at 1.41 GHz. It takes the calendar
slots of the ODU demultiplexer, delineates each client's GFP frames,
descrambles and corrects its superblocks, transcodes 64B/65B to 8b/10b with the
client's running disparity, and hands each client's characters to its tile
clock through a two-clock egress buffer. Registers that hold their value for
long stretches, and the superblock path between superblocks, have gated
clocks, and the layout carries spare gates for metal-only fixes. Release 1.2
is such a fix on the layout of release 1.1. The design is written in
SystemVerilog, implemented by Tcl stages under make, and judged by the
installed `signoff` command.

![floorplan of run eco-r1](doc/layout_floorplan.png)

The picture shows the floorplan of run eco-r1, release 1.2, drawn from its
routed DEF by flow/floorplan_picture.py (`make build/final/floorplan.png`)
without wires or power grid. Each standard cell is coloured by its unit: lane
logic blue, pool orange, egress green, register engine purple, management port
yellow, clock tree and reset cells black, and repair, hold and port buffers
grey. The red rings mark the 18 spare gates that the ECO of release 1.2 uses,
in two clusters of the lane and five of the register engine. The synthesized
gates have no hierarchy in their names and take the unit that most of their
neighbours on the same nets have, so the borders between units are
approximate. The ten context macros, numbered by slice, sit in the lane logic
in the west, and the 24 egress macros, numbered by client, fill the eastern
third. The slot inputs are on the west edge, the tile outputs with their clocks
and resets on the east edge, the management, status and scan ports on the south
edge, and the core clock and reset on the north edge. The routed layout with
its wires is shown in doc/layout_route.png for reference.

## Releases

**Release 1.2 is signed off.** Release 1.2 is run eco-r1 with its hand-off
views. It rests on the whole sign-off run of eco-r1, whose verdict line reads:

```
SIGNOFF PASS gfpt_demap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
```

Every check passed with an empty pending list, the frozen check against
route-r14 among them (see "What is closed and what is open"). The layout
figures come from the build of commit 30e964e, whose DEF two CI runs, of
commits 30e964e and 017688b, rebuilt bit for bit on clean clones. The bench,
coverage and mutant figures come from the same whole run, on the RTL of commit
9afef0c and the testbench of commit 836f158.

**Release 1.1 stays signed off**, as run route-r14, built by the flow of commit
48e9acb from the RTL of commit 37703bb, with the verdict line
`SIGNOFF PASS gfpt_demap: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record` of its whole run. Release 1.0 stays as built, run
route-r11 of the flow of commit b89ef26, also signed off with SIGNOFF PASS.

Release 1.2 changes two rules for software. A valid slot whose client ID is
24 to 31 is dropped without being counted, so the lane's dropped-slot counter
counts only slots for a disabled client or for a client bound to the other
lane, and the read-only register REVISION (0x1F1) reads 0x0102, where releases
1.0 and 1.1 read 0 (interface description, sections "Payload slots" and
"Registers"). The RTL of commit 9afef0c states the change in full. Release 1.2
is run eco-r1, a metal-only ECO on release 1.1's layout: 18 spare gates wired
to 18 new nets, 41 nets routed again or given a branch on M1 to M7, and no
cell of release 1.1 added, removed, moved or resized (runs/eco_release_1_2.rst).
Its base masks are those of release 1.1.

| Release | Run | How it is built |
|---|---|---|
| 1.2 | eco-r1 | `make final` on main: `make base` takes commit b8a633b from the history into `build/base/tree`, builds route-r14 there with its own flow and checks its DEF against the committed checksum; then synthesis of the new RTL, the patch derivation, which must give the committed flow/eco_patch.txt, the ECO on route-r14's routed database and the views |
| 1.1 | route-r14 | `make base` alone, or `make final` in a clean clone of commit b8a633b; about 41 minutes at eight threads, DEF bit for bit equal to route-r14's (flow/base_def.sha256) |
| 1.0 | route-r11 | `make final` in a clean clone of commit 4f6df6a; 54 minutes at eight threads in the CI run of commit 1f3f240, which rebuilt route-r11's DEF bit for bit |

A full re-implementation of the new RTL is not release 1.2, and no flow here
makes one.

## Targets and results

Release 1.1 is run route-r14 and release 1.2 run eco-r1. Sign-off figures
come from each release's whole sign-off run, flow figures from the six
one-corner timing sessions `build/final/timing_MODE_CORNER.rpt` of the final
stage, for release 1.2 those of the build of commit 30e964e. Release 1.0's
figures stand in runs/signoff.rst and in the integration notes.

| Target | Specification | Release 1.1 (route-r14) | Release 1.2 (eco-r1) |
|---|---|---|---|
| core clock | 709 ps at SS with OCV, hold at SS and FF, in func and shift | sign-off: func setup +3.9 ps at SS (slot input in_data[125]), +67.4 at TT, +100.1 at FF; func hold +28.3, +16.6, +10.0 ps; shift hold +8.5, +9.6, +4.7 ps. Flow: func setup +6.0 ps at SS, +69.8 at TT, +102.4 at FF; func hold +29.1, +16.9, +10.3 ps; shift hold +10.9, +11.7, +6.6 ps | sign-off: func setup +2.9 ps at SS (in_data[125]), +68.9 at TT, +100.1 at FF; func hold +28.3, +16.6, +10.0 ps; shift hold +10.4, +9.6, +5.8 ps. Flow: func setup +5.8 ps at SS, +71.3 at TT, +102.6 at FF; func hold +29.1, +16.9, +10.3 ps; shift hold +12.4, +10.2, +6.6 ps |
| rewired registers | setup and hold met in both modes at SS, TT and FF (release 1.2) | not rewired: setup at SS slot_drop +167.3, rdata[1] +108.5, rdata[8] +84.9 ps | setup at SS slot_drop +86.4, rdata[1] +36.5, rdata[8] +27.2 ps; hold at FF +42.7, +59.5, +39.8 ps, the same in shift (`make eco-paths`) |
| metal-only change | no cell of route-r14 added, removed, moved or resized, only spares and their ties rewired (release 1.2) | n/a | sign-off's frozen check passed: 0 cells added, removed, resized or moved, 42 nets rerouted, V0 and V7 to Pad unchanged; 18 spare gates used |
| clock gate enables | setup and hold met in both modes at SS, TT and FF | flow: setup +30.6 ps at SS, hold +60.0 ps at FF, 1,115 gate cells, each mode and corner met; sign-off: setup +41.7 ps at SS, hold +57.6 ps at FF over the 1,115 gates in both modes | flow: the same figures; sign-off: setup +41.7 ps at SS, hold +57.6 ps at FF over the 1,115 gates in both modes |
| standard-cell power | at most 63 mW on sign-off's workload (release 1.1) | 55.7 mW (25.0 sequential, 17.4 clock, 13.4 combinational), 38.3% below release 1.0, 7.3 mW under the goal | 55.7 mW (25.0 sequential, 17.4 clock, 13.4 combinational), the same as route-r14 to 0.01 mW |
| size | about 85,000 placed instances | 132,264 synthesized cells; 159,825 standard cells (1,115 clock gates, 1,690 spare gates and ties) and 34 macros routed | 133,265 synthesized cells of the new RTL, for the equivalence check; the routed cells of route-r14, unchanged |
| lane count | 1 to 2, planned 2 | 1 | 1 |
| throughput | 128 payload bits per lane cycle | 128.00 (bench test=workload, sign-off's bench check on commit 37703bb) | 128.00 (bench test=workload, sign-off's bench check in the whole run of eco-r1) |
| superblock latency | at most 13 core cycles | 13 (12 when the first group holds a character), latency run on the RTL of commit 37703bb | 13, latency run on the RTL of commit 9afef0c (CI run of commit 30e964e) |
| macros | 44 at LANES = 2, 34 at LANES = 1 | 34 placed, 44 clock pins on core_clk | the same |
| outline | at most 54,740 um2, about 1.3 to 1 at 62% | die 266.058 x 205.740 um (54,738.8 um2), core 261.738 x 201.420 um, release 1.0's die, core and pins (drop-in check) | the same (frozen check: outline, pins and pin order unchanged; drop-in check) |
| insertion delay | at most 380 ps | 324.9 ps at SS, 209.1 ps at FF, registers behind the gates included | the same tree (frozen check), 324.9 ps at SS and 209.1 ps at FF |
| core_clk skew | at most 60 ps | 41.8 ps at SS, 24.9 ps at FF | 41.8 ps at SS, 24.9 ps at FF |
| skew schedule | plan at least 65 ps early at SS and within 100 ps, met within 15 ps | 44 of 44 met, -69.1 to -77.7 ps at SS, worst error 5.7 ps at SS and 5.3 ps at FF | 44 of 44 met, worst error 5.7 ps at SS and 5.3 ps at FF; three arrivals 0.1 ps off route-r14's (doc/skew_schedule.rst) |
| hold buffers | under 7% of cell area | 3.71% (10,986 cells, 899.3 um2) | 3.71%, the same cells |
| port registers | within 30 ps of the mean at every corner | 257 registers, the farthest 13.2 ps from the mean at SS | the same registers and tree |
| SLVT share | at most 32% of cells | 17.8% (28,438 of 159,825) | 17.8% (28,438 of 159,825) |
| routing | M1 to M7 for signals, no router violation | 0 router violations, overflow 453 at global route | 0 router violations after the ECO's incremental route, which changed M1 to M7 and V1 to V6 on 42 nets |
| scan | every flop on a chain, 24 chains | 28,499 flops, 24 chains, every chain shifts without a lost bit; 4 chains fail with one gate's test enable tied low | the same on eco-r1's netlist |
| spare cells | about 1% of the standard cells (release 1.1) | 1,560 gates and 130 ties in 130 clusters over the lane, pool, egress and register engine | 18 gates used (6 INVx1, 5 NAND2x1, 4 NOR2x1, 3 OAI21x1); 1,542 gates and 130 ties left |
| coverage | 90% of lines and branches | 99.2% of lines, 97.4% of branches | 99.2% of lines, 97.4% of branches |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | 27 of 30, 16 of 20; no mutant of the draw falls in the new logic |
| IR drop | 3% per rail | 2.51% on VDD, 2.36% on VSS; total power 270.3 mW | 2.51% on VDD, 2.36% on VSS; total power 270.3 mW |
| views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS | all built; view check passes at SS, TT and FF (68,377 figures); the LEF matches release 1.0's pin table | all rebuilt from eco-r1; view check passes at SS, TT and FF (68,377 figures); the LEF matches release 1.0's pin table; the port models within 0.62 ps of route-r14's |

The bench, coverage and mutant figures of release 1.1 come from sign-off's
function checks on the RTL of commit 37703bb with the testbench of release
1.0, and those of release 1.2 from the whole sign-off run of eco-r1, on the RTL
of commit 9afef0c with the testbench of commit 836f158. The flow's figures of
release 1.1 come from the flow of commit 48e9acb, and those of release 1.2
from the build of commit 30e964e, whose DEF a CI run of the same commit
rebuilt bit for bit.

## Sign-off

The whole sign-off run of eco-r1 (`signoff run signoff/gfpt_demap.toml -j 4
--record`, 2 h 18 min, with an empty pending list) judged the layout in both
modes at SS, TT and FF and against route-r14 rebuilt from commit b8a633b
(runs/signoff.rst, section "Eco-r1"). Short excerpts:

```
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
```

Sign-off's timing of eco-r1: functional setup +2.9 ps at SS (slot input
`in_data[125]`, +3.9 ps in route-r14), +68.9 ps at TT, +100.1 ps at FF;
functional hold +28.3, +16.6, +10.0 ps; shift hold +10.4, +9.6, +5.8 ps; the
gating checks at all 1,115 gate enables +41.7 ps setup at SS and +57.6 ps hold
at FF, in both modes. Its power check put the standard cells at 55.74 mW against the goal of 63, as for route-r14, and static IR drop at 2.51% on VDD and 2.36% on VSS. The frozen check found 0 cells
added, removed, resized or moved and 42 nets rerouted.

The two CI runs on clean clones with an empty HOME, of commits 30e964e and
017688b, each rebuilt route-r14 from commit b8a633b and eco-r1 on top of it
with the same DEF as the build of the records. The first ended "18 passed, 1
failed" after 56 minutes: its skew schedule check found three arrivals of
eco-r1 0.1 ps off the committed table of route-r14, which commit 017688b
replaced by eco-r1's. The second ended "19 passed, 0 failed" in 59 minutes,
of which the flow took 55. The base's rebuild took 40 min 37 s on its own at
eight threads, so it adds about 40 minutes to CI. Later commits change only
documents.

## What is closed and what is open

Closed: release 1.2, signed off by the whole sign-off run of eco-r1
(SIGNOFF PASS, empty pending list), on the base of release 1.1, which stays
signed off with its own record. For release 1.2:

- The specification, interface description and design review table give the
  rules of release 1.2 with the release beside them, and the reference model
  follows them (model/).
- The testbench changes from release 1.1 only in its provision run, and
  design.json's list of runs is unchanged. The run now expects the slots of
  disabled clients to be counted and one slot of each client ID 24 to 31 not
  to be, takes the counted slot of its reads around the acknowledge from a
  disabled client 23, and reads REVISION as 0x0102, twelve unlisted
  addresses around it and one address bit from it as 0, and REVISION and
  LANES again after a write to 0x1F1 (tb/README.rst, section "Changes in
  release 1.2"). On a copy with release 1.1's lane.sv and reg_engine.sv the
  run fails with 13 failures, the counter, REVISION and lane counter lines
  among them, and `make bench-r11-fails` shows it in CI.
- The base: route-r14 rebuilt from commit b8a633b by `make base`, DEF equal to
  the committed checksum, and the step stops with the reason in a clone
  without that commit (seen on a shallow clone) or on another DEF (`make
  eco-check`).
- The patch: the equivalence checker's rounds name the three registers whose
  next state differs, flow/eco_patch.py writes each over the old data net and
  register outputs on spare types alone, with 18 spares at most 26.4 um from
  their pins, and the fourth round finds the patched base equal to the new
  netlist register by register. The derivation stops, as it must, on a spare
  beyond a limit of 1 um (`make eco-check`).
- The ECO: rewired and routed on route-r14's routed database with 0 router
  violations, no cell of the base added, removed, moved, resized or turned,
  and the power grid unchanged (flow/eco_report.py, which fails, as it must,
  on a DEF with a moved spare). The rewired registers meet setup by 27.2 ps
  or more at SS and hold by 39.8 ps or more at FF in both modes (`make
  eco-paths`), and the whole design meets timing in both modes at SS, TT and
  FF in the flow's sessions.
- `make equiv` proves the final netlist of eco-r1 equal to the RTL of release
  1.2, with the gate copies folded as before (EQUIVALENT, 1 min 32 s).
- The hand-off views are rebuilt from eco-r1, with the integration notes'
  section "Release 1.2". The port models differ from route-r14's by at most
  0.62 ps in any table entry.

Open:

- The router moved one wire of a net outside the patch, `_104302_`, by 36 nm
  (an M2 piece and a VIA12 beside a spare of cluster reg_engine 4), although
  every net outside the patch was held dont_touch. Its pins are unchanged, so
  "every other wire kept" holds for 161,644 of 161,645 nets.
- The patch is written over register outputs and ports, not over the base's
  internal nets, so the REVISION decode is built anew from `cmd_addr` in 14
  spare cells where part of the existing decode might have served. Spares are
  chosen by distance, and timing was read after routing; it needed no other
  choice.
- No mutant of sign-off's draw falls in the new logic. Sixteen mutants of it
  made by hand (the constant 24, the comparison, the decode and the REVISION
  bits) were all caught by the provision run; that was run once and is not
  part of CI.
- In the simulator's four-state runs the workload, pool, pooldrop and sweep
  runs of the testbench fail on "control character outside the first position
  of a word", on release 1.1's RTL and bench as well, and its own Verilator
  front end fails the pool and pooldrop runs; all pass in Verilator as
  sign-off runs them. The cause was not found.
- CI now takes about 59 minutes, of which the rebuild of the base takes
  about 42, against an aim of 30.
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
- Sign-off's timing has read functional setup 2.9 to 5.2 ps below the flow's
  own one-corner reading since release 1.0, partly untraced, and the ECO
  rounds of route-r14 keep 8 ps in hand for it. On eco-r1 the flow reads
  +5.8 ps and sign-off +2.9 ps at the same slot input, 1.0 ps less than on
  route-r14; a metal-only ECO may not resize a cell to win it back.
- The equivalence checker gives no answer on the final netlist with the clock gate copies as
  they are; `make equiv` folds them into their gates first, so the copies'
  own enable wiring is taken from a trace rather than proved (tools/README.rst).
- The specification's coding rule that registers are declared packed is
  applied to the pool entry store, the only register written on several
  clocks; unpacked register arrays written from one clocked block, among them
  the synchronizer stages whose names the crossing checks use, stand.
- The capture cycle of scan is neither constrained nor simulated.
- Seven mutants survive on the RTL of commit 9afef0c, as on that of commit 37703bb (numbers 8, 10, 15, 91,
  97, 102 and 103 of this draw). They are those of release 1.0 with the
  reasons in tb/README.rst (8, 10, 15, 91, 99, 103 and 104 there), renumbered
  by the new draw. No mutant of this draw holds a clock gate open.
- The cell count is about twice the planned size (runs/first_synthesis.rst).

## Hand-off views

`make views` writes every view into `build/final/` from the final routed
database, for release 1.2 that of the ECO, and `make view-check` holds the LEF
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
| `make test` | the continuous-integration run: model checks, the pin table check, sign-off's lock, design, bench, coverage and mutant checks, the four-state resets run, the latency run, the provision run's failure on release 1.1's RTL, the base and the ECO through to GDS and the views, the early sign-off and floorplan check on the base's placement, scan shift, the skew schedule table, the view check, the drop-in check, SLVT share, equivalence, the ECO checks and the flow's layout, routing and timing checks on the routed layout. The checks run side by side, beside the flow or after it, and each writes its log to `build/logs/ci/` |
| `make final` | release 1.2: the base, the ECO and the routed database, DEF, netlist, SPEF, SDC, GDS, LEF and Liberty views in `build/final/` |
| `make base` | release 1.1, route-r14, rebuilt from commit b8a633b in `build/base/tree` and checked against flow/base_def.sha256 |
| `make eco` | the points that differ, the patch (which must be flow/eco_patch.txt) and the ECO's routed database in `build/eco/` |
| `make eco-check` | the failures of the base's DEF check on the ECO's DEF, of the patch derivation on a spare beyond a limit of 1 um, and of the ECO report on a moved spare |
| `make eco-paths` | slack at the rewired registers, each mode at each corner, on the base and on the ECO, in `build/eco/paths.txt` |
| `make bench-r11-fails` | the provision run on a copy of the RTL with release 1.1's lane.sv and reg_engine.sv, which must fail on the changed checks |
| `make views` | the hand-off views alone: database, DEF, netlist, GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, and the SDC of each mode |
| `make view-check` | the LEF against the DEF and each Liberty arc against the block's own timing at its corner, and the check's failure on a moved pin and on a changed arc |
| `make signoff` | the flow, the project's own checks and the whole `signoff` run, outside CI |
| `make place`, `make cts`, `make route` | the base's own flow up to that stage |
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
/var/cache. Every stage reruns only when the content of its inputs changes,
and the base's tree, fixed by its commit, is taken out once. A clean build
with the CI checks writes about 11 GB for the base and 4 GB for the ECO and
its checks, and `.ci/run` stops at once when fewer than 24 GB are free
(`CI_DISK_GB` sets the figure). The clone must hold the history back to
commit b8a633b.

The project needs the installed `signoff` command (sign-off), OpenROAD,
Yosys with ABC, the z3 solver, git, KLayout, Verilator, Python 3 with NumPy, and the ASAP7 platform of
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
| flow/ | layout stages, floorplan and pin scripts, settings, clock report, and the ECO's patch derivation, committed patch, apply stage and report; the implementation stages of release 1.1 run from its own tree, whose copies here are unchanged |
| tools/ | everything that names the implementation tools |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes and the generated skew schedule table |
| runs/ | the run table and run records |

# gfpt_demap

`gfpt_demap` is the 24-client GFP-T demapper partition of a 200G
storage-over-OTN muxponder, built for ASAP7 at 1.41 GHz. It takes the calendar
slots of the ODU demultiplexer, delineates each client's GFP frames,
descrambles and corrects its superblocks, transcodes 64B/65B to 8b/10b with the
client's running disparity, and hands each client's characters to its tile
clock through a two-clock egress buffer. The design is written in
SystemVerilog, implemented by Tcl stages under make, and judged by the
installed `signoff` command.

![floorplan of run route-r11](doc/layout_floorplan.png)

The picture shows the floorplan of run route-r11, drawn from its routed DEF by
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

**Release 1.0. The design is signed off.** The release is the routed layout
of run route-r11 with its hand-off views, and rests on the whole sign-off run
of route-r11, whose verdict line reads:

```
SIGNOFF PASS gfpt_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

The layout figures come from run route-r11, built by the flow of commit
b89ef26 from the RTL of commit d850f3f (the RTL is frozen); a CI run of commit
1f3f240 on a clean clone rebuilt its DEF bit for bit. The bench figures come
from commit 63e4c77 and the latency figure from commit 3a67503.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 709 ps at SS with OCV, hold at SS and FF, in func and shift | sign-off: func setup +4.3 ps at SS (slot_data[113]), +69.0 at TT, +98.8 at FF; func hold +24.2, +17.4, +9.9 ps; shift hold +6.7, +11.2, +6.9 ps. Flow, extracted, one corner a session: func setup +7.8 ps at SS; shift hold +7.5 ps at FF | route-r11, sign-off |
| size | about 85,000 placed instances | 157,404 synthesized cells; 177,428 standard cells and 34 macros routed | synth-l1r, route-r11 |
| lane count | 1 to 2, planned 2 | 1, set from the first synthesis | synth-l1 |
| throughput | 128 payload bits per lane cycle | 128.00 | bench test=workload |
| superblock latency | at most 13 core cycles | 13 (12 when the first group holds a character), measured at the egress macros' write ports over 2,714 superblocks | latency run, commit 3a67503 |
| macros | 44 at LANES = 2, 34 at LANES = 1 | 34 placed, 44 clock pins on core_clk | route-r11 |
| outline | at most 54,740 um2, about 1.3 to 1 at 62% | die 266.058 x 205.740 um (54,738.8 um2), core 261.738 x 201.420 um, 62.0% of the synthesized area; 66% after repair | synth-l1r, route-r11 |
| insertion delay | at most 380 ps | 298.0 ps at SS, 196.9 ps at FF | route-r11, clock report |
| core_clk skew | at most 60 ps | 14.4 ps at SS, 14.8 ps at FF | route-r11, clock report |
| skew schedule | plan at least 65 ps early at SS and within 100 ps, met within 15 ps | plan -72 ps at SS and -47 ps at FF; realized -64.3 to -77.6 ps at SS; 44 of 44 met, worst error 7.7 ps at SS and 7.5 ps at FF (doc/skew_schedule.rst) | route-r11, clock report |
| hold buffers | under 7% of cell area | 2.39% (7,363 cells, 604.2 um2) | route-r11, clock report |
| SLVT share | at most 32% of cells | 14.1% (25,058 of 177,428) | route-r11 |
| routing | M1 to M7 for signals, no router violation | 0 router violations, overflow 51 at global route | route-r11 |
| scan | every flop on a chain, 24 chains | 28,499 flops, 24 chains, every chain shifts a pattern without a lost bit | route-r11, scan shift |
| coverage | 90% of lines and branches | 99.2% of lines, 97.9% of branches | commit 63e4c77 |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | commit 63e4c77 |
| IR drop | 3% per rail | 2.54% on VDD, 2.35% on VSS (static, macro power estimated); total power 304.7 mW | route-r11, sign-off |
| views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS | all built by `make views`; the view check passes at SS, TT and FF | route-r11 |

The flow's slack figures come from the six one-corner reports
`build/final/timing_MODE_CORNER.rpt`, each mode at SS, TT and FF in a session of
its own. Flat timing across a hierarchy does not apply,
because the partition is one flat level.

## Sign-off

The whole sign-off run of route-r11 (`signoff run signoff/gfpt_demap.toml -j 4
--record`, 2 h 53 min, with an empty pending list) judged the layout in both
modes at SS, TT and FF and passed every check that applies (runs/signoff.rst).
Short excerpts:

```
PASS  electrical   13 of 13 items passed, 5626 s
PASS  slack        36 of 36 items passed, 5656 s
PASS  ir           2 of 2 items passed, 8329 s
PASS  drc          3 of 3 items passed, 9266 s
PASS  routing      5 of 5 items passed, 10353 s
figures: ... power_mw=304.73 period_ns=0.709 setup_slack_ns=0.004272 hold_slack_ns=0.006673 ...
SIGNOFF PASS gfpt_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

The run before it, of route-r10, failed slack (functional setup -5.3 ps on 8
slot inputs, shift hold -1.8 ps at one scan input) and electrical (slew 0.385
ns against 0.32 ns at the clock mux selects), beyond the flow's own figures.
Sign-off's extraction read the slot inputs about 3.8 ps slower than the
flow's, and the flow's timing never gave the select net a slew, because both
modes hold it constant. Route-r11 adds an ECO of one mode at one corner a
session on the routed database: it reads slew with the mode ports free and
sizes the select inverter from INVx2 to INVx3, repairs functional setup at SS
with 8 ps in hand, and repairs hold at the ends under 5 ps in each mode and
corner. The run record "Closure" (runs/closure.rst) gives the causes and fixes
of every class of miss from route-r6 to route-r11.

A CI run of commit 1f3f240 on a clean clone with an empty HOME passed, "16
passed, 0 failed", in 61 minutes with the whole sign-off run beside it, and
rebuilt the DEF of route-r11 bit for bit.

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

Closed: the specification, interface, design review table, integration notes
and the skew schedule table of route-r11 (doc/), the reference model and its
table checks (model/), the full RTL at LANES = 1, frozen, the self-checking
testbench (all ten runs pass in sign-off's bench check, coverage and mutants
meet their bars, and the resets run passes in four states with no unknown
control output), the latency simulation, the constraints for the functional
and scan shift modes, and the flow through synthesis, floorplan, scan,
placement, clock tree with the skew schedule, the shift-mode balance, repair
at both corners, routing, an ECO in each mode on extracted wires, an ECO of
one mode at one corner a session, fill, GDS and the hand-off views. Sign-off
passes whole on route-r11, and signoff/pending is empty. The project's own
checks pass on route-r11: scan shift, clock report (schedule, insertion,
skew, hold share), the committed skew schedule table against the layout, the
view check, SLVT share, floorplan check, equivalence of the final netlist
with the RTL, the pin table, the flow's timing and routing checks and the
latency run. Each is shown failing on a bad input. The run record
runs/closure.rst gives each class of miss from route-r6 to route-r11 with its
cause and fix.

Open, none of them a sign-off item:

- One skew-schedule endpoint, the write clock of context macro 2, runs 64.3 ps
  early at SS, 0.7 ps short of the architecture's 65 ps aim, while it meets
  its plan of -72 ps within 7.7 ps.
- Sign-off's timing reads functional setup 3.5 ps (SS) to 5.2 ps (TT) below
  the flow's own one-corner reading; about 3.8 ps of the gap seen on route-r10
  comes from the extraction, and the rest was not traced. The ECO keeps 8 ps
  in hand for it, and sign-off's setup margin is +4.3 ps.
- The capture cycle of scan is neither constrained nor simulated.
- The simulator's own Verilator front end fails the pool and pooldrop runs of
  the testbench, which pass under Verilator as sign-off runs it; the cause was
  not found. Eight mutants survive, each with its reason in tb/README.rst.
- The cell count is about twice the planned size (runs/first_synthesis.rst).
- CI took 61 minutes beside a sign-off run, 54 of them for the flow to the
  views, against an aim of 30.

## Use

| Command | What it does |
|---|---|
| `make test` | the continuous-integration run: model checks, the pin table check, sign-off's lock, design, bench, coverage and mutant checks, the four-state resets run, the latency run, the flow through routing to GDS and the views, the early sign-off, the floorplan check, scan shift, the skew schedule table, the view check, SLVT share, equivalence and the flow's layout, routing and timing checks on the routed layout. The checks run side by side, beside the flow or after it, and each writes its log to `build/logs/ci/` |
| `make final` | the whole flow to the routed database, DEF, netlist, SPEF, SDC, GDS, LEF and Liberty views in `build/final/` |
| `make views` | the hand-off views alone: database, DEF, netlist, GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, and the SDC of each mode |
| `make view-check` | the LEF against the DEF and each Liberty arc against the block's own timing at its corner, and the check's failure on a moved pin and on a changed arc |
| `make signoff` | the flow, the project's own checks and the whole `signoff` run, outside CI |
| `make place`, `make cts`, `make route` | the flow up to that stage |
| `make function` | sign-off's lock, design, bench, coverage and mutant checks |
| `make four-state` | the resets run in the four-state simulator |
| `make latency` | the superblock latency at the egress macros' write ports, and its failure on a copy of the RTL with one more write stage |
| `make scan-shift` | the scan shift simulation of the routed netlist (`NETLIST=FILE` for another), and its failure on a copy with broken chains |
| `make clock-report` | skew schedule, hold share, insertion delay, skew and clock slew of a layout (`DATABASE=FILE`), and the skew schedule table (`SKEW_SCHEDULE=FILE`) |
| `make skew-schedule` | the clock report, then a comparison of doc/skew_schedule.rst with the table that it wrote, which fails on a difference |
| `make pin-table` | a comparison of the pin table in doc/integration.rst with flow/pin_order.txt, which fails on a difference |
| `make equiv`, `make equiv-broken` | equivalence of the last netlist with the RTL, and of a broken copy, which must fail |
| `make versions` | the versions of the implementation tools |

Build results go to `build/`, which is best made a link to a folder under
/var/cache. Every stage reruns only when the content of its inputs changes.

The project needs the installed `signoff` command (sign-off), OpenROAD,
Yosys, KLayout, Verilator, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each runs are described in
tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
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

# gfpt_demap

`gfpt_demap` is the 24-client GFP-T demapper partition of a 200G
storage-over-OTN muxponder, built for ASAP7 at 1.41 GHz. It takes the calendar
slots of the ODU demultiplexer, delineates each client's GFP frames,
descrambles and corrects its superblocks, transcodes 64B/65B to 8b/10b with the
client's running disparity, and hands each client's characters to its tile
clock through a two-clock egress buffer. The pool entries' superblock store
and the counters have gated clocks, and the layout carries spare gates for
metal-only fixes. The design is written in
SystemVerilog, implemented by Tcl stages under make, and judged by the
installed `signoff` command.

![floorplan of run route-r13](doc/layout_floorplan.png)

The picture shows the floorplan of run route-r13, drawn from its routed DEF by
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

**Release 1.1 is not signed off.** Release 1.1 is the routed layout of run
route-r13 with its hand-off views. It takes release 1.0's place in the chip
without a change at the chip's level: the die, the pins and their order are
those of release 1.0, which `make drop-in-check` holds to a committed pin
table. It gates the clocks of the pool entries' superblock store and of the
counters with 257 integrated clock gates and carries 1,584 spare gates in 132
clusters. It rests on the whole sign-off run of route-r13, whose verdict line
reads:

```
SIGNOFF FAIL gfpt_demap (not signed off): 26 passed; failed: rtl; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

Sign-off's rtl check stopped with an error while it read the RTL, before it compared anything, and the power goal stands open (see "What is closed and what is open"). The equivalence check of the final netlist with the RTL (`make equiv`) passed on route-r13 and stands in until that check runs. The layout figures come from run route-r13, built by the
flow of commit c8018be from the RTL of commit a08d4fd; a CI run of commit
52b606a on a clean clone rebuilt its DEF bit for bit. The bench, coverage and
mutant figures come from sign-off's function checks on commit a08d4fd.

Release 1.0 stays as built: run route-r11, signed off with SIGNOFF PASS, from
the flow of commit b89ef26. To rebuild it, check out commit 4f6df6a in a clean
clone and run `make final`, which took 54 minutes at eight threads in the CI
run of commit 1f3f240 (whose flow 4f6df6a keeps) and rebuilt route-r11's DEF
bit for bit.

## Targets and results

Release 1.0 is run route-r11 and release 1.1 run route-r13. Sign-off figures
come from each release's whole sign-off run, flow figures from the six
one-corner timing sessions `build/final/timing_MODE_CORNER.rpt` of the final
stage.

| Target | Specification | Release 1.0 (route-r11) | Release 1.1 (route-r13) |
|---|---|---|---|
| core clock | 709 ps at SS with OCV, hold at SS and FF, in func and shift | sign-off: func setup +4.3 ps at SS, +69.0 at TT, +98.8 at FF; func hold +24.2, +17.4, +9.9 ps; shift hold +6.7, +11.2, +6.9 ps | sign-off: func setup +4.4 ps at SS (slot input in_data[92]), +70.6 at TT, +102.2 at FF; func hold +30.5, +17.2, +9.6 ps; shift hold +17.6, +12.3, +5.6 ps; gate enables +67.4 ps setup at SS, +59.8 ps hold at FF. Flow: func setup +8.4 ps at SS, +73.1 at TT, +106.9 at FF; func hold +31.0, +17.4, +10.1 ps; shift hold +17.1, +13.6, +5.2 ps |
| clock gate enables | setup and hold met in both modes at SS, TT and FF | no gates | flow: setup +54.2 ps at SS, hold +61.3 ps at FF, 257 gates, each mode and corner met |
| standard-cell power | at most 63 mW on sign-off's workload (release 1.1) | 90.3 mW (52.0 sequential, 21.4 clock, 16.8 combinational) | 66.1 mW (33.5 sequential, 15.5 clock, 17.1 combinational), 26.8% below release 1.0, 3.1 mW over the goal (pending) |
| size | about 85,000 placed instances | 157,404 synthesized cells; 177,428 standard cells and 34 macros routed | 134,518 synthesized cells; 162,552 standard cells (257 clock gates, 1,716 spare gates and ties) and 34 macros routed |
| lane count | 1 to 2, planned 2 | 1, set from the first synthesis | 1 |
| throughput | 128 payload bits per lane cycle | 128.00 | 128.00 (bench test=workload, sign-off's bench check on commit a08d4fd) |
| superblock latency | at most 13 core cycles | 13 (12 when the first group holds a character) over 2,714 superblocks, commit 3a67503 | 13 (12 when the first group holds a character), latency run on the gated RTL |
| macros | 44 at LANES = 2, 34 at LANES = 1 | 34 placed, 44 clock pins on core_clk | the same |
| outline | at most 54,740 um2, about 1.3 to 1 at 62% | die 266.058 x 205.740 um (54,738.8 um2), core 261.738 x 201.420 um, 62.0% of the synthesized area | the same die, core and pins (drop-in check); 58.5% of the synthesized area |
| insertion delay | at most 380 ps | 298.0 ps at SS, 196.9 ps at FF | 309.5 ps at SS, 200.8 ps at FF, registers behind the gates included |
| core_clk skew | at most 60 ps | 14.4 ps at SS, 14.8 ps at FF | 39.9 ps at SS, 28.0 ps at FF |
| skew schedule | plan at least 65 ps early at SS and within 100 ps, met within 15 ps | 44 of 44 met, -64.3 to -77.6 ps at SS, worst error 7.7 ps at SS and 7.5 ps at FF | 44 of 44 met, -72.7 to -79.8 ps at SS, worst error 7.8 ps at SS and 3.2 ps at FF (doc/skew_schedule.rst) |
| hold buffers | under 7% of cell area | 2.39% (7,363 cells, 604.2 um2) | 3.92% (11,731 cells, 955.9 um2) |
| port registers | within 30 ps of the mean at every corner | met | 258 registers, the farthest 17.8 ps from the mean at SS |
| SLVT share | at most 32% of cells | 14.1% (25,058 of 177,428) | 17.9% (29,137 of 162,552) |
| routing | M1 to M7 for signals, no router violation | 0 router violations, overflow 51 at global route | 0 router violations, overflow 351 at global route |
| scan | every flop on a chain, 24 chains | 28,499 flops, 24 chains, every chain shifts without a lost bit | the same, through the 257 clock gates; 15 chains fail with one gate's test enable tied low |
| spare cells | about 1% of the standard cells (release 1.1) | none | 1,584 gates and 132 ties in 132 clusters over the lane, pool, egress and register engine |
| coverage | 90% of lines and branches | 99.2% of lines, 97.9% of branches | 99.2% of lines, 97.9% of branches |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 |
| IR drop | 3% per rail | 2.54% on VDD, 2.35% on VSS; total power 304.7 mW | 2.53% on VDD, 2.34% on VSS; total power 280.5 mW |
| views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS | all built; view check passes | all built; view check passes at SS, TT and FF; the LEF matches release 1.0's pin table |

The bench, coverage and mutant figures of release 1.1 come from sign-off's
function checks on commit a08d4fd, with the locked testbench of release 1.0.
The flow's figures of release 1.1 come from commit c8018be.

## Sign-off

The whole sign-off run of route-r13 (`signoff run signoff/gfpt_demap.toml -j 4
--record`, 3 h 2 min, with the power goal on the pending list) judged the
layout in both modes at SS, TT and FF and ended SIGNOFF FAIL on its rtl check (runs/signoff.rst, section
"Route-r13"). Short excerpts:

```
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
```

Sign-off's timing of route-r13: functional setup +4.4 ps at SS (slot input
`in_data[92]`), +70.6 ps at TT, +102.2 ps at FF; functional hold +30.5,
+17.2, +9.6 ps; shift hold +17.6, +12.3, +5.6 ps; the gating checks at all 257
gate enables +67.4 ps setup at SS and +59.8 ps hold at FF, in both modes.

Route-r12, the first gated layout, routed clean and met timing, but its hold
buffers took 7.46% of the cell area, 15,818 of them at the scan inputs of the
pool entries, whose neighbours on the chains sat behind other gates.
Route-r13 stitches each gate's flops one after another within each band of a
chain and keeps 3.92% (run record "Clock gates and spare cells",
runs/clock_gates.rst). The power of both is given in runs/power.rst.

A CI run of commit 52b606a on a clean clone with an empty HOME passed, "17
passed, 0 failed", in 52 minutes with the whole sign-off run beside it, and
rebuilt the DEF of route-r13 bit for bit.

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
and the skew schedule table of route-r13 (doc/), the reference model and its
table checks (model/), the full RTL at LANES = 1 with its clock gates, the
locked testbench of release 1.0 (all ten runs pass in sign-off's bench check
on the gated RTL, coverage and mutants meet their bars, and the resets run
passes in four states), the latency simulation, the constraints for the
functional and scan shift modes, and the flow through synthesis, floorplan on
release 1.0's outline, scan, placement with spare cells, clock tree through
the gates with the skew schedule, the shift-mode balance, repair at both
corners, routing, the ECOs, fill, GDS and the hand-off views. The project's
own checks pass on route-r13 and each is shown failing on a bad input: scan
shift through the gates (and its failure with one gate's test enable tied
low), clock report (schedule, insertion, skew, hold share), the committed
skew schedule table, the view check, the drop-in check against release 1.0's
pins, SLVT share, floorplan check, equivalence of the final netlist with the
RTL, the pin table, the flow's timing check with the clock gates' enable
slack, the routing check and the latency run. Every skew-schedule endpoint of
route-r13 now runs at least 72.7 ps early at SS, past the architecture's 65 ps
aim.

Open:

- Sign-off's rtl check did not run on route-r13: reading the RTL, which now
  instantiates the kit's clock gate cell, it stopped with "$mem_v2 in no
  Liberty file and no [[macro]]" from its first reader and a syntax error at
  rtl/decode_65b.sv line 26 from its second. It passed on release 1.0's RTL.
  The cause was not traced in this session, so the item is neither signed off
  nor listed as a tool fault. eqcheck proved the final netlist of route-r13
  equal to the RTL (`make equiv`, also in CI) and stands in meanwhile.
- Standard-cell power: 66.1 mW (33.5 sequential, 15.5 clock, 17.1 combinational), 26.8% below release 1.0, 3.1 mW over the goal (pending)_OPEN against the 63 mW goal, which stands in
  signoff/pending. The gated superblock store and counters saved 24.5 mW on
  route-r12, 4.1 mW short of the power record's estimate, because a gated
  flop still draws power on every toggle of its data input (2.6 mW in the pool
  entries) and the tree above the gates still runs. Another 4.7 mW lies in
  about 250 small load enables of the pool channels, packers, lane context,
  register engine and write pointers, which sum to 61.1 mW if gated, and the
  largest part left, the lane pipeline (12.6 mW sequential, 3.3 mW of clock
  leaves), loads in nearly every cycle and has no enable.
- The shift-mode balance of route-r13 ends with the tile and register domains
  20 ps before to 90 ps after the mean scan clock arrival at SS, because
  ``scan_clk`` reaches the five clock muxes over one unbuffered net from its
  pin, whose delay moved as the balance added buffers. Hold repair in the
  shift mode covers it, which puts 200 ps more on the management and reset
  inputs' arcs than in release 1.0 (integration notes, section "Changes from
  release 1.0").
- Global routing of route-r13 ends with an overflow of 351, against 51 for
  release 1.0. Detailed routing and the ECO rounds leave no violation.
- Sign-off's timing has read functional setup 3.5 to 5.2 ps below the flow's
  own one-corner reading since release 1.0, partly untraced, and the ECO keeps
  8 ps in hand for it.
- The capture cycle of scan is neither constrained nor simulated.
- The simulator's own Verilator front end fails the pool and pooldrop runs of
  the testbench, which pass under Verilator as sign-off runs it; the cause was
  not found.
- Eight mutants survive on the gated RTL. Seven are those of release 1.0 with
  the reasons in tb/README.rst (numbers 8, 10, 15, 91, 99, 104 and 105 of
  this draw, 8, 10, 15, 91, 99, 103 and 104 there). Release 1.0's survivor 24,
  the core reset net named after channel 0's ``rst`` cut, is drawn as number
  25 here, that net held at 0, and the sweep run catches it. The new one, 21,
  holds the clock gate of block 5 of pool entry 19 open, so that block reloads
  from every superblock that arrives. Entry 19 is written only while entries
  0 to 18 are all held, since every superblock takes the lowest free entry,
  and an output changes only if another superblock arrives before entry 19
  drains, so the pool must stay nearly full without a drop. The locked
  testbench does not reach that, and its README cannot take the mutant, so it
  is listed here. Sign-off's proof that a survivor changes no output did not
  run, because its prover found no model for the macros' memories.
- The cell count is about twice the planned size (runs/first_synthesis.rst).
- CI took 52 minutes beside a sign-off run, against an aim of 30.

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

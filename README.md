# gfpt_demap

`gfpt_demap` is the 24-client GFP-T demapper partition of a 200G
storage-over-OTN muxponder, built for ASAP7 at 1.41 GHz. It takes the calendar
slots of the ODU demultiplexer, delineates each client's GFP frames,
descrambles and corrects its superblocks, transcodes 64B/65B to 8b/10b with the
client's running disparity, and hands each client's characters to its tile
clock through a two-clock egress buffer. The design is written in
SystemVerilog, implemented by Tcl stages under make, and judged by the
installed `signoff` command.

![placed layout](doc/layout_place.png)

The picture shows the placed layout of run place-l1r (power grid left out): the
ten context macros west of the lane logic, the 24 egress macros in the eastern
third, slot pins on the west edge and tile outputs on the east edge.

**The design is not signed off.** It is placed, not yet routed. The figures
below come from commit d850f3f (RTL) with the flow of commit 64363cd, and the
bench figures from commit 910711a.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 709 ps at SS with OCV | WNS -5.5 ps, TNS -12.6 ps after detailed placement, before any repair | place-l1r |
| size | about 85,000 placed instances | 157,404 synthesized cells, 167,115 placed instances | synth-l1r, place-l1r |
| lane count | 1 to 2, planned 2 | 1, set from the first synthesis | synth-l1 |
| throughput | 128 payload bits per lane cycle | 128.00 | bench test=workload |
| superblock latency | at most 13 core cycles | 12 (13 with a first group of pads), counted from the RTL and not measured; the bench's port figure is a loose upper bound | specification, Latency |
| macros | 44 at LANES = 2, 34 at LANES = 1 | 34 placed | place-l1 |
| outline | about 1.3 to 1 at 62% | 261.7 x 201.4 um at 62.0% (not yet frozen) | place-l1r |
| insertion delay, skew, skew schedule | 380 ps, 60 ps, offsets within 15 ps | not measured (no clock tree yet) | |
| SLVT share | at most 32% of cells | 17.6% of synthesized cells | synth-l1r |
| hold buffers | under 7% of cell area | not measured (no hold repair yet) | |
| IR drop | 3% per rail | not measured | |
| routing | M1 to M7 for signals | not routed | |

## What is closed and what is open

Closed: the specification, interface and design review table (doc/), the
reference model and its table checks (model/), the full RTL at LANES = 1, the
self-checking testbench (all nine runs pass in sign-off's bench check, and the
resets run passes in four states with no unknown control output), the
constraints for the functional and scan shift modes, and the flow through
detailed placement with scan flops stitched by placement (24 chains). Placed
WNS at SS is within 6 ps of the period. The early sign-off run passes on the
placed layout, and the floorplan check passes.

Open, each with its reason in signoff/pending: mutants (17 of 30 and 11 of 20
caught, against 26 and 14), the latency figure that the bench cannot see, and
everything after placement: clock tree and skew schedule, hold repair,
routing, GDS and the whole sign-off run. The cell count is well above the
planned size (runs/first_synthesis.rst), and a whole sign-off run at this size
may not fit the machine. Coverage and the RTL freeze come later.

## Use

| Command | What it does |
|---|---|
| `make test` | the continuous-integration run: model checks, sign-off's lock, design, bench and mutant checks, the four-state resets run, the flow through placement, the early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan flops, placement and scan stitch |
| `make synth` | synthesis alone |
| `make function` | sign-off's lock, design, bench and mutant checks |
| `make four-state` | the resets run in the four-state simulator |
| `make versions` | the versions of the implementation tools |

Build results go to `build/`, which is best made a link to a folder under
/var/cache. Every stage reruns only when the content of its inputs changes.

The project needs the installed `signoff` command (sign-off), OpenROAD and
Yosys, Verilator, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each runs are described in
tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| macros/ | behavioural models of the two macros, with the LEF pins |
| tb/ | the self-checking top-level testbench |
| model/ | the reference model and its checks |
| tests/cases/ | directed cases written by tests/cases/gen_cases.py |
| constraints/ | SDC for the func and shift modes |
| flow/ | layout stages, floorplan and pin scripts, settings |
| tools/ | everything that names the implementation tools |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface and design review |
| runs/ | the run table and run records |

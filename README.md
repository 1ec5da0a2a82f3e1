# gfpt_demap

`gfpt_demap` is the 24-client GFP-T demapper partition of a 200G
storage-over-OTN muxponder, built for ASAP7 at 1.41 GHz. It takes the calendar
slots of the ODU demultiplexer, delineates each client's GFP frames,
descrambles and corrects its superblocks, transcodes 64B/65B to 8b/10b with the
client's running disparity, and hands each client's characters to its tile
clock through a two-clock egress buffer. The design is written in
SystemVerilog, implemented by Tcl stages under make, and judged by the
installed `signoff` command.

![routed layout](doc/layout_route.png)

The picture shows the routed layout of run route-r6 (power grid wires left
out): the ten context macros west of the lane logic, the 24 egress macros in
the eastern third, slot pins on the west edge and tile outputs on the east
edge.

**The design is not signed off.** It is routed at full size, and one whole
sign-off run of a routed layout (route-r5) has been made (see below). The RTL
is frozen. The layout figures come from run route-r6, built by the flow of
commit fc692ac (the flow of the current commit is the same) from the RTL of
commit d850f3f; a CI run on a clean clone of fc692ac reproduced them exactly. The bench figures come from
commit 32bd81a.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 709 ps at SS with OCV, hold at SS and FF | setup +3.1 ps, hold +3.2 ps on extracted wires in the flow; sign-off's figures are under "Sign-off" | route-r6 |
| size | about 85,000 placed instances | 157,404 synthesized cells; 177,412 standard cells and 34 macros routed | synth-l1r, route-r6 |
| lane count | 1 to 2, planned 2 | 1, set from the first synthesis | synth-l1 |
| throughput | 128 payload bits per lane cycle | 128.00 | bench test=workload |
| superblock latency | at most 13 core cycles | 12 (13 with a first group of pads), counted from the RTL and not measured; the bench's port figure is a loose upper bound | specification, Latency |
| macros | 44 at LANES = 2, 34 at LANES = 1 | 34 placed, 44 clock pins on core_clk | route-r6 |
| outline | about 1.3 to 1 at 62% | core 261.738 x 201.420 um, die 266.058 x 205.740 um, 62.0% of the synthesized area; 66% after repair | synth-l1r, route-r6 |
| insertion delay | at most 380 ps | 348.2 ps at SS, 232.3 ps at FF | route-r6, clock report |
| core_clk skew | at most 60 ps | 15.5 ps at SS, 14.2 ps at FF | route-r6, clock report |
| skew schedule | at least 65 ps early at SS, planned offsets within 100 ps, met within 15 ps | plan -72 ps at SS and -47 ps at FF; realized -73.5 to -84.5 ps at SS; 44 of 44 met, worst error 12.5 ps at SS | route-r6, clock report |
| hold buffers | under 7% of cell area | 2.24% (7,125 cells, 569 um2) | route-r6, clock report |
| SLVT share | at most 32% of cells | 18.7% | route-r6 |
| routing | M1 to M7 for signals, no router violation | 0 router violations | route-r6 |
| scan | every flop on a chain, 24 chains | 28,499 flops, 24 chains, every chain shifts a pattern without a lost bit | route-r6, scan shift |
| coverage | 90% of lines and branches | 99.2% of lines, 97.9% of branches | commit 32bd81a |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 14 of 20 | commit 32bd81a |
| IR drop | 3% per rail | 2.53% | route-r5, sign-off |

## Sign-off

The whole sign-off run of route-r5 finished in both modes (runs/signoff.rst).
The functional mode met setup (+4.5 ps at SS) and hold (+9.5 ps at FF), IR
drop was 2.53% and power 305.8 mW. Its misses were hold in the shift mode,
81 routing violations and 3 LVS shorts at the egress macro pins, 26 input
ports without a buffer, and the latency goal that the bench cannot see.

Run route-r6 (runs/route_r6_r7.rst) answers the routing, LVS and port
buffer misses. On route-r6, sign-off's routing and LVS checks pass (`--only
routing,lvs`), so their pending rows were taken out. Sign-off's slack and
electrical checks have not judged route-r6, and no whole run of it was made,
so those rows stay pending. A timing session of the flow's extracted wires in
the shift mode shows that the shift-mode clock balance of route-r6 is wrong:
the register domain arrives about 325 ps late, and the management inputs and
the register reset miss hold by up to 309 ps at SS. A corrected balance (run
route-r7) was tried and not kept, because it missed the skew schedule on two
macro clock pins.

## What is closed and what is open

Closed: the specification, interface and design review table (doc/), the
reference model and its table checks (model/), the full RTL at LANES = 1, now
frozen, the self-checking testbench (all ten runs pass in sign-off's bench
check, coverage and mutants meet their bars, and the resets run passes in four
states with no unknown control output), the constraints for the functional and
scan shift modes, and the flow through synthesis, floorplan, scan, placement,
clock tree with the skew schedule, repair at both corners, routing, an ECO on extracted wires, fill, GDS, LEF and Liberty views.
The project's own checks pass on the routed layout: scan shift, clock report
(schedule, insertion, skew, hold share), SLVT share, floorplan check and
equivalence of the final netlist with the RTL. Each is shown failing on a bad
input. The router leaves no violation.

Open, each with its reason in signoff/pending: sign-off's slack and electrical
checks on the current layout, the shift-mode clock balance above, and the
latency figure that the bench cannot see. The skew schedule is met, but the routed offsets sit about 6 ps beyond
the plan of -72 ps at SS, so the worst error is 12.5 ps of the 15 ps allowed.
The cell count is about twice
the planned size (runs/first_synthesis.rst).

## Use

| Command | What it does |
|---|---|
| `make test` | the continuous-integration run: model checks, sign-off's lock, design, bench, coverage and mutant checks, the four-state resets run, the flow through routing to GDS, the early sign-off, the floorplan check, scan shift, clock report, SLVT share, equivalence and sign-off's layout and timing checks on the routed layout |
| `make final` | the whole flow to the routed database, DEF, netlist, SPEF, SDC, GDS, LEF and Liberty views in `build/final/` |
| `make signoff` | the flow, the project's own checks and the whole `signoff` run, outside CI |
| `make place`, `make cts`, `make route` | the flow up to that stage |
| `make function` | sign-off's lock, design, bench, coverage and mutant checks |
| `make four-state` | the resets run in the four-state simulator |
| `make scan-shift` | the scan shift simulation of the routed netlist (`NETLIST=FILE` for another), and its failure on a copy with broken chains |
| `make clock-report` | skew schedule, hold share, insertion delay, skew and clock slew of a layout (`DATABASE=FILE`) |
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
| doc/ | specification, interface and design review |
| runs/ | the run table and run records |

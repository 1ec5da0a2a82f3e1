Power of release 1.0
====================

Release 1.0 is the layout of run route-r11 (177,428 standard cells, 34
macros, 28,499 flops, core_clk at 709 ps). Its power comes from the whole
sign-off run of that layout, build/signoff/whole_r11 (verdict SIGNOFF PASS).
Sign-off simulated the testbench's workload (test=workload, seed=1) on the
routed netlist for 26,465 core_clk cycles (18,764 ns) in functional mode, and
computed the power at TT with the extracted parasitics:

::

    power: total      304.7 mW on the run test=workload,seed=1, mode func, corner TT
    power: annotated  100 % (at least 95), of 752647 pins
    note: activity comes from a run without cell delays, so glitch power is left out
    note: the power of fakeregfile_128x64, fakeregfile_64x64 is only what Liberty
          and power.macro_mw state, if anything, so power and IR drop are estimates

The totals are report.json's figures. Every other figure here was generated
by ``runs/power_sums.py`` from four files of that run and the release:
power/instances.tsv (the power of each instance), power/clocks.log (the group
that sign-off gave each instance), activity/activity.tcl (toggle rate and
static probability of each pin) and the routed netlist of release 1.0
(gfpt_demap.v, for the connectivity):

::

    python3 runs/power_sums.py --run build/signoff/whole_r11 \
        --netlist RELEASE_1_0/gfpt_demap.v --registers

where RELEASE_1_0 is the final folder of release 1.0, rebuilt from its commit.

Its group sums agree with report.json to 0.01 mW.

Power by group
--------------

Leakage is part of each group, so it is given as a column and is not added
again.

=====================  =======  ========  =========  =======  ========  ===========
Group                  Cells    Internal  Switching  Leakage  Total     report.json
=====================  =======  ========  =========  =======  ========  ===========
sequential             28,499   49.40     2.57       0.07     52.04     52.0
clock                  768      7.15      14.22      0.03     21.40     21.4
combinational          148,161  5.12      11.28      0.42     16.82     16.8
standard cells         177,428  61.67     28.07      0.52     90.27
macros, Liberty        34       180.41    0.28       4.38     185.07
macros, estimates      34                                     29.40
all                    177,462  242.08    28.35      4.91     304.73    304.7
=====================  =======  ========  =========  =======  ========  ===========

Figures in mW. The standard cells take 90.3 mW, of which the flops take
58%. Macro power is 214.5 mW in report.json, the Liberty part and the
estimates together.

Power by unit
-------------

Units are those of the floorplan picture. Instances are assigned by name,
and each synthesized gate takes the unit that most of its neighbours have.
The floorplan picture's script, run on the DEF of release 1.0, counts exactly
the same cells in each unit as power_sums.py does.

==========================  =======  ==========  =====  =============  =====  =================
Unit                        Cells    Sequential  Clock  Combinational  Total  Macros (Liberty)
==========================  =======  ==========  =====  =============  =====  =================
lane                        47,944   17.13       0.00   8.50           25.63  77.38
pool                        56,548   21.95       0.00   1.44           23.39
egress                      40,580   8.86        0.00   0.91           9.77   107.69
register engine             13,177   4.09        0.00   0.07           4.15
clock tree and resets       827      0.01        21.40  0.01           21.42
other                       18,352   0.01        0.00   5.89           5.90
==========================  =======  ==========  =====  =============  =====  =================

Figures in mW. Other holds the management port (169 cells, 0.01 mW) and the
repair, hold and port buffers (18,183 cells). The pool's 21.95 mW of
sequential power is the largest single part of the standard cells, and 17.7
mW of it is the superblock storage of the 20 pool entries.

Load share of the registers
---------------------------

Synthesis gave 13,880 of the 28,499 flops a load enable (``$_DFFE_`` in the
name), built as a gate in front of D that holds the flop through a term
carrying its own output. The other input of that term is the hold condition.
Its static probability in activity.tcl, read at the pin of that gate, gives
the share of cycles in which the flop loads. This was traced for 13,045 of the
13,880. A share below the flop's own toggle rate is rejected, because a flop
cannot change in a cycle in which it does not load. For flops without an
enable, only the toggle rate of QN is known (transitions per cycle of the
flop's own clock), and it is a lower bound on the load share.

=========================  ======  ======  ======  ======  =======  ==========  ======
Registers                  Flops   With    Traced  Load    Toggles  Sequential  Clock
                                   enable          share                        leaf
=========================  ======  ======  ======  ======  =======  ==========  ======
pool entry blocks          10,240  10,240  10,239  0.010   0.004    17.75       6.61
pool entry flags           160     160     160     0.010   0.004    0.27        0.11
pool entry client (1)      120     120     120     0.010   0.004    0.21        0.08
pool entry current, rest   320     320     181     0.127   0.019    0.59        0.21
pool channels              852     570     489     0.224   0.064    1.67        0.57
pool order and drops       826     1       0       n/a     0.005    1.47        0.53
counters                   1,552   0       0       n/a     0.000    2.77        1.01
packers                    1,848   744     624     0.140   0.016    3.30        1.24
encoders                   1,752   24      13      0.136   0.017    3.04        1.22
egress read sides          1,464   0       0       n/a     0.124    0.44        0.18
egress write sides         552     192     181     0.136   0.017    0.88        0.35
lane context               1,972   1,128   692     0.179   0.167    4.35        1.28
lane pipeline              4,969   24      24      0.041   0.232    12.78       3.23
register engine            724     311     298     0.004   0.010    1.31        0.47
management port            47      46      24      0.098   0.018    0.01        0.01
synchronizers              1,101   0       0       n/a     0.027    1.22        0.51
=========================  ======  ======  ======  ======  =======  ==========  ======

(1) client and uncorrectable. Load share is the mean over the traced flops,
toggles the mean over all flops of the kind. Power in mW. Clock leaf is the
power of the clock buffers that drive the flops' clock pins, shared equally
among the pins of each buffer. It totals 17.6 mW of the clock group's 21.4 mW,
and the rest is the upper tree and the macro branch.

A pool entry loads a superblock in 1.0% of the cycles. The counters, the
synchronizers, the egress read sides and the lane pipeline (but for its 24
in_sync flops) have no load enable. The counters rewrite their count in every cycle (reset, saturation or
the sum), so synthesis infers nothing to gate there, although they change in
fewer than one cycle in a thousand. In the lane context, 101 traced flops of
bank_stored load in every cycle and are worth nothing to gate.

Clock gates for release 1.1
---------------------------

A gated flop's sequential power is taken to fall to its load share, and so is
the power of the leaf buffers below its gate, since the tree builder then
places those buffers under the gate. Only traced flops are counted.

=========================================  ======  ======  ======  ======
Enable                                     Flops   Traced  Load    Saving
                                                           share
=========================================  ======  ======  ======  ======
pool entry load (blocks, flags, client)    10,520  10,519  0.010   24.76
pool entry load or advance                 320     181     0.127   0.39
pool channel enables                       570     489     0.224   0.98
packer enables (carry, fill, superblock)   744     624     0.140   1.30
egress write pointer                       192     181     0.136   0.38
lane context (tail, fresh, banks)          1,128   692     0.179   1.32
register engine configuration              311     298     0.004   0.72
total                                      13,785  12,984          29.84
=========================================  ======  ======  ======  ======

Saving in mW. A gate costs about 2 fJ a cycle, or 3 uW at core_clk (ICGx2 at
10 to 20 ps of slew in the typical Liberty).

The pool entry load alone is worth 24.8 mW, and every other enable less than
1.4 mW. Synthesis infers no gate for a register whose clock passes the scan
clock mux, which every register of the design does (seen on the design and on
a small case with one mux), so the gates are written into the RTL behind the
clock_gate wrapper, where the enables are plain:

- pool entry load: eight gates in each of the 20 entries, one for each 65-bit
  block, the first also clocking the client and uncorrectable flag (160
  gates, 10,520 flops)
- counters: one gate for each 16-bit counter, opened by an event, a clear or
  the reset, which the RTL gives as an enable (97 gates, 1,552 flops, up to
  3.8 mW)

The rest stay on the free clock. The current and rest flags, the channels,
packers, write pointers, lane context and configuration save 5.1 mW together,
spread over about 150 enables of a few flops each, which would cost more gates
than the margin needs. The macro clock pins stay ungated for the reason given
under Macros.

======================================  ========
Standard cells                          mW
======================================  ========
release 1.0                             90.27
pool entry load                         -24.76
counters                                -3.8
gates, 257 at about 3 uW                +0.8
expected for release 1.1                62.5
target, 30% below release 1.0           63.2
======================================  ========

The counters' figure is the upper bound from their toggle rates. The hold
multiplexers in front of D, which go once a flop is gated, are not counted.

Macros
------

The macro part is 185.07 mW from the macros' Liberty and 29.40 mW of
estimates. The Liberty of fakeregfile_64x64 and fakeregfile_128x64 charges
1.345 pJ on every edge of each clock pin, whatever the enables, which is 3.79
mW for a pin on core_clk and 0.57 mW for a pin on a tile clock. The 44 macro
clock pins on core_clk (two on each of the 10 context macros, the write clock
of each of the 24 egress macros) take 166.9 mW of it, and the egress read
clocks 13.7 mW. The estimates are those of the specification's power limits,
1.5 mW for each fakeregfile_64x64 and 0.6 mW for each fakeregfile_128x64.
Neither part follows the workload, so the macro figure is an estimate.

The macro clock pins stay ungated in release 1.1. They hang on the macro
branch that carries the skew schedule, and a gate there would move their
offsets. Under that Liberty a gate would also lower the figure only because
fewer edges are charged, which is no real saving.

Release 1.1
-----------

Release 1.1 is run route-r13. Its power comes from the power check of its
whole sign-off run, build/signoff/whole_r13, on the same workload (the locked
testbench's workload run, 26,465 core cycles at TT in the functional mode),
and every figure below but the totals was summed by ``runs/power_sums.py``
from that run and the routed netlist of route-r13. Route-r12, the first gated
layout, gave 65.81 mW of standard-cell power in its own power check.

=================================  ==============  ==============
Figure                             Release 1.0     Release 1.1
=================================  ==============  ==============
sequential                         52.04 mW        33.50 mW
clock                              21.40 mW        15.49 mW
combinational                      16.82 mW        17.06 mW
standard cells                     90.27 mW        66.05 mW
leakage of the standard cells      0.52 mW         0.63 mW
macros, Liberty and estimates      214.47 mW       214.47 mW
power                              304.73 mW       280.52 mW
standard cells, count              177,428         162,552
standard cells, area               25,306.5 um2    24,359.6 um2
cells in sign-off's clock group    768             3,126
clock gates                        none            257
flops behind the gates             none            12,072
spare gates and ties               none            1,716
=================================  ==============  ==============

Release 1.0 is build/signoff/whole_r11 and route-r11, release 1.1
build/signoff/whole_r13 and route-r13. The cell area is the clock report's,
and the clock group counts the tree's buffers, the clock muxes, the gates and
the buffers that hold the scan clock back in the shift mode.

Standard-cell power fell by 24.2 mW, 26.8%, against the target of 30% (63
mW), which is missed by 3.1 mW. The expected 28.6 mW was not reached for
three reasons:

- A gated flop keeps drawing internal power on every toggle of its data
  input. The pool entries' D pins follow the superblock bus in every cycle,
  so their 10,520 flops still take 2.66 mW with their clock stopped.
- The clock group fell by 5.9 mW, not by the 7.8 mW of leaves that the
  record credited to the gated flops, because the tree above the gates still
  runs and the gated branches brought buffers of their own (3,126 cells in
  the clock group against 768).
- Combinational power did not fall (17.06 against 16.82 mW), although 17,234
  fewer combinational cells remain. The hold multiplexers that went served
  flops that loaded in 1% of the cycles, so their outputs seldom switched.

=========================  ==========  ==========  ==========  ==========
Unit (mW)                  Sequential  Clock       Combinat.   Total
=========================  ==========  ==========  ==========  ==========
lane                       16.95       0.00        7.97        24.92
pool                       6.37        0.10        1.49        7.96
egress                     8.83        0.00        0.92        9.75
register engine            1.33        0.05        0.08        1.46
clock tree and resets      0.01        15.34       0.02        15.36
repair, hold and port      0.00        0.00        6.59        6.59
buffers
=========================  ==========  ==========  ==========  ==========

The pool fell from 23.39 to 7.96 mW and the register engine from 4.15 to 1.46
mW, the gated groups. What is left to gate sits in about 250 small enables
(pool channels, current and rest flags, packers, write pointers, lane context
and configuration), 4.69 mW by the same estimate, which would bring the
standard cells to about 61.4 mW. The lane pipeline, 12.65 mW of sequential
and 3.19 mW of leaf power, loads in nearly every cycle and has no enable to
gate.

Superblock path and small enables
---------------------------------

The lane hands each completed superblock through three registers to the
pool: the block register beside the write-back bank (block_data and
block_client), the syndrome stage (out_sb, out_syndrome, out_client) and the
correction stage (sb_data, sb_flags, sb_client). None of them has a load
enable in the RTL, so each loads the assembler's output in every cycle,
although a superblock completes in about one cycle in four under full load
and in 0.209 of the cycles of sign-off's workload. Every figure below was
generated from route-r13's sign-off run and routed netlist by

::

    python3 runs/power_sums.py --run build/signoff/whole_r13 \
        --netlist build/final/gfpt_demap.v --superblock

where build is the build folder of route-r13. The option prints the figures
of the run without options first, unchanged. It stops with an error, never
with a zero, where a register group of the path, a stage's valid register, a
stage's logic or the gated pool entries are missing, or where a group has
another count of flops than the RTL gives. On a copy of the netlist with
out_sb renamed it stopped with "0 flops of out_sb, expected 520".

==========  =============  =====  =======  ======  ==========  =====
Stage       Register       Flops  Toggles  Valid   Sequential  Clock
                                           share               leaf
==========  =============  =====  =======  ======  ==========  =====
block       block_data     536    0.274    0.209   1.513       0.352
block       block_client   5      0.351    0.209   0.013       0.003
syndrome    out_sb         520    0.277    0.209   1.352       0.335
syndrome    out_syndrome   16     0.430    0.209   0.052       0.011
syndrome    out_client     5      0.351    0.209   0.014       0.003
correction  sb_data        512    0.277    0.209   1.363       0.330
correction  sb_flags       8      0.251    0.209   0.019       0.005
correction  sb_client      5      0.351    0.209   0.014       0.003
==========  =============  =====  =======  ======  ==========  =====

Route-r13, build/signoff/whole_r13. Toggles are those of the flops' outputs
per core_clk cycle, as in the load-share table. The valid share is the static
probability of the stage's valid flop (block_valid, u_syndrome.out_valid,
u_correct.sb_valid in the netlist). Power in mW, clock leaf shared among the
clock pins of each leaf buffer as before. The data toggle in more cycles than
carry a superblock, because the assembler's output changes in every cycle.

====================================  =====  =======  ========  =========  =====
Logic                                 Cells  Toggles  Internal  Switching  Total
====================================  =====  =======  ========  =========  =====
syndrome stage (sb_syndrome)          2,263  0.356    0.567     1.116      1.688
correction (sb_correct)               2,733  0.064    0.195     0.205      0.408
superblock bus repeaters              1,147  0.270    0.292     1.437      1.733
====================================  =====  =======  ========  =========  =====

Route-r13, build/signoff/whole_r13. Toggles are the mean over the cells'
outputs, power in mW. Synthesis kept the name of no combinational cell of
sb_syndrome or sb_correct, and the neighbour rule tells only units apart (it
puts 4,904 of these cells in the lane, 109 in the pool, and 1,130 are repair
buffers by name). The cells were therefore assigned by cone: a cell belongs
to a module if it lies in the input cone of the module's flops and each of
its outputs reaches only that cone or those flops' D pins. Of the two cones,
46 and 8 cells also drive other logic and are left out. The repeaters are the
buffers and inverters driven by an sb_data flop or by such a cell. The
correction logic is quiet because the syndrome is zero for nearly every
superblock.

Each stage's data register can be held between superblocks by one gate
whose enable is the stage's own registered valid: the block register on
as_valid and as_complete, the syndrome stage on block_valid and the
correction stage on syndrome_valid. The valid flops and the corrected and
uncorrectable flags stay on the free clock. A gated flop's sequential power
is taken to fall to its load share plus the internal power of its D pin,
which keeps toggling, and its leaf power to the load share. The logic
downstream of a held stage switches only in the cycles in which the stage
loads, so its power and the D pins of the next stage are taken times that
share, and a gate costs 3 uW.

The D-pin figure comes from the pool entries. Their 10,520 gated flops take
2.665 mW with their clocks stopped, while their D pins toggle 0.277 times a
cycle, so a D toggle costs 2.665 mW / (10,520 x 0.277 / 709 ps) = 0.649 fJ.
Leakage and the entries' own loads are in that figure, so it errs high. The
same D pins follow the superblock bus, so holding the correction stage also
holds them.

=====================  =====  ==========  =====  =====  =====  ==========  =====  ======
Stage                  Load   Sequential  After  Leaf   After  Downstream  After  Saving
                       share
=====================  =====  ==========  =====  =====  =====  ==========  =====  ======
block                  0.212  1.526       0.459  0.355  0.075  1.688       0.358  2.674
syndrome               0.209  1.418       0.326  0.349  0.073  0.408       0.085  1.689
correction             0.209  1.396       0.319  0.339  0.071  1.733       0.362  2.712
pool entry D pins      0.209  2.665       0.557                                   2.108
total                                                                             9.18
=====================  =====  ==========  =====  =====  =====  ==========  =====  ======

Route-r13, build/signoff/whole_r13. Power in mW, savings net of one gate for
each stage. Downstream of the block register is the syndrome stage's logic,
of the syndrome stage the correction logic, and of the correction stage the
repeaters. The block gate also opens for a superblock that is then
discarded, so it is charged 0.212, the lower of the shares of as_valid and
as_complete, which bounds it from above. The model assumes that a load
switches the logic as much as an average cycle does now. A pool entry load
changes 0.352 of the stored bits, more than the 0.27 to 0.28 toggles of the
path's data now. Scaled by that instead, the path saves 8.80 mW. The pool's
pad-block compare, which reads sb_data, is not counted.

The small enables of the "Clock gates for release 1.1" table need one gate
for each RTL register group that shares an enable. Their enables in the RTL
are these:

- pool entry: current and rest load on load or advance
- pool channel: the block register (block, block_last, block_uncorrectable,
  block_client) on take, selected and busy on an assignment, a kill or the
  last take, block_valid and block_half on take or the half
- packer: carry on accept, carry_count on accept or a clear, skip and
  in_superblock on a group or a clear, fill_kept on request and complete
- client egress: write_pointer on write and complete, or its clear
- lane context: tail[c] on read_taken[c], fresh[c] on fresh_set[c] or
  read_taken[c], bank_stored and last_word in every cycle
- register engine: the configuration of client c (client_enable, client_lane,
  upi) on an accepted write to c, the command (cmd_write, cmd_addr,
  cmd_wdata) when a request is taken, the access results (rdata, clear
  flags) in the access state

==============================  =====  =========  ======  =====  ======  ========  ========
Registers                       Gates  Flops a    Traced  Load   Saving  Saving a  Decision
                                       gate               share          gate, uW
==============================  =====  =========  ======  =====  ======  ========  ========
pool entry current and rest     20     16         160     0.112  0.368   18.4      gate
pool channel block register     6      72         137     0.296  0.264   44.0      gate
pool channel selection          6      21         123     0.073  0.278   46.3      gate
pool channel block state        6      2          0       n/a    n/a     n/a       no
packer carry                    24     27         586     0.137  1.217   50.7      gate
packer carry count              24     2          22      0.183  0.042   1.7       no
packer superblock state         24     2          21      0.188  0.041   1.7       no
packer fill                     24     1          15      0.137  0.030   1.3       no
egress write pointer            24     8          191     0.136  0.398   16.6      gate
lane context tail               24     24         576     0.038  1.273   43.0      gate
lane context fresh              24     1          24      0.038  0.054   2.3       no
lane context bank               none   1,261      147     1.000  0.000   n/a       no
configuration                   24     10         216     0.003  0.515   21.5      gate
command                         1      21         21      0.008  0.049   49.2      gate
access results                  1      46         32      0.008  0.077   76.9      gate
gated                           130                              3.81
==============================  =====  =========  ======  =====  ======  ========  ========

Route-r13, build/signoff/whole_r13. The saving is that of the earlier table's
rule, sequential and leaf power of the traced flops times one minus the load
share, in mW. The saving a gate is net of the D pins that stay, which is
known only for the tail stores: once gated, their D pins follow in_tail,
which toggles 0.457 times a cycle, and keep 0.241 mW. The total is net of
the D pins and of the gates. Route-r13 traces fewer channel flops than
route-r11 (260 of 570 against 489), so the channel savings are lower than
in the earlier table.

A group is gated where a gate saves at least five times its cost (15 uW).
The pool entry's current and rest flags and the write pointer pass with
little margin (18.4 and 16.6 uW). The others stay on the free clock:

- pool channel block state: its two flops load in about every other cycle
  while the channel is busy, and no share was traced
- packer carry count, superblock state and fill: one or two flops a client,
  under 2 uW a gate
- lane context fresh: one flop a client, 2.3 uW a gate
- lane context bank (bank_stored and last_word): they load in every cycle
  (share 1.000), so a gate saves nothing

======================================  ========
Standard cells                          mW
======================================  ========
route-r13                               66.05
superblock path, 3 gates                -7.07
pool entry D pins behind the held bus   -2.11
small enables, 130 gates                -3.81
expected                                53.06
goal                                    63
======================================  ========

Route-r13, build/signoff/whole_r13. With loads that change 0.352 of the bits,
the expected figure is 53.44 mW. Release 1.1 fell 4.4 mW short of its own
estimate, chiefly through the D pins, which are counted here, and the buffers
that the gated branches brought, which are not. A shortfall of that size
would still leave the standard cells below the goal.

The RTL of release 1.1's second gating round follows this table with two
changes. The write pointer stays on the free clock, because its enable (write
and complete) is the end of the packer's word logic, and a gate must see its
enable earlier than its flops see their D, by the delay of the leaves below
it. The configuration registers of every client share one gate, opened by the
reset or an accepted write, in place of one gate a client. With the write
pointer left out, the expected figure is about 53.5 mW.

Not determined: the load share of the untraced flops of the small enables
(they add nothing to the saving), the D-pin power that stays for every group
but the tail stores, and the pad-block compare. No gate was written or simulated for this estimate.

Route-r14
---------

Route-r14 is the layout of the second gating round (RTL of commit 37703bb,
343 gates, 772 copies of them made by placement). Its power comes from the
power check of its whole sign-off run, build/signoff/whole_r14, on the same
workload, and the figures below were summed by ``runs/power_sums.py`` from that
run and the routed netlist of route-r14, like those of route-r13 above.

=========================  ==========  ==========  ==========
Figure (mW)                route-r11   route-r13   route-r14
                           (1.0)
=========================  ==========  ==========  ==========
sequential                 52.04       33.50       24.99
clock                      21.40       15.49       17.39
combinational              16.82       17.06       13.36
standard cells             90.27       66.05       55.74
macros, Liberty and        214.47      214.47      214.52
estimates
power                      304.73      280.52      270.26
=========================  ==========  ==========  ==========

=========================  ==========  ==========
Unit (mW)                  route-r13   route-r14
=========================  ==========  ==========
lane                       24.92       19.59
pool                       7.96        5.05
egress                     9.75        8.81
register engine            1.46        0.91
clock tree and resets      15.36       16.65
repair, hold and port      6.59        4.71
buffers
=========================  ==========  ==========

Standard-cell power is 55.74 mW, 38.3% below release 1.0 and 7.3 mW under
the goal of 63 mW. It fell by 10.3 mW from route-r13, against the 12.5 mW that
the estimate above gave, for two reasons that the groups show:

- Sequential power fell by 8.5 mW and combinational power by 3.7 mW, as the
  lane, pool and register engine hold their registers and the logic behind
  them between loads. The lane alone fell by 5.3 mW.
- The clock group rose by 1.9 mW, to 3,800 cells. The gate copies that
  placement makes against the global-route overflow put a gate and a branch
  of their own into each further bin of a gate's registers (runs/clock_gates.rst,
  section "Global-route overflow"), and that outweighs the leaves that the new
  gates stop.

The saving that the script still lists for the enables left on the free clock
is 0.73 mW over 210 enables.

Not determined
--------------

- The load share of registers without an inferred enable (counters,
  synchronizers, lane pipeline, egress read sides, pool order, the encoders'
  and packers' data) is known only as a lower bound from their toggle rates.
  No simulation of their RTL conditions was run. A counter enable written into
  the RTL could recover at most their 3.8 mW of sequential and leaf power.
- 835 of the 13,880 enabled flops could not be traced, because the term that
  holds them has more than one other input. They are left out of the saving.
- The gates' own power and the tree built below them were estimates in the
  plan. Release 1.1 measures them, as above.
- Glitch power is left out of sign-off's figures, as its note says.

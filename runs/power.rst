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

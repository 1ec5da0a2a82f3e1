Release 1.3
===========

Release 1.3 mends four faults of the RTL of release 1.2, each reached by
traffic that the interface description allows, and adds CI's check for open
and unrouted nets. The restart of the read side needs a register fewer and a
new condition, and the lane needs a new flop, so the change does not fit the
spare gates of a metal-only ECO. Release 1.3 is therefore a new implementation
run, route-r15, made by the flow of commit 4597a3e from the RTL of commit
e7aa1f9. The scripts and patch of release 1.2's metal-only ECO stay in flow/
and tools/ and run at commit 8068588.

Faults and fixes
----------------

The read side's armed flag held after the fill fell below 64, and a restart
needed only two stored words. A read side that armed at 64 words, discarded
the rest of a cut frame and reached its matching fill word with four words
left therefore started, sent three IDLE words and ran dry at the next SOF.
Stopped between frames, it then discarded every word up to the next matching
fill word, so the whole frame behind that SOF was lost without a count. The
flag is gone. A stopped read side now discards one stored word a tile cycle up
to the first fill word or SOF whose stored disparity matches its line, and
restarts at that word once 64 words are stored from it on (specification,
section "Read side").

The fresh pulse of an enable is registered at the access edge, in the cycle in
which a slot captured at that edge is accepted on the new provisioning and
read. The pulse won over the read's clear, so the client's next slot took the
initial context again, and what the first word had decoded was lost. The read
now wins, and a read in the cycle of the pulse takes the initial context and
no tail bytes.

The lane cleared its view of sync only in the cycle of the fresh pulse, and a
word of the old context one stage behind set it again at its UP stage, so
``stat_sync`` rose at the next enable with no word decoded. A word that is in
the CX stage at the pulse is now marked and leaves the view alone.

A word whose next core header starts at byte 13, 14 or 15 counted all 16
bytes as frame bytes, so a remainder of 64 to 66 bytes completed a superblock
with one to three header bytes and came out as 64 K30.7, counted as
uncorrectable. The frame's bytes in such a word now end in front of the
header.

Testbench
---------

The testbench's new runs and the correction of the resets run are described in
tb/README.rst. ``make bench-r12-fails`` runs the new tests on a copy of the RTL
with the four files of commit 8068588 and fails unless each fault shows.

The resets run failed on the new RTL at first, with "client=5 stream not
recovered, stat_sync 0". With the read side's new timing, client 5's first
decoded word after the core reset held a false core header (PLI 39,391), and
presync waited for the next header at that distance, as delineation after
ITU-T G.7041 with DELTA = 1 does. The run's recovery window of 6,000 core
cycles did not allow for that wait. The lane files of release 1.2 with the new
read side gave the same failure.

Open and unrouted nets
----------------------

CI's route-check counted only the router's violation lines, and no step after
routing read connectivity, so an open or unrouted net passed CI.
``flow/open_nets.py`` now reads the final DEF with the kit's and the macros'
LEFs and joins each signal net's wires, vias and patches with its placed pin
shapes. A net whose pins fall into more than one piece is open, and a net with
pins and no wire or via is unrouted. Supply nets are left to sign-off's grid
check, and the script says so. route-check fails on either kind unless
signoff/pending lists the routing item, and on a DEF that the script cannot
read in any case. It fails, as it must, on a copy with the wiring of
``slot_data[0]`` taken out and on one with its longest wire segment taken out.
On route-r15::

    open nets: 162518 nets checked, 680659 pins checked, 1160 nets skipped, 0 open nets, 0 unrouted nets

The 1,160 skipped nets have one pin each (unused macro read data, unused adder
outputs and the unloaded ``mgmt_wdata[2..7]``). In a trial outside the project,
one wire or via was taken out of each of 293 random nets. The script flagged
265 of them and no other net, every removed via among them. The 28 it passed
lost a wire of 3 to 36 nm that lies inside the via ends or the pin metal
around it, so that those nets stayed joined. Loose wire pieces that touch no
pin, and shorts, are not looked for.

Layout
------

Route-r15 is built by the same flow as route-r14 and eco-r1's base, stage for
stage, from the synthesized netlist of the new RTL. The table gives the flow's
own figures, each mode and corner in a session of its own.

=================================  ==================  ==================
Figure                             route-r14           route-r15
=================================  ==================  ==================
synthesized cells                  132,264             134,995
standard cells after routing       159,825             161,727
clock gates (RTL and copies)       1,115               1,329
spare gates and ties               1,560 and 130       1,596 and 133
tile clock registers, each tile    650                 642
setup slack, func, SS              +6.0 ps             +8.7 ps
hold, func, SS/TT/FF               +29.1, +16.9, +10.3 +31.2, +17.1, +9.9
hold, shift, SS/TT/FF              +10.9, +11.7, +6.6  +19.8, +10.8, +5.7
global-route overflow              453                 144
router violations                  0                   0
insertion, core_clk, SS/FF         324.9, 209.1 ps     321.4, 206.5 ps
skew, core_clk, SS/FF              41.8, 24.9 ps       38.0, 25.1 ps
hold buffers                       3.71%               3.29%
SLVT share                         17.8%               16.1%
=================================  ==================  ==================

Each tile domain has eight registers fewer, the read sides' armed flags. The
ECO stage of the functional mode at SS started at +4.3 ps, resized two
drivers and ended at +8.5 ps with no slew violation. The skew schedule table
is met at all 44 endpoints, its worst error -14.1 ps at SS (client 7's write
clock), against 5.7 ps in route-r14.

The flow ran in 35 minutes at eight threads, beside other simulations, and in
27 minutes of the CI run of commit 8460d7a, which rebuilt its DEF bit for bit. ``make equiv`` stopped at first on route-r15's gate copies (six
of them clock only a pool entry's client registers, which the RTL clocks from
the gate of block 0 in another module instance). The fold now takes the
synthesized netlist's gate where the module leaves it open, and the final
netlist is proved EQUIVALENT to the RTL (tools/README.rst).

Sign-off
--------

The whole sign-off run of route-r15 on commit 8460d7a ended with::

    SIGNOFF PASS gfpt_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in the run record "Whole sign-off run", section "Route-r15".
Functional setup at SS is +4.9 ps, 1.0 ps above route-r14's, and shift hold at
FF +3.4 ps, 1.3 ps below it. A first whole run on commit 39f1f38 was stopped
when its design check found 13 bench runs, one more than sign-off allows, and
the remainders became the last phase of the restart run.

=====================================  =============  =============  ==============
Figure (sign-off)                      route-r14      eco-r1         route-r15
=====================================  =============  =============  ==============
setup, func, SS                        +3.9 ps        +2.9 ps        +4.9 ps
hold, func, FF                         +10.0 ps       +10.0 ps       +9.7 ps
hold, shift, FF                        +4.7 ps        +5.8 ps        +3.4 ps
standard-cell power                    55.7 mW        55.74 mW       56.56 mW
IR drop, VDD and VSS                   2.51%, 2.36%   2.51%, 2.36%   2.50%, 2.38%
coverage, lines and branches           99.2%, 97.4%   99.23%, 97.39% 99.24%, 97.41%
mutants, all and control               27/30, 16/20   27/30, 16/20   27/30, 16/20
=====================================  =============  =============  ==============

Not checked or left open
------------------------

The restart and enable runs check the new rules at LANES = 1 only, as every
run does. The faults' descriptions name client 6 at LANES = 2 as well, and
the lane's marking of stale words applies to each lane, but two lanes were
not built or run. Under Verilator the testbench's random state is 0 from the
start, so sign-off's runs, the new ones included, carry data words of zero
and no control word but K28.5 (testbench notes, section "Random numbers under
Verilator"). In the four-state simulator, which keeps the state, the restart
run passes on the new RTL and the enable run fails with 12 lines of the
checker's control character checks on clients 2 and 6 after their enables, the
strictness that those notes describe. REVISION still reads 0x0102.

Skew schedule
=============

The first clock tree (run cts-trim) left the 44 macro clock pins of core_clk
out of the balanced sinks and hung each macro on a net of the register tree
through one trim buffer beside its clock pins. The trim loop chose a tree net
whose arrival, plus the measured delay of the trim, gave the planned offset,
and stepped the trim's size where the net stayed the same. It did not
converge in eight rounds:

::

    cts: trim round 0, worst error before it 130.8 ps
    cts: trim round 1, worst error before it 79.4 ps
    cts: trim round 7, worst error before it 96.2 ps

The tree nets near the macros are leaf nets. The register tree is eleven
levels deep, and its upper levels sit near the root in the middle of the die,
while the context macros lie in the west columns and the egress macros in the
east rows. A trim near a macro found no net early enough within reach, and
the loop then moved every trim onto one net of the third level, 100 to 180 um
away, whose wire and load made the macros late again. A macro clock pin also
has 25 fF, so a BUFx2 trim took 160 ps and even a BUFx12f about 50 ps.

The macros now get a branch of their own (run cts-branch). After the register
tree is built, a buffer beside the clock mux is hung on the root net, the 44
macro clock pins are put on its output, and the tree builder balances that
net alone, with clusters of up to six macros within 90 um. The branch's root
buffer is then sized to the plan: of BUFx8, BUFx12f, BUFx16f and BUFx24, the
one whose mean offset at SS lies nearest to -72 ps is kept.

::

    cts: macro branch root BUFx12f_ASAP7_75t_SL, mean offset at ss -72.1 ps
    cts: macro branch root BUFx8_ASAP7_75t_SL, mean offset at ss -58.8 ps
    cts: macro branch root BUFx16f_ASAP7_75t_SL, mean offset at ss -71.4 ps
    cts: macro branch root BUFx24_ASAP7_75t_SL, mean offset at ss -68.1 ps

Offsets are midway arrivals (early and late averaged, as sign-off counts port
budgets) at each macro clock pin, less the mean midway arrival over the
registers of core_clk, with placement estimates of the wires.

=====================  ============  ============
Figure                 cts-trim      cts-branch
=====================  ============  ============
offset at SS, mean     not reached   -72.1 ps
offset at SS, range    -118 to +37   -78.0 to -64.5 ps
offset at FF, mean     not reached   -45.3 ps
offset at FF, range    -88 to +19    -50.4 to -38.4 ps
=====================  ============  ============

The plan is -72 ps at SS and -47 ps at FF, since the branch scales with the
corner at about 0.63, less than its buffers alone because its wires do not
scale. One endpoint of cts-branch came out 64.5 ps early at SS, half a
picosecond short of the 65 ps that the plan aims at, and inside the 15 ps
that the specification allows from the planned offset. The figures after
routing are in the clock report of the final run.

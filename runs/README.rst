Runs
====

One row for each run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty,
in picoseconds. Cells count every instance of the netlist or layout at that
stage, macros included.

==========  ==========================  =========  ========  ===========  ======  ========  =====  ==========
Run         Stage reached               Cells      WNS       TNS          Hold    Overflow  DRC    Cell area
==========  ==========================  =========  ========  ===========  ======  ========  =====  ==========
synth-l2    synthesis, LANES = 2        222,166    -247      n/a          n/a     n/a       n/a    41,608 um2
place-l2    detailed placement, L = 2   not kept   -242      -90,690      n/a     n/a       n/a    n/a
synth-l1    synthesis, LANES = 1        154,452    -71       n/a          n/a     n/a       n/a    29,978 um2
==========  ==========================  =========  ========  ===========  ======  ========  =====  ==========

Synthesis slack is the synthesis tool's own layout estimate, with ideal clocks.
The records:

- ``first_synthesis.rst``: the first count and the choice of LANES.

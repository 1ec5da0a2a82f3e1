First route
===========

The first routes took the placed design of run place-l1r through the clock
tree, global and detailed routing. Each change below came from the router's
report of the run before it.

Pin access
----------

Run route-r1 stopped in detailed routing before its first pass:

::

    [ERROR DRT-0073] No access point for g_client\[0\].u_egress.u_ram.u_macro/rdata_out[0] (fakeregfile_128x64).
    6209 pins of blocks lie on no track of their layer (place_macro puts them on tracks) or fixed metal shuts them in.

The macro pins are 24 nm squares on M4, and the floorplan had placed every
macro with ``place_macro -exact`` on the row grid, which leaves most pins
between two M4 tracks. Without ``-exact`` the placer moves each macro onto the
M4 tracks (an egress row at y = 85.860 um went to 85.872 um).

Pins beside a via
-----------------

Run route-r2 routed with 2,949 violations left, nearly all at the west edge
of the third and fifth egress columns:

::

    Metal Spacing   net:_029274_ net:VSS   (209.1230, 86.7360) - (209.1360, 86.7840) on Layer M4
    Cut Short       net:_029292_ net:_029294_   (209.0880, 89.7280) - (209.1120, 89.7600) on Layer V5

In those columns an M5 track crosses the pin column within 6 nm of the pins'
centres, so the router dropped a via into each pin. The via's M4 enclosure
reaches 23 nm either side and came too close to the macro's own M4 supply
lines 48 nm in, and the vias of neighbouring pins stacked on one M5 track.
The floorplan now steps each macro along the sites until its pin column lies
midway between two M5 tracks, where the router reaches the pins along M4
(run route-r3, 65 violations).

A blockage on M4 between the pin column and the supply lines was tried next
(run route-r4), to keep the last pin wires out of that strip. It overlapped
the supply lines themselves, and the router reported 45,952 violations in its
first pass, so the run was stopped and the blockage taken out.

Scan chains and hold on extracted wires
---------------------------------------

The crossings check, run on the placed layout, found three chains ending on a
synchronizer stage (chain 18 on ``u_read_gray_sync.stage[1][4]``, 19 and 21 on
first stages). The stitch's pattern did not match the escaped names of the
database, and it looked for first stages only. The pattern now matches any
stage of a synchronizer or reset synchronizer, and the floorplan check is
shown failing on a chain list that ends on one.

Route-r3's extracted timing missed hold by 6.1 ps at the slot inputs
(``slot_data[124]`` to ``in_data[124]``), where the repair on routing
estimates had seen 5.4 ps to spare. A scripted ECO stage now times the routed
design on extracted wires, repairs hold and setup, routes again the nets of
every new, moved or resized cell, and refills (run route-r5).

=======================  ==========  ==========  ==========  ==========
Figure                   route-r2    route-r3    route-r4    route-r5
=======================  ==========  ==========  ==========  ==========
router violations        2,949       65          stopped     94
extracted setup, worst   not read    +4.3 ps     not read    +3.0 ps
extracted hold, worst    not read    -6.1 ps     not read    +7.7 ps
nets routed by the ECO   none        none        none        1,499
=======================  ==========  ==========  ==========  ==========

The 94 violations of route-r5 are M4 end-of-line and spacing faults of pin
wires at the egress macros, where a wire runs past the pin into the strip
beside the macro's supply lines. They are listed as open.

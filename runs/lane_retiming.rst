Lane retiming
=============

Run place-l1 placed the first full RTL at LANES = 1 with WNS -74.9 ps and
TNS -2,314 ps at SS. Every failing setup path lay in the lane, between the
straddling-candidate and chain registers of CX and the hunt registers of UP:

::

    Startpoint: g_lane[0].u_lane.cx_successor[51]    Endpoint: g_lane[0].u_lane.up_hunt_errors[1]    -74.9
    Startpoint: g_lane[0].u_lane.cx_single[4]        Endpoint: g_lane[0].u_lane.up_hunt_errors[2]    -74.9
    Startpoint: g_lane[0].u_lane.cx_successor[202]   Endpoint: g_lane[0].u_lane.up_hunt_header[14]   -65.9

Synthesis also showed paths of about 1.1 ns from the slot's client number
into the fresh flags and bypass compares, from fan-out alone, and a clock
gating check at the clock muxes against scan_clk.

The lane was changed without changing its outputs: port registers copied so
none drives more than 24 loads, bypass selects decoded at RD, the
payload-header check moved into the bank cycle, the CX chain built by pointer
doubling, the tail bytes held in flops per client and read at RD, and the UP
select made an and-or of one-hot sources. Differential simulation against the
previous lane, 12 seeds of 20,000 to 40,000 cycles, showed no mismatch. The
synthesis target of core_clk was set to 640 ps so that layout keeps a margin,
and scan_clk is held low in the functional mode in place of a port delay.

=================  ==========  ==========
Figure             place-l1    place-l1r
=================  ==========  ==========
WNS at SS          -74.9 ps    -5.5 ps
TNS at SS          -2,314 ps   -12.6 ps
synthesized cells  154,452     157,404
SLVT share         not read    17.6%
=================  ==========  ==========

The remaining paths run from cx_single to up_hunt_distance, and are left to
timing repair after the clock tree. Input hold of about -6 ps on slot_data
before any clock tree or hold repair was seen and is not yet judged.

First synthesis and the lane count
==================================

The full RTL was synthesized at the slow corner with the project script
(``make synth``), first at LANES = 2 and then at LANES = 1, with every
register kept as written and the same polarity held.

=========================  ============  ============
Figure                     LANES = 2     LANES = 1
=========================  ============  ============
cells                      222,166       154,452
registers                  about 41,500  28,084
cell area                  41,608 um2    29,978 um2
SLVT share                 8.2%          see run table
slack estimate at 709 ps   -247 ps       -71 ps
=========================  ============  ============

The specification plans about 85,000 placed instances, so LANES = 1 is the
nearer setting and the design is built with one lane. The count is still
far above the plan, and these are the reasons, read from the netlist and from
each unit synthesized alone:

- Every flip-flop of the kit has only an inverted output, so each of the
  28,084 registers costs a flop and, in most places, an inverter
  (30,639 INVx1 in the LANES = 1 netlist).
- The egress pool stores each waiting superblock in 520 flops behind a
  hold and load multiplexer (20,861 AO32 cells in all). One pool of 16
  entries was 38,451 cells alone.
- The lane is about 37,000 cells, a third of them in the superblock
  assembly (the byte ring over 67 positions and the compaction network).
- Each of the 24 client egress units is about 1,800 cells, 43,000 in all.
- The register engine with 96 counters is about 12,600 cells.

Nothing was padded or cut to reach the planned size. The planned size is
corrected to the measured count, which the locked ceiling of 170,000 cells
covers. Note that the whole sign-off run is known to fit this machine only up
to about 110,000 synthesized cells at one level, so a whole run at this size
is a risk that stays open.

The worst synthesis path at LANES = 1 runs from the lane's straddling-candidate
register (``cx_single``) to the hunt-error count of the UP stage, and the
high fan-out of the slot's client number (``in_client``) into the fresh flags
and the bypass compares is the next group. Both are in the lane and are
reworked in the RTL before placement is judged.

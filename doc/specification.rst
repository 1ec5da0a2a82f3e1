gfpt_demap specification
========================

The block ``gfpt_demap`` is the GFP-T demapper of a 200G storage-over-OTN
muxponder. The ODU demultiplexer delivers two calendar slots in every core
cycle, each a 128-bit payload word with a 5-bit client ID and a valid. Slot
``l`` feeds demap lane ``l``. A lane fetches the client's context, delineates
the GFP frames of the client, descrambles the payload area, checks the payload
header, assembles 67-byte superblocks and corrects one line error in each. The
corrected superblocks pass through a per-lane pool to write channels, which
decode 64B/65B. One packer and one 8b/10b encoder per client form 40-bit words
of four characters, and each client has a two-clock egress buffer that is read
on its tile clock. The design serves 24 clients, at most 12 on a lane when
both lanes are built.

The lane count ``LANES`` is the only parameter (planned 2, accepted 1 and 2).
One lane carries 128 payload bits per core cycle, 180 Gb/s at 1.41 GHz, so two
lanes carry 361 Gb/s. The ports, registers and the management handshake are
given in the interface description.

Clocks
------

========================== ========= ============================================
Clock                      Period    Domain
========================== ========= ============================================
``core_clk``               709 ps    lanes, context memory, pool, packers,
                                     encoders, egress write side, registers,
                                     counters, status
``tx_clk_a/b/c``           4.706 ns  egress read side and tile outputs of clients
                                     0 to 7, 8 to 15 and 16 to 23
``reg_clk``                5.0 ns    management port handshake
``scan_clk``               10 ns     every domain in scan shift
========================== ========= ============================================

The tile and register clocks are asynchronous to ``core_clk`` and to each
other. Every crossing uses the synchronizer wrapper: three stages into
``core_clk``, two into the tile and register clocks.

Formats
-------

A slot word holds 16 bytes. Byte 0 is the first byte on the line and sits in
bits 127:120, and bit 127 is the first bit. Every multi-byte field (PLI, cHEC,
payload header, superblock, CRC) is ordered the same way, most significant bit
first.

The GFP core header follows ITU-T G.7041, clause 6.1.1. It contains PLI[15:0]
and a cHEC computed with x^16 + x^12 + x^5 + 1 (0x1021, initial value 0, no
reflection, no final inversion) over the PLI. The four header bytes are sent
XORed with B6 AB 31 E0, so an idle frame (PLI = 0) appears on the line as
B6 AB 31 E0.

The payload header contains type[15:0] (PTI 15:13, PFI 12, EXI 11:8, UPI 7:0)
and a tHEC over the type with the same polynomial. A client data frame has
PTI = 000 and EXI = 0000. A frame with another PTI or EXI, a tHEC error or a
UPI other than the client's provisioned UPI is discarded, so none of its
superblocks is passed on. With PFI = 1 the last four bytes of the payload area
are the pFCS, which is removed and not checked.

The payload area (every byte after the core header, PLI bytes in all) is
scrambled with the self-synchronous x^43 + 1 scrambler, continuously per client
across frames. Core headers are not scrambled and do not advance the
descrambler, which computes ``out[i] = in[i] ^ in[i-43]`` over the client's
stream of payload-area bits.

A GFP-T payload area carries the 4-byte payload header, N superblocks of 67
bytes and the optional pFCS. N is fixed by the mapper and not provisioned.
Superblocks are assembled from the first byte of each payload information
field, and fewer than 67 bytes left over at the end of a frame are discarded.

The superblock of ITU-T G.7041, clause 8.1, is 64 data bytes (eight blocks of
eight bytes, block b in bytes 8b to 8b+7), the flag byte (bit 7 is the flag of
block 0) and a 16-bit CRC. As a vector ``sb[535:0]`` the first line bit is
``sb[535]``. The CRC uses x^16 + x^15 + x^12 + x^10 + x^4 + x^3 + x^2 + x + 1
(0x941F, initial value 0, no reflection, no final inversion) over the 520 bits
that precede it.

A block with flag 0 holds eight data characters. A block with flag 1 begins with
one octet per control character: bit 7 is set when another control octet
follows, bits 6:4 give the character's position in the block and bits 3:0 the
control code. The data characters fill the remaining positions in order.

===== ============= ==========================================================
Code  Character     Egress
===== ============= ==========================================================
0-7   K28.0-K28.7   encoded as received
8-11  K23.7, K27.7, encoded as received
      K29.7, K30.7
12    10B_ERR       sent as K30.7, the error propagation character
13    65B_PAD       removed, no character is sent
14-15 (unassigned)  treated as 10B_ERR
===== ============= ==========================================================

Inside the design a character is 9 bits, ``{k, byte}``.

Lane function
-------------

Slot acceptance
~~~~~~~~~~~~~~~

A slot is accepted when it is valid, its client ID is below 24, the client is
enabled and the client is bound to the slot's lane. Any other valid slot is
dropped and counted in the lane's dropped-slot counter. A slot with
``slot_valid`` low is neither processed nor counted.

Delineation
~~~~~~~~~~~

Each lane delineates every client by the cHEC as ITU-T G.7041, clause 6.3.1,
describes, with the states hunt, presync and sync and DELTA = 1. In hunt the
lane checks a candidate core header at each of the 16 byte offsets of the word.
Thirteen candidates (offsets 0 to 12) lie inside the word and three (offsets
-3 to -1) began in the client's previous word, so the context keeps the last
three bytes of that word. The first candidate with a correct cHEC moves the
client to presync. One further correct header at the position given by the
PLI moves it to sync, and an error there returns it to hunt.

In sync a header with a single-bit error is corrected, counted as a header
error, and delineation continues. A header with a multi-bit error is counted as
a header error and returns the client to hunt. Up to four core headers can
arrive in one word, because an idle frame is four bytes long, so up to four
header errors can be counted for a lane in one cycle. The correction applies
before the outcome of the header is selected, so a corrected PLI sets the
position of the next header.

Payload processing
~~~~~~~~~~~~~~~~~~

Core-header bytes are removed first. The rest of the payload area is then
descrambled, because the x^43 + 1 history runs through the payload header. The
payload header is checked and removed after descrambling, followed by the pFCS
when PFI is set. The bytes left in the word are rotated by the client's
superblock fill (0 to 66) and merged into its partial superblock. One word
completes at most one superblock, because 16 bytes are fewer than 67.

Superblock check and correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The syndrome of a completed superblock is the CRC of its received 520 bits
XORed with its received CRC. A single line error reaches the demapper as one
flipped bit or, after the descrambler, as the pair ``i`` and ``i+43``. The 536
single-bit syndromes and the 493 pair syndromes are all distinct and non-zero,
so one line error in either form is corrected. Only the 520 data and flag bits
are corrected, and an error confined to the CRC field is counted as corrected
with no data change. A non-zero syndrome outside the 1029 known values marks
the superblock uncorrectable. The superblock is then passed on with all 64
characters replaced by 10B_ERR, and the uncorrectable counter advances.

Lane pipeline
-------------

Edges are numbered from E0, the edge that captures the slot in the port
registers.

===== ====== ==================================================================
Edge  Stage  Work ahead of the edge
===== ====== ==================================================================
E0    IN     port registers, with no logic ahead of them because 460 ps of the
             period are spent outside
E1    CX     accept decision and context read (address = client ID) in RD.
             cHEC check, single-bit syndrome and PLI at offsets 0 to 12.
             Macro read data, bypass or initial context into the context
             register. The three straddling candidates completed with the
             tail bytes. Chain outcomes precomputed for every entry offset
E2    UP     delineation for up to four headers, frame position, fill and byte
             classes of the word
E3    SB     header removal, descrambling, payload-header check, pFCS removal,
             rotation and merge. A completed superblock leaves here
E4    WB, SY context word in the write-back bank (written into the macros at
             E5). CRC-16 syndrome
E5    CO     correction and uncorrectable flag
E6    PL     corrected superblock written into the lane's pool
E7    CH     a free channel takes the entry and loads its first block that
             holds a character other than 65B_PAD
E8    CH     block decoded, first group of four characters on the channel's
             output bus
E9    TR     transport register between the lane and the egress columns
E10   PK     packer: invalid characters dropped, alignment on K28.5, fill
             deletion, word formed
E11   EN     8b/10b encoding with the client's running disparity
E12   WR     egress macro captures the word that holds the first character
===== ====== ==================================================================

The planned latency from the completing slot to its first character in the
egress buffer is therefore 12 cycles against the budget of 13, with one cycle
spare. The register assignment from E7 onward is the plan and is set by the
RTL, and the testbench measures the figure (``bench_sb_latency_cycles``). The
budget holds without contention, which means that a channel is free and the
client is not already draining when the superblock enters the pool.

Two rules keep superblocks that begin with pad characters inside the budget.
A drain starts at the first block that holds a character other than 65B_PAD,
so all-pad blocks cost no cycle. The packer writes a partly filled word at once,
so a first group that carries a single valid character is captured at E12
like a full one. A start block whose first four characters are all 65B_PAD
delivers its first character one group later, at E13, which is still inside
the budget.

Context
-------

Each lane keeps a 640-bit context word for every client in ten 64x64 macros.
Macro ``m`` holds bits 64m+63 to 64m, and the address is the client ID. The
word has two parts, which are updated at different stages.

The F part is updated at UP. It contains the delineation state, frame
position, superblock fill, tail bytes and payload-header phase.

The S part is updated at SB. It contains the partial superblock, descrambler
state, partial payload-header bytes and the frame-discard flag. The partial
payload header shares the superblock field, because the fill is 0 at every
frame start.

============================== ====== =====================================
Field                          Bits   Part
============================== ====== =====================================
partial superblock (and        528    S
partial payload header)
descrambler state              43     S
frame-discard flag             1      S
delineation state              2      F
frame position                 16     F
superblock fill                7      F
tail bytes                     24     F
payload-header phase and PFI   4      F
spare                          15
============================== ====== =====================================

The widths above are the plan (625 bits used). The bit positions are set by the
RTL and will be listed here from the lane's layout once it exists. The partial
superblock needs at most 66 bytes (528 bits), because a 67th byte completes it.

Bypass
~~~~~~

A client may own consecutive slots, and the macro is written two stages after
SB. A read of a client's context must therefore see every earlier write of the
same client. The nearest source wins. At distance 4 the read and the write of
one address meet at one edge, and the macro then returns the old word, so a
register holds the word written at the last edge.

========= ================================ ==================================
Distance  F part (from UP)                 S part (from SB)
========= ================================ ==================================
1         combinational output of UP       write-back bank at the input of SB
2         UP output register               write-back bank, seen at UP
3         write-back bank                  write-back bank, seen at CX
4         last-written register            last-written register, seen at CX
5 or more context macro                    context macro
========= ================================ ==================================

Fresh contexts
~~~~~~~~~~~~~~

Each lane has one fresh flag per client. It is set by an accepted provisioning
write that changes the client's enable or lane and by a core reset, and it is
cleared when that client's context is next written back. A read of a fresh
context takes the initial context (hunt, empty superblock, fill 0, cleared
descrambler) in place of the macro word and of every older bypass source. A
client that is enabled therefore starts in hunt, even after a disable in
mid-frame, and emits no superblock or error from a frozen context.

Egress
------

Pool and channels
~~~~~~~~~~~~~~~~~

Each lane has a pool of 16 entries and four write channels (24 entries and
eight channels when ``LANES`` = 1). Any free channel takes the oldest waiting
entry whose client is not already draining. A client's superblocks drain one
at a time and in arrival order, so its characters stay in order. An entry
presents one 65-bit block at a time, and the channel decodes a whole block and
hands out four characters a cycle, so a full drain takes 16 cycles. An entry is
freed when its last group has been read. A superblock that finds the pool full
is dropped and counted against its client. A provisioning change that sets a
client's fresh flag also discards the client's entries.

The depth follows from a rule that the ODU demultiplexer must keep for every
lane:

   In any 16 consecutive slots of a lane, one client holds at most 4.

A client's nominal share is about 4% of a lane, so the rule leaves a wide
margin for the calendar, and it still allows runs of four consecutive slots.
The pool is sized as follows.

#. A lane completes at most one superblock per cycle, since a slot carries 16
   bytes.
#. Two completions of one client need at least five of its slots (at most 15
   bytes of the first slot carry over, and 15 + 3 x 16 = 63 is less than 67).
   Under the rule five slots span at least 17 slots, so one client completes
   at most one superblock in any 16 cycles.
#. The worst burst is twelve clients whose fills line up at 66 bytes. They
   complete in twelve consecutive cycles. Four drains start and eight entries
   wait.
#. Each of these clients is left with at most 15 bytes and needs four more of
   its slots to complete again, so the 16 slots after the burst complete at
   most four superblocks. This holds for a run of one client too. The first
   four drains end 16 cycles after they start, so at most 12 + 4 = 16 entries
   are held.
#. After that the lane delivers at most 16 x 16 / 67 = 3.8 superblocks in 16
   cycles against four drains, so the pool empties.

The order that reaches the bound is twelve clients in phase followed by one
client taking four consecutive slots in every 16 and the others in turn. With
``LANES`` = 1 the same argument over 24 clients and eight channels stays below
the 24 entries.

Packer
~~~~~~

Each client has one packer. It takes the channel group addressed to its client,
drops invalid characters and keeps up to three characters across superblocks.
It starts a new word at every K28.5, and a partial word in front of it is
discarded, so every ordered set begins in the first character of a word. This
restores alignment after a superblock of 63 characters was dropped and after
an enable. The carried characters are cleared when the client is disabled or
its entries are discarded.

A partly filled word is written at once and rewritten as it fills. The write
pointer advances only when the word is full, so the read side never sees a
partial word.

The fill words are IDLE (K28.5 D21.4 D21.5 D21.5) and ARB(FF) (K28.5 D20.4
D31.4 D31.4), since 8GFC links may fill with ARB(FF). When the buffer fill
seen on ``core_clk`` is above HIGH_MARK, a fill word (whole and aligned) is
deleted if the word written before it was a fill word that was kept. At most
every second word of a run of fill words is therefore deleted, and no gap
between frames loses its last fill word. A word that finds the buffer full is dropped with the rest of its
superblock, and the superblock is counted as dropped at the egress.

Encoder
~~~~~~~

Each client has one 8b/10b encoder behind its packer, so characters dropped for
alignment never break the running disparity. The running disparity is a flop
of the client's encoder. The encoder selects the second character of an EOF
(K28.5 followed by D21.4 or D21.5, or D10.4 or D10.5, with a third character
other than D21.5) from its own running disparity, so that the disparity is
negative after every EOF. A clean stream is sent unchanged.

The requirements place the running disparity in the context memory. It is kept
in the encoder instead, because it is known only when the characters are
encoded, many stages after the context write-back, while the context write
port is busy in every cycle. A superblock dropped at the pool or at the buffer
then never changes the disparity.

Stored word
~~~~~~~~~~~

======= ===========================================================
Bits    Content
======= ===========================================================
39:0    four 10-bit characters, the first in bits 39:30 (bit 39 first
        on the line)
40      running disparity at the start of the word (1 = positive)
41      the word is a fill word (IDLE or ARB(FF))
63:42   zero
======= ===========================================================

Read side
~~~~~~~~~

On its tile clock each client's read side outputs one 40-bit word every
cycle. When the fill is below LOW_MARK it repeats a fill word, and the word
repeated is the client's own stored fill word (IDLE or ARB(FF)).

When the fill falls below two words, and after any reset, the read side sends
IDLE words of its own line disparity. If this cut a frame, it first sends an
EOFa (K28.5 D21.4 or D21.5, then D21.7 D21.7), chosen so that the line ends
negative. It restarts once the fill reaches 64 words, at the first stored fill
word whose stored disparity matches its line. Together with the encoder's EOF
selection, this means that a client never waits for ever for a matching fill
word after an enable or an underrun in mid-frame. Each frame ends with
negative disparity, so the next stored fill word matches.

Fill marks
~~~~~~~~~~

The buffer holds 128 words, and the read side restarts at 64. HIGH_MARK is
80 words and LOW_MARK is 48, 16 words either side of the restart fill. The
figures are derived as follows.

* A superblock arrives as a burst of 16 words in 16 core cycles (11.3 ns),
  while the read side takes 2.4 words, so the fill rises by up to 14 words
  per superblock and falls back in the gap before the next. A band of one
  burst either side of 64 keeps this sawtooth from triggering a correction.
* Pool waiting adds at most 64 core cycles (16 entries over four channels,
  16 cycles each), or 10 tile words. The write side sees the read pointer
  about three core cycles late, less than one word, and the read side sees
  the write pointer two or three tile cycles late. Both fit within the band
  and the headroom above it.
* A Fibre Channel frame carries at most 2148 bytes (537 words), and a few
  ordered sets other than fill words can follow it. A deletion or a repeat is
  therefore possible at least every 540 words or so. At 100 ppm the clocks
  drift by 0.054 words in that span (0.11 words at 200 ppm), so one fill word
  per frame gap corrects about ten times faster than the drift.
* Above HIGH_MARK a further burst, the pool wait and the lag reach
  80 + 16 + 10 + 1 = 107 words, 21 below the full buffer. Below LOW_MARK 46
  words (216 ns) remain before the underrun threshold of two words, which
  covers the nominal gap between a client's superblocks (about 75 ns) and the
  pool wait.

Running disparity and fill at a restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 40 of each stored word lets the read side restart on a word whose
disparity matches its own line after a reset of either end, because the two
ends do not share their disparity.

Resets
------

Each reset input is asynchronous. It passes through a reset synchronizer in
its own domain (three stages on ``core_clk``, two on the others) and is then
used as a synchronous reset, because ASAP7 has no scan flop with an
asynchronous clear. A reset clears only its own domain. Each side of a
crossing has a ready flag, which its own reset clears and which is set in the
first cycle after that reset. The other side sees it through a synchronizer.
While the far side's flag is low, a side drops the transfer in flight and
accepts nothing. A side uses the far side's Gray pointer only after the far
ready flag has been high for the synchronizer's depth, which flushes the
pointer synchronizer.

============ ========================================= ===========================
Reset        Cleared                                   Effect on the other sides
============ ========================================= ===========================
core         provisioning (every client disabled),     tile sides see the core not
             counters, status, lane and pool control,  ready: an EOFa if a frame
             packers, encoders (disparity negative),   was cut, IDLE words, then a
             egress write pointers, register engine,   restart at 64 words. The
             fresh flags set for every client. The     management port drops a
             macros keep their contents                request in flight
tile t       read pointers and read state of clients   write pointers return to
             8t to 8t+7                                0, and the packers discard
                                                       the clients' superblocks,
                                                       without a count, until the
                                                       tile side is ready
reg          management port state, ``mgmt_ack``,      traffic continues. A
             ``mgmt_rdata``                            counter read in flight does
                                                       not clear the counter
============ ========================================= ===========================

When the domains are reset together, each leaves reset on its own and waits
for the ready flags of its far sides. The domain released last governs, and
the outcome is the same as after a core reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every reset input must stay asserted for at least 50 ns. This is 10
``reg_clk`` cycles, 10.6 tile cycles and 70.5 core cycles. The figure covers
the longest of the sequences below, with the worst capture edge counted in
each synchronizer.

========================================== ====================== ========
Sequence                                   Count                  Time
========================================== ====================== ========
core: own synchronizer, then ready flag    4 core + 3 reg         17.8 ns
seen by the management port
core: ready flag seen by a tile side       4 core + 3 tile        17.0 ns
tile: own synchronizer, then ready flag    3 tile + 4 core        17.0 ns
seen by the core
reg: own synchronizer, then ready flag     3 reg + 4 core         17.8 ns
seen by the core
reg in mid-handshake: request cleared on   3 reg + 5 core + 3 reg 33.5 ns
reg_clk, the core drops its acknowledge,
the fall reaches the management port
Gray pointer synchronizer flushed          2 tile or 3 core        9.4 ns
========================================== ====================== ========

A ready flag must stay low for at least two cycles of the far clock to be
captured for certain, which is at most 10 ns, and every sequence above is
longer. The margin of 16.5 ns over the longest sequence also covers a reset
whose edges land just after a capture edge in every domain.

Floorplan
---------

The figures below are for ``LANES`` = 2. The cell area is an estimate until
the first synthesis, and the outline is frozen from it at RTL freeze.

========================= ==================================================
Item                      Figure
========================= ==================================================
context macro             8.36 x 28.0 um = 234.1 um2, 20 of them
egress macro              8.36 x 33.6 um = 280.9 um2, 24 of them
macro area                20 x 234.1 + 24 x 280.9 = 11,423 um2
flip-flops                about 33,000 (13,000 a lane with a pool of 6,200,
                          7,000 shared), estimate until the first synthesis
standard-cell area        18,000 to 21,000 um2 after repair, estimate until
                          the first synthesis
core at 62% utilization   (19,000 + 11,423) / 0.62 = about 49,000 um2
outline                   about 252 x 194 um (1.3 to 1, long east-west)
========================= ==================================================

Lane 0 occupies the northern half of the core and lane 1 the southern half,
each the mirror of the other about the horizontal centre line. Data flows from
west to east. Each lane's ten context macros stand in four columns (3, 3, 2, 2)
just east of its slot pins, with their pin edges facing the context and
write-back registers. A column of three is 84 um high in a half core of 97 um,
which leaves 13 um for halos and the channel at the centre line. The lane
logic fills the middle third.

The 24 egress macros stand in five columns of five in the eastern third,
clients 0 to 7 in the north, near their tile's output pins. A column is 168 um
high in a core of 194 um. The register engine, counters and status registers
sit at the south edge under lane 1. Macros are placed by query, in R0, MX, MY
or R180 only, on the manufacturing grid and with halos for pin access. Lane 1
uses MX for its mirror.

The slot pins are on the west edge (lane 0 north of lane 1). The tile outputs
are on the east edge in client order from north to south, each tile clock and
reset in the middle of its tile's pins. The management, status, scan and
``reg_clk`` pins are on the south edge, and ``core_clk`` is in the middle of
the north edge.

The power grid has M1 and M2 rails, M5 and M6 straps over the core and over
the macros' M4 pins, M7 straps and supply pins on M8. Static IR drop must stay
within 3% on each rail, with 1.5 mW for each context macro and 0.6 mW for each
egress macro, which are estimates because the macros have no power model.
Signals are routed on M1 to M7.

Clocking
--------

Every domain clock enters through a clock mux at its root, which selects
``scan_clk`` when ``scan_mode`` is high. ``core_clk`` has one tree from the
north pin, with an insertion delay of at most 380 ps and a skew of at most
60 ps over the registers. Registers on port paths stay within 30 ps of the mean
arrival at every corner.

Skew schedule
~~~~~~~~~~~~~

The scheduled endpoints are the clock pins of the 44 macros on ``core_clk``:
both clock pins of each context macro (one net) and the write clock of each
egress macro. They are kept out of the balanced sinks and hung on tree nets one
or two buffer levels above the register leaves, and leaf buffers trim them
late to the planned offset. A buffer added on a leaf net after a balanced tree
adds 24 to 45 ps, which would turn an early offset late.

============================= ========= ========= =============================
Endpoints                     SS        FF        Reason
============================= ========= ========= =============================
context macros, 20 (40 pins)  -70 ps    -35 ps    read data (240 ps with the
                                                  derate) reaches the bypass
                                                  sooner. 50 ps macro hold
egress macros, write clock,   -70 ps    -35 ps    50 ps macro hold with few
24                                                delay cells
============================= ========= ========= =============================

The offsets are relative to the mean register arrival. Each realized offset
must lie within 15 ps of its plan at that corner, and every offset stays
within the 100 ps allowed. Buffer delay at FF is about half that at SS, so one
figure cannot serve both corners. The write paths start from registers beside
the macros, so they can spare the 70 ps. The tile and register trees are small
and built for slew, and the egress read inputs on the tile clocks get hold
cells (about 192 inputs).

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers.

================== ============ ======== ======== ================================
Ports              Clock        Outside  Inside   Note
================== ============ ======== ======== ================================
``slot_*``         core_clk     460 ps   229 ps   pin to port register, no logic
``stat_*``         core_clk     300 ps   389 ps   register to pin
``tile_*_data``    tx_clk_t     2.1 ns   2.456 ns register to pin
``mgmt_*``         reg_clk      2.5 ns   2.35 ns  both directions
================== ============ ======== ======== ================================

The inside figure is the period less the outside delay and the setup
uncertainty (20 ps on ``core_clk``, 150 ps on the others).

Modes and scan
--------------

The functional mode ``func`` holds ``scan_mode`` and ``scan_en`` low by case
analysis. The shift mode ``shift`` holds both high, and only ``scan_clk`` is
defined. Every flip-flop is a scan flop. There are 24 chains: 20 in the core
domain and one in each tile domain and in the register domain. The chains are
stitched by placement after the first global placement, and no chain ends on
the first stage of a synchronizer. The scan ports stand in the RTL from the
start, with outputs tied low until the chains are stitched, so that the RTL,
the abstract and the timing model agree.

gfpt_demap specification
========================

The block ``gfpt_demap`` is the GFP-T demapper of a 200G storage-over-OTN
muxponder. The ODU demultiplexer delivers one calendar slot per lane in every
core cycle, each a 128-bit payload word with a 5-bit client ID and a valid.
A lane fetches the client's context, delineates the client's GFP frames,
descrambles the payload area, checks the payload header, assembles 67-byte
superblocks and corrects one line error in each. The corrected superblocks
pass through a pool to write channels, which decode 64B/65B. One packer and
one 8b/10b encoder per client form 40-bit words of four characters, and each
client has a two-clock egress buffer that is read on its tile clock.

The lane count ``LANES`` is the only parameter, and 1 and 2 are accepted. The
design is built with one lane, which all 24 clients share. One lane carries
128 payload bits per core cycle, 180.48 Gb/s at 1.41 GHz. With two lanes a
lane takes at most 12 clients. The choice follows the first synthesis, which
gave 222,166 cells at ``LANES`` = 2 (run synth-l2) and 154,452 cells at
``LANES`` = 1 (run synth-l1), so one lane is the nearer setting to the
estimate of 85,000 instances. The run record "First synthesis and the lane
count" gives the reasons for the size. The ports, registers and the
management handshake are given in the interface description.

Release 1.0
-----------

Release 1.0 is the routed layout of run route-r11, built by the flow of
commit b89ef26 from the frozen RTL of commit d850f3f, with the hand-off views
that ``make views`` writes from it. A CI run of commit 1f3f240 on a clean
clone rebuilt its DEF bit for bit. It rests on the whole sign-off run of
route-r11 (run record "Whole sign-off run", section "Route-r11"), whose
verdict line reads:

::

    SIGNOFF PASS gfpt_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.0 is signed off, with an empty pending list. The estimates and known
limits that stand are listed in the integration notes and in the README.

Release 1.1
-----------

Release 1.1 is the routed layout of run route-r14, built by the flow of
commit 48e9acb from the RTL of commit 37703bb, with the hand-off views that
``make views`` writes from it. It keeps the die, pins and pin order of release
1.0, gates the clocks of the registers that hold their value for long
stretches and of the superblock path between superblocks (section "Clock
gates"), and carries spare gates for metal-only fixes. The RTL changes of
commits a08d4fd and 37703bb rest on the run record "Power of release 1.0",
and that of commit 0cb3c7f on the rtl check of route-r13's whole sign-off
run (run record "Whole sign-off run", section "Route-r13"). Release 1.1 rests
on the whole sign-off run of route-r14 (same record, section "Route-r14"),
whose verdict line reads:

::

    SIGNOFF PASS gfpt_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.1 is signed off, with an empty pending list. A CI run of commit
0a8b34f on a clean clone rebuilt its DEF bit for bit. The first layout of
release 1.1, route-r13, ended SIGNOFF FAIL on the rtl check and the power
goal (same record, section "Route-r13"), and release 1.0 stays as built.

Release 1.2
-----------

Release 1.2 counts only provisioning mismatches in the lane's dropped-slot
counter and adds the REVISION register (section "Slot acceptance" and the
interface description, sections "Payload slots" and "Registers"). Its RTL is
that of commit 9afef0c, whose change after the freeze states the ECO in full.
It is run eco-r1, a metal-only ECO on the routed layout of release 1.1, run
route-r14, rebuilt from commit b8a633b, with 18 of release 1.1's spare gates
rewired and no cell added, moved or resized, and it is built by the flow of
commit 30e964e (run record "Metal-only ECO of release 1.2"). Release 1.2 rests
on the whole sign-off run of eco-r1 (run record "Whole sign-off run", section
"Eco-r1"), whose verdict line reads:

::

    SIGNOFF PASS gfpt_demap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.2 is signed off, with an empty pending list. CI runs of commits
30e964e and 017688b on clean clones rebuilt route-r14 and eco-r1 bit for bit.
Release 1.1 stays signed off as route-r14, and release 1.0 as route-r11.

Release 1.3
-----------

Release 1.3 mends four rules of release 1.2: the restart of a stopped read
side (section "Read side"), the first read of a fresh context at the access
edge (section "Fresh contexts"), the lane's view of sync after a change of
enable or lane (section "Delineation") and a frame remainder of 64 to 66 bytes
in front of a header at byte 13, 14 or 15 (section "Formats"). Its RTL is that
of commit e7aa1f9, whose change after the freeze rests on the testbench's
restart and enable runs, which fail on release 1.2's RTL. The read side loses
a register and the lane gains one, so release 1.3 is a new implementation run,
route-r15, built by the flow of commit 4597a3e (run record "Release 1.3").
Release 1.3 rests on the whole sign-off run of route-r15 (run record "Whole
sign-off run", section "Route-r15"), whose verdict line reads:

::

    SIGNOFF PASS gfpt_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.3 is signed off, with an empty pending list. A CI run of commit
8460d7a on a clean clone rebuilt route-r15's DEF bit for bit. Releases 1.2,
1.1 and 1.0 stay as built.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. From here an RTL
change needs a reason from a report, a review or a failing test, and its
commit names that reason. The outline under Floorplan is frozen with it. The
testbench, constraints and layout scripts may still change.

Registers are declared packed. A SystemVerilog front end takes an unpacked
array as a memory, with one write port for each clocked block that writes it,
and sign-off's rtl check could map none of the eight write ports of the pool
entry store on eight gated clocks to flops (whole sign-off run of route-r13).
A register written on several gated clocks is therefore one packed register
in each generate block. Unpacked arrays that one clocked block writes on one
clock (synchronizer stages, the packer's groups, the register engine's event
inputs) predate this rule and map to flops, so they stand.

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
other. Every crossing uses the synchronizer wrapper, with three stages into
``core_clk`` and two into the tile and register clocks.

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
UPI other than the client's provisioned UPI is discarded, and none of its
superblocks is passed on, checked or counted. PFI is not decoded.

The payload area (every byte after the core header, PLI bytes in all) is
scrambled with the self-synchronous x^43 + 1 scrambler, continuously per client
across frames. Core headers are not scrambled and do not advance the
descrambler, which computes ``out[i] = in[i] ^ in[i-43]`` over the client's
stream of payload-area bits.

A GFP-T payload area carries the 4-byte payload header, N superblocks of 67
bytes and the optional 4-byte pFCS. N is fixed by the mapper and not
provisioned. Superblocks are assembled from the first byte of each payload
information field, and the fewer than 67 bytes left over at the end of a frame
are dropped. The pFCS falls in that remainder, so it is removed without being
checked. A frame with PLI 1 to 3 is discarded without a count, and its payload
bytes pass through the descrambler.

The superblock of ITU-T G.7041, clause 8.1, is 64 data bytes (eight blocks of
eight bytes, block b in bytes 8b to 8b+7), the flag byte (bit 7 is the flag of
block 0) and a 16-bit CRC. As a vector ``sb[535:0]`` the first line bit is
``sb[535]``. The CRC uses x^16 + x^15 + x^12 + x^10 + x^4 + x^3 + x^2 + x + 1
(0x941F, initial value 0, no reflection, no final inversion) over the 520 bits
that precede it.

A block with flag 0 holds eight data characters. A block with flag 1 begins with
one octet per control character. Bit 7 of the octet is set when another control
octet follows, bits 6:4 give the character's position in the block and bits 3:0
the control code. The data characters fill the remaining positions in order.
The characters of a block whose control octets name one position twice, or
chain through all eight, are free.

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
enabled and the client is bound to the slot's lane. A valid slot for a
disabled client or for a client bound to the other lane is dropped and counted
in the lane's dropped-slot counter. A valid slot whose client ID is 24 to 31
names no client and is dropped without being counted, from release 1.2 on
(releases 1.0 and 1.1 count it). The REVISION register tells the two rules
apart. A slot with ``slot_valid`` low is neither processed nor counted.

Delineation
~~~~~~~~~~~

Each lane delineates every client by the cHEC as ITU-T G.7041, clause 6.3.1,
describes, with the states hunt, presync and sync and DELTA = 1. In hunt the
lane checks a candidate core header at each of the 16 byte offsets of the word.
Thirteen candidates (offsets 0 to 12) lie inside the word and three (offsets
-3 to -1) began in the client's previous word, so the context keeps the last
three bytes of that word. The first candidate with a correct cHEC moves the
client to presync. One correct header at the position given by its PLI moves
the client to sync. Only error-free headers count in hunt and presync.

In sync a header with a single-bit error is corrected and delineation
continues. The correction applies before the outcome of the header is
selected, so a corrected PLI sets the position of the next header. A header
with a multi-bit error returns the client to hunt and reports the loss of
sync. Up to four core headers can arrive in one word, because an idle frame is
four bytes long.

After any failed check, in presync or in sync, the rest of the word is not
searched and the hunt starts again at the client's next word. Bytes seen in
hunt and bytes after a failed check do not advance the descrambler. A frame is
passed on only when its core header was accepted in sync, so the first frame
passed on is the one whose core header completed the presync check. When the
lane acquires a client across idle frames, the descrambler has seen no payload
bytes, and the first data frame can then fail its payload-header check and is
discarded.

The header errors in sync are counted as the interface description gives
(section Counters). The lane's own view of sync for a client is cleared by a
provisioning change of the client's enable or lane. A word of the client that
is still in the lane at that change leaves the view clear, so it is set again
only by a word decoded from the initial context.

Payload processing
~~~~~~~~~~~~~~~~~~

Core-header bytes are removed first. The rest of the payload area is then
descrambled, because the x^43 + 1 history runs through the payload header. The
payload header is checked after descrambling and removed. The bytes left in the
word are rotated by the client's superblock fill (0 to 66) and merged into its
partial superblock. One word completes at most one superblock, because 16 bytes
are fewer than 67.

Superblock check and correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The syndrome of a completed superblock is the CRC of its received 520 bits
XORed with its received CRC. A single line error reaches the demapper as one
flipped bit or, after the descrambler, as the pair ``i`` and ``i+43``. The 536
single-bit syndromes and the 493 pair syndromes are all distinct and non-zero,
so one line error in either form is corrected. Only the 520 data and flag bits
are corrected, and an error confined to the CRC field is counted as corrected
with no data change. A non-zero syndrome outside the 1029 known values marks
the superblock uncorrectable. Its 64 characters are then sent as 10B_ERR, and
the uncorrectable counter advances.

Pipeline
--------

Edges are numbered from E0, the edge that captures the slot in the port
registers. Each stage is the cycle that ends at the edge in its row.

===== ====== ==================================================================
Edge  Stage  Work ahead of the edge
===== ====== ==================================================================
E0    IN     none, because 460 ps of the period are spent outside
E1    RD     accept decision and context read (address = client ID). cHEC
             check, single-bit syndrome and PLI at offsets 0 to 12
E2    CX     macro read data, bypass or initial context selected. The three
             straddling candidates completed with the tail bytes. Chain
             outcomes for every entry offset
E3    UP     delineation for up to four headers, frame position, fill and byte
             classes of the word
E4    SB     header removal, descrambling, rotation and merge. The context
             word enters the write-back bank, and a completed superblock leaves
E5    SY     payload-header check beside the bank, context written into the
             macros. CRC-16 syndrome
E6    CO     correction and uncorrectable flag. The superblock reaches the
             pool input
E7    PL     channel assigned to the arriving superblock
E8    CH     first block that holds a character other than 65B_PAD loaded
E9    CH     block decoded, first group of four characters on the channel bus
E10   PK     group of the client selected and its valid characters packed
E11   EN     word formed (carry, alignment, fill deletion) and 8b/10b encoded
             into the egress write port register
E12   WR     egress macro captures the word that holds the first character
===== ====== ==================================================================

Latency
~~~~~~~

Counted from the RTL, the first word that holds a superblock's first character
is captured at E12. The lane takes 6 edges to the pool input, the pool 3 to the
channel bus, and the packer and encoder 3 more to the macro. The channel buses
drive the packers without a register stage, because with one a first group of
pads would reach E14. This meets the budget of 13 cycles with one cycle spare,
and a first group that holds only pads uses that cycle. The count holds without
contention, which means that a channel is free and the client is not already
draining when the superblock reaches the pool. The macro's capture is not
visible at the ports, so the testbench prints only the end-to-end figure
``FIGURE sb_port_latency_cycles`` (from the completing slot to the first
character at the tile output, through the buffer), which is a loose upper bound.
A simulation of its own (``make latency``, tb/latency/) watches the write ports
of the 24 egress RAM wrappers and measures the count. Over 2,714 uncontended
superblocks of every client it gives 12 cycles with 0, 8 or 16 leading pads
and 13 with 4 or 12, so ``FIGURE sb_latency_cycles`` is 13, and it fails on a
copy of the RTL with one more register stage in the write path (commit
3a67503).

Leading pad characters cost nothing in two cases. A drain starts at the first
block that holds a character other than 65B_PAD, so all-pad blocks are skipped,
and the packer writes a partly filled word at once, so a first group with one
valid character is captured at E12 like a full one. A start block whose first
four characters are all 65B_PAD gives a first group with no valid character,
and its first character then reaches the macro at E13, within the budget.

Context
-------

Each lane keeps a 640-bit context word for every client in ten 64x64 macros.
Macro ``m`` holds bits 64m+63 to 64m, and the address is the client ID. The
frame part is updated at UP and the superblock part at SB. Both parts are
written back together from the write-back bank.

========= =================== ========== =========================================
Bits      Field               Part       Contents
========= =================== ========== =========================================
527:0     partial superblock  superblock bytes 0 to 65 of the superblock being
                                         assembled, descrambled, byte 0 in bits
                                         527:520. While the phase is below 4,
                                         bytes 0 to 2 hold the payload-header
                                         bytes received so far
570:528   descrambler state   superblock the last 43 payload-area bits of the
                                         client as received, the oldest in bit 570
571       discard             superblock the frame in progress is discarded (not
                                         accepted in sync, or its payload header
                                         failed)
573:572   mode                frame      delineation state: 0 hunt, 1 presync,
                                         2 sync (3 is taken as hunt)
590:574   distance            frame      start of the next expected core header,
                                         counted from byte 0 of the next word,
                                         plus 3. Values 0 to 2 are a header that
                                         begins in the last bytes of the previous
                                         word
593:591   phase               frame      payload-header bytes received in the
                                         frame in progress, 0 to 4
600:594   fill                frame      bytes in the partial superblock, 0 to 66
624:601   tail                frame      bytes 13, 14 and 15 of the client's
                                         previous word as received, byte 13 in
                                         bits 624:617
625       here                frame      the distance is below 16, so the expected
                                         header ends in the next word
639:626   spare                          written as 0
========= =================== ========== =========================================

The partial superblock needs at most 66 bytes, because a 67th byte completes
it. The partial payload header shares that field, because the fill is 0 at
every frame start.

Bypass
~~~~~~

A client may own consecutive slots, and the macro is written two stages after
SB. A read of a client's context must therefore see every earlier write of the
same client. The nearest source wins. At distance 4 the read and the write of
one address meet at one edge, and the macro then returns the old word, so a
register holds the word written at the last edge.

========= ================================ ==================================
Distance  Frame part (from UP)             Superblock part (from SB)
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
write that changes the client's enable or lane and by a core reset. It is
cleared at the first read of that client's context, which is the client's next
accepted slot, also when that slot is read at the access edge. That read takes the initial context in place of the macro word
and of every bypass source. The initial context is hunt, distance 0, here set,
phase 4, fill 0, tail 0, an empty superblock, descrambler state 0 and discard
set. A client that is enabled therefore starts in hunt, even after a disable in
mid-frame, and emits no superblock or error from a frozen context.

Egress
------

Pool and channels
~~~~~~~~~~~~~~~~~

The pool of the built lane holds 20 entries and drains through six write
channels. With ``LANES`` = 2 each lane has 16 entries and four channels. An
entry presents one 65-bit block at a time, and a channel decodes a whole block
and hands out four characters a cycle, so a full drain takes 16 cycles. A
client's superblocks drain one at a time and in arrival order, so its
characters stay in order. An entry is freed when its last block has been
taken.

Each cycle the lowest free channel takes the oldest waiting entry whose client
is not already draining. An arriving superblock whose client holds no entry
can in the same cycle go straight to the highest free channel, when it is the
oldest superblock that could start. Besides this direct path, at most one
channel is assigned in a cycle.

A drain starts at the first block that holds a character other than 65B_PAD,
and all-pad blocks are skipped. A superblock with no character at all takes no
entry and is never dropped or counted as dropped. An uncorrectable superblock
always drains all eight blocks as 10B_ERR. A channel can present a group with
no valid character, when positions 0 to 3 or 4 to 7 of a block are all
65B_PAD. A superblock that finds the pool full is dropped and counted against its client.
The discard pulse of a provisioning change drops the client's waiting entries
and stops its drain.

The depth follows from the calendar rule that the demultiplexer keeps on every
lane (interface description, section Payload slots), by which one client holds
at most 4 of any 16 consecutive slots of a lane. The built pool is sized as
follows.

#. A lane completes at most one superblock per cycle, since a slot carries 16
   bytes.
#. Two completions of one client need at least five of its slots (at most 15
   bytes of the first slot carry over, and 15 + 3 x 16 = 63 is less than 67).
   Under the rule five slots span at least 17 slots, so one client completes
   at most one superblock in any 16 cycles.
#. The worst burst has two clients that complete twice within 32 cycles,
   with their slots at 0 and 13 to 16 and at 1 and 17 to 20, and one slot for
   each of the others. Then 26 superblocks arrive by cycle 31, while the first
   six drains free six entries, so 26 - 6 = 20 entries are held and the pool
   is exactly full.
#. After that the lane delivers at most 16 x 16 / 67 = 3.8 superblocks in 16
   cycles against six drains, so the pool empties.

A cycle-level model of the pool, kept as a scratch script and not in the
repository, ran 24 clients with every slot valid and the fills aligned. It gave
a peak of 18 entries with six channels, 17 with eight, and a backlog that grew
without bound with four. The burst of step 3 holds 20 entries, so the 20
entries leave none spare.

With ``LANES`` = 2 the worst burst is twelve clients in phase, which complete
in twelve consecutive cycles while four drains start. Each of these clients is
left with at most 15 bytes and needs four more of its slots to complete again,
so the 16 slots after the burst complete at most four superblocks. The first
four drains end 16 cycles after they start, so at most 12 + 4 = 16 entries are
held. The order that reaches the bound is twelve clients in phase followed by
one client taking four consecutive slots in every 16 and the others in turn.

Lane load
~~~~~~~~~

A client at the tile rate of 850 million characters a second sends 13.28
million superblocks a second, a superblock stream of 7.119 Gb/s. Each frame
adds 8 header bytes and the optional pFCS, so the load of 24 such clients on
the one lane depends on the frame length.

================ ============= ============== ================
Superblocks (N)  Frame bytes   24 clients     Share of lane
================ ============= ============== ================
1                75            191.3 Gb/s     106.0%
2                142           181.1 Gb/s     100.3%
3                209           177.7 Gb/s     98.4%
4                276           176.0 Gb/s     97.5%
8                544           173.4 Gb/s     96.1%
32               2152          171.5 Gb/s     95.0%
================ ============= ============== ================

With frames of eight superblocks the lane therefore runs at about 96% of its
180.48 Gb/s, and idle frames fill the rest. Frames of one or two superblocks
from every client at full rate exceed the lane. A pFCS adds 4 bytes to each
frame, which raises frames of three superblocks to 100.3%.

Packer
~~~~~~

Each client has one packer. It takes the channel group addressed to its
client, drops invalid characters and keeps up to three characters across
superblocks. It starts a new word at every K28.5, and a partial word in front
of it is discarded, so every ordered set begins in the first character of a
word. This restores alignment after a dropped superblock and after an enable.
The carried characters are cleared when the client is disabled, when its
entries are discarded, when a word is dropped and while the tile side is not
ready.

A partly filled word is written at once and rewritten as it fills. The write
pointer advances only when the word is full, so the read side never sees a
partial word.

The fill words are IDLE (K28.5 D21.4 D21.5 D21.5) and ARB(FF) (K28.5 D20.4
D31.4 D31.4), since 8GFC links may fill with ARB(FF). A fill word (whole and
aligned) is deleted only when the buffer fill seen on ``core_clk`` is above
HIGH_MARK and the word written before it was a fill word that was kept. At
most every second word of a run of fill words is therefore deleted, and no gap
between frames loses its last fill word. A word that finds the buffer full is
dropped with the rest of its superblock, and the superblock is counted as
dropped at the egress. While the tile side is not ready, superblocks are
discarded without a count.

Encoder
~~~~~~~

Each client has one 8b/10b encoder behind its packer, so characters dropped for
alignment never break the running disparity. The running disparity is a flop
of the client's encoder.

A word is an EOF when it begins with K28.5, its second character is D21.4,
D21.5, D10.4 or D10.5, and its third character is a data character D.x.3,
D.x.4, D.x.6 or D.x.7. This leaves out IDLE and every SOF. The encoder sets
the second character of an EOF to D21.4 or D10.4 (keeping its x) when its
running disparity at the start of the word is negative, and to D21.5 or D10.5
when it is positive, so that the disparity is negative after every EOF whose
third and fourth characters are equal, as in every Fibre Channel EOF. A
clean stream is sent unchanged.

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

On its tile clock each client's read side outputs one 40-bit word every cycle.
While the fill is below LOW_MARK it sends each stored fill word (IDLE or
ARB(FF)) at most twice, so the word repeated is the client's own.

When the fill falls below two words, or the core side is not ready, the read
side sends IDLE words of its own line disparity. If this cut a frame, it first
sends an EOFa (K28.5 D21.4 or D21.5, then D21.7 D21.7), chosen so that the line
ends negative. A running read side also stops at a stored word whose disparity
differs from its line, so that the line never shows a disparity error.

A stopped read side takes one stored word a tile cycle and discards it, up to
the first stored fill word or SOF whose stored disparity matches its line. It
restarts at that word once 64 words are stored from that word on. Only the
rest of a frame that the line has cut is discarded, and a frame stored whole
waits at its SOF. Together with the encoder's EOF selection this means that a
client never waits for ever for a matching word after an enable or an underrun
in mid-frame.

A tile reset is the exception. The read side then drives IDLE at negative
disparity at once, with no EOFa, so the line disparity may jump at that point.

Fill marks
~~~~~~~~~~

The buffer holds 128 words, and the read side restarts with 64 stored. HIGH_MARK is
80 words and LOW_MARK is 48, 16 words either side of the restart fill. The
figures are derived as follows.

* A superblock arrives as a burst of 16 words in 16 core cycles (11.3 ns),
  while the read side takes 2.4 words, so the fill rises by up to 14 words
  per superblock and falls back in the gap before the next. A band of one
  burst either side of 64 keeps this sawtooth from triggering a correction.
* Pool waiting adds at most four drains of 16 cycles in either setting (19
  entries ahead over six channels, or 15 over four). This is 64 core cycles,
  or 10 tile words. The write side sees the read pointer about three core
  cycles late, less than one word, and the read side sees the write pointer
  two or three tile cycles late. Both fit within the band and the headroom
  above it.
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

Bit 40 of each stored word lets the read side restart on a word whose
disparity matches its own line after a reset of either end, because the two
ends do not share their disparity.

Clock-domain crossings
----------------------

Every crossing between clocks and every asynchronous input is listed below.
Each synchronizer is the wrapper ``sync_cell`` in the receiving module, and
held data is taken there only while the synchronized control that qualifies it
is high. The egress words themselves cross inside the two-clock macro, at the
addresses that the pointers below protect.

=========================================== ============= ======== ======== ============= ======
Signals                                     Receiver      From     To       Scheme        Stages
=========================================== ============= ======== ======== ============= ======
``req``, ``reg_ready``                      reg_engine    reg_clk  core_clk synchronizer  3
``req_write``, ``req_addr``, ``req_wdata``  reg_engine    reg_clk  core_clk held data
``ack``, ``core_ready``                     mgmt_port     core_clk reg_clk  synchronizer  2
``rdata``                                   mgmt_port     core_clk reg_clk  held data
``read_gray``, ``tx_ready``                 client_egress tx_clk_t core_clk synchronizer  3
``write_gray``, ``core_ready``              client_egress core_clk tx_clk_t synchronizer  2
``rst_core_n``                              reset_sync    input    core_clk reset         3
``rst_tx_a/b/c_n``, ``rst_reg_n``           reset_sync    input    own      reset         2
=========================================== ============= ======== ======== ============= ======

The command fields are loaded at the edge that raises ``req`` and stay frozen
until the handshake returns to idle, and the register engine takes them while
the synchronized ``req`` and ``reg_ready`` are high. The read data is written
at the edge that raises ``ack`` and holds until the next access, and the
management port takes it while the synchronized ``ack`` and ``core_ready`` are
high. Each pointer is registered in Gray code in its own domain ahead of its
synchronizer. Every stage of a synchronizer but the last feeds only the next
stage, so no scan chain may end on one of them. In the shift mode every domain
runs on ``scan_clk`` and nothing crosses.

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
             counters, status, lane and pool control,  ready and send an EOFa if a
             packers, encoders (disparity negative),   frame was cut, IDLE words,
             egress write pointers, register engine.   then restart at 64 words.
             Fresh flags are set for every client.     A management request cut
             The macros keep their contents            before its acknowledge is
                                                       made again if still held
tile t       read pointers and read state of clients   write pointers return to
             8t to 8t+7. Their lines send IDLE at      0, and the packers discard
             negative disparity at once, with no EOFa  the clients' superblocks,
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

The outline is frozen with the RTL. It follows from the synthesized netlist of
run synth-l1r at 62% utilization, as a rectangle of 1.3 to 1, long east-west.

========================= ==================================================
Item                      Figure
========================= ==================================================
context macro             8.36 x 28.0 um = 234.1 um2, 10 of them
egress macro              8.36 x 33.6 um = 280.9 um2, 24 of them
macro area                10 x 234.1 + 24 x 280.9 = 9,082.3 um2
cells                     157,404, of them 28,499 registers (run synth-l1r)
standard-cell area        23,580.9 um2, flip-flops counted at the size of
                          their scan versions
core at 62% utilization   (23,580.9 + 9,082.3) / 0.62 = 52,682.6 um2
core                      sqrt(52,682.6 x 1.3) = 261.70 um wide and
                          201.31 um high, rounded up to the site (0.054 um)
                          and row (0.27 um) grid: 261.738 x 201.420 um,
                          4,847 sites by 746 rows, 62.0%
die                       the core with a margin of 2.16 um on each side:
                          266.058 x 205.740 um
placed utilization        65.0% after the clock tree and its repairs
                          (cells, taps and macros over the core)
release 1.1               the same core and die, which the gated netlist
                          fills to 58.0% at synthesis (route-r14; 58.5%
                          in route-r13)
========================= ==================================================

Data flows from west to east. The ten context macros stand in four columns
(3, 3, 2, 2) near the west edge, west of the lane logic, and are centred
vertically on the slot pins. A column of three is 92 um high with its gaps, in
a core of 200 um. The 24 egress macros stand in five columns in the eastern
third, five to a row and in client order from north to south, so that each
client lies near its tile's output pins. The outer rows are flush with the
core edges, and a column of five is 168 um high. Macros are placed by query,
in R0, MX, MY or R180 only, on the manufacturing grid and with halos for pin
access. With ``LANES`` = 2 the second lane's context macros mirror the first
about the horizontal centre line.

The slot pins are on the west edge. The tile outputs are on the east edge in
client order from north to south, each tile clock and reset in the middle of
its tile's pins. The management, status, scan and ``reg_clk`` pins are on the
south edge, and ``core_clk`` and its reset are in the middle of the north edge.

The power grid has M1 and M2 rails, M5 and M6 straps over the core and over
the macros' M4 pins, M7 straps and supply pins on M8. Static IR drop must stay
within 3% on each rail, with 1.5 mW for each context macro and 0.6 mW for each
egress macro, which are estimates because the macros have no power model.
Signals are routed on M1 to M7.

Power
-----

Standard-cell power is the sum of sign-off's sequential, clock and
combinational power on its workload, the testbench's workload run at full load
at TT in the functional mode. It must stay at or below 63 mW. The target is 30%
below the 90.3 mW of release 1.0 (run record "Power of release 1.0"), and the
same record puts what the clock gates can save at about 28.6 mW, 24.8 mW of it
in the pool entries, less about 0.8 mW for the gates themselves, so the
expected 62.5 mW leaves little margin.
The project's sign-off configuration holds the target as a goal. The macro
part follows the macros' Liberty and the estimates of the power limits, not
the workload, and the target leaves it out. The first gated layout, route-r13,
measured 66.1 mW, 26.8% below release 1.0, and missed the target by 3.1 mW,
because the superblock path and the small load enables still switched in
every cycle. The record's section "Superblock path and small enables" puts the
second gating round at about 12.5 mW more, and route-r14 measures 55.7 mW,
38.3% below release 1.0, so the target is met with 7.3 mW in hand. The clock
group rose by 1.9 mW with the copies of the gates that placement makes, which
the record's section "Route-r14" gives with the other groups.

Clocking
--------

Every domain clock enters through a clock mux at its root, which selects
``scan_clk`` when ``scan_mode`` is high. Synthesis maps each mux to OA222 in
consensus form, which takes each clock on two pins, and the timer then takes
the early and the late arrival through different pins, 74 and 127 ps at SS for
the core mux. A port path has no reconvergence credit for that spread. The
floorplan stage therefore rebuilds each of the five muxes as AO22 with the
same function, select and clock on one pin each, and the tree builder is not
allowed to copy them. ``core_clk`` has one tree from the
north pin, with an insertion delay of at most 380 ps and a skew of at most
60 ps over the registers. Registers on port paths stay within 30 ps of the mean
arrival at every corner.

Placement spreads the registers behind one clock gate over the whole pool,
because it groups the pool's registers by bit and not by entry, and a gate's
tree then fans out across the pool from the gate. After placement each gate
therefore gets a copy in every further 60 um bin that holds some of its
registers, placed at their middle and sharing the gate's clock, enable and
test enable, so that every gated tree stays local. On route-r13's placement
this took global-route overflow from 406 to 130 and the core clock wire from
116.6 to 76.1 mm, and on route-r14's the overflow from 777 to 453 (run record
"Clock gates and spare cells").

Skew schedule
~~~~~~~~~~~~~

The scheduled endpoints are the 44 clock pins of the 34 macros on
``core_clk``: both clock pins of each context macro and the write clock of
each egress macro. They are kept out of the balanced sinks of the register
tree. Once that tree is built, a buffer beside the clock mux is hung on the
root net, and the 44 pins get a tree of their own below it, which the tree
builder balances with clusters of up to six macros within 90 um. The root
buffer of that branch is then sized so that the mean offset at SS lies
nearest to the plan. Where no root buffer reaches the plan, because the branch
already hangs on the root net and can run no earlier, buffers are put ahead of
the register tree until the mean offset at SS lies within 3 ps of the plan or
beyond it. Each leaf buffer of the branch is then sized, from BUFx6f to
BUFx24, to bring its macro clock pins nearest the plan at SS and FF at once,
and the branch is kept from later repair. In run route-r10 four buffers took
the estimated mean offset from -18.0 ps to -71.8 ps, the leaves left every
estimated error within 5.2 ps, and the routed offsets at SS lie between -64.3
and -77.6 ps, with the worst error 7.7 ps at SS and 7.5 ps at FF. One
endpoint, the write clock of context macro 2, runs 64.3 ps early at SS, 0.7 ps
short of the 65 ps aim below, because the routed branch runs about 2 ps later
than its estimate. A buffer added on a leaf net after a balanced tree would
add 24 to 45 ps and turn an early offset late, and trims hung on upper nets of
the register tree did not converge, since those nets lie near the root and
far from the macro columns (run record "Skew schedule").

============================= ========= ========= =============================
Endpoints                     SS        FF        Reason
============================= ========= ========= =============================
context macros, 10 (20 pins)  -72 ps    -47 ps    read data (240 ps with the
                                                  derate) reaches the bypass
                                                  sooner. 50 ps macro hold
egress macros, write clock,   -72 ps    -47 ps    50 ps macro hold with few
24                                                delay cells
============================= ========= ========= =============================

An offset is the midway arrival (early and late averaged) at the clock pin
less the mean midway arrival over the registers of ``core_clk`` at the same
corner. Each realized offset must lie within 15 ps of its plan at that corner,
and every offset stays within the 100 ps allowed, so no plan may lie more than
85 ps early.

The plan follows from the macros' typical view, which gives 50 ps of setup and
hold on every input and 218 ps from the read clock to the read data, or 240 ps
with the derate. Every macro clock pin should run at least 65 ps early at SS,
so that the context read data reaches the bypass sooner. The branch spreads
its pins over about 14 ps at SS (-78.0 to -64.5 ps in run cts-branch), so the
mean is planned half that spread beyond 65 ps, at -72 ps. The read data then
arrives 168 ps after the mean register clock, and the write paths, which start
from registers beside the macros, keep 709 - 20 - 50 - 72 = 567 ps for their
logic and wires.

The branch scales with the corner by about 0.63, less than its buffers alone
because its wires do not scale, so one figure cannot serve both corners. The
SS plan scales to -45 ps at FF, and the FF plan of -47 ps lies within 2 ps of
that (run route-r6 realized a mean of -49.1 ps at FF). At FF a write input
must hold for 50 ps plus the 8 ps hold uncertainty after a macro clock that
comes 47 ps early, which is 11 ps after the clock of the launching register.
The scan flop's own clock-to-output delay of about 30 ps at FF covers that,
so the macro hold needs few delay cells.

The tile and register trees are small and built for slew, and the egress read
inputs on the tile clocks get hold cells. The skew schedule table ("Skew
schedule of the final layout", section "Scheduled endpoints") gives the
planned and realized offset of every endpoint at SS and FF, and its section
"Hold buffers" gives the hold-buffer share of the cell area. The clock report
writes that table from the final layout, and ``make signoff`` fails when the
committed table differs from it.

Clock gates
~~~~~~~~~~~

Register groups that hold their value for long stretches have gated clocks.
Each gate is the kit's integrated clock gate ``ICGx2_ASAP7_75t_L`` behind the
``clock_gate`` wrapper. It latches the enable while the clock is low, so the
gated clock cannot glitch, and its test enable is on ``scan_en``, so every
gate is open while the chains shift. Every enable comes from registers within
a few gates, because a gate must see it earlier than its flops see their D.

=================================== ============== ======== ===========================
Registers                           Gates          Flops    Enable
=================================== ============== ======== ===========================
pool entry block, flag and octets   160, eight     65 each  the entry's load
                                    an entry
pool entry client, uncorrectable    the first      6        the entry's load
flag                                block's
pool entry current and rest         20             16 each  load or advance
channel block register              6              72 each  take
channel selection and busy          6              21 each  reset, assignment, kill or
                                                            last take
lane block register                 1              541      ``as_valid`` and
                                                            ``as_complete``
syndrome stage                      1              541      ``block_valid``
correction stage                    1              525      ``syndrome_valid``
lane context tail, one a client     24             24 each  the client's word taken
packer carry, one a client          24             27 each  accept
counter, four a client, one for     97             16 each  an event, a clear or the
the lane                                                    reset
register engine command             1              21       a request taken in idle
register engine configuration       1              240      reset or an accepted
                                                            provisioning write
register engine access results      1              45       the access state
=================================== ============== ======== ===========================

The 343 gates cover 16,087 of the 28,499 flops in the routed netlist of
route-r14. The run record "Power of
release 1.0" gives the load share of every register group on the workload. A
pool entry loads a superblock in 1.0% of the cycles, and a counter changes in
fewer than one cycle in a thousand, and together they drew 28.6 mW of the 90.3
mW of standard-cell power of release 1.0. They were gated first. The
superblock path loads the assembler's output in every cycle, although a
superblock completes in 0.209 of the cycles of the workload, so its three
stages and the logic and bus behind them switched in every cycle. The record's
section "Superblock path and small enables" puts the second round at about
12.5 mW, and gates each small group whose gate saves at least five times its
own 3 uW.

The superblock path holds its last superblock between superblocks, and every
reader takes it only with the valid of its stage:

- the syndrome and correction stages load on the valid of the stage before
- the pool writes an entry only when ``sb_valid`` is high, and the entry's
  block order and the dependency row load only with it
- the drop report's client is read by the counters only with its valid
- the register engine reads ``sb_client``, ``sb_corrected`` and
  ``sb_uncorrectable`` only with ``sb_valid``, registered beside them

The block register's gate also opens on a superblock that is then discarded,
because ``as_complete`` is registered and the discard flag comes late from the
context bank.

These stay ungated:

- the stages of every synchronizer and reset synchronizer, which must sample
  their input at every edge of their clock
- the macro clock pins, which carry the skew schedule. The macros' Liberty
  charges each clock edge whatever the enables, so a gate there would lower
  the figure without a real saving.
- the port registers. The slot input registers load whenever a slot is valid,
  which at full load is every cycle, and a gate would move their clock against
  the 30 ps band that the port budgets rest on.
- the egress write pointers, whose enable (a complete word written) comes out
  of the end of the packer's word logic, too late for a gate
- groups of one or two flops a client (the packer's carry count, superblock
  state and fill flag, the lane context's fresh flags), where a gate saves
  less than its own cost
- the lane context's write-back bank and last word, and the rest of the lane
  pipeline, which load in every cycle

The tree runs through the gates, and the tree builder balances each gated
branch against the free ones, so insertion delay, skew and the 30 ps band are
measured at the register pins behind the gates. A gate sees its clock about
120 ps before its registers at SS, which the enable paths from the pool's
allocation logic and the counters' event flags take out of their cycle. The
setup and hold checks at every gate's enable must be met in both modes at SS,
TT and FF.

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

Every input port that switches meets a buffer or an inverter before any
logic. The flow puts a buffer at each port that still meets logic after the
placement repair (138 ports in run route-r6, among them ``mgmt_addr``,
``mgmt_wdata`` and the resets). The clock ports get their trees instead, and
``scan_mode`` and ``scan_en`` are constant in each mode.

Modes and scan
--------------

The functional mode ``func`` holds ``scan_mode`` and ``scan_en`` low by case
analysis. The shift mode ``shift`` holds both high, and only ``scan_clk`` is
defined. Every flip-flop is a scan flop. There are 24 chains: 20 in the core
domain and one in each tile domain and in the register domain. The chains are
stitched by placement after the first global placement, and no chain ends on
a stage of a synchronizer or reset synchronizer, whose output must reach only
the next stage. The stitch moves such a flop off the end of its chain. The 24
chains hold the 28,499 flops. The scan shift simulation pushes a pattern
through every chain of the laid-out netlist and compares every bit.

In the shift mode every domain runs on ``scan_clk``, so the port budgets and
the functional crossings count from one mean arrival, which the core tree
sets. ``scan_clk`` reaches the five muxes over a trunk of its own, a root
buffer beside the pin and one branch of BUFx12f buffers for each mux. Every
branch has the length of the longest, so the five branch delays agree within
5 ps at SS and FF, and each branch ends in a buffer that drives only its mux,
so a delay chain at one mux moves no other domain. The tile and register trees are shorter, so a chain of buffers ahead of
the scan input of each of their clock muxes holds ``scan_clk`` back. The buffers are on the scan side of the mux only, so the functional mode does
not see them. The balance stage holds the functional clock ports constant,
because the shift constraints time them as data through the mux, and adds
buffers in measured batches until each domain's mean arrival, averaged over SS
and FF, lies within half a buffer of the mean arrival of the core domain's
registers. The mean of all registers settles there once the other domains sit
on it, while a target taken from all registers would move with every buffer. The stage holds
every cell placed before it where it is, so that the functional trees do not
move. A buffer chain scales from FF to SS by about 1.9 and the core tree by
about 1.5, so the domains end up to 15 ps from the mean at either corner (10.1
ps at SS and 6.3 ps at FF in run route-r14). A hold repair in the shift mode follows the balance, and a second
ECO on the routed design repairs the shift-mode hold of the ends that still
miss, without resizing any cell (run record "Closure"). Four more ECO stages
follow, each in a session of one mode at one corner, because the port budgets
take their reference register from the corners that a session loads: the
functional setup at SS with 8 ps in hand, the slew of every net with
``scan_mode`` and ``scan_en`` free of their case analysis (the clock mux
select inverter is INVx3 from run route-r11 on), and hold at the ends under
5 ps in each mode at SS and FF (run record "Closure", section "Sign-off
against the flow").

The functional crossings between domains end on the D pin of a
synchronizer's first stage or of a held-data register, and their hold checks
are cut in the shift constraints. The cut is proved by the scan flop's own
function: its next state is ``(!D & !SE) | (!D & !SI) | (SE & !SI)`` on the
inverted output, which is ``!SI`` for every D once ``SE`` is 1, and the shift
mode holds ``scan_en`` at 1 by case analysis. The scan ports stand in the RTL from the start, with outputs
tied low until the chains are stitched, so that the RTL, the abstract and the
timing model agree.

Every clock gate has its test enable on ``scan_en``, so in the shift mode every
gate is open and every flop behind it shifts. Within each band of a chain's
serpentine the flops behind one gate shift one after another, placed at the
mean position of that gate's flops in the band, because neighbours behind
different gates see the skew between two gated branches on every shift. Each
such pair took hold buffers at its scan input (15,818 at the pool entries in
run route-r12), and a chain that took each gate's flops together across the
whole die made the scan wires so long that global routing read a slew of
807 ps at a scan input (run record "Clock gates and spare cells"). The scan shift simulation runs
through the gates, and it fails on a copy of the netlist with the test enable
of one pool entry's gate tied low.

gfpt_demap interface
====================

The block is seen through its payload slots on the west edge, the tile
outputs on the east edge, and the status, management and test ports on the
south edge. This description gives every port, register and handshake to the
cycle where verification needs it. The function behind them is given in the
specification.

Ports
-----

Budgets count from the mean clock arrival at the port registers. The outside
figure is the delay that the neighbouring block takes, and every data port is
registered inside the block with no logic between the pin and the register.

=================== ============ ===== ============ ===== =====================
Port                Width        Dir   Clock        Edge  Budget outside
=================== ============ ===== ============ ===== =====================
``core_clk``        1            in    (clock)      north 709 ps period
``tx_clk_a``        1            in    (clock)      east  4.706 ns period,
                                                          middle of tile a
``tx_clk_b``        1            in    (clock)      east  middle of tile b
``tx_clk_c``        1            in    (clock)      east  middle of tile c
``reg_clk``         1            in    (clock)      south 5.0 ns period
``scan_clk``        1            in    (clock)      south 10 ns period
``rst_core_n``      1            in    async        north at least 50 ns low
``rst_tx_a_n``      1            in    async        east  at least 50 ns low
``rst_tx_b_n``      1            in    async        east  at least 50 ns low
``rst_tx_c_n``      1            in    async        east  at least 50 ns low
``rst_reg_n``       1            in    async        south at least 50 ns low
``slot_data``       LANES x 128  in    core_clk     west  input 460 ps
``slot_client``     LANES x 5    in    core_clk     west  input 460 ps
``slot_valid``      LANES        in    core_clk     west  input 460 ps
``stat_sync``       24           out   core_clk     south output 300 ps
``stat_alarm``      24           out   core_clk     south output 300 ps
``tile_a_data``     320          out   tx_clk_a     east  output 2.1 ns
``tile_b_data``     320          out   tx_clk_b     east  output 2.1 ns
``tile_c_data``     320          out   tx_clk_c     east  output 2.1 ns
``mgmt_req``        1            in    reg_clk      south input 2.5 ns
``mgmt_write``      1            in    reg_clk      south input 2.5 ns
``mgmt_addr``       10           in    reg_clk      south input 2.5 ns
``mgmt_wdata``      16           in    reg_clk      south input 2.5 ns
``mgmt_ack``        1            out   reg_clk      south output 2.5 ns
``mgmt_rdata``      16           out   reg_clk      south output 2.5 ns
``scan_mode``       1            in    static       south held in each mode
``scan_en``         1            in    scan_clk     south input 2.0 ns (shift)
``scan_in``         24           in    scan_clk     south input 2.0 ns (shift)
``scan_out``        24           out   scan_clk     south output 2.0 ns (shift)
=================== ============ ===== ============ ===== =====================

The reset pin of ``core_clk`` sits beside the clock in the middle of the north
edge. The input drivers are taken as ``BUFx2_ASAP7_75t_R`` and the output loads
as 5 fF.

Payload slots
~~~~~~~~~~~~~

Slot ``l`` occupies ``slot_data[128l+127:128l]``, ``slot_client[5l+4:5l]`` and
``slot_valid[l]`` and feeds lane ``l``. The built design has one slot. Byte 0
of the word is the first byte on the line and sits in the top bits of the slot.
The demultiplexer may present a new slot in every core cycle, and it must keep
the calendar rule below on every lane, because the egress pool is sized for it:

   In any 16 consecutive slots of a lane, one client holds at most 4.

A valid slot whose client is disabled, or whose client is bound to the other
lane (``LANES`` = 2), is dropped and counted once in that lane's dropped-slot
counter, so the counter reads as a count of provisioning mismatches. A valid
slot whose client ID is 24 to 31 names no client. It is dropped as well, but
from release 1.2 on it is not counted (releases 1.0 and 1.1 count it). None of
these slots changes a context. A slot with ``slot_valid`` low is ignored and
not counted. Slots are ignored while the core is in reset and are not counted
then. The core leaves reset at the third or fourth ``core_clk`` edge after
``rst_core_n`` rises, and a slot captured up to that edge is ignored.

Tile outputs
~~~~~~~~~~~~

Client ``8t+k`` of tile ``t`` (``t`` = a, b, c for 0, 1, 2) is sent on
``tile_t_data[40k+39:40k]``, registered on ``tx_clk_t``. Each 40-bit word holds
four 10-bit characters, the first in bits 40k+39 to 40k+30, and bit 40k+39 is
the first bit on the line. A word is sent in every tile cycle. The pins are
placed in client order from north to south.

A client whose buffer has run below two words, for example because it is
disabled or out of sync, sends IDLE words (K28.5 D21.4 D21.5 D21.5) of its own
line disparity. It does the same while the core side is not ready. When this
cuts a frame, the client first sends one EOFa (K28.5 D21.4 or D21.5, then
D21.7 D21.7) that leaves the line negative. To restart, the client discards
stored words, one a tile cycle, up to the first stored fill word or SOF whose
disparity matches the line, and begins there once 64 words are stored from
that word on. So only the rest of a cut frame is lost. After a reset of its own tile a client sends IDLE at negative
disparity at once and without an EOFa, so the line disparity may jump at that
point.

Status
~~~~~~

``stat_sync[c]`` is high while client ``c`` is enabled and its delineation in
its own lane is in sync. It falls after an accepted change of the client's
enable or lane, which restarts the delineation. ``stat_alarm[c]`` is high for
one cycle for each cycle in which client ``c`` leaves sync, has an
uncorrectable superblock or drops a superblock at the egress. Both are
registered on ``core_clk``, follow the lane's report by 2 core cycles and are 0
during and after a core reset.

Test
~~~~

``scan_mode`` selects ``scan_clk`` at the root of every domain clock. In the
functional mode ``scan_mode`` and ``scan_en`` are held low. In the shift mode
both are high and only ``scan_clk`` runs. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``. Chains 0 to 19 are in the core domain, 20 to 22 in the tile
domains a to c and 23 in the register domain. The chains are stitched in the
layout, and the RTL ties ``scan_out`` low.

Management handshake
--------------------

The management port is a four-phase handshake on ``reg_clk``. The requester
raises ``mgmt_req`` with ``mgmt_write``, ``mgmt_addr`` and ``mgmt_wdata``
valid, and must hold all four stable until it has seen ``mgmt_ack`` high. It
then lowers ``mgmt_req``, and the port lowers ``mgmt_ack``. A new request may
start only after ``mgmt_ack`` has fallen. ``mgmt_rdata`` is valid while
``mgmt_ack`` is high and keeps its value until the next acknowledged access.

The access itself is made in the core domain. The sequence below counts edges
of each clock from the edge named in the first column. Where a signal crosses
a synchronizer, one more edge can be needed when the change lands close to
the sampling edge.

======================== ============ ========================================
Event                    Edge         Action
======================== ============ ========================================
requester raises         reg r0       ``mgmt_req`` sampled into the port
``mgmt_req``                          register
                         reg r1       internal request raised (if the core side
                                      is ready and its acknowledge is low),
                                      and the command held from here on
request reaches core     core c0 to   three-stage synchronizer
                         c2
                         core c3      register engine captures the command
                         core c4      address decoded
                         core c5      access made: a provisioning write takes
                                      effect, a counter value is captured, the
                                      core acknowledge is raised
acknowledge reaches reg  reg two      two-stage synchronizer
                         edges
                         next reg     ``mgmt_ack`` = 1 with ``mgmt_rdata``
requester lowers         reg n0       sampled into the port register
``mgmt_req``
                         reg n1       internal request lowered
request fall at core     core three   three-stage synchronizer
                         edges
                         next core    core acknowledge lowered and the
                                      reg_clk ready flag sampled
                         next core    counter clear decided: the ready flag
                                      must still be high
                         next core    returned value subtracted from the
                                      counter
acknowledge fall at reg  reg two      two-stage synchronizer
                         edges
                         next reg     ``mgmt_ack`` = 0
======================== ============ ========================================

An access takes about six ``reg_clk`` cycles from ``mgmt_req`` to
``mgmt_ack`` and about five more from the fall of ``mgmt_req`` to the fall of
``mgmt_ack``, plus the requester's own response.

A read counts as delivered only if ``mgmt_req`` is still high at the
``reg_clk`` edge that raised ``mgmt_ack``. While either domain is in reset no
request is accepted and ``mgmt_ack`` stays 0. After either reset begins,
``mgmt_ack`` falls within about four ``reg_clk`` cycles.

========================================= ===================================
Case                                      Outcome
========================================= ===================================
request raised while the core is in reset waits. It is made once the core
                                          is out of reset and its ready flag
                                          has crossed, if ``mgmt_req`` is
                                          still held
core reset before the core acknowledge    request dropped, ``mgmt_ack`` not
                                          raised. A request still held is
                                          made again after the reset
core reset while ``mgmt_ack`` is high     ``mgmt_ack`` falls once the port
                                          sees the core not ready. The port
                                          waits for ``mgmt_req`` to fall and
                                          does not repeat the access
reg reset at any point                    port cleared, ``mgmt_ack`` and
                                          ``mgmt_rdata`` 0. The core finishes
                                          its side. It clears no counter,
                                          unless the reset came after
                                          ``mgmt_req`` fell on a delivered
                                          read, when the clear may still be
                                          made
``mgmt_req`` already low at the edge      read not delivered. The port waits
that raised ``mgmt_ack``                  for the core to close the access,
                                          and no counter is cleared
request in the first cycle after          made normally, after the ready
``rst_reg_n`` or ``rst_core_n`` rises     flags have crossed
========================================= ===================================

Registers
---------

``mgmt_addr`` selects a 16-bit register. Every address not listed reads 0,
and a write to it has no effect (``mgmt_rdata`` 0).

=============== ============================= ====== ============== ===========
Address         Register                      Access Reset          Notes
=============== ============================= ====== ============== ===========
0x000 + c       provisioning of client c      RW     0x0000         c = 0..23
0x100 + 4c + k  counter k of client c         RC     0x0000         k = 0..3
0x180 + l       dropped slots of lane l       RC     0x0000         l < LANES
0x1F0           LANES                         RO     LANES          1 as built
0x1F1           REVISION                      RO     0x0102         release 1.2
=============== ============================= ====== ============== ===========

REVISION reads 0x0102 from release 1.2 on. Releases 1.0 and 1.1 read 0 at
0x1F1, an address that they do not list, so software can tell the two rules
for counting dropped slots apart by it.

RC registers are cleared by their read. Writes to RC and RO registers are
ignored and acknowledged with ``mgmt_rdata`` 0.

Provisioning
~~~~~~~~~~~~

===== =========== ============================================================
Bits  Field       Meaning
===== =========== ============================================================
0     enable      client enabled
1     lane        lane bound to the client
7:2   (reserved)  written as anything, read 0
15:8  upi         expected UPI of the client's data frames
===== =========== ============================================================

A read returns ``{upi, 6'b0, lane, enable}``. A write is refused, and nothing
changes, when it would:

* bind the client to a lane that does not exist (lane 1 with ``LANES`` = 1),
* change the lane of a client that is enabled and stays enabled,
* enable a thirteenth client on one lane (only with ``LANES`` = 2).

With one lane every client can be enabled at once. A write returns the
register's resulting value in ``mgmt_rdata``, so a refused write is recognized
by a returned value that differs from the one written. An accepted write that
changes enable or lane sets the client's fresh flag in every lane and discards
the client's pool entries and its packer's carried characters. An accepted
write that changes only the UPI changes nothing else.

Counters
~~~~~~~~

== ===============================================================
k  Event
== ===============================================================
0  header error in sync: one for each corrected header, and one
   for a failed header, which also reports the loss of sync.
   Headers in hunt and presync are not counted
1  superblock corrected
2  superblock uncorrectable
3  superblock dropped at the egress (pool full or buffer full)
== ===============================================================

The lane counter at 0x180 + l counts the valid slots that lane ``l`` dropped
for a disabled client or for a client bound to the other lane. From release
1.2 on it leaves out slots whose client ID is 24 to 31.

Every counter is 16 bits and saturates at 0xFFFF. A value of 0xFFFF means
65,535 events or more, and events that arrive while the counter is saturated
are not kept. A counter adds up to four events in one cycle, because a word
can carry four idle-frame headers with errors. A counter shows an event 3 core
cycles after the lane, pool or buffer reports it. The lane reports a dropped
slot at E1, sync, loss of sync and header errors at E3 and superblock events at
E6. The pool reports a drop at E7, and the egress buffer at E11 of the dropped
word.

A read returns the counter's value at the access edge. When the core sees
``mgmt_req`` fall and the reg_clk side has stayed out of reset until one cycle
later, the returned value is subtracted from the counter. Events counted
between the access and the subtraction are therefore kept, and an increment in
the cycle of the subtraction is applied with it. If the read was not delivered,
or the reg_clk side is reset during the read, the counter is not cleared, and
the next read returns the same events again.

Shared resources
----------------

Where two requests meet on one register or resource, the outcome is as
follows.

============================================ ==================================
Requests                                     Outcome
============================================ ==================================
increment and clear of one counter in one    both apply: new value = value +
cycle                                        increment - returned value
two lanes report events for one client in    summed in one update (a client
one cycle (``LANES`` = 2)                    is bound to one lane, so only
                                             in-flight events of a former lane
                                             can meet)
request while the core is in reset           not accepted. Made after the
                                             reset if still held
provisioning write during traffic            takes effect at the access edge.
                                             Slots accepted after it use the
                                             new values, slots already in the
                                             lane finish with the old ones
disable during traffic                       later slots dropped and counted.
                                             Pool entries and carried
                                             characters discarded, superblocks
                                             still in the lane not sent. Once
                                             the buffer is below two words the
                                             tile output ends the frame with
                                             EOFa and sends IDLE
enable of a client                           first accepted slot decoded from
                                             the initial context (hunt)
UPI change while enabled                     applies to slots accepted after
                                             the access edge. Slots already in
                                             the lane are checked with the old
                                             UPI
slot for a disabled client or a client       dropped, counted in that lane's
bound to the other lane                      dropped-slot counter, no context
                                             change
slot with client ID 24 to 31                 dropped, no context change. Not
                                             counted from release 1.2 on
                                             (counted in releases 1.0 and 1.1)
refused write                                no change. ``mgmt_rdata`` returns
                                             the unchanged value
lane change while enabled (``LANES`` = 2)    refused. Disable, move and enable
                                             in separate writes, or disable
                                             and move in one write
read side of a buffer that is restarting     tile output sends IDLE words. The
                                             write side keeps writing, and
                                             words that find the buffer full
                                             are dropped and counted
superblocks while a tile side is not ready   discarded by the packers of that
                                             tile and not counted. Writing
                                             resumes at the next superblock
                                             after the tile side is ready
============================================ ==================================

======================================
Kuduro-SEQ session layer specification
======================================

1 Design
========

Kuduro-SEQ is the session layer of an order gateway. It carries tag-value
(FIX-style) order sessions between the host and four 100GbE exchange ports. It
stamps outbound messages with their sequence number and sending time, checks
the sequence numbers of inbound messages, keeps the last 64 KB sent on each
port and replays from it what the exchange asks to have resent. The block is
built in ASAP7 and closed at 1.35 GHz at the SS corner (0.63 V, 100 C) with 5%
OCV.

The block has two levels. One port slice, ``seq_slice``, is hardened once and
placed four times. The top, ``seq_top``, joins the slices and holds the host
stream split and merge, the time formatter, the gap-fill templates and the
root of the register ring.

Table 1 lists the levels.

==============  =========================================  ===================  =========================================
Level           Contents                                   Cells (estimate)     Macros
==============  =========================================  ===================  =========================================
``seq_slice``   one port slice, ``NUM_REPLAY`` engines     66,000 at 1 engine   16 fakeram_256x128, 2 fakeram_256x64,
                                                                                2 fakeregfile_64x64
``seq_top``     split, merge, formatter, templates, ring   25,000               2 fakeram7_256x256
                root, four slices
Block           both levels                                about 290,000        82
==============  =========================================  ===================  =========================================

``NUM_REPLAY`` is the number of replay engines in a slice. It is 1 to 4
(about 42,000 to 78,000 cells per slice) and is set once after the first
synthesis to the value that comes nearest 66,000 cells per slice. The trial
syntheses gave 65,768, 80,212, 94,916 and 108,391 cells for one to four
engines (port slice placement record, section 1), so ``NUM_REPLAY`` is 1. The
top never overrides it. A slice serves that many resend requests at once.

A session identifier has 8 bits. Bits 7:6 select the slice and bits 5:0 the
session within it, so each slice owns 64 sessions. Sequence numbers are nine
decimal digits and are held as nine BCD digits (36 bits) everywhere in the
design, in counters, index entries and comparisons. An ASCII digit is then
0x30 plus the BCD digit and no unit converts binary to decimal. A counter
that passes 999,999,999 wraps to 0.

The ports, descriptors and registers are specified in the interface
description (Kuduro-SEQ session layer interface). This document describes
the function, the derived sizes and the physical plan.

2 Slice
=======

2.1 Units
---------

The slice has an outbound and an inbound flow. Outbound, a host message
passes the stamper, is written into the ring store as it leaves, and reaches
the TCP offload through the egress merge. Inbound, a message from the TCP
offload passes the verifier to the host, and a resend request that the
verifier decodes starts a replay engine.

Table 2 lists the units.

========================  ========================  ==============================  ==============================================
Unit                      Module                    Memories                        Function
========================  ========================  ==============================  ==============================================
Stamper                   ``seq_stamper``           outbound counter file           writes MsgSeqNum and SendingTime, corrects
                                                                                    CheckSum, allocates the index entry
Session counters          ``seq_session_ctr``       2 fakeregfile_64x64 (1R1W)      next outbound and next expected inbound number
                                                                                    of each session
Verifier                  ``seq_verifier``,         inbound counter file            finds MsgSeqNum, compares it, decodes
                          ``seq_tag_scan``                                          ResendRequest, queues requests
Ring writer and store     ``seq_ring_writer``,      8 banks of 2 fakeram_256x128    the last 2,048 beats sent (65,536 bytes)
                          ``seq_ring_store``
Message index             ``seq_msg_index``         2 fakeram_256x64                512 entries with a window, counter-set marks
Replay engines            ``seq_replay``            none                            walk a range, resend, build gap fills, refer
                          x ``NUM_REPLAY``
Request queue             ``seq_request_queue``     none                            ``NUM_REPLAY`` + 1 decoded requests
Template arbiter          ``seq_replay_tmpl_arb``   none                            shares the ``tmpl_`` ports among the engines
Read aligner              ``seq_read_align``        none                            brings each engine's stored message to lane 0
Egress merge              ``seq_egress``            none                            16-beat live FIFO, hold table, arbitration
Host receive arbiter      ``seq_host_rx_arb``       none                            turns between verifier and referrals
Ring node                 ``seq_ring_node``         none                            the slice's registers on the register ring
========================  ========================  ==============================  ==============================================

2.2 Stamper and session counters
--------------------------------

The host's first beat carries a descriptor with the session, the length, the
byte offsets of the MsgSeqNum and SendingTime slots, the admin flag, an
opcode and a pre-stamped bit. The host pads BodyLength and both slots to
fixed widths, so no outbound field changes length.

The outbound counter is read at the first beat, incremented in BCD and
written back in one cycle. A bypass register holds the session and value
last written, so a message of the same session that follows back to back is
stamped with the next number without a bubble. The loop has no timing
exception. A counter set writes both counters of a session from one beat,
and the stamper passes the inbound value to the verifier, which writes it
in its own pipeline. Both sides keep a bypass.

SendingTime is taken from the broadcast timestamp once per message, so a
slot that straddles two beats holds one value. The CheckSum is corrected
rather than summed afresh. The new value is the old one plus the byte sum of the
written slots minus that of the bytes they replace, modulo 256. The stamper
keeps one beat of delay so that it can rewrite CheckSum digits that
straddle the last two beats. A message shorter than 68 bytes keeps its
CheckSum.

2.3 Ring store and message index
--------------------------------

The ring holds the last 65,536 bytes sent, packed. Each message starts at
the byte after the previous one. Positions are 21-bit byte counts modulo
2\ :sup:`21`. Ring beat b (position bits 15:5) lies in bank b mod 8 at row
b div 8. The writer keeps the open beat in a register and writes one row in
each cycle that brings it bytes, so a live write takes its bank and never
waits. A row is written whole, because the macros have no byte mask.

The write position ``wr_pos`` that every check uses is the writer's byte
count rounded up to a whole beat. Once the writer has taken one byte of a
beat, the row of the beat 2,048 beats older is lost, and the rounding makes
that row count as overwritten. A message is intact while
(``wr_pos`` - start) mod 2\ :sup:`21` <= 65,536. A check against the
unrounded count would pass a message whose first row had already been
rewritten, by up to 31 bytes.

An index entry is 64 bits: session (6), MsgSeqNum (36, BCD), start position
(21) and admin flag (1). Entries are allocated in order at the message's
first beat and written when its last byte is in the ring. Entry pointers
have 9 address bits and one wrap bit, and address bit 8 selects the macro.
The window runs from the tail (oldest entry) to the head (next entry to
write). The tail advances when a write would make the window longer than
512 entries. An entry is usable while it is inside the window and its bytes
are intact. The 21-bit start makes an overwritten entry recognisable
however many entries one long message overwrites, so the tail need not
retire them. A message's length is the next entry's start minus its own.
The newest entry uses ``last_end``, the end of the newest indexed message,
which is updated with the head.

A counter set of a session marks the entry that the next message will take
(``head_alloc``) in one of 64 mark registers with a valid bit. Engines
ignore entries of that session older than a valid mark. A mark is cleared
when the tail advances past it and by a core reset.

2.4 Verifier
------------

The verifier reads, within the first 128 bytes (four beats) of each inbound
message, the first well-formed field of MsgSeqNum (34), MsgType (35),
BeginSeqNo (7) and EndSeqNo (16). A field is well formed when SOH, the tag,
``=``, one to nine digits and SOH all lie in those bytes. It compares
MsgSeqNum with the session's expected value and forwards the message to the
host with its status. The expected value becomes the received one plus 1
when the status is as expected or higher than expected, and is kept
otherwise. A message with MsgType 2 and both range fields is a
ResendRequest. Its session and range go to a queue of ``NUM_REPLAY`` + 1
entries whether or not its own sequence status is as expected.

The queue hands the oldest request whose session no engine holds to a free
engine, so requests of other sessions may pass a waiting one. When the
queue is full, ``tcp_rx_tready`` falls at the next message boundary.
Verified messages and referrals take turns at ``host_rx_`` at message
boundaries, so the verifier never holds ``host_rx_`` while it waits for an
engine. The verified stream crosses the slice from the TCP side to the
host side and enters the turns through a two-entry register slice, which
adds one cycle to the inbound path.

2.5 Replay engines
------------------

An engine takes a request, sets the session's hold in the egress and reads
``egress_entry``, the entry of the last message that passed the egress
decision point, in the same cycle. The request covers entries up to that
boundary. It then finds the session's oldest usable entry up to the head,
after the boundary too, starting at the
session's mark if one is valid. If there is none, the whole request is
referred to the host with reason 2. If BeginSeqNo is below that entry's
MsgSeqNum, it is referred with reason 1. Otherwise the engine walks the
window forward to the boundary and serves the entries of the session whose
MsgSeqNum lies from BeginSeqNo to EndSeqNo (0 means up to the boundary).
MsgSeqNum values are compared in sending order across the wrap: a number
is below another that it precedes by less than 500,000,000, modulo 10\ :sup:`9`.

The engine rechecks the window at every entry it reads and the overwrite
rule at every egress grant. A resent application message is the stored one
with ``43=Y`` and ``122=`` (the original SendingTime) inserted after the
SendingTime field, 34 bytes in all, a new SendingTime, BodyLength plus 34
and the CheckSum corrected. The engine finds the field by a search for
SOH ``52=`` in the first 128 bytes. Each run of consecutive administrative
entries of the session is replaced by one SequenceReset-GapFill, built from
the session's header template and 101 bytes that the engine writes. It
carries the first replaced MsgSeqNum, the first replaced message's
SendingTime as OrigSendingTime and NewSeqNo equal to the last replaced
MsgSeqNum plus 1.

While an engine holds a session, the egress discards that session's live
messages, whose bytes are already in the ring and index, and reports each
one to the engine. After the range the engine sends every entry of the
session after the boundary unchanged, as first sends, walking to the moving
head. It releases the session when it has reached the head and the egress
confirms that no live message of the session with an entry is still before
its decision point. Order on the wire is therefore kept per session.

When a window or overwrite check fails, or the SendingTime field is not
found, the engine stops the range and refers its unsent part to the host
with reason 4 or 3. It still sends every discarded live message before it
releases the session. The protect rule keeps those messages safe. Each
engine exports the oldest message that it still has to send as a first
send, and the stamper takes the first beat of a new message or counter set
only while neither the writer nor the index wrap can reach it (section 4.1).

2.6 Egress merge
----------------

Live beats enter a 16-beat FIFO. The merge arbitrates at message boundaries,
round robin between live traffic and the engines, and sends one beat each
cycle in total. An engine asks for a grant before it reads a message and
makes its overwrite check at the grant. A live message of a held session is
discarded at the decision point unless its discard enable is 0. A message
without an entry, or with its sent update disabled, passes without discard
and leaves ``egress_entry`` unchanged.

2.7 Ring node
-------------

The node holds the slice's registers on the register ring in ``ring_clk``.
The event counters count in ``core_clk`` and are copied as one snapshot into
``ring_clk`` registers through a toggle handshake, continuously. A read
returns the last snapshot. The below-ring event crosses by a pulse
synchronizer into the sticky flag, which lives in the ``ring_clk`` domain.

3 Top
=====

The host split takes each beat of ``host_tx_`` into a port register with a
skid stage, decodes its route there, and passes it to a stage of its own
beside each slice's host-side pins. Slice 3, whose host side is farthest
from the host ports, has a further stage in the south band. Every stage is a skid buffer
whose ready comes from a register, so no wire between stages starts at a
gate and no ready crosses the die in one cycle. The first beat's descriptor
routes the whole message. Template writes go to the template store, and
opcode 3 is consumed and dropped at the split. The time bus, the template
buses and ``host_rx_`` have the same stages for each slice.

The host merge takes each slice's ``host_rx_`` stream through its stage
beside the slice and an intake stage beside the merge, joins the four into
one at one beat per cycle, round robin at message boundaries, and writes the
slice number into descriptor bits 7:6.

The time formatter turns ``time_ns`` (nanoseconds since 1970, UTC) into the
20 BCD digits ``YYYYMMDDHHMMSSuuuuuu`` at microsecond resolution. It works
iteratively in three lanes of 35 cycles and adds its own latency and one update period (146
cycles, 108 ns) to the sample beforehand, so the value shown never trails
``time_ns``. A new value appears every 35 cycles (25.9 ns) and is broadcast
to the slices with a valid bit.
The calendar is Gregorian, with two 400-year era steps in the date split,
and leap seconds are not counted. The division
that produces seconds holds while ``time_ns`` is below 2\ :sup:`34` x
10\ :sup:`9` (up to 2514-05-30 01:53:03 UTC).

The template store holds a 64-byte header template for each of 256 sessions
in two fakeram7_256x256 side by side. A template write arrives as two beats,
waits for its second beat and writes both halves at once. The length L is
kept in byte 63, which a template of at most 63 bytes never uses. A read
takes one macro in its grant cycle and the other in the next, so a read
never meets a write and never returns half of one template. Responses are
two 256-bit beats on the near or far response bus with the engine's tag.

The ring root registers ``ring_in_``, serves the top's own registers as the
node at hop 0, and passes the flit through slices 0 to 3 and an output
register to ``ring_out_``.

4 Sizes and margins
===================

4.1 Ring, index and protect rule
--------------------------------

Table 3 derives the storage figures.

====================  ===============  ==========================================================
Figure                Value            Derivation
====================  ===============  ==========================================================
Ring size             65,536 bytes     8 banks x 2 macros x 256 rows x 16 bytes
Ring beats            2,048            65,536 / 32
Index entries         512              2 macros x 256 rows
Crossover length      128 bytes        65,536 / 512. Below this average message length the index
                                       wraps before the ring.
Position range        2,097,152 bytes  2\ :sup:`21`. The window spans at most 512 x 1,024 =
                                       524,288 bytes, so distances are never ambiguous.
Entry pointer range   1,024            two window lengths, so window order is never ambiguous
Live FIFO             16 beats         in the egress
Skid                  8 beats          beats that can reach the writer after ``live_room_ok``
                                       falls
MARGIN                768 bytes        (16 + 8) x 32
Grant limit           64,704 bytes     65,536 - 768 - 64. The 64 bytes are two beats for the
                                       check's own delay.
Protect margin        1,120 bytes      832 + 288. The grant margin (768 + 64) and nine beats
                                       taken at ``host_tx_`` that ``wr_pos`` does not count yet.
Protect limit         63,392 bytes     65,536 - 1,024 - 1,120. A new first beat is taken only
                                       while every protected start is at most this far behind
                                       ``wr_pos``, so a message taken at the limit still passes
                                       the grant check of a first send.
Protect entries       511              a new first beat is taken only while
                                       (``head_alloc`` - protected entry) mod 1,024 < 511
====================  ===============  ==========================================================

An engine resends a message whose first beat is at most 64,704 bytes behind
``wr_pos`` at its grant, and never one that is not intact. A message between
the two limits is either resent or referred with reason 3, depending on the
pipeline state. An intact message among the oldest 832 bytes of the ring
counts as held, so a request for it is not referred with reason 1, but its
resend may be referred with reason 3.

4.2 Latency budget
------------------

Latency is counted in ``core_clk`` cycles from the edge at which the first
beat of a message is accepted at ``host_tx_`` to the edge at which its first
beat can be accepted at ``tcpN_tx_``. It equals the number of registers on
the path. The budget is 12 cycles with no contention.

Table 4 allocates it.

===========================================  =========  =========
Stage                                        Slices     Slice 3
                                             0 to 2
===========================================  =========  =========
Top port register with skid                  1          1
Stage beside the slice                       1          1
South-band stage                             0          1
Slice (port to ``tcp_tx_`` register)         7          7
Total                                        9          10
Spare against 12                             3          2
===========================================  =========  =========

The slice part is at most 7 cycles. The testbench's workload run measures
the figure as ``live_latency_cycles``.

4.3 Throughput
--------------

``host_tx_`` and ``host_rx_`` move one 32-byte beat per cycle (43.2 GB/s at
1.35 GHz) in each direction, and any slice takes every beat. A live write
takes its bank in every cycle it needs it and a replay read goes only to
another bank, so live writes never lose a cycle to replay reads. One replay
read per cycle in a slice matches the egress, which sends one beat per cycle
in total. The testbench's workload run measures ``host_tx_beats_per_cycle``
and ``host_rx_beats_per_cycle``.

5 Clocking
==========

Table 5 gives the clocks. Both keep their names in the shift mode, where
each runs at 10 ns from its own port.

=============  =============  =====================================  ==========
Clock          Port           ``func``                               ``shift``
=============  =============  =====================================  ==========
``core_clk``   ``core_clk``   0.7407 ns (1.35 GHz)                   10 ns
``ring_clk``   ``ring_clk``   8 ns (125 MHz), asynchronous to core   10 ns
=============  =============  =====================================  ==========

Setup uncertainty is 22 ps and hold uncertainty 8 ps on both clocks in both
modes. The ``shift`` mode has ``scan_en`` at 1 and every clock gate open.

Every crossing between the two clocks goes through a synchronizer wrapper,
and each has its reason. Table 6 lists them.

=====================  ===========  ======================================  ====================================
Signal                 Direction    Structure                               Why it is safe
=====================  ===========  ======================================  ====================================
Resets                 pin to own   two-stage ``seq_sync``, then stretched  synchronous reset inside
                       domain
Counter snapshot       core to      toggle request and acknowledge, each    data is still for at least one
                       ring         through ``seq_sync``                    ring cycle when the copy is taken
Below-ring event       core to      ``seq_pulse_sync``                      sticky flag, so a merged pulse is
                       ring                                                 harmless
Status levels          core to      ``seq_sync``                            core running and time valid
                       ring                                                 are status bits
=====================  ===========  ======================================  ====================================

Clock gates are ICGx1 behind ``seq_clock_gate``, with SE on ``scan_en``.
Each gate's enable is its load condition OR its domain's reset, so that
gated registers see a synchronous reset. The counter snapshot's gate opens
only at a capture that the ring has requested, so the snapshot never
changes while the ring copies it. A register group of 64 bits or
more that shares one enable has a gate.

The top's clock tree reaches each slice's clock pin early by that slice's
own insertion delay at each corner, so that the registers of both levels
share one mean arrival. The slice port budgets are derived against that
mean (Kuduro-SEQ integration notes, sections 2 and 3). All the top's own
sinks of the core clock hang below one common trunk of buffers at the
clock pin, which only the slices' clock pins bypass, so that paths between
the top's registers share most of the tree and pay the on-chip variation
derate only below the point where their branches part. The buffer that
drives each slice's clock pin stands beside that pin. Inside the top, a
leaf of the tree whose registers' inputs miss setup while their outputs
have slack in hand is clocked later by buffers ahead of those registers,
within what their inputs' hold at FF allows. This serves slice 3's far
stages, about 700 um from the west band. No slice clock pin is delayed so.
Inside the slice, a register that the routed layout leaves short of setup
while its outputs and its inputs' hold have time in hand is clocked later
through a buffer of its own. This serves the egress's tcp_tx registers,
which ``tcp_tx_tready`` enables through a fan-out of several hundred loads.

6 Resets
========

The resets are ``core_rst_n`` and ``ring_rst_n``, active low and
asynchronous at the top's pins. Each is synchronized in its own domain by
two stages, held for a fixed number of cycles after its synchronized
release, and pipelined to the units. Every flop resets synchronously,
because no ASAP7 scan flop has an asynchronous reset. Control registers
have a reset and wide data registers do not. The counter snapshot's
acknowledge has none, so that it follows the ring's request through a core
reset. A domain in reset accepts no
transfer on any of its ports. Table 7 gives the structure as the RTL
implements it.

================  ============  ==========  ===============================================
Reset             Synchronizer  Hold        Distribution
================  ============  ==========  ===============================================
``core_rst_n``    2 stages      64 cycles   one register to the top's units, two to each
                                            slice (the second beside it), one more inside
``ring_rst_n``    2 stages      16 cycles   one register to the top's node, one to each
                                            slice, one more inside
================  ============  ==========  ===============================================

The 64-cycle core hold spans six ring cycles, so every handshake into the
ring domain has settled before the core side starts it again. The 16-cycle
ring hold covers every register on the ring. Each reset alone, its minimum
length and the delay to the first accepted transfer are given in the
interface description, section 9.

7 Floorplan
===========

7.1 Slice
---------

Table 8 derives the slice outline from 63% utilization, with the cell area
of an early synthesis of the slice (68,088 cells, 23,600 of them
registers). The trial synthesis at ``NUM_REPLAY`` = 1 gave 65,768 cells, close
enough that the outline stands.

========================  ============  ===========================================
Item                      Area (um2)    Derivation
========================  ============  ===========================================
16 fakeram_256x128        22,471.68     16 x 16.72 x 84
2 fakeram_256x64          1,404.48      2 x 16.72 x 42
2 fakeregfile_64x64       468.16        2 x 8.36 x 28
Macros                    24,344.32
Cells                     11,592        first synthesis, 0.170 um2 per cell
Core needed               57,041        35,936 / 0.63
Core                      57,050        287.87 x 198.18 um (734 rows)
Outline                   59,169        292.19 x 202.50 um (2.16 um margin)
========================  ============  ===========================================

The core's height is two ring macros (84 um each) and a 30 um band, rounded
up to whole rows, and its width follows from the area. At the same average
cell area the utilization would be 55.2% with one engine (about 42,000
cells), 65.9% with four (78,000) and 68.3% at 86,000 cells with hold
buffers.

The logic lies in a west-to-east band from the stamper to the egress merge,
with the verifier beside the egress and its output running back west. Banks
0 to 3 stand in a row north of the band and banks 4 to 7 in a row south of
it. The two macros of a bank face each other with their pin edges (one of
them mirrored) across a 12 um channel that opens onto the band, read data
nearest the band, and the bank's read registers sit at the channel's mouth.
The counter macros (north) and the index macros (south) stand in one column
west of the banks, beside the stamper, with their pins facing east. Macros
sit on the rows with their M4 pins on the M4 tracks, and keep 1.08 um halos
that leave room for hold buffers on their inputs.

The host-side pins (``host_``, ``time_``, ``tmpl_``, ``ring_``, ``scan_``,
clocks and resets) lie along the west edge and the exchange pins
(``tcp_tx_``, ``tcp_rx_``) on the northern half of the east edge, on M4 and
M6. The slice routes M1 to M6.

7.2 Block
---------

The block is an L. The TCP offload and MAC cluster fill a notch at its
northeast corner. Slices 2, 1 and 0 stand in one column from the south on
the west leg, and slice 3 stands east of slice 2 across the bus channel, so
slice 2 is the inner corner of the L and belongs to both legs. All four
stand in the same orientation. Slices 0 and 1 face the notch's west edge
across a port channel. Slice 2's exchange pins face the bus channel, whose
mouth opens on the notch's south edge, and slice 3's face an east band that
rises to the same edge. Slice 3's host side faces the bus channel, which
its buses enter from a south band. The top's logic lies in a west band with
the host ports, the time bus, the split and merge, the formatter and the
template macros, in the south band with the ring ports, and beside slice 3
in the bus channel. Table 9 gives the orientations.

=====  =======================  ===========  ==================
Slice  Position                 Orientation  TCP ports on
=====  =======================  ===========  ==================
0      west leg, upper          R0           notch west edge
1      west leg, middle         R0           notch west edge
2      inner corner             R0           notch south edge
3      south leg, east          R0           notch south edge
=====  =======================  ===========  ==================

The outline, the slice positions, the band widths and the wire count of
each band and channel are derived in the top floorplan document (Top
floorplan, sections 1 to 3). Each band and channel is sized from the wires
that cross its narrowest section and the layer pitches (M4 and M5 48 nm, M6
and M7 64 nm), and kept at or below 60% of the tracks. An exchange wire cannot leave its
channel over a slice, because the only top layer above a slice is M7 and it
runs north and south. The bus channel and the east band are therefore sized
from their own wires, and the bus channel is not a plain channel. The plain
channels between stacked slices are 4.86 um, below the 12 um limit.

7.3 Slice channels and pin edges
--------------------------------

Inside the slice the same rule holds, with M3 (36 nm) also counted for
vertical wires. Table 10 gives the slice's cuts, with the host-side and
exchange pin counts of the top floorplan document.

======================================  =======  ========  ==========  =======  =====
Cut                                     Wires    Layers    Width (um)  Tracks   Use
======================================  =======  ========  ==========  =======  =====
West edge (host-side pins)              1,160    M4, M6    202.50      7,383    15.7%
East edge, northern half (exchange)     709      M4, M6    99.09       3,613    19.6%
Bank channel mouth                      532      M3, M5    12 + 33.44  1,280    41.6%
======================================  =======  ========  ==========  =======  =====

A bank channel carries 2 x (128 write data + 128 read data + 8 address +
chip enable + write enable) wires. They also use M5 over the bank's two
macros, whose obstructions stop at M4, so the vertical capacity at the mouth
is the channel's M3 and M5 tracks plus the M5 tracks over 33.44 um of
macros.

8 Power
=======

The slice grid runs M1 and M2 rails and M5 and M6 straps. Its supply pins
are its M6 straps. The top adds M1 and M2 rails and M5 and M6 straps in its
bands, M7 straps over everything, slices included, and an M8 and M9 mesh
under the bumps. M8 and M9 carry only that mesh, and the top's signal
wires stop at M7. The bumps of each rail stand on a 50 um square grid, VSS offset by
half a pitch in both directions, and are given to sign-off as power
sources.

The 3% static drop per rail is shared as 0.5% in the slice and 2.5% in the
top, because the drops of the two levels add. At 0.63 V these are 3.15 mV
and 15.75 mV.

Table 11 gives the SRAM power that sign-off uses, at 1.35 GHz.

======================  =====  =============  ===================  ==========
Macro                   Count  Stated (mW)    Clock pins (mW)      Total (mW)
======================  =====  =============  ===================  ==========
fakeram_256x128         16     48             16 x 3.63            106.1
fakeram_256x64          2      4              2 x 3.63             11.3
fakeregfile_64x64       2      4              4 x 3.63             18.5
Slice                                                              135.9
fakeram7_256x256        2      12             2 x 3.63             19.3
======================  =====  =============  ===================  ==========

The memory models charge 1.345 pJ per clock edge (3.63 mW per clock pin at
1.35 GHz), and sign-off adds the stated figures on top. The drop it reports
is therefore an upper bound and is marked as an estimate.

9 Test and spares
=================

Scan is full. Scan flops replace every flop but the synchronizers' first
stages (``meta_q``). Every chain stays in one clock domain and no chain ends
on a synchronizer's first stage. Scan shift runs at 100 MHz with a 3 ns port
budget.

Table 12 lists the chains.

=========  ============  ================  =====================================
Level      Chains        Clock             Ports
=========  ============  ================  =====================================
Slice      0, 1, 2       ``core_clk``      ``scan_in[2:0]``, ``scan_out[2:0]``
Slice      3             ``ring_clk``      ``scan_in[3]``, ``scan_out[3]``
Top        4k to 4k+3    as slice k        through slice k
Top        16            ``core_clk``      the top's own core flops
Top        17            ``ring_clk``      the top's own ring flops
=========  ============  ================  =====================================

Spare cells make up at least 2% of instances at each level. They are mixed
gates and scan flops, already on both clocks' leaves and in the scan chains,
with their inputs tied low by a tie cell in their own cluster. The gates are
LVT, because a patch lands on paths that are already closed. The clusters
stand on a triangular lattice, whose points reach every point within the
pitch divided by the square root of 3, and a cluster whose point falls on a
macro moves to the nearest row. A further cluster goes wherever a row lies
more than 20 um from every cluster, which leaves 5 um of the 25 um reach for
legalization. The clusters are held in place through global placement, so
that the logic is placed around them.

A slice cluster holds 30 spares on a 26 um lattice (15.0 um reach): 4 INVx1,
3 BUFx2, 4 NAND2x1, 4 NOR2x1, 2 AND2x2, 2 OR2x2, 2 AOI22x1, 2 OAI22x1,
2 XOR2x1, 3 AO22x1 and one scan flop on each clock. The slice has 108
clusters, or 3,240 spares. A top cluster holds 14 spares on a 34 um lattice,
one or two of each type, because the top's cells stand in long bands and
channels that many small clusters reach best.

10 Revision B
=============

Revision B is a metal-only respin with two changes, each at most 30 gates of
spare and existing cells on revision A's routed slice database. No instance
is added, moved or resized, and nothing below M1 changes.

Revision A carries what revision B needs. The pre-stamped bit reaches every
stamper stage as a register, and each point that revision B gates is one
registered net at the stage that holds the bit. Table 13 lists them.

===========================  ==============================================  ======================================
Net                          Effect in revision A                            Revision B, pre-stamped message
===========================  ==============================================  ======================================
counter write enable         writes the counter and loads the bypass         neither
slot enables (two)           write MsgSeqNum and SendingTime                 no slot written
CheckSum correction enable   corrects the CheckSum                           CheckSum passed unchanged
``os_index_req``             allocates and writes the index entry            no entry
``os_ring_accept``           ring write, merge and pointer advance           message not stored
``os_discard_en``            egress may discard it during a hold             passes during a hold
``os_sent_update_en``        updates ``egress_entry``                        leaves it unchanged
===========================  ==============================================  ======================================

In revision B a pre-stamped message is neither stored nor indexed, so it is
never replayed, and its ``tcp_tx_tuser`` MsgSeqNum field shows the session's
next number, which it does not consume.

For the second change, each slice's ring node holds a sticky below-ring flag
in STATUS bit 0 and a write-one-to-clear bit in CONTROL bit 0. Their paths
and the pulse synchronizer exist in revision A, where the flag's set input
is tied to 0. Revision B connects it to the engines' below-ring event, which
is raised with every referral of reason 1.

11 Verification
===============

A Python reference model of the block at its ports (``model/``) and its
tests (``tests/model/``) come before the RTL. The tests run with
``python3 -m unittest discover -s tests/model`` and need no package beyond
the standard library. Two Murphi models cover the session protocol with its
replay rules and the counter pipeline with its bypass (``model/murphi/``).
What they found and what their writer decided is in the model checking
document (Kuduro-SEQ protocol model checking, sections 4 to 6), and the RTL
follows those decisions.

The top-level testbench ``seq_tb`` is written from the interface
description and tests the slices where they stand. Its runs are ``workload``, ``stamping``, ``replay``, ``review``,
``second_review``, ``resets``, ``protocol`` and ``window``, some with two
seeds, twelve runs in all. The workload run prints
``FIGURE host_tx_beats_per_cycle``, ``FIGURE host_rx_beats_per_cycle`` and
``FIGURE live_latency_cycles`` and gives the activity for power. Sign-off is
the ``signoff`` command at both levels, with flat timing across the
hierarchy, scan flush, the four-state reset check, utilization, skew, spare
coverage and the XOR of revision B against A in the project's own scripts.

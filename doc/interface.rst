==================================
Kuduro-SEQ session layer interface
==================================

1 Conventions
=============

Every stream is AXI4-Stream with ``tdata[255:0]``, ``tkeep[31:0]``,
``tlast``, ``tuser[63:0]``, ``tvalid`` and ``tready``. A beat moves when
``tvalid`` and ``tready`` are both high at a rising edge of ``core_clk``.
Lane 0 is ``tdata[7:0]`` and carries a message's first byte. The bytes of a
beat are contiguous from lane 0, and every beat but the last of a message
has ``tkeep`` all ones. ``tlast`` marks the last beat.

The descriptor is ``tuser`` of a message's first beat. ``tuser`` of later
beats is ignored on inputs and 0 on outputs. Reserved descriptor bits are
0 on outputs and must be 0 on inputs. Multi-digit numbers in descriptors
and single-beat payloads are BCD, nine digits in 36 bits, with the least
significant digit in the lowest four bits.

A message from the host or the exchange is at most 1,024 bytes (32 beats).
A message to the exchange is at most 1,058 bytes (34 beats), because a
resend adds 34 bytes. A session is named by 8 bits everywhere at the top:
bits 7:6 are the slice and bits 5:0 the session within it.

2 Ports of seq_top
==================

Table 1 lists every port of the top. ``N`` is 0 to 3.

=========================  =====  =====  ==========  ==============================================
Port                       Dir    Width  Clock       Function
=========================  =====  =====  ==========  ==============================================
``core_clk``               in     1                  core clock, 1.35 GHz
``ring_clk``               in     1                  register ring clock, 125 MHz
``core_rst_n``             in     1      async       core domain reset, active low
``ring_rst_n``             in     1      async       ring domain reset, active low
``host_tx_tdata``          in     256    core        outbound messages, counter sets and template
                                                     writes from the host
``host_tx_tkeep``          in     32     core
``host_tx_tlast``          in     1      core
``host_tx_tuser``          in     64     core        host transmit descriptor (section 4)
``host_tx_tvalid``         in     1      core
``host_tx_tready``         out    1      core
``host_rx_tdata``          out    256    core        inbound messages and referrals to the host
``host_rx_tkeep``          out    32     core
``host_rx_tlast``          out    1      core
``host_rx_tuser``          out    64     core        host receive descriptor (section 7)
``host_rx_tvalid``         out    1      core
``host_rx_tready``         in     1      core
``tcpN_tx_tdata``          out    256    core        messages to the TCP offload of port N
``tcpN_tx_tkeep``          out    32     core
``tcpN_tx_tlast``          out    1      core
``tcpN_tx_tuser``          out    64     core        TCP transmit descriptor (section 5)
``tcpN_tx_tvalid``         out    1      core
``tcpN_tx_tready``         in     1      core
``tcpN_rx_tdata``          in     256    core        messages from the TCP offload of port N
``tcpN_rx_tkeep``          in     32     core
``tcpN_rx_tlast``          in     1      core
``tcpN_rx_tuser``          in     64     core        TCP receive descriptor (section 6)
``tcpN_rx_tvalid``         in     1      core
``tcpN_rx_tready``         out    1      core
``time_ns``                in     64     core        UTC time in ns since 1970-01-01, binary
``ring_in_valid``          in     1      ring        flit valid
``ring_in_data``           in     48     ring        flit (section 8)
``ring_out_valid``         out    1      ring
``ring_out_data``          out    48     ring
``scan_en``                in     1      both        scan shift enable, 0 in function
``scan_in``                in     18     both        chain inputs, 4k to 4k+3 for slice k, 16 and 17
                                                     for the top
``scan_out``               out    18     both        chain outputs
=========================  =====  =====  ==========  ==============================================

``time_ns`` must increase by the elapsed time and stay below
2\ :sup:`34` x 10\ :sup:`9` (2514-05-30 01:53:03 UTC).

3 Ports of seq_slice
====================

Every slice output comes from a register, and every input is registered
at or beside the port. ``core_rst_n`` and ``ring_rst_n`` come from top
registers. ``NUM_REPLAY`` (1 to 4, default 1) is the only parameter.

Table 2 lists the slice's ports. A port group written with ``*`` has the
signals and widths of the top's group of the same kind.

=======================  =====  =====  ===========================================================
Port                     Dir    Width  Function
=======================  =====  =====  ===========================================================
``core_clk``             in     1      core clock
``ring_clk``             in     1      register ring clock
``core_rst_n``           in     1      core reset, active low, synchronous to ``core_clk``, held
                                       low for at least 64 cycles
``ring_rst_n``           in     1      ring reset, active low, synchronous to ``ring_clk``, held
                                       low for at least 16 cycles
``host_tx_*``            in     as     this slice's messages and counter sets from the split
                                top
``host_rx_*``            out    as     to the merge, with descriptor bits 7:6 at 0
                                top
``tcp_tx_*``             out    as     ``tcpN_tx_`` of the top, tuser bits 7:6 at 01 on a first beat
                                top
``tcp_rx_*``             in     as     ``tcpN_rx_`` of the top
                                top
``time_bcd``             in     80     20 BCD digits YYYYMMDDHHMMSSuuuuuu, the first (Y
                                       thousands) in bits 79:76
``time_valid``           in     1      the formatter has produced a time since the core reset
``tmpl_req_valid``       out    1      template read request, held until ``tmpl_req_ready``
``tmpl_req_ready``       in     1
``tmpl_req_session``     out    6      session within the slice (the top prepends the slice)
``tmpl_req_tag``         out    2      engine number
``tmpl_rsp_valid``       in     1      response beat for this slice, two consecutive per request
``tmpl_rsp_last``        in     1      second beat
``tmpl_rsp_tag``         in     2      engine number of the request
``tmpl_rsp_data``        in     256    beat 0 is template bytes 0 to 31, beat 1 bytes 32 to 63
``ring_in_valid``        in     1      flit from the previous node
``ring_in_data``         in     48
``ring_out_valid``       out    1      flit to the next node
``ring_out_data``        out    48
``scan_en``              in     1      scan shift enable
``scan_in``              in     4      chains 0 to 2 on ``core_clk``, 3 on ``ring_clk``
``scan_out``             out    4
=======================  =====  =====  ===========================================================

Byte 63 of a template (``tmpl_rsp_data[255:248]`` of beat 1) holds its
length L.

4 Host transmit
===============

4.1 Descriptor
--------------

Table 3 gives ``host_tx_tuser`` of a first beat.

========  =========  =====================================================================
Bits      Field      Meaning
========  =========  =====================================================================
7:0       session    7:6 slice, 5:0 session in the slice
18:8      length     message length in bytes, 1 to 1,024 (template write: L)
28:19     seq slot   byte offset of the first of the nine MsgSeqNum digits
38:29     time slot  byte offset of the first of the 24 SendingTime characters
39        admin      administrative message (Logon, Heartbeat, TestRequest, ResendRequest,
                     SequenceReset, Logout and the like)
41:40     opcode     0 message, 1 counter set, 2 template write, 3 reserved
42        prestamp   the host has stamped the message itself (section 11)
63:43     reserved   0
========  =========  =====================================================================

Opcode 3 is consumed and dropped at the top. The slot, admin and pre-stamped
fields of other opcodes are ignored.

4.2 Messages
------------

A message (opcode 0) follows these conventions, which the block relies on
and does not check:

- Bytes 0 to 9 are ``8=FIX.4.4`` and SOH, bytes 10 and 11 are ``9=``,
  bytes 12 to 15 are BodyLength as four digits and byte 16 is SOH.
- The message ends with ``10=``, three CheckSum digits and SOH, so the
  digits are bytes length-4 to length-2.
- BodyLength is length - 24, and CheckSum is the byte sum of every byte
  before ``10=``, modulo 256.
- The MsgSeqNum slot holds nine characters after ``34=`` and the SendingTime
  slot 24 characters after ``52=``.
- The slots lie inside bytes 17 to length-8 and do not overlap.
- A message that may be resent has its ``SOH 52=`` in bytes 0 to 127.

The stamper writes the session's next MsgSeqNum as nine zero-padded digits
into the MsgSeqNum slot and the current time as ``YYYYMMDD-HH:MM:SS.uuuuuu``
into the SendingTime slot. It then corrects the CheckSum digits to
(old + sum of the new slot bytes - sum of the bytes they replace) mod 256,
written as three digits. The old value is read digit by digit from the low
four bits of each byte, so a malformed digit contributes its low nibble. A
message shorter than 68 bytes keeps its CheckSum digits. No other byte
changes, and the length does not change. The session's counter advances by
one, wrapping from 999,999,999 to 0.

The SendingTime written is the formatter's value in the cycle in which the
message's first beat enters the slice's stamper. At the slice's ports this
is the ``time_bcd`` value at the second edge before the one that takes the
first beat at ``host_tx_``. That value is ``time_ns``
plus the formatter's own latency, truncated to the microsecond, and lies
within 100 ns of ``time_ns`` in that cycle. A first beat accepted at
``host_tx_`` can wait in the top's stages while the slice holds its input
back, so the SendingTime is bounded by ``time_ns`` at two moments: it is no
earlier than ``time_ns`` when the first beat is accepted at ``host_tx_``,
truncated to the microsecond, and no later than ``time_ns`` plus 100 ns when
the first beat leaves at ``tcpN_tx_``.

4.3 Counter set
---------------

A counter set (opcode 1) is one beat with ``tlast`` high. ``tdata[35:0]`` is
the next outbound MsgSeqNum and ``tdata[99:64]`` the next expected inbound
MsgSeqNum, both BCD with digits 0 to 9. The length field and ``tkeep`` of a
counter set are ignored. It sets both counters of the
session, and it marks the session's next index entry, so that a replay
ignores every older entry of the session. It sends nothing. After a power-up
the counters hold no defined value, and the host must set every session it
uses before its first message. A core reset leaves the counters as they are.

4.4 Template write
------------------

A template write (opcode 2) is exactly two beats, 64 bytes. The length field
is the template's length L, 17 to 63, and bytes L to 63 are don't care. The
template is the header of the session's gap fills. It holds ``8=FIX.4.4``
SOH ``9=0000`` SOH ``35=4`` SOH and then the session's other header fields,
each ending with SOH. The store keeps L in byte 63. Templates survive both resets
and hold no defined value after power-up, so the host writes a session's
template before the session can need a gap fill.

4.5 Flow control
----------------

``host_tx_tready`` is low while the core domain is in reset and until a
valid time has reached every slice. After that it falls only when the
addressed slice cannot take the beat, because its live FIFO is full or the
protect rule holds a first beat (section 10). With no contention the port
takes one beat in every cycle.

5 TCP transmit
==============

5.1 Descriptor
--------------

Table 4 gives ``tcpN_tx_tuser`` of a first beat.

========  ==========  ====================================================================
Bits      Field       Meaning
========  ==========  ====================================================================
7:0       session     7:6 the port number N, 5:0 session in the slice
18:8      length      message length in bytes, 1 to 1,058
19        admin       administrative message (a gap fill is one)
20        resend      PossDupFlag set by a replay (resends and gap fills)
21        gap fill    SequenceReset-GapFill built by a replay
22        prestamp    as received from the host, 0 for a message sent by an engine
23        first send  a live message held back during a replay and sent by the engine
59:24     MsgSeqNum   BCD, the message's own number (a gap fill's own MsgSeqNum)
63:60     reserved    0
========  ==========  ====================================================================

5.2 Message kinds
-----------------

Table 5 lists what leaves on ``tcpN_tx_``.

==============  ========================  ===============================================
Kind            Descriptor bits 23:19     Bytes
==============  ========================  ===============================================
Live            0, p, 0, 0, a             the stamped message
First send      1, 0, 0, 0, a             the stored message, unchanged
Resend          0, 0, 0, 1, 0             the stored message rewritten as in 5.3
Gap fill        0, 0, 1, 1, 1             built as in 5.4
==============  ========================  ===============================================

``p`` is the pre-stamped bit as received and ``a`` the admin bit of the
message.

5.3 Resend
----------

The engine finds the first ``SOH 52=`` that lies in bytes 0 to 127 of the
stored message. The 24 bytes after it are the original SendingTime, and the
insertion point is just after the SOH that follows them. The resend is the
stored message with these changes:

- The current time is written over the original SendingTime.
- The 34 bytes ``43=Y`` SOH ``122=`` (original SendingTime) SOH are inserted
  at the insertion point.
- BodyLength, read digit by digit as for the CheckSum, is increased by 34
  and written as four digits.
- The CheckSum is corrected by the byte sum of every change, as in the
  stamper.

5.4 Gap fill
------------

A run of consecutive administrative messages of the session within the
range becomes one gap fill. Its bytes are template bytes 0 to L-1 followed
by exactly these 101 bytes:

``34=`` *first* SOH ``43=Y`` SOH ``52=`` *now* SOH ``122=`` *orig* SOH
``123=Y`` SOH ``36=`` *next* SOH ``10=`` *ccc* SOH

where *first* is the first replaced MsgSeqNum (nine digits), *now* the
current time (24 characters), *orig* the SendingTime of the first replaced
message (found as in 5.3), *next* the last replaced MsgSeqNum plus 1 (nine
digits) and *ccc* the CheckSum of every byte before ``10=``. BodyLength
(bytes 12 to 15) is written as L + 77. A run at the end of the range takes
the same NewSeqNo, the last replaced plus 1. The gap fill is L + 101 bytes.

6 TCP receive
=============

``tcpN_rx_tuser`` carries the session in bits 7:0 (bits 7:6 are ignored)
and the length in bits 18:8. Other bits are 0.

The verifier looks in bytes 0 to 127 of each message for the first
well-formed field of each of the tags 34, 35, 7 and 16. A well-formed field
is SOH, the tag, ``=``, one to nine digits and SOH, all within those bytes.
Table 6 gives the sequence status and the update of the expected value E of
the session.

=======  ============================  ===================================  ===============
Status   Condition                     Meaning                              E after
=======  ============================  ===================================  ===============
0        MsgSeqNum = E                 as expected                          MsgSeqNum + 1
1        MsgSeqNum > E                 higher than expected (gap)           MsgSeqNum + 1
2        MsgSeqNum < E                 lower than expected                  E
3        no well-formed field 34       no MsgSeqNum found                   E
=======  ============================  ===================================  ===============

A message whose first well-formed field 35 is the single character 2 and
which has well-formed fields 7 and 16 is a ResendRequest of (BeginSeqNo,
EndSeqNo), where EndSeqNo 0 means up to the last message sent. A request's
MsgSeqNum values are compared in sending order across the wrap: a number is
below another that it precedes by less than 500,000,000, modulo
10\ :sup:`9`. Reason 1 of Table 9 uses the same order. A request is queued
once its first four beats, or all its beats if it has fewer, have been
taken, so its replay can begin before its last beat arrives. It is queued for a replay engine whatever its
status. Every message is forwarded to the host unchanged with its status.
SequenceReset messages from the exchange are not interpreted, so the host
sets the expected value by a counter set if it wishes.

``tcpN_rx_tready`` is low while the core domain is in reset. It falls at a
message boundary when the request queue (``NUM_REPLAY`` + 1 entries) is
full, and within a message when ``host_rx_`` is stalled.

7 Host receive
==============

7.1 Descriptor
--------------

Table 7 gives ``host_rx_tuser`` of a first beat.

========  ==============  ===================================================================
Bits      Field           Meaning
========  ==============  ===================================================================
7:0       session         7:6 slice, 5:0 session in the slice
18:8      length          message length in bytes (10 for a referral)
20:19     kind            0 inbound message, 1 referral, 2 and 3 reserved
22:21     status          sequence status of an inbound message (Table 6), 0 for a referral
23        resend request  the inbound message is a ResendRequest that was decoded and queued
59:24     MsgSeqNum       received MsgSeqNum (BCD), 0 for status 3 and for a referral
63:60     reserved        0
========  ==============  ===================================================================

7.2 Referral
------------

A referral hands part or all of a ResendRequest to the host. It is one beat
with ``tkeep`` = 32'h3FF (10 bytes). Table 8 gives its payload.

============  ==========  ============================================================
Bits          Field       Meaning
============  ==========  ============================================================
35:0          BeginSeqNo  first MsgSeqNum the host must handle (BCD)
71:36         EndSeqNo    the request's EndSeqNo as received (BCD, 0 is infinity)
79:72         reason      Table 9
============  ==========  ============================================================

Table 9 gives the reasons.

======  ====================================================  ====================================
Reason  Cause                                                 BeginSeqNo
======  ====================================================  ====================================
1       the request starts below the session's oldest         the request's
        message held
2       no message of the session is held                     the request's
3       a message was overwritten before it could be read,    first MsgSeqNum of the range not yet
        or its SendingTime field was not found                resent or covered by a gap fill
4       an entry left the index window during the walk        as for reason 3
======  ====================================================  ====================================

A referral covers only messages that the egress had sent before the engine
took the session. Every later message of the session is still sent by the
block as a first send, before the session is released.

8 Register ring
===============

8.1 Flits
---------

The ring carries 48-bit flits in ``ring_clk``, qualified by ``*_valid``, one
per cycle at most. Table 10 gives the fields.

========  ========  ==========================================================
Bits      Field     Meaning
========  ========  ==========================================================
31:0      data      write data, or read data once served
39:32     register  register number
42:40     hop       nodes still to pass before the target
43        write     1 write, 0 read
44        done      set by the node that served the flit
47:45     reserved  0
========  ========  ==========================================================

A node that sees a valid flit with done 0 and hop 0 serves it (a read
returns the register in data, a write loads the register from data), sets
done and forwards it. With done 0 and hop not 0 it forwards the flit with
hop less 1. A done flit is forwarded unchanged. An unknown register reads 0
and ignores writes, and the flit is still marked done. A flit whose hop is 5
or more leaves undone with hop less 5.

The nodes are the top (hop 0), then slices 0 to 3 (hops 1 to 4). A flit
passes seven registers from ``ring_in_`` to ``ring_out_``: the input port,
the top's node, the four slices and the output port. A flit taken at edge k
is therefore on ``ring_out_`` after edge k+6. Flits leave in the order they
entered.

8.2 Registers
-------------

Table 11 lists the top's registers (hop 0).

====  ==========  ======  ==========================================================
No.   Name        Access  Meaning
====  ==========  ======  ==========================================================
0x00  TOP_ID      RO      32'h5345_5154
0x01  TOP_STATUS  RO      bit 0 a valid time has reached the slices, bit 1 the core
                          domain is out of reset, other bits 0
====  ==========  ======  ==========================================================

Table 12 lists each slice's registers (hops 1 to 4).

====  ===============  =======  ==================================================================
No.   Name             Access   Meaning
====  ===============  =======  ==================================================================
0x00  SLICE_ID         RO       32'h5345_5100 + ``NUM_REPLAY``
0x01  STATUS           RO       bit 0 below-ring flag (0 in revision A), bit 1 core domain out of
                                reset, other bits 0
0x02  CONTROL          W1C      bit 0 written 1 clears the below-ring flag. Reads 0.
0x04  MSG_STAMPED      RO       outbound messages (opcode 0) taken by the stamper
0x05  MSG_VERIFIED     RO       inbound messages forwarded to the host
0x06  SEQ_ERRORS       RO       inbound messages with status 1, 2 or 3
0x07  RESEND_REQUESTS  RO       ResendRequests decoded and queued
0x08  REFERRALS        RO       referrals sent to the host
0x09  GAP_FILLS        RO       gap fills sent
0x0A  RESENT           RO       application messages resent with PossDupFlag
====  ===============  =======  ==================================================================

Counters are 32 bits and wrap. A read returns a snapshot that the counter
held within the last 16 ``ring_clk`` cycles.

9 Resets
========

Each reset is asynchronous at its pin and is synchronized, held and
distributed inside the block (Kuduro-SEQ session layer specification,
section 6). Cycle counts below start at edge R, the first edge of the
reset's own clock that samples its pin high, or at edge A, the first that
samples it low. Table 13 gives each reset alone, with the figures that the
RTL implements. The resets run measures them.

========================  ==============================================  ===========================================
Item                      ``core_rst_n``                                  ``ring_rst_n``
========================  ==============================================  ===========================================
Minimum length at the     2 ``core_clk`` cycles (1.5 ns)                  2 ``ring_clk`` cycles (16 ns)
pin
Internal hold             until edge R + 66, at least 64 cycles after     until edge R + 18, at least 16 cycles after
                          the synchronized release                        the synchronized release
Ports stop                no transfer after edge A + 6                    no flit taken after edge A + 4
First accepted transfer   ``host_tx_`` at edge R + 176 (130.4 ns),        ``ring_in_`` at edge R + 20 (160 ns)
                          ``tcpN_rx_`` at edge R + 71
========================  ==============================================  ===========================================

The minimum length at the pin is what the synchronizer needs to see the
reset. Inside, the hold clears every pipeline in one edge, because every
control register resets synchronously with its clock gate open. The
64-cycle core hold spans six ring cycles, so every handshake into the ring
domain has settled before the core side starts it again.
The 16-cycle ring hold covers the seven ring registers and the ring side of
each handshake. ``host_tx_`` waits longer than the rest of the core domain
because the time formatter needs four of its 35-cycle periods to produce its
first time.

A core reset alone clears every control register of the core domain at both
levels, except the counter snapshot's acknowledge. Every core port stops, with ``tvalid`` low on ``host_rx_`` and
``tcpN_tx_`` and ``tready`` low on ``host_tx_`` and ``tcpN_rx_``. A message
partly sent on an output is cut without ``tlast``, and the neighbour drops
it. A message partly received is dropped. Messages in flight, queued
requests, engine state and holds are lost. The index window is emptied,
positions and entry pointers restart at 0, the counter-set marks are
cleared, the event counters restart at 0 and the time is invalid until the
formatter has produced one. The session counters, the templates and the
ring contents are memories and keep their values, but the ring contents are
never read again. The ring domain keeps serving flits. STATUS bit 1 and
TOP_STATUS bits 1 and 0 read 0 while the core domain is in reset, counter
registers return the last snapshot or 0, and the below-ring flag is kept.
A read served four ``ring_clk`` cycles or more after ``core_clk`` edge A + 6
returns STATUS bit 1 and TOP_STATUS bits 1 and 0 at 0, and one served four
cycles or more after edge R + 70 returns both bits 1 at 1.
An inbound message that the reset cuts may already have advanced its
session's expected value, so the host sets the expected values again after
a core reset.

A ring reset alone clears the ring domain at both levels. The ring ports
forward nothing, and a flit that arrives is dropped. The below-ring flag and
the counter snapshots are cleared, and the snapshots read 0 until the first
snapshot after the release, which is in place by edge R + 24. The core
domain runs on, and its event counters keep counting, so the first snapshot
after the release shows their current values.

Both resets together act as both alone.

10 Where requests meet
======================

Table 14 gives the outcome wherever two requests can meet on one address or
resource. "Free" means that either order can occur and the testbench must
accept both.

==============================================  ================================================================
Case                                            Outcome
==============================================  ================================================================
Back-to-back messages of one session            consecutive MsgSeqNum, no bubble (bypass)
Counter set, then a message of the session      the message takes the set value (bypass)
at once
Counter set and inbound messages of the         the new expected value applies to every message whose first
session                                         beat reaches the slice 16 cycles or more after the slice took
                                                the counter set's beat. At the top that beat can wait in the
                                                split while the slice holds its input back (section 4.2).
                                                Closer ones are free.
Live write and replay read on one bank          the write takes the bank. The read is granted in a later cycle.
Two engines read the ring or the index          one grant per cycle, round robin
Index write and an engine's index read on one   the write takes the macro. The read is granted in a later cycle.
macro
Two requests for one session                    the second waits in the queue until the first one's engine
                                                releases the session. Requests of other sessions may pass it.
A live message of a session under replay        discarded at the egress and sent by the engine after the
                                                range as a first send, in MsgSeqNum order
A hold is set while a live message of the       free. The message is sent live and belongs to the range, or
session is at the egress decision point         it is discarded and sent as a first send.
A request when every engine is busy             waits in the queue. With the queue full, ``tcpN_rx_tready``
                                                falls at the next message boundary. No request is dropped.
Protect rule against a new first beat           the first beat waits until the engine has sent its protected
                                                message
Below-ring flag set and cleared in one cycle    set wins, the flag stays 1
Template write and read of one session in one   the write goes first, the read returns the new template. A
cycle                                           read granted earlier returns the old one, never a mix.
Template reads of several engines or slices     one grant every two cycles, round robin
Inbound message and referral at ``host_rx_``    turns at message boundaries, order between them free. Order
                                                within each is kept.
Four slices at ``host_rx_``                     round robin at message boundaries, order between slices free
Live and engine messages at ``tcpN_tx_``        round robin at message boundaries. Order between sessions is
                                                free, order within a session is kept.
The host's resends of a referred range and the  free
engine's first sends of the same session
Counter set during a replay of the session      the engine keeps the mark it read at its start
Ring read of a changing counter                 a value the counter held within the last 16 ``ring_clk`` cycles
==============================================  ================================================================

The protect rule takes the first beat of a new message or counter set only
while, for every engine k with a protected message at start ``prot_pos[k]``
and entry ``prot_entry[k]``:

- (``wr_pos`` + 1,024 + 1,120 - ``prot_pos[k]``) mod 2\ :sup:`21` <= 65,536, and
- (``head_alloc`` - ``prot_entry[k]``) mod 1,024 < 511.

``wr_pos`` is the ring writer's byte count rounded up to a whole beat. An
engine's protected message is the oldest live message it has discarded and
not yet sent.

11 Revision B
=============

Revision B differs at the ports in two ways.

A message (opcode 0) with the pre-stamped bit set passes the stamper
unchanged. Its counter does not advance, it is neither stored in the ring
nor indexed, and a replay never resends it. While an engine holds its
session it passes live. Its ``tcpN_tx_tuser`` carries the pre-stamped bit
and, in the MsgSeqNum field, the session's next number, which it does not
consume. In revision A the bit is only carried to ``tcpN_tx_tuser[22]``.

STATUS bit 0 of a slice is set when the slice sends a referral of reason 1
and stays set until CONTROL bit 0 is written 1 or the ring domain is reset.
In revision A it reads 0.

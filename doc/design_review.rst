========================
Kuduro-SEQ design review
========================

1 Findings
==========

The plan was reviewed against the requirements, working concrete cases
through it. A second review of the fixed plan added cases S1 to S6, and the
derivation of the specification added D1 to D3, and the first testbench
runs D4. A review of the changed top floorplan, in which slice 3 stands
unmirrored with its host side on the bus channel, added F1 to F10. Every finding below is
fixed in the specification unless its row says otherwise. Model tests are
in ``tests/model`` and are named as module, class and method. Testbench
runs are named by their plusargs.

Table 1 gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A request 7=100, 16=0 arrives while the head is at 150. Round robin
       interleaves replayed 100, live 151, replayed 101, so a receiver that
       drops messages above a gap asks again forever. A message stamped
       before the request but still in the live FIFO goes out as a PossDup
       copy before its original.
     - serious
     - The request covers entries up to the last one that the egress sent.
       While an engine holds the session the egress discards its live
       messages, and the engine sends them afterwards unchanged as first
       sends.
     - ``seq_tb +test=review``, ``seq_tb +test=protocol`` (hold with the live
       FIFO full and a maximum-length message open, release with a message
       at the decision point), ``test_review.OrdinaryOperationTest.test_r1_*``,
       the session protocol model
   * - R2
     - With 200-byte messages the ring holds 292 messages and the index
       512. A request for an overwritten message passes the start check and
       sends another session's bytes with 43=Y.
     - serious
     - An index window from tail to head, and an intact check on the start
       position of every entry used.
     - ``seq_tb +test=review``, ``test_review.OrdinaryOperationTest.test_r2_*``
   * - R3
     - After a daily counter set, the session's old 4,990 to 5,000 precede
       1 to 40 in the index. A request for 20 is referred or resends 4,990
       first.
     - serious
     - A counter set marks the session's next entry, and engines ignore the
       session's older entries.
     - ``seq_tb +test=review``, ``test_review.OrdinaryOperationTest.test_r3_*``
   * - R4
     - Beat-aligned 200-byte messages use 224 bytes each, so a request
       60,000 bytes back is referred though 64 KB were promised.
     - serious
     - Byte-packed ring and byte start positions. A message 65,536 bytes
       back is held, one byte further is not, and a resend needs the
       64,704-byte grant limit.
     - ``seq_tb +test=review``, ``test_review.OrdinaryOperationTest.test_r4_*``
   * - R5
     - With a 16-beat live FIFO, a message 20 beats ahead of the writer
       passes an early check, waits behind a 32-beat live message and loses
       beats 4 to 11.
     - serious
     - The overwrite check is made at the egress grant with a margin of the
       live FIFO plus skid (768 bytes) and two beats for the check's delay.
     - ``seq_tb +test=review``, ``seq_tb +test=window`` (gap fill beyond the
       grant limit), ``test_review.OrdinaryOperationTest.test_r5_*``
   * - R6
     - With 3-beat messages the index wraps onto an engine walking 850 to
       870, which jumps to 905 and neither resends nor refers 861 to 870.
       After a core reset, old memory contents read as valid entries.
     - serious
     - Engines recheck the window at every entry and refer the rest with
       reason 4. A core reset empties the window.
     - ``seq_tb +test=review``, ``seq_tb +test=window`` (search and walk
       passed by the tail), ``seq_tb +test=resets``,
       ``test_review.LimitsAndResetsTest.test_r6_*``
   * - R7
     - Four requests from sequence 1 with three engines. The verifier holds
       ``host_rx_`` waiting for an engine while the engines wait for
       ``host_rx_`` to refer their requests.
     - serious
     - A request queue of ``NUM_REPLAY`` + 1 entries, and separate turns at
       ``host_rx_`` for referrals.
     - ``seq_tb +test=review``, ``test_review.LimitsAndResetsTest.test_r7_*``
   * - R8
     - In revision B a pre-stamped 120 is indexed as (9, 500) beside the
       next real 500, and a request for 500 resends it with a second 43=.
     - serious
     - A pre-stamped message is neither stored nor indexed. Revision A
       exposes each gated point as one registered net.
     - ``seq_tb +test=review`` on the revision B RTL,
       ``test_review.LimitsAndResetsTest.test_r8_*``, ``test_revision_b``
   * - R9
     - A Logon in the first cycle after the core reset is stamped
       00000000-00:00:00.000000 while the formatter is still computing.
     - serious
     - ``host_tx_tready`` stays low until a valid time has reached every
       slice.
     - ``seq_tb +test=resets``, ``test_review.LimitsAndResetsTest.test_r9_*``
   * - R10
     - An egress stage gated off by ``tcp_tx_tready`` low keeps ``tvalid``
       and a stale beat through a core reset, and a self-enabled gate stays
       X in the four-state reset check.
     - serious
     - Each reset opens every clock gate of its domain while asserted.
     - ``seq_tb +test=resets`` (core reset with ``tcpN_tx_tready`` low),
       the four-state reset simulation
   * - R11
     - ``tcp_tx_`` of slices 2 and 3 enter the 12 um channel between them,
       with 710 wires against 437 M5 and M7 tracks and 710 die pins in a
       12 um mouth. Slice 0's ``tcp_rx_`` ends on the die's north edge with no
       route to the notch.
     - serious
     - All exchange pins on the slice's east edge, slice 3 mirrored, and the
       wires of slices 2 and 3 in their channel to ports on the notch's
       south edge (see D2).
     - The top's global route run with its congestion map. The top
       floorplan document counts every cut.
   * - R12
     - With the slice pin balanced to the top's registers, a ``tcp_tx_``
       path carries about 300 ps of slice tree against 458 ps of budget, and
       thousands of inputs need hold padding at the fast corner.
     - serious
     - The top's tree reaches each slice pin early by its insertion delay at
       each corner, and slice budgets are derived against the common mean.
     - The flat timing run across the hierarchy at the slow and fast
       corners
   * - R13
     - The memory models charge 1.345 pJ per clock edge (3.63 mW per clock
       pin), which sign-off adds to the stated SRAM figures.
     - minor
     - IR split 0.5% and 2.5%, and the drop is reported as an upper bound.
     - Sign-off's ir run at both levels, with the top's sources at the
       stated pitch
   * - S1
     - After a failed window or overwrite check an engine released the
       session and dropped the live messages it had discarded, or the
       writer overwrote them before they were sent.
     - serious
     - The engine refers only the old range and still sends every discarded
       message. The protect rule stops live intake before the writer or the
       index wrap reaches an unsent one.
     - ``seq_tb +test=second_review``, ``seq_tb +test=protocol`` (writer
       driven to the protect limit during a hold),
       ``test_review.SecondReviewTest.test_case1_*``
   * - S2
     - Two requests of one session run on two engines at once and interleave
       their resends.
     - serious
     - A queued request is dispatched only when no engine holds its
       session. Requests of other sessions may pass it.
     - ``seq_tb +test=second_review``,
       ``test_review.SecondReviewTest.test_case2_*``
   * - S3
     - In revision B a pre-stamped message of a held session is discarded
       and never sent, because it has no entry.
     - serious
     - The discard enable and the sent update are revision B gating nets. A
       pre-stamped message passes during a hold.
     - ``seq_tb +test=second_review`` on the revision B RTL,
       ``test_review.SecondReviewTest.test_case3_*``
   * - S4
     - The newest entry's length taken from the moving write position
       includes bytes of the next message.
     - serious
     - The newest entry's length comes from ``last_end``.
     - ``seq_tb +test=second_review``,
       ``test_review.SecondReviewTest.test_case4_*``
   * - S5
     - A 16-bit start position aliases after 64 KB, so an entry overwritten
       by one long message looks intact when the tail has not retired it.
     - serious
     - Start positions are 21 bits, so an overwritten entry is recognised
       however many entries one message overwrites.
     - ``seq_tb +test=second_review``,
       ``test_review.SecondReviewTest.test_case5_*``
   * - S6
     - A counter-set mark kept in the counter entry outlives its entry, and
       after the pointers wrap it hides valid entries.
     - serious
     - Marks are registers with valid bits, cleared when the tail passes
       them.
     - ``seq_tb +test=second_review``,
       ``test_review.SecondReviewTest.test_case6_*``, ``test_store``
   * - D1
     - The intact check compared byte positions, but a row is written whole.
       A message starting 5 bytes into a beat loses its first row when the
       writer has written 65,532 bytes after it, and the check still passes.
     - serious
     - ``wr_pos`` is the writer's byte count rounded up to a whole beat.
     - ``seq_tb +test=review`` (R4 with an unaligned start),
       ``test_store.RingTest.test_unaligned_start_loses_its_row_early``
   * - D2
     - The plan ran the exchange wires of slices 2 and 3 north on M7 over
       the slices. A wire can only reach an M7 track over a slice through a
       horizontal layer, and none is free there, so all 1,416 wires must
       run north within the channel, and 12 um holds 437 tracks.
     - serious
     - The channel between slices 2 and 3 is a 73.66 um wire channel (53%
       of its M5 and M7 tracks) with the ports in its mouth.
     - The top's global route run with its congestion map
   * - D3
     - A referral with EndSeqNo 0 does not tell the host where the engine's
       first sends begin. In revision B the host's pre-stamped resends pass
       a hold and can overtake those first sends.
     - minor
     - None. Naming the boundary would need each session's last MsgSeqNum
       sent, a register per session. The order is stated as free, and the
       host resends only messages it knows went out before the referral.
     - Interface description, section 10
   * - D4
     - Under exchange back-pressure a first beat taken at ``host_tx_`` waited
       about 860 cycles in the top's stages, so its SendingTime lay far more
       than 100 ns after the acceptance that the first rule named.
     - serious
     - The rule now bounds SendingTime between ``time_ns`` at acceptance and
       100 ns after the first beat leaves at ``tcpN_tx_``, and the formatter
       adds one update period to its offset so that the value never trails
       ``time_ns``.
     - every ``seq_tb`` run (SendingTime check), ``seq_tb +test=review``
   * - F1
     - The west band's narrowest section carries 2,320 wires on 2,756
       tracks (84%), against the 60% rule, and more with the power straps
       counted.
     - serious
     - None yet. Widening the band to about 115 um, with the width taken
       from the bus channel (about 58 um needed) and the east band (about
       36 um), moves every slice. The band routes without overflow, and the
       record of the revised floorplan gives its congestion.
     - The top's global route with its section counts (Top floorplan
       revision, section 2)
   * - F2
     - The specification derives a slice of 292.19 by 202.50 um at 63%,
       while the slice is built 300.618 um wide, at about 61%.
     - serious
     - None. The slice's core width was frozen at a larger netlist. The
       open item for the slice's utilization states the figure.
     - Slice utilization figure in CI
   * - F3
     - The port channel beside slices 0 and 1 has 6.48 um of core, so an
       M5 strap of one rail may miss it and leave that rail's row segments
       there unconnected.
     - serious
     - None needed on the built grid: the power grid step checks both nets
       for unconnected shapes, and the sign-off command's grid check
       passed on the top.
     - ``check_power_grid`` in the top's power grid stage
   * - F4
     - The band track counts ignore the power straps, which take about 6%
       of M7, and would take 13% at the denser grid first proposed.
     - minor
     - The M7 straps stay at 21.6 um and 0.544 um, and the drop is taken
       up by M8 and M9, which carry no signal. The bands route without
       overflow on the built grid.
     - The top's global route
   * - F5
     - The second M8 and M9 strap set first proposed left each rail's
       straps 12.5 and 37.5 um apart, not every 25 um as stated.
     - minor
     - The grid has five straps a rail in every 50 um, 10 um apart and
       alternating with the other rail's, and the text states the spacing.
     - Top floorplan, section 5
   * - F6
     - The 4.86 um gaps between stacked slices and above slice 3 hold rows
       that only distant straps feed.
     - minor
     - None. The gaps are closed to cells, and the sign-off command's drop
       check covers every cell that stands there.
     - The sign-off command's ir check
   * - F7
     - The far-stage fence in the document was stale for the slice width.
     - minor
     - The script derives the fence from the slices' places, and the
       document gives the built box.
     - Top floorplan, section 3.4
   * - F8
     - Text of the mirrored plan remained in the specification.
     - minor
     - Rewritten.
     - Specification, sections 3, 7.2 and 8
   * - F9
     - The top floorplan document gave about 15,000 cells of top logic.
     - minor
     - Corrected to the synthesized count.
     - Top floorplan, introduction
   * - F10
     - The top's M8 and M9 mesh is outside the routing layers M1 to M7.
     - minor
     - The mesh carries supply only, and the top's signal routing stops at
       M7, which the routing check holds.
     - Specification, section 8

2 Status
========

The model tests named above pass with
``python3 -m unittest discover -s tests/model``. All twelve testbench runs
pass on the RTL of commit 50ccf7e, through the sign-off command's bench
check at both levels. Of the physical runs, the top's global route with its
congestion report (R11) is in the top placement record; flat timing across
the hierarchy (R12) and the drop at the top's bumps (R13) have not been
run.

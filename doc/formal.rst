=============================
Kuduro-SEQ formal proofs
=============================

1 Replay credit bound
=====================

The replay engine writes into the egress replay queue without a ready, so
it holds a credit for every beat that will reach the queue. ``reserve_q``
in ``seq_replay`` takes a credit for each granted ring read after the first
of a message, each flush beat and each gap-fill beat, and only while it is
below ``REPLAY_DEPTH`` (4). It gives one back for each beat that the egress
sends (``rp_ready``). The proof shows that ``reserve_q`` is at most 4 in
every state reached from reset. Bit 3 of its next value is therefore always
0, and the mutant that holds that bit at 0 (``seq_replay.sv`` line 1223 in
sign-off's mutants check) behaves exactly as the RTL.

``make proof-reserve`` runs the proof with SymbiYosys from
``formal/reserve.sby``. It fails unless the bound is proved, and unless the
same proof with a bound of 3 fails on that bound. The second run finds
``reserve_q`` at 4 in cycle 21, so 4 is the exact maximum.

2 Scope
=======

The proof is made on ``seq_slice`` with ``NUM_REPLAY`` = 1, as the RTL
sets it. Units outside the credit loop are cut out, and their outputs take
any value in every cycle, which covers whatever the real units do. No input
and no cut output is constrained, so the proof holds no assumption.

Table 1 lists what the proof keeps and what it cuts.

============================================  =====================================
Part of the slice                             In the proof
============================================  =====================================
``seq_replay`` (engine 0)                     as written
``seq_egress``                                as written
``seq_ring_store``, read grant and pipeline   as written
``seq_read_align``                            as written
reset register copies (``core_rst_n_q``)      as written
ring writer, ring banks                       cut, outputs free
stamper, session counters, message index      cut, outputs free
verifier, host_rx arbiter, ring node,         cut, outputs free
template arbiter
slice inputs, ``scan_en`` among them          free
============================================  =====================================

The egress, the ring store and the aligner stay because the bound rests on
them. The egress sends only beats that are in its queue, the store grants
only requested reads, and each grant returns through the aligner exactly six
cycles later.

The clock gates are read with a model of the cell in ``formal/``, whose
enable is latched while the clock is low. Every register behind a gate then
becomes a register on ``core_clk`` with that enable. The reset copies start
unknown, so the checks apply from the cycle after one in which every copy
is low.

3 Invariants
============

The bound alone is not inductive. The checker in
``formal/reserve_check.sv`` asserts it together with the invariants of
Table 2, and all of them are proved at once by induction of length 1. In
the table, the reads in flight are the valid stages from the store's grant
register to ``al_valid``.

==================  =============================================================================
Assertion           Statement
==================  =============================================================================
``reserve_bound``   ``reserve_q`` is at most 4
``reset_agree``     the reset copies are all high or all low
``tag_*``           every valid stage of the read pipeline carries tag 0
``read_none``       ``read_none_q`` is set exactly when ``read_left_q`` is 0
``arrive_none``     ``arrive_none_q`` is set exactly when ``arrive_left_q`` is 0
``arrivals``        ``arrive_left_q`` equals ``read_left_q`` plus the reads in flight
``first_read``      before the first read of a sequence, nothing is in flight
``first_arrival``   after the first read and before its arrival, a read is in flight
``idle``            outside the search, time, CheckSum and body states no read is left or in
                    flight, and a step is pending only while gap-fill beats are sent
``return_states``   the referral and gap-fill return states hold one of their legal values
``body_credit``     in the body state the running sequence is credited
``credits_owed``    ``reserve_q`` is at least the beats in the egress queue, plus the credited
                    reads in flight, plus a beat being handed to the egress
==================  =============================================================================

4 Results
=========

Table 3 gives the runs of ``make proof-reserve`` on commit 7c325c4, which
leave their logs in ``build/formal``.

=========  ================  ==============  ===============================  =========
Run        Engine            Bound           Result                           Time (s)
=========  ================  ==============  ===============================  =========
bound      k-induction,      4               proved, induction at length 1    6
           Yices
tight      bounded model     3               fails at cycle 21, as required   34
           check, ABC
=========  ================  ==============  ===============================  =========

5 Not covered
=============

The proof covers the RTL with one replay engine, as Yosys reads it. It does
not cover the synthesized netlist, which the equivalence proofs tie to the
RTL, nor more engines sharing the egress queue. It shows that the count
never falls below the beats owed nor rises above 4, but not that every
credit comes back. A beat that reaches the egress while another source owns it is not
queued, and its credit stays taken. Whether that can happen, and stall the
engine, is left to the testbench and the protocol models.

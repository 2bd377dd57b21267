Port slice mends: wrap order, first MsgType field and counter snapshots
=======================================================================

Four faults of the RTL frozen at 8246bd5 were mended in the slice, which
then needed a new layout of the slice, a new top on its views and a whole
sign-off run of both levels. Layout figures are the flow's own, from
``make final-slice`` at eight threads unless a line names another count,
and sign-off figures are the sign-off command's.

1 Faults and mends
------------------

The table below gives each fault, its mend and the test that fails on the
RTL of 8246bd5.

==== ======================================== ============================================ ==========================================
Item Fault at 8246bd5                         Mend                                         Test
==== ======================================== ============================================ ==========================================
1    the replay compared BeginSeqNo and       the three order checks take sending order    run ``replay`` seed 8, then ``wrap``:
     EndSeqNo with each entry's MsgSeqNum by  across the wrap (a precedes b when b - a     cases across 999,999,999 to 0, with
     magnitude, so a request across the wrap  mod 10^9 is below 500,000,000), from the     no-wrap controls
     was neither served nor referred          request's top digit plus five, registered    
                                              with the request (ea8deee)                   
2    any field ``35=2`` in the first 128      field 35 is a fourth tag of the lowest-end   run ``stamping`` seed 7, then
     bytes made a ResendRequest               search, and a request needs its first end    ``msg_type``
                                              to follow a single 2 (de007f0)
3    the first copy after a ring reset took   that copy only toggles the request, so the   run ``resets`` seed 9, then
     the snapshot captured as the reset       snapshots read 0 until edge R + 24           ``snapshots``, judged from the ports
     began                                    (60a1f6d)
4    a core reset reloaded the snapshot while the acknowledge has no reset and the         ``make node-watch``: a watch bound into
     the ring could be copying it             snapshot gate opens only at a requested      every ring node, on RTL
                                              capture (60a1f6d)
==== ======================================== ============================================ ==========================================

On 8246bd5 the wrap cases end with ``session 0: request 999999992..0
unfinished`` and ``traffic did not drain within 4000 cycles``, the MsgType
cases with ``tuser resend request expected 0 seen 1``, the snapshot reads
with ``read 130 at ring edge R+24, outside 132 to 165 by the ports over
the 16 ring cycles before it`` (a ring reset of minimum length) and the
watch with ``snapshot_q changed at the core edge of 3029.930 ns with no
capture requested``. The watch must also fire on a copy of the node whose
snapshot gate opens on the core reset (``make node-watch-test``), since
the sign-off bench may not reach inside the design.

2 Layout of the mended slice
----------------------------

The mended netlist (78,035 synthesized cells, 358 more) placed at the old
target density of 0.55 with +50.5 ps, but global routing warned that 35%
of the slice asked for more than detailed routing can fill, 143% near
(166.4, 71.8) um, and detailed routing ended with 2,134 violations, 1,745
of them between x = 140 and 180 um and y = 80 and 120 um. That is the
channel where banks 1 and 5 face their pins, which takes their hold
buffers (five a memory input) and there held 939 cells of the ring store
where the old layout had 321.

At 0.52 the same netlist routed with no violation, but the egress's
tcp_tx registers, which the old layouts placed beside their pins (mean x
289.8 um), drifted toward the logic behind them (mean x 207.7 um), so
``tcp_tx_tready`` had to reach several hundred loads across the slice:
-43.9 ps after the tree, -11.0 ps at the end. Three ideas were judged and
dropped (runs m3 to m6, placed at four or six threads, which gave the same
placement as eight). The HB delay cells for hold repair took the hold
cells from 32,932 to 34,648, nearly all HB1, and gained 2 ps. Soft
blockages over the eight pin channels during global placement raised its
target density to 0.66 everywhere else, and global routing then read
-185.1 ps and 151%. Holding the output registers at their pins through
global placement restored the placed and tree slack (+8.5 ps) but crowded
the east side (151%, -103.6 ps at global route).

The final stage's ECO rounds now give a register that falls short of the
10 ps margin by 30 ps or less its own clock buffer, where its outputs keep
30 ps beyond the shortfall and its inputs 20 ps of hold (8983f3e). On the
0.52 layout the first round delayed 34 tcp_tx registers and the second 3.

=== ========== =================================== ========= ========= ========= ========== ==========
Run Commit     Change                              Placed    Tree      Global    Final      Router
                                                                       route                violations
=== ========== =================================== ========= ========= ========= ========== ==========
m1  1119631    mended RTL, density 0.55            +50.5     +12.3     -46.9     not run    2,134
m2  c08ca56    density 0.52                        +3.6      -43.9     -43.5     -11.0      0
m3  working    m2 with HB cells for hold repair    +3.6      -43.9     -42.0     -8.9       0
m4  working    0.55 with soft blockages over the   +11.7     -21.3     -185.1    not run    --
               bank pin channels
m5  working    m2 with every output register held  +38.1     +8.5      -103.6    not run    --
               at its pin
m6  working    m2 with the tcp_tx registers held   +53.2     +10.6     -112.6    not run    --
m7  working    m2, clock delay below 0 ps          +3.6      -43.9     -43.5     +5.4       0
m8  8983f3e    m2, clock delay below the margin    +3.6      -43.9     -43.5     +10.2      0
m9  07d4a7d    m8 within the port-register skew    +3.6      -43.9     -43.5     +8.0       0
=== ========== =================================== ========= ========= ========= ========== ==========

``seq_slice_m9.png`` shows m9's layout (``make image-final-slice``).
Setup is the worst end at SS in ps. Hold at FF was +11.6 ps in m2, m7,
m8 and m9. The worst ends of m8 are tcp_tx registers
(``u_egress.tcp_tx_tdata[135]`` at +10.2 ps), the verifier's
``rx_length_q`` and the replay engine's state, all above the margin.

3 Sign-off of the slice
-----------------------

The whole sign-off run of m8's layout (s5, ``make signoff-slice``, 48
minutes at ``-j 6``) passed 26 checks, setup among them (+3.2 ps at SS,
hold +8.8 ps at FF, IR drop and drc too), and failed one::

    FAIL  clocks       15 of 16 items passed, 2878 s
      fail port_skew/func/SS/core_clk: 0.041807 ns (at most 0.037035),
      u_egress.tcp_tx_tkeep[17]$_DFFE_PP_/CLK at 0.3954, mean 0.3536;
      5 of 1816 port registers over

Sign-off holds the clock of every register on a port path within 5% of
the period of the registers' mean arrival, and five of the delayed tcp_tx
registers had been clocked late already. The rounds now leave alone a
register whose clock would pass 31 ps after the mean at SS once delayed
(the buffer's 22 ps included), which gave m9 with 32 delayed registers.

The whole sign-off run of m9's layout (s6, ``make signoff-slice``, 58
minutes at ``-j 6`` beside a CI run) gave SIGNOFF PASS, with the bench of
the half-turn EndSeqNo cases (32c639d)::

    PASS  slack        36 of 36 items passed, 1102 s
    PASS  clocks       16 of 16 items passed, 3472 s
    SIGNOFF PASS seq_slice: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

=================================== ================ ================
Figure                              s4 (e1d9348)     s6 (07d4a7d)
=================================== ================ ================
Setup at SS                         +3.2 ps          +3.1 ps
Hold at FF                          +6.9 ps          +9.1 ps
Port-register skew at SS            --               34.1 ps (37.0)
Static drop, VDD and VSS            0.444%, 0.425%   0.444%, 0.425%
Power at the workload               168.3 mW         168.1 mW
Mutants caught, all and control     29/30, 20/20     29/30, 20/20
Synthesized cells                   77,657           78,088
=================================== ================ ================

Run s5's bench and coverage checks had run before the half-turn cases
were merged, so its mutants check still drew survivor 108, which s6 and a
mutants run of its own catch. The one survivor left is the credit bound's
bit 3, now at seq_replay.sv:1252, which ``make proof-reserve`` proves
equivalent.

4 The top on the mended slice
-----------------------------

The top's flow is unchanged. Run r23 was made on m8's views and r24 on
m9's, which the layout of the top as committed comes from. The table below
gives the flow's own figures on extracted wires.

=================================== =============== ===============
Figure                              r23 (m8 views)  r24 (m9 views)
=================================== =============== ===============
Placed setup at SS                  +6.0 ps         -29.85 ps
Setup at SS, routed                 -109.2 ps       -114.6 ps
TNS at SS, routed                   -18.59 ns       -26.86 ns
Hold at FF, routed                  -12.7 ps        +0.7 ps
Spread of the top's registers, SS   107.7 ps        64.6 ps
Router violations                   0               0
=================================== =============== ===============

In r24 the placed top misses by 29.85 ps on the crossing of the core reset
state into the ring domain (``u_reset.slice_core_rst_n_q`` to
``u_ring.u_status_sync.meta_q``), within the specification's -37 ps for
the placed top, and the routed top misses on the split's far stage of
slice 3 (-114.6 ps) and its port stage (-103.6 ps). The slices are clocked
6.6 to 25.6 ps before the top's mean at SS. In r23 hold at FF missed by
12.7 ps on the ring and time inputs, where the eco stage's last repair
round changed nothing; in r24 it is met.

``seq_top_r24.png`` shows r24's layout (``make image-final-top``). On
r24's layout the top's spare check passes in its clock-tree mode
(2,618 spares, 3.50% of 74,893 cells, every type within 19.9 um), the
scan flush shifts all 18 chains with no wrong bit, and the project's own
static drop check, with each slice at 168.1 mW from its whole sign-off
run and the top's cells scaled to the top's power recorded by its run s4
(717.7 mW in all), gives VDD 1.714% and VSS 2.200%
against 2.5% (1.642% and 1.114% at the slices).

5 The top's whole sign-off run on r24
-------------------------------------

``make signoff-top`` (``--record``, ``-j 8``, beside CI's run of 50db686)
started on r24's layout with s6 in the build. Its drc check runs the deck
on 1,102 of the die's 5,508 windows at about eight windows a minute, and
the run had not ended when this record was last written. The checks that
had ended are below::

    PASS  lock, size, structure, design, equiv, rtl, bench, coverage,
          gatesim, mutants, power, placement, grid, crossings, macros,
          parasitics, corners
    OPEN  ir           0 of 2 items passed, 3579 s
      fail drop/VDD: 8.8543 % (at most 2.5), 62 mV at u_slice3
      fail drop/VSS: 7.3311 % (at most 2.5), 51.3 mV at u_slice0
    FAIL  electrical   7 of 13 items passed, 4174 s
      fail slew/func/SS: 3 pins over; worst plan_930/A 0.3375 ns
      (at most 0.32), plan_1097/A 0.3347 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 4176 s
      fail setup/func/SS: -0.10442 ns, u_split.port_keep_q[10] to
      u_split.g_far[3].payload_q[74]; 785 of 33848 endpoints miss,
      by 20.06 ns in all
      fail hold/func/FF: -0.004981 ns, u_slice0/host_rx_tuser[19] to
      u_merge.g_slice[0].skid_payload_q[19]; 61 of 33857 endpoints miss

The slew misses are new: two repeaters of the wire plan take their input
over 320 ps at SS on sign-off's extraction (listed as
``seq_top:electrical``). Setup improved from -110.95 to -104.4 ps against
the top's run s4 on the layout before the mends, and hold from -6.7 to
-5.0 ps. The ir check still feeds each slice at the centres
of its straps (listed as a tool item), and gives what it gave on the
earlier layout; the project's own check stands in for it (section 4).
The routing, drc, lvs, clocks, sdc, constrained, exceptions and levels
checks had not ended at 6,400 s, with 635 of the drc check's 1,102
windows done, and the run's verdict is not known; nothing of it went into
``runs/signoff.csv``, whose top rows were then still those of run s4
(run s6 has since replaced them, section 7).

6 The top's hold margin and its long hops (r25 to r27)
------------------------------------------------------

Sign-off's run s5 missed hold by 5.0 ps at FF on 61 ends of r24's
layout, slice 0's ``host_rx`` outputs into
``u_merge.g_slice[0].skid_payload_q``, and its electrical check found
three pins over the 320 ps slew limit. The flow's final stage had timed
the same hold path at +11.5 ps and found no pin over a limit.

Hold. The two reports of ``host_rx_tuser[19]`` to
``skid_payload_q[19]`` agree on the launch within 0.4 ps (slice 0's clock
pin at 223.3 ps, 280.3 ps of the view's clock-to-output, five hold
buffers, arrival 563.9 ps) and differ in the capture clock: u_merge's
register is clocked at 538.7 ps in the flow and at 554.8 ps in sign-off's
report, the gap growing along the long branches of the top's tree (1.6 ps
at the trunk's end, 15.7 ps at the register). Sign-off's own parasitics
of r24, read into the flow's timer with the flow's constraints and views,
give -4.93 ps on that path, so the gap lies in the extraction and not in
the views or the constraints. Both extractions give a net of the tree
about the same resistance and capacitance (2,431 and 2,447 ohm, 25 and
27 fF on ``clknet_4_0_0_core_clk_trunk_1223856``); sign-off's merges each
net into fewer, longer segments. A trial that gave the flow's cut layers
the platform's via resistances before its extraction changed no figure
and was not kept.

Slew. The three pins are the far ends of single hops of 309 to 324 um,
from a repeater on one side of a slice to one on the other, of about
4 kilohms and 42 fF each. The flow's extraction gives them about 210 ps at
SS (207.6 ps at ``plan_930/A``), sign-off's 325 to 338 ps. The top has 8
nets whose driver lies more than 250 um from a load, all such hops.

Three runs followed, all on r24's netlist, views, placement and tree.
Their sign-off estimates come from a scratch extraction of each final DEF
in OpenROAD (the platform's rules and via resistances, as sign-off's
parasitics log shows them) read into the flow's timer; that script is not
committed and is no sign-off check.

- r25: the eco and final stages alone, from r24's routes, with hold
  repaired to 20 ps and a 288 ps slew limit set in the eco session. Flow:
  -114.0 ps at SS, hold +0.5 ps at FF, paths out of the slices +19.9 ps.
  Estimate: hold -0.46 ps at ``u_split.port_user_q[13]`` from the input
  ``host_tx_tuser[13]``, and the same three slews, since the flow's
  extraction puts those nets far under 288 ps.
- r26: global route to final from r24's tree, with the 8 hops given a rule
  of twice the width and spacing (``create_ndr``, ``assign_ndr``) before
  global routing, and hold at 20 ps. The router drew every segment of
  those nets at the default width (tapered), so the slews stayed (337.75 ps
  at ``plan_725/A`` in the estimate); flow setup -119.4 ps, hold -1.8 ps.
  Not kept.
- r27: the flow as committed at 9defeec, hold at 20 ps alone, global route
  to final. Flow: -116.0 ps at SS (TNS -24.35 ns), hold +0.7 ps at FF,
  paths out of the slices +19.9 ps, no router violation; the kept eco rounds
  added 3,778 hold buffers. Estimate: setup -105.4 ps, hold -0.4 ps at the
  split's port registers from the ``host_tx`` inputs, and the same slews at
  ``plan_930/A`` and ``plan_1097/A``.

The input ports' hold stays tight because their delays count from the
registers' mean clock arrival and the split's port registers are clocked
about 68 ps after that mean at FF, while the same paths have about 30 ps
of setup in hand at SS; the eco stage's hold repair ends at +2.6 ps on
``u_split.port_dest_q[0]`` (RSZ-0064) and leaves the rest of its 292 ends
under the margin. On r27's layout the top's spare check passes in its
clock-tree mode (2,618 spares, 3.34% of 78,381 cells, every type within
19.9 um), the scan flush shifts all 18
chains, and ``make ir-top`` gives VDD 1.714% and VSS 2.200% with the power
of ``runs/signoff.csv`` before run s6. ``seq_top_r27.png`` shows r27's
layout (``make image-final-top``).

7 The top's whole sign-off run on r27
-------------------------------------

``make signoff-top SIGNOFF_CORES=8`` (``--record``) ran on r27's layout
with the slice's run s6 in the build, from 00:23 to 03:07 UTC (9,826 s to
its last check), beside CI's run ci9. It ended ``SIGNOFF OPEN seq_top
(not signed off): 26 passed; open: ir, slack, electrical``, every open
check on a listed row; ``seq_top_signoff_s6.txt`` is an excerpt of its
console output and ``runs/signoff.csv`` holds its figures. The checks
that s5 had not ended all pass: routing, drc (the deck on 1,102 of the
die's 5,508 windows, 7,518 s), lvs, clocks, sdc, constrained, exceptions
and levels. The failed items::

    OPEN  slack        33 of 36 items passed
      fail setup/func/SS: -0.1053 ns, u_split.g_slice[2].payload_q[37]
      to u_slice2/host_tx_tuser[37]; 747 of 33848 endpoints miss, by
      17.53 ns in all
      fail hold/func/FF and hold/shift/FF: -0.000254 ns,
      host_tx_tuser[13] to u_split.port_user_q[13]; 1 of 33857 endpoints
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 3 pins over; worst plan_930/A 0.3375 ns,
      plan_1097/A 0.3347 ns (at most 0.32); 2 pins at TT and FF; the
      same in shift mode
    OPEN  ir           0 of 2 items passed
      fail drop/VDD: 8.8543 % (at most 2.5), 62 mV at u_slice3
      fail drop/VSS: 7.3311 % (at most 2.5), 51.3 mV at u_slice0

Against s5 on r24, hold went from -5.0 ps on 61 ends to -0.254 ps on one
end, as the scratch estimate of section 6 had put it (-0.4 ps), and setup
from -104.4 ps on 785 ends (-20.06 ns) to -105.3 ps on 747 ends
(-17.53 ns). The worst setup ends are the split's hops to slice 2
(-105.3 ps) and into slice 3's far stage (-99.8 ps) and slice 2's outputs
into u_merge (-97.4 ps); the crossing of the core reset state into the
ring domain misses its bound of one core period by 31.0 ps. The slews
and the drop at the slices' supply nodes are those of s5. With the top's
power of s6 (717.3 mW) in ``runs/signoff.csv``, ``make ir-top`` gives
VDD 1.714% and VSS 2.200% again.

The one hold end misses by a quarter of a picosecond. An ECO stage on the
routed top that delays that input, or a hold margin that follows the
input ports' spread, would close it; neither was made here, since the
top's setup and slew misses stand in any case and a changed layout needs
another whole run of about 2.7 hours.

8 The long hops and the reset state's crossing (r28 to r35)
-----------------------------------------------------------

The top's whole sign-off run s6 on r27 found three pins over the 320 ps
slew limit, the far ends of single repeater hops of 309 to 324 um over a
slice, and flat timing of r24's placed top missed setup by 29.9 ps from
``u_reset.slice_core_rst_n_q`` to ``u_ring.u_status_sync.meta_q``, the
crossing of the core reset state into the ring domain, bounded by one
core period. The flow runs below are the top's alone, on m9's views, at
eight threads; flat timing is ``make flat-timing`` on each placed top.

- r28 (4b8103e): the ring root fenced in the west band beside the core
  state it synchronizes, and every net with a load 150 um or more from its
  driver planned anew along the bands after the setup repairs of
  placement, clock tree and global route. Placed +21.59 ps at SS; flat
  timing +8.1 ps setup and -7.1 ps hold at FF. The clock tree stage's
  skew step then delayed 16 leaves, the split's port registers among
  them, and the routed top missed hold by 51.8 ps at FF at those
  registers (setup -124.5 ps).
- r29 (6b47530): only the status synchronizer fenced there. Placed
  +24.37 ps; flat timing +11.1 ps and -6.1 ps; the tree stage put one skew
  buffer on one leaf. Planning every net of 150 um anew took 140 and 129
  wires within the bands through the corner of the west and south bands,
  where the router left 16 violations.
- r30 (53d94bb): a long hop is a net whose box with its far load spans an
  area that takes no repeater from side to side; on r27's layout these
  are exactly its eight hops. Placed +24.51 ps; flat timing +10.1 ps setup
  and -6.3 ps hold at FF (listed); placement planned 1 hop anew and the
  tree stage 6; the router's 22 violations went in the reroute's first
  round; the final stage lists no long hop. Routed: setup -197.7 ps at SS
  (TNS -77.31 ns), hold -3.3 ps at FF.
- r32: 53d94bb again from an empty build folder, the same figures as r30.

r32's final stage, unlike its eco stage's last round, put 8 pins over the
slew limit at SS on its own extraction, worst ``plan_994/A`` at 651.4 ps
and ``load_slew19923/A`` at 404.1 ps. The eco stage had ended with its
five rounds spent and 9 pins at or over a limit. The nets behind those
pins run along the south band in long runs of M2 and M3: ``plan_993_net``
94 um of M2 and 72 um of M3, ``plan_542_net`` 112 um of M2 where its
guide runs 115 um on M4. The same drawing explains the routed setup miss.
Read in a scratch session from r32's databases (the script is not
committed), the worst path, ``u_split.port_data_q[244]`` to
``u_split.g_far[3].payload_q[340]``, takes 426 ps from the register's
output to the far register's input at the clock tree stage (placement
estimate), 540 ps on the global routes and 732 ps on the extracted
detailed routes, with its cells where they stood; its wire from ``load_slew20420`` to ``rebuffer24302`` (125 um)
grows from 25 ps to 85 ps, with 68.5 um of M2 where the guide runs
128 um on M6. The two register groups are clocked at 746 to 755 ps and
732 to 750 ps at SS (mean of early and late), so the skew between them
is small; the launch at 801.8 ps and capture at 684.4 ps of the path
report come mostly from the 5% derates on about 750 ps of tree, of
which the reconvergence credit gives back 46.1 ps. M2 has 2.4 times M5's
resistance per um and M3 1.9 times, and placement and repair estimate
every signal on M5.

Two trials from r32's clock tree, not kept:

- r33: each signal net with a load 80 um or more from its driver (9,793
  nets) kept to M4 to M7 before global
  routing. The router left 340,460 violations, and three reroute rounds
  328,613. With 120 um (2,602 nets, 6 threads) it left 40,857.
- r34: the router without timing. It routed clean, but
  drew the same nets with more M2 (``net20418`` 110 um), and was stopped
  after the reroute.

r35 (4250616) gives the eco stage's repair its added rounds, which turn
on the limits and try late long nets again on faster layers. The rounds
ended with no pin at or over a limit after round 5, and the final stage
finds none over the slew limit; the faster-layer rounds (846 nets) were
undone, since they brought violations and pins over limits. Routed:
setup -197.7 ps at SS (TNS -77.47 ns), hold -3.3 ps at FF, no router
violation, 2,479 s from floorplan to GDS. ``seq_top_r35.png`` shows its
layout (``make image-final-top``).

Sign-off's slack and electrical checks alone on r35's layout (run q35,
``signoff run --only slack,electrical -j 8``, 2,017 s) pass every
electrical item, in both modes at SS, TT and FF, and report the row
``seq_top:electrical`` as one to remove; ``seq_top_signoff_q35.txt`` is an
excerpt. Setup misses by 189.6 ps at SS on 1,174 ends (-63.12 ns), the
split's port stage into slice 3's far stage, and by 39.8 ps at TT on 9
ends; hold by 3.8 ps at FF on 23 ends, from ``host_tx_tuser[41]`` to
``u_split.accept_route_q[0]``. The crossing of the core reset state into
``u_ring.u_status_sync`` takes about 0.11 ns against its bound of one
core period. The top's whole sign-off run was not made on r35; its other
checks, among them drc and lvs, stand as s6 left them on r27.

Sign-off's ir check alone on r35 (run i35, ``--only ir -j 4``, 2,567 s,
beside CI's run) gives VDD 2.927% (20.5 mV) at
``clkbuf_leaf_158_core_clk_trunk_1223395`` in the south band and VSS
2.866% (20.1 mV) at ``clkbuf_10_0_0_core_clk`` in the west band, against
2.5%. On r27 the whole run s6 gave 8.85% and 7.33% at the slices' supply
nodes, listed then as a tool item; the worst drop now lies at the top's
own clock buffers, and the row no longer reads as a tool item. ``make
ir-top`` on r35 gives VDD 1.714% and VSS 2.200%; the gap between the two
on the top's own cells was not traced.

9 The top's clock power in the drop check
-----------------------------------------

The project's own drop check of the top scales the power of every cell of
the top from the session's default activity to the top's power at the
workload, which the whole sign-off run records (25.2 mW of s6's 717.3 mW
beside the slices and memories, a factor of 0.186). That scaled the clock
tree's buffers, whose activity is exact, with the rest. Given their own
power and the other cells scaled to what is left, the check finds its
worst VDD drop at ``clkbuf_leaf_158_core_clk_trunk_1223395``, the buffer
where sign-off's ir check finds it. The table below gives both readings
on r35's layout at TT.

============================================================== ============ ============
Reading                                                        VDD worst    VSS worst
============================================================== ============ ============
own check, every cell of the top scaled by 0.186 to 25.2 mW    1.714%       2.200%
own check, 1,576 clock cells at 15.5 mW, the rest at 9.7 mW    3.043%       2.557%
sign-off's ir check alone (i35)                                2.927%       2.866%
============================================================== ============ ============

The check now keeps the cells that drive a clock net at their own power,
and stops on a layout whose top has none, such as the placed top (a test
of ``make figures-tests``). Both readings miss the 2.5% limit, and the
row ``seq_top-ir`` lists the own check's miss. The drop at the slices is
unchanged, VDD 1.642% and VSS 1.115%.

10 The top's whole sign-off run on r35 (s7)
-------------------------------------------

The top's whole sign-off run on r35's layout (run s7, ``make signoff-top
SIGNOFF_CORES=8``, 9,766 s) passes 26 checks, among them electrical
(worst slew as in q35), drc, lvs, routing, crossings and clocks. Slack
and ir stay open on their rows. It fails levels: no run of the slice's
own stood in the build folder, which was rebuilt empty for r32, so the
slices' GDS was judged by none. For the same reason the slices drew 0 W
in its power and ir checks: the top's power reads 45.08 mW against s6's
717.3 mW, and the drop of VDD 2.927% and VSS 2.866% at the top's clock
buffers (the figures of i35) leaves out the slices' current, which on
r27 put 8.85% at their supply nodes. ``seq_top_signoff_s7.txt`` is an
excerpt.

The slice's whole run was then made on the same slice (slice run s7,
3,383 s) and gave SIGNOFF PASS with s6's figures. The top's levels, power
and ir checks were not run again with it in place before this record
was written, and ``make ir-top`` stops on the top power that s7 recorded.

Two trials from r35's clock tree on the routed setup miss were stopped
and not kept. In r36 the setup repair on global routes was allowed to
give long late nets a wider rule. Global route reached -186.6 ps against
-221.0 ps, though no net took the rule, and the router began with
216,534 violations against 64,569 and still had 125,521 after its second
pass. In r37 the 9,533 nets with a load 80 um or more from the driver were
kept to M3 to M7 before global routing, which gave -221.2 ps with TNS
-219.42 ns. The layout tool's breakdown of the worst register on r35's
extracted wires gives 735 um from the split's port stage to slice 3's
far stage with six repeaters, 280 ps in them and 398 ps in wire, where
the best wires would take 239 ps, and 71 ps lost to clock derates.

11 Late long nets routed first and a hold ECO (r38, r39)
--------------------------------------------------------

Two causes of the top's routed misses are mended in its layout scripts.
For setup, the route stage times the global routes and has the router
take first every signal net with a load 40 um or more from its driver
and negative setup slack, through the routing-order hook (326687b): such
nets are routed first, give way last and take their layers by slack. For
hold, the final stage runs a hold ECO before fill (326687b, 55b2485):
each end that misses 6 ps of hold at FF gets delay cells (BUFx2) on the
one pin of its path with the most setup slack at SS, as many in a chain
as its miss needs at 12 ps a cell, as far as a setup floor of -100 ps
allows at 35 ps a cell, in up to four rounds; the new cells are placed
among locked neighbours and their nets routed again, and the stage fails
on any router violation left.

Trials from r35's databases, in scratch folders whose scripts are not
committed (t0 to t3 were lost with the build folder when the machine was
replaced):

- t0: the hold ECO with one cell a pin, two rounds and a floor of -80 ps
  on r35's eco layout. It placed 43 cells with no router violation and
  took FF hold from -3.3 ps to +7.0 ps, with SS setup at -197.7 ps (TNS
  -78.54 ns against -77.47 ns). Its extraction has to be written and read
  back as SPEF: timed on the extraction in memory, FF hold read wrong.
- t1: the late long nets first (40 um, 0 ps: 5,355 of the 17,253 signal
  nets with a load 40 um or more away) from r35's global route. The router
  left 26 violations and the reroute none, in two rounds; its eco and final
  stages had not ended when the machine was replaced.
- t2: t1 with those nets also kept to M3 to M7. The router left 12,825
  violations; not kept.
- t3: 80 um and -50 ps (1,094 nets). About 800 violations at the router's
  ninth iteration when the machine was replaced; not judged.

r38 is 326687b built from synthesis on the slice rebuilt from an empty
build folder (whose final figures are m9's). Its global route gives r35's
figures (-498.2 ps before repair, -221.0 ps after), the router took the
same 5,355 nets first and left 26 violations after three calls, and the
reroute none after two rounds. The eco stage began at -194.4 ps of setup,
-95.4 ps of hold and 121 pins at or over a limit, kept rounds 1, 2, 3 and
7 and undid 4, 5, 6 and 8, and ended at -140.1 ps, -86.1 ps and no pin
over a limit. Its round 6 met hold (+0.6 ps) but was undone for the total
setup slack it cost (-140.6 ns against -108.4 ns). The final stage's hold
ECO, then one cell a pin in two rounds, placed 766 and 422 cells and left
-59.1 ps at FF on the merge's registers fed by slices 0 and 1: a BUFx2
gains about 14 ps there, and the worst end missed by 86.1 ps.

On r38's eco database the chains were tried with a floor of -80 ps (trial
h1: 1,639 cells, -7.8 ps left on 154 outputs of tcp0 and tcp1) and then
with -100 ps, which 55b2485 commits. r39 is the final stage of 55b2485 on
r38's eco database (the earlier stages' scripts are the same in both
commits; ``make final-top`` redid only the final stage): 1,743, 68 and 1
cells in three rounds, 29 ends left under the 6 ps margin, all of them
outputs of tcp0 and tcp1. The table gives the flow's figures on extracted
wires, in ps.

================================== ============ ============ ============
Figure                             r35          r38          r39
================================== ============ ============ ============
SS setup, worst                    -197.7       -139.4       -139.8
SS setup, TNS (ns)                 -77.47       -139.03      -148.71
SS setup, top registers            -197.7       -72.5        -72.5
SS setup, into the slices          -77.7        -139.4       -139.8
SS setup, out of the slices        -78.7        -127.4       -129.2
FF setup, worst                    met          +14.6        +14.6
FF hold, worst                     -3.3         -59.1        -2.1
Hold ECO cells                     none         1,188        1,812
Router violations, long hops       0, 0         0, 0         0, 0
================================== ============ ============ ============

The top's own register paths gain 125 ps: the split's port stage to
slice 3's far stage is no longer the worst path, and the top registers'
group ends at ``u_split.port_keep_q[6]`` to ``u_split.g_far[3].payload_q[70]``
at -72.5 ps. The paths into and out of slices 0 and 1 lose instead: the
input ``tcp0_tx_tready`` into slice 0 at -139.8 ps, and slice 1 to the
output ``tcp1_tx_tdata[200]`` at -129.2 ps. They read -139.7 and -98.3 ps
on the global routes of both r35 and r38; r35's eco rounds took them to
-77.7 and -78.7 ps, and r38's left them there. Why r38's rounds did not
was not traced. The top's tree, the same in both layouts, clocks the
slices 0 and 1 early: their registers stand 125 to 134 ps before the top
registers' mean arrival at SS and 137 to 143 ps before it at FF, against
29 to 41 ps for slices 2 and 3. The tcp0 and tcp1 outputs launched there
are the ends that the hold ECO leaves, since no pin of their paths has
setup slack at SS above the floor. ``seq_top_r39.png`` shows r39's layout
(``make image-final-top``).

A trial of the plain routing order with the chained hold ECO from r38's
global route was stopped in its route stage to free the cores for the
sign-off run, and is not listed.

12 The whole sign-off of both levels on r39 (s8)
------------------------------------------------

The steps of ``make signoff`` were run one by one on the build folder of
r39: the slice's whole run (slice run s8, ``signoff run
signoff/seq_slice.toml --record -j 6``, the command of ``make
signoff-slice``, 3,560 s) beside the top's layout, then the top's whole
run (top run s8, ``make signoff-top SIGNOFF_CORES=8``, 10,309 s beside
CI's run ci14), and the project's checks and figures. The slice gives
SIGNOFF PASS with s6's figures. The top gives SIGNOFF FAIL: 26 checks
pass, among them levels, drc, lvs, routing, crossings, clocks and power;
electrical fails, and slack and ir are open on their rows.
``seq_top_signoff_s8.txt`` is an excerpt.

================================== ================= =================
Figure                             s7 (r35)          s8 (r39)
================================== ================= =================
Setup at SS, worst                 -189.6 ps         -130.6 ps
Setup at SS, ends and TNS          1,174, -63.12 ns  2,543, -86.13 ns
Output setup at SS                 met               -24.7 ps, 17 ends
Setup at TT                        -39.8 ps, 9 ends  -29.1 ps, 13 ends
Hold at FF, functional mode        -3.8 ps, 23 ends  met (+4.3 ps)
Hold at FF, shift mode             -3.8 ps, 23 ends  -3.4 ps, 2 ends
Electrical                         pass              2 pins over
Levels                             fail              pass
Power at the workload              45.08 mW          718.02 mW
IR drop, VDD and VSS               2.927%, 2.866%    8.854%, 7.331%
================================== ================= =================

s7's power and ir figures count the slices at 0 W, since no run of the
slice's own stood in its build folder; s8's count each slice at the
168.1 mW of its run. The worst setup end is now the input
``tcp0_tx_tready`` into slice 0, whose net from the input buffer to the
slice's pin is 8 um long: sign-off times it against slice 0's registers,
clocked early by the top's tree (section 11). Against the figures of s6
on r27, setup at SS is worse (-130.6 ps against -105.3 ps) and TT still
misses; hold at FF is met in the functional mode and misses by 3.4 ps
in the shift mode, from ``host_rx_tready`` to ``u_merge.out_valid_q``,
against -0.254 ps in s6. The final stage's hold ECO times the
functional mode alone and did not see it.

Electrical fails on two pins in the shift mode at SS: the output buffers
of ``tcp2_tx_tdata[105]`` (``output17810``, HB1xp67, 327.7 ps) and
``tcp2_tx_tkeep[7]`` (``output18089``, HB2xp67, 327.3 ps) against 320 ps.
These are delay cells that the flow's repair left as output buffers from
slice 2; the hold ECO put no cell on those paths. The row
``seq_top:electrical`` lists the miss. The ir check with the slices'
power gives what s6 gave on r27: each slice's current enters the top's
grid at the centres of its supply straps, a tool item again, and the
project's own check stands in for it.

CI's run of 55b2485 from a clean checkout (ci14, env -i, empty HOME,
6,220 s beside s8) passed and wrote the same final DEF files of both
levels as m9 and r39. Of the project's steps after the sign-off runs,
``figures-slice`` fails on ``clock-slew-slice``, the listed miss
``seq_slice-clock-slew`` (56 pin slews over the tree's 55 ps target
across the corners and modes); its remaining steps ``slvt-slice`` and
``ir-slice`` were run after it and pass. Every other step passes.

13 From an empty build folder: slice SIGNOFF PASS, top SIGNOFF OPEN (r40, s9)
-----------------------------------------------------------------------------

The top's sign-off configuration names the slice's timing view at SS, TT
and FF. ``make signoff`` now builds all three before the top's whole run,
and ``make signoff-inputs`` checks, for each level, that its sign-off
target builds every file under ``build/`` that its configuration names
(3 files for the slice, 8 for the top). That check, given the Makefile of
c0ca19c, fails with ``signoff-top does not build
build/seq_slice/views/seq_slice_tt.lib``; its tests give it small bad
makefiles and configurations, on each of which it fails.

``make signoff SIGNOFF_CORES=8`` was run at 87427c1 from an empty build
folder. It built the slice and the top (run r40, whose final stage gives
r39's figures: -139.8 ps setup at SS, TNS -148.71 ns, +14.6 ps at FF,
hold -2.1 ps at FF), the slice's views at the three corners, and made the
whole sign-off runs of both levels. The slice's run s9 gives SIGNOFF PASS
with s8's figures (+3.1 ps setup, +9.1 ps hold, 168.15 mW; 2,946 s). The
top's run s9 gives SIGNOFF OPEN (8,828 s): 26 checks pass, rtl, gatesim,
size, sdc, clocks, crossings, constrained, exceptions, power, parasitics
and corners among them, and electrical, slack and ir are open on their
rows with s8's figures to the tenth of a picosecond:

================================== =================
Figure                             s9 (r40)
================================== =================
Setup at SS, worst                 -130.6 ps
Setup at SS, ends and TNS          2,543, -86.13 ns
Output setup at SS                 -24.7 ps, 17 ends
Setup at TT                        -29.1 ps, 13 ends
Hold at FF, functional mode        met
Hold at FF, shift mode             -3.4 ps, 2 ends
Electrical                         2 pins over (327.7 and 327.3 ps)
Levels                             pass
Power at the workload              718.02 mW
IR drop, VDD and VSS               8.854%, 7.331%
================================== =================

The electrical misses stand on the row ``seq_top:electrical``, so the run
is OPEN where s8, made before that row, was FAIL. The ir check, tried
again with sign-off 1.6d, still feeds each slice's current at the centres
of its supply straps and gives s8's drop; its row stays a tool item.
``seq_top_signoff_s9.txt`` is an excerpt.

Of the project's steps after the sign-off runs, every one passed up to
the figures. There ``figures-slice`` stopped at ``clock-slew-slice``
(56 pin slews over 55 ps, the listed miss ``seq_slice-clock-slew``)
before ``ir-slice``, so ``ir-top`` in ``figures-top`` failed on the
missing slice report. ``make signoff`` now runs each figure as a step of
its own. ``slvt-slice``, ``ir-slice``, ``ir-top`` and ``clock-tree-top``
were then run by hand on the same build folder: ``ir-slice`` gives VDD
0.470% and VSS 0.463% in the slice against 0.5%, ``ir-top`` fails on the
listed miss ``seq_top-ir`` with VDD 3.200% and VSS 2.571% against 2.5%,
and the others pass. ``make signoff`` as committed after 87427c1, with the
figures as separate steps, was not run again whole.

CI's run of 43682c1 from a clean checkout (ci15, env -i, empty HOME,
4,929 s beside s9) passed and wrote the same final DEF files of both
levels as r40's build.

14 Slice clock trim on routed wires, hold in both modes (r41, s10): slack met but for SS setup
----------------------------------------------------------------------------------------------

The top's tree stage trims each slice's clock pins to the top registers'
mean arrival on placement estimates. On the global routes those
estimates proved short for the top's own tree: the capacitance of its
upper nets rose by half or more, and its registers came out 135 ps later
at SS, while the core_clk pins of slices 0 and 1, near the clock port,
kept their arrival. Those two slices' registers then stood 118 and 131 ps
before the mean at SS on the global routes of r40 (125 and 134 ps on its
final extraction). The flow now trims the slice pins again where they
are timed on routed wires (2703a79):

- the global-route stage, before its repair, gives each slice pin whose
  registers come more than half a trim buffer (BUFx2, about 30 ps at SS)
  before the mean at SS as many trim buffers in series as its offset
  asks for, and then a second round with the delay of a buffer that the
  first measured at that pin;
- the final stage does the same on the extracted wires of the routed top,
  inserting, placing and routing the buffers with the hold ECO's own
  routines, ahead of the hold ECO.

The eco and final stages also load the scan shift mode (its SDC, at SS and
FF), so that the eco stage's repair sees the shift mode's 10 fF output
loads and hold ends, and the hold ECO times FF in both modes, with a margin
of 12 ps where it was 6 ps: sign-off read the shift mode's worst end of
r40 (``host_rx_tready`` to ``u_merge.out_valid_q``) at -3.4 ps where the
flow's extraction gave +6.6 ps. The eco stage keeps the port buffers from
its repair, which on r40 had resized 110 output buffers into HB delay
cells, and fails if a kept port buffer is a delay cell afterwards (given
r40's eco database and a repair hook that does nothing, it fails with
939). The final stage puts a BUFx2 in place of any delay cell that drives
an output port before its hold ECO (936 on r40's eco database, none on
r41) and fails if one is left.

Trials, in scratch folders whose scripts are not committed: the final
stage of 2703a79 on r40's eco database swapped 936 output drivers, put 12
trim buffers and 1,285 hold ECO cells, and ended at -122.6 ps at SS and
+2.6 ps at FF, with slices 0 and 1 still 85 and 89 ps early at FF, since
their outputs kept the eco stage's delay cells. 
r41 is ``make final-top`` at 2703a79 on r40's build folder (the stages up
to the tree are unchanged and were not run again); ``make signoff`` then
found it built. Figures in ps on the flow's own timing:

=================================== ============================ =========================
Figure                              r40                          r41
=================================== ============================ =========================
Global route, slices 0 and 1 (SS)   -117.8, -130.9 +10.0, -5.8   
Global route after repair, SS WNS   -221.0                       -197.9
Global route after repair, TNS (ns) -122.97                      -60.39
Eco stage end, SS WNS               -140.1                       -80.9
Final, slices 0 to 3 at SS          -133.5, -125.1, -29.2, -41.3 +19.6, +27.7, -8.2, +17.7
Final, slices 0 to 3 at FF          -137.2, -142.7, -28.7, -39.5 -47.6, -53.2, -7.7, +1.5
Final SS setup, worst               -139.8                       -100.0
Final SS setup, TNS (ns)            -148.71                      -48.59
Final SS setup, top registers       -72.5                        -83.7
Final SS setup, into the slices     -139.8                       -76.7
Final SS setup, out of the slices   -129.2                       -100.0
Final FF hold, functional mode      -2.1                         +12.0
Final FF hold, shift mode           not timed                    +12.0
Hold ECO cells                      1,812                        456
Trim buffers, groute and final      none                         16 and 1
=================================== ============================ =========================

The global-route trim took slices 0 and 1 to within half a buffer of the
mean at SS, and the repair there and on extracted wires then started from
balanced slices: the eco stage ended at -80.9 ps, and the hold ECO needed
456 cells where it needed 1,812. A trim buffer is a cell, whose delay
falls by half from SS to FF, while the offset that it takes up lies in
the wires of the top's tree, which keep theirs; at FF slices 0 and 1 stay
48 and 53 ps before the mean, and the hold ECO mends their outputs to
+12.0 ps. On the extracted wires the top registers' mean came 41 ps
earlier than on the global routes and the pins of slices 0 and 1 only 31
and 8 ps earlier, so those slices stand 20 and 28 ps after the mean at
SS, which no trim takes back. The final stage put one trim
buffer on slice 3's core_clk pin, 15.6 ps early, which took it to 17.7 ps
late (the buffer measured 33.3 ps on the extracted wires, not 30): slice
3's outputs to ``tcp3_tx_tuser`` are the flow's worst paths at -100.0 ps,
where the slice itself takes 362 ps of the 480 ps that the output budget
leaves, and its inputs end at -48.6 ps. ``seq_top_r41.png`` shows r41's
layout (``make image-final-top``).

``make signoff SIGNOFF_CORES=8`` was run at 2703a79 on r40's build folder
(230 min). It ran the slice's whole run (slice run s10: SIGNOFF PASS with
s9's figures, +3.1 ps setup, +9.1 ps hold, 168.15 mW) beside r41's later
stages, found r41 built, and made the top's whole run (top run s10,
10,063 s, beside CI's run ci16, which was stopped in its eco stage, and
then ci17). The top gives SIGNOFF FAIL with 26 checks passed: slack is
open on one item, ir on its tool row, and electrical fails only because
nothing fails under its row any more (``nothing fails under the pending
row seq_top:electrical: remove the row``); e20aa25 removes that row.
With the row removed, ``signoff run signoff/seq_top.toml --only
electrical -j 4 --out build/signoff/electrical-top`` on the same layout
(run e10, 1,873 s) gives PASS on all 13 items.
``seq_top_signoff_s10.txt`` is an excerpt.

================================== ================= =================
Figure                             s9 (r40)          s10 (r41)
================================== ================= =================
Setup at SS, worst                 -130.6 ps         -82.3 ps
Setup at SS, ends and TNS          2,543, -86.13 ns  1,062, -28.31 ns
Output setup at SS                 -24.7 ps, 17 ends met
Setup at TT                        -29.1 ps, 13 ends met
Setup at FF                        met               met
Hold at FF, functional mode        met               met
Hold at FF, shift mode             -3.4 ps, 2 ends   met
Hold, worst of both modes          -3.4 ps           +8.5 ps
Electrical                         2 pins over       every item passes
Power at the workload              718.02 mW         718.03 mW
IR drop, VDD and VSS               8.854%, 7.331%    8.854%, 7.331%
================================== ================= =================

Against s6 on r27 (-105.3 ps at SS on 747 ends, -17.53 ns; TT and FF
met; hold -0.254 ps at FF), setup at SS is 23.0 ps better on its worst
end and worse in total (1,062 ends, -28.31 ns), TT and FF are met and
hold is met at FF in both modes. The worst end is now the top's own
register path from the split's port stage to slice 3's far stage
(``u_split.port_data_q[124]`` to ``u_split.g_far[3].payload_q[220]``),
which the slice clocks do not touch. The electrical check, which the
flow now also runs in the shift mode, passes at every corner and mode.

Of the project's steps after the sign-off runs, ``clock-slew-slice``
fails on its listed miss ``seq_slice-clock-slew`` and ``ir-top`` on its
listed miss ``seq_top-ir`` (VDD 3.186% and VSS 2.571% against 2.5%;
1.642% and 1.115% at the slices), and every other step passes: the
spare checks (the top 2,618 spares, 3.21% of 81,655 cells, farthest
20.0 um), the scan flushes, the equivalence proofs, and flat timing of
the placed top (+10.1 ps setup at SS, -6.3 ps hold at FF, the listed
``flat-timing-5_place-hold``), whose placement r41 shares with r40.

CI's run of e20aa25 from a clean checkout (ci17, env -i, empty HOME)
passed in 86 min 11 s beside s10 and wrote the same final DEF files of
both levels as r41's build.

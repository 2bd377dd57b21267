Port slice power grid, static drop
==================================

The sign-off command's ir check failed on the routed port slice of commit
f4fc29c, whose grid ran M5 straps at 5.4 um and joined the memories' M4
supply bars to them. It feeds each net over its 37 M6 pin shapes and read
the figures below (``signoff run signoff/seq_slice.toml --only ir``, 31
minutes).

::

    fail drop/VDD: 1.4701 % (at most 0.5), 10.3 mV at u_session_ctr.u_ctr_out.u_macro (76.054, 130.56)
    fail drop/VSS: 1.3623 % (at most 0.5), 9.54 mV at u_session_ctr.u_ctr_in.u_macro (76.054, 162.96)
    note: static, with ideal supplies: VDD over its 37 pin shapes on M6; VSS over its 37 pin shapes on M6

Its worst cells were 5.90 mV on VDD at (203.8, 4.05) and 7.02 mV on VSS at
(251.4, 3.78), the memory clock buffers at the west ends of two bank
channels' bottom rows.

1 Estimate
----------

The drop was estimated with OpenROAD's analyze_power_grid by
``flow/seq_slice/ir.tcl``. It reads a stage's DEF at the typical corner
(0.7 V) with the platform's layer and via resistances, holds every node of
the M6 straps at the supply, gives each memory the total of the SRAM power
table in the specification (9.26 mW for a counter memory), and lets every
other net toggle at 0.1 of its clock. Each grid below was drawn again on
the routed layout of f4fc29c by pdngen, so that only the grid differs.

On that layout with its own grid the estimate found the same two worst
points, at 18.25 mV on VDD and 16.91 mV on VSS. Node by node it reads 1.8
times sign-off's figure inside the counter memories and 1.1 times sign-off's
on the cells (median over the cells above 1 mV), so the figures below are
higher than sign-off's, most of all at the counters.

2 Causes
--------

Counter memories. Sign-off's power report gives a fakeregfile_64x64 7.4 mW
on 8.36 x 28 um, to which its configuration adds 2 mW, against 3.8 mW and
3 mW on 16.72 x 84 um for a ring memory. At 5.4 um only two M5 straps of
each net crossed it, so the 19 supply bars of each net had 38 via pairs to
M5, and each M5 strap reached the M6 pins through one via pair every
5.4 um.

Bank channels. The rows of a bank channel are 9.83 um long. With the M5
straps at 5.4 um, the rows of the channel at x = 203 um reached a single
strap of each net, and those of the channel at x = 251 um a single VSS
strap. A row end lay up to 5.4 um from its strap, and the memory clock
buffers there drew their current along that length of M1 and M2 rail.

Band edge. The top row of the band ends at y = 113.4 um, on the edge of the
north memories' grid halo. pdngen left out the rail's vias to M5 along that
edge, so the rail was fed only from the channels, up to 37 um away, and
its drop rose towards the middle of each bank pair (9.7 mV on VSS at
x = 179 um with the M5 straps already at 2.7 um).

3 Fix
-----

The core's M5 straps now run at 2.7 um, the memory grids take no halo,
and each counter memory has a grid of its own with 0.216 um M5 straps at
1.08 um, joined to its M4 bars and to the core's M6 straps. The table
below gives the estimate on the routed layout of f4fc29c for each step
(worst drop in mV, counter memories and other cells apart).

====================================== ======== ======= ======== =======
Grid                                   VDD      VDD     VSS      VSS
                                       counters cells   counters cells
====================================== ======== ======= ======== =======
f4fc29c                                18.25    7.37    16.91    11.85
counter straps 0.12 um at 1.08 um      6.49     7.37    6.15     11.85
and core M5 at 2.7 um                  6.49     4.07    6.15     9.67
and no memory grid halo                6.49     4.08    6.15     3.64
counter straps 0.216 um (kept)         3.96     4.08    3.83     3.64
counter straps 0.12 um at 0.648 um     4.54     4.08    4.34     3.64
kept, core M5 offset 1.692 um          3.96     4.15    3.83     3.87
====================================== ======== ======= ======== =======

With the counter straps and no halo but M5 still at 5.4 um, the cells read
7.37 mV on VDD and 6.72 mV on VSS, in the channel rows. On the placement of f4fc29c, before the
clock tree, the estimate read 31.2 mV on VDD and 32.0 mV on VSS with the
old grid and 13.9 and 10.0 mV with the new one. There each gated clock
net is still one net, so its whole power sits on its clock gate, and the
worst points are the clock gates of the egress FIFO and the ring store.

4 Routed run
------------

The slice was placed and routed again with the new grid (``make
final-slice``, eight threads). The estimate on its ``6_final`` read 4.24 mV
(0.61%) on VDD, at tree buffers at the west end of a row of the channel at
x = 108 um (108.6, 12.15), and 3.83 mV (0.55%) on VSS, in the counter
memories. By the ratios of section 1, sign-off should read about 2.2 mV at
the counters and about 3.9 mV at those cells.

Sign-off's ir check on that ``6_final`` passed (``signoff run
signoff/seq_slice.toml --only ir``, 27 minutes), with the cells at the
ends of the channel rows, where the memory clock buffers and tree leaves
stand, as the worst points and the counters at 2.24 mV (VDD) and 2.16 mV
(VSS).

::

    PASS  ir           2 of 2 items passed, 1597 s
    VDD  3.424 mV  clkmem_1731868               (108.594, 198.45)
    VSS  3.431 mV  clkbuf_leaf_1_clkmem_030048  (81.864, 143.1)
    ir_drop_pct 0.4901

The margin to the 3.5 mV limit is 0.07 mV, so another placement can move
a memory clock buffer far enough along its row to fail. With the core's M5
straps at 1.8 um (one more pair every 5.4 um again), the estimate on the
routed layout of f4fc29c read 1.67 mV on VDD cells, against 4.08 mV at
2.7 um, and 2.77 mV at 2.16 um, while the counters stay at 3.96 mV. That
pitch was not routed.

The new straps take one more M5 strap pair every 5.4 um across the core
and about half the M5 tracks over the two counter memories. The router's
figures on the two routed runs are listed below.

============================== =============== ===============
Figure                         f4fc29c         new grid
============================== =============== ===============
M5 resource (global route)     1,849,999       1,652,571
M5 usage                       26.76%          30.00%
Die above detailed capacity    32.4%           34.2%
Tightest area                  130%            131%
Wire length                    1,742,979 um    1,778,359 um
Router violations              0               0
SS setup WNS after routing     +5.6 ps         -23.0 ps
SS setup WNS, final stage      +11.9 ps        -0.2 ps
FF hold WNS, final stage       +10.2 ps        +10.9 ps
============================== =============== ===============

The placement was redone with the new grid, so the setup difference holds
placement noise as well as the grid's share of M5. The VDD and VSS M2
rails, the M6 pins and the top's view of them are unchanged.

5 Straps at 1.8 um
------------------

The whole sign-off run of a4cecc6 then failed ir on VDD with 4.02 mV
(0.575%) at ``clkbuf_leaf_0_clkmem_030759`` (81.864, 142.29), a memory
clock buffer at the end of a bank channel row, and passed VSS with 0.374%.
The core's M5 straps now run at 1.8 um, a third of the M6 pitch, so that
each 5.4 um of a channel row reaches one more pair. The slice was placed
and routed again (``make final-slice``, eight threads) and the sign-off
command run whole on it (``make signoff-slice``, six jobs).

====================================== ============== ==============
Figure                                 M5 at 2.7 um   M5 at 1.8 um
====================================== ============== ==============
M5 usage (global route)                30.00%         33.76%
Die above detailed capacity            34.2%          34.2%
Tightest area                          131%           133%
Router violations                      0              0
Detailed route time                    3.7 min        23.4 min
VDD drop, sign-off                     4.02 mV        2.23 mV
VDD drop on standard cells             4.02 mV        1.78 mV
VSS drop, sign-off                     2.62 mV        2.16 mV
====================================== ============== ==============

Both worst points now lie in the counter memory ``u_session_ctr.u_ctr_in``
at (76.054, 162.96) um, whose own straps are unchanged. The drop is 0.32%
of the 0.7 V that sign-off takes, and 0.35% of the specification's 0.63 V.
The extra straps cost the router six times the time to clear its last
violations.

On this layout (1ba0ca5) sign-off's electrical check failed on three pins
over the cells' 320 ps slew limit, at the input of a hold buffer added by
the final stage (393 ps at SS) and at ``g_replay[0].u_replay.time_q[37]/D``;
all 26 other checks passed. The final stage's ECO rounds judged only setup
and hold. They now also count the pins over a slew limit, run design
repair first where there are any, and report the count at the end. Its
first round cleared the three pins, and the whole run on 607867c passed::

    PASS  electrical   13 of 13 items passed, 1335 s
    PASS  ir           2 of 2 items passed, 2790 s
    SIGNOFF PASS seq_slice: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

It gave setup +12.0 ps at SS and hold +8.6 ps at FF, 168.3 mW at the
workload and the same drop as the table above.

6 Not checked
-------------

The estimate uses no workload, and its ratio to sign-off was taken on one
layout only. DRC, LVS and the rest of sign-off were not run on the new
grid. pdngen reported no missing via with the kept grid. At 1.8 and
2.16 um one VSS strap each lay on a memory's edge and missed its M4 bars
(PDN-0110).

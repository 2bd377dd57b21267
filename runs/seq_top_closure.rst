Top closure: power grid, useful skew and routed repair
=======================================================

On run r6 (the flow of 066a344) the top missed VSS drop by 0.12 points
(2.62% at template memory ``u_tmpl.u_tmpl_1``) and setup by 184.7 ps at SS
on extracted wires, the worst on the hops from the west band into slice
3's far stages. Its drc check had not been run to its end on any layout.
The runs below start from CI's netlist and slice views of bff02ba, as r0
to r7 did, with the flow's own stage scripts and eight threads in scratch
folders. Runs r8 to r12 are listed in the table of runs.

1 Power grid
------------

Each rail's three extra M8 and M9 sets stood on one side of its bump
straps, so the memories at the west edge (x = 4 to 38 um) had VSS M9 straps
at x = 31.25 and 37.5 um only, while VSS bumps stand at x = 50 um and
beyond. Grid variants were compared on r6's routed layout, and later on
r8's, by a scratch static-drop run of the layout tool with sign-off's
instance powers, layer resistances and bump points. On r8 it read 2.48%
(VSS) and 2.22% (VDD) where sign-off read 2.43% and 2.21%.

=============================================================== ======= =======
Grid variant (scratch estimate)                                  VSS     VDD
=============================================================== ======= =======
r6, four sets a rail at 1.6 um (sign-off: 2.62%, 1.97%)          3.14%   2.23%
r6, the same at 2.0 um, the kit's widest M8 and M9               2.85%   --
r6, four straps a rail alternating, 1.6 um                       2.76%   --
r6, four straps a rail alternating, 2.0 um (run r8's grid)       2.56%   2.02%
r6, memory grids with M5 at 5.4 or 2.7 um over the memories      3.5%    --
r8, r8's grid (sign-off: 2.43%, 2.21%)                           2.48%   2.22%
r8, with M5 strap pairs at the three far row ends                2.47%   1.79%
r8, the same, five straps a rail alternating every 5 um          2.18%   1.67%
=============================================================== ======= =======

Sign-off's check on r8's layout (``--only ir``, 3,022 s) put the worst VSS
drop, 17.0 mV, at two clock buffers at x = 75 um, y = 395.8 um, where the
west band's rows end 8.3 um past their last M5 strap and the cells are fed
along the M1 and M2 rails alone. The memory came next. The memory grids
cut the core grid's rows around the memories and were dropped. The grid as
committed has five M8 and M9 straps of each rail in every 50 um, 2 um
wide, alternating every 5 um, and an M5 strap pair inside each row end
that lies over half a pitch past its last strap (x = 40.044, 74.988 and
380.838 um). Bumps are unchanged. Sign-off's own check (``--only ir``)
was run on these layouts:

====== ======================================== ======= ======= ==========================
Run    Grid                                     VDD     VSS     Worst VSS
====== ======================================== ======= ======= ==========================
r6     four sets a rail, 1.6 um                 1.97%   2.62%   template memory u_tmpl_1
r8     four straps a rail alternating, 2 um     2.21%   2.43%   clock buffers at x = 75 um
r10b   the same, on r8's placement              2.08%   2.35%   clock buffers at x = 75 um
r11    the same with the row-end M5 straps      1.48%   2.22%   template memory u_tmpl_1
r12    five straps a rail, row-end M5 straps    1.42%   2.11%   template memory u_tmpl_1
====== ======================================== ======= ======= ==========================

2 Useful skew
-------------

The far stages of slice 3 are clocked about 100 ps before the west band's
port registers that feed them, once the 5% derate is counted, while their
outputs keep 90 to 500 ps in hand on r6's extracted wires. The tree stage
now delays each leaf whose registers' inputs miss while their outputs keep
slack, by buffers in series ahead of those registers' clock pins, enough
to bring the inputs to a 60 ps target or the outputs down to it, and never
more than the inputs' hold at FF allows. Runs r9 and r10 start from r8's
placement.

============================== ============ ============ ============
Extracted, SS unless named      r8           r9           r10
============================== ============ ============ ============
Skew                            none         no hold cap  as committed
Leaves and buffers              --           32, 107      19, 53
Setup WNS                       -191.2 ps    -220.6 ps    -190.8 ps
Setup TNS                       -71.31 ns    -39.31 ns    -56.29 ns
into_slices WNS                 -149.1 ps    -87.8 ps     -77.0 ps
Hold WNS at FF                  -3.9 ps      +5.3 ps      +7.4 ps
============================== ============ ============ ============

Without the hold cap (r9) a far stage's payload registers were delayed
about 100 ps more than its control registers, and the repair on extracted
wires put five hold buffers (146 ps) on the payload inputs, so the worst
path fell to -220.6 ps. r10 also repairs hold to a margin of 10 ps at the
repair stage, where 5 ps had left r8 at -3.9 ps on the ``time_ns`` inputs
after fill.

3 Repair rounds for any gain
----------------------------

The repair stage ended its rounds on r10 once setup missed by more than
new wires pay for. With ``-all_gains`` (``tools/eco_repair.tcl``) the same
rerouted layout (run r10b) went on for three more rounds:

===================== ============ ============
Extracted, SS          r10          r10b
===================== ============ ============
Setup WNS              -190.8 ps    -135.9 ps
Setup TNS              -56.29 ns    -56.14 ns
Hold WNS at FF         +7.4 ps      +7.4 ps
Router violations      0            0
===================== ============ ============

4 The flow as committed
-----------------------

Run r12 is the flow as committed, from the power grid stage on: five M8
and M9 straps a rail, the row-end M5 straps, the skew step, a hold margin
of 10 ps and rounds for any gain. Its stages from the power grid to the
final layout took 24 minutes. The skew step put 51 buffers on 21 leaves,
most of them under the clock gates of slice 3's far stages in the split
and template units.

========================================= ============ ============
r12                                       SS           FF
========================================= ============ ============
Setup WNS after placement (ideal clocks)  -23.1 ps     --
Setup WNS on the global routes            -200.3 ps    +50.6 ps
Setup WNS, extracted                      -119.8 ps    +98.3 ps
Setup TNS, extracted                      -51.66 ns    0
Hold WNS, extracted                       +23.6 ps     -2.2 ps
Router violations after the route         0            --
Skew over the top's registers             115.7 ps     83.2 ps
========================================= ============ ============

CI's run of d417b1d from a clean checkout (ci5, 1 h 40 min in all, beside
sign-off runs) repeated these figures exactly. Its repair stage tried
faster layers for 890 late nets first, which left
router violations and was undone, as on every run before. Its layout
picture is ``runs/seq_top_closure.png`` (flow/seq_top/image.tcl, placement
density of the top's own cells).

Sign-off's slack, electrical and ir checks were run on r12's layout
(``signoff run signoff/seq_top.toml --only slack,electrical,ir -j 6``),
beside CI's run of the same commit::

    OPEN  slack   setup -147.0 ps at SS (1,051 of 33,848 ends, -46.43 ns in
                  all), met at TT and FF; hold -3.2 ps at FF in both modes
                  (19 ends, time_ns into u_time.time_q), met at SS and TT
    PASS  electrical
    PASS  ir      VDD 1.42% (9.97 mV), VSS 2.11% (14.8 mV) at u_tmpl_1

Sign-off's worst setup path is the flow's kind, from
``u_split.port_data_q[172]`` to ``u_split.g_far[3].payload_q[268]``. On
r10b's layout the same checks gave setup -125.5 ps at SS (1,283 ends, the
flow's figure was -135.9 ps) with hold met in every corner, so sign-off
and the flow differ by 10 to 27 ps either way on these layouts.

5 Drc
-----

Sign-off's drc check was run to its end on r6's layout (``--only drc -j
10``, 7,649 s, 1,102 of the die's 5,508 windows)::

    FAIL  drc  3 of 5 items passed
      fail rule/M4.S.2: 128 of 'Min. horizontal spacing between M4 : 40nm'
      fail rule/M4.W.3: 48 of 'M4 vertical width may not be an even integer
                        multiple of its minimum width'
      note: 561474 markers lie in 15 rules that stock blocks break too

Both rules fail inside the slices' own layout, not in the top's. The M4.S.2
markers stand in a column at the west pin edge of the slice's
fakeram_256x128 memories (x = 261.76 um in the slice, in every slice
drawn), and the M4.W.3 markers at about (79.6, 149.1) um in slice 3. The
slice's own drc check, which passed at 607867c, runs on a sample of the
slice's windows as this one does; which of its windows held these places
was not looked into. The grid change of section 1 was made after this run, and drc was
not run again on the committed layout.

6 What still misses
-------------------

On r12's extracted wires the worst ends are still the hops from the west
band into slice 3's far stages (``u_split.port_user_q[8]`` to
``u_split.g_far[3].payload_q[8]``, -119.8 ps; the time unit's
``output_held_q`` to its far stage, -111.4 ps; the template unit's
response data, -111.2 ps). The far stages' leaves behind the split's port
clock gate got one skew buffer each (about 29 ps at SS), because hold at
FF into them kept only about 25 ps after the tree. Slice 2's
``host_tx_tready`` reaches ``u_split.g_slice[2].ready_q`` through 13 hold
buffers and delay cells (-105.4 ps), and slice 3's TCP inputs pass hold
buffers too (``tcp3_rx_tdata[214]`` -48.4 ps).

Hold at FF misses by 2.2 ps on five ``time_ns`` inputs into
``u_time.time_q``, whose registers are clocked about 66 ps after the top's
mean arrival, from which the port budget counts. The repair stage's hold
repair reported that it could not reach its margin there.

After placement one end misses, the status crossing from slice 0's last
core reset stage to the ring root (-23.1 ps, from -43.0 ps on r6).

The routed setup of a placement still moves by tens of picoseconds from
one grid to the next: r8, r11 and r12 differ only in the grid, and reached
-191.2, -167.1 and -119.8 ps (r8 without the skew step and the later repair
settings, which took the same placement to -135.9 ps in r10b). No second
placement of r12's grid was run, so its -119.8 ps is one draw.

The skew step does not test for registers at the top's ports, whose clocks
sign-off's clocks check holds near the mean arrival. On r12 its 21 leaves
hold far-stage, intake, ring and spare registers and none at a port (read
from the layout), and sign-off's clocks check passes on r12 (``--only
clocks,sdc,constrained,exceptions -j 3``, 6,361 s, all four pass). It also decides on placement estimates, which put the far stages'
inputs 10 to 50 ps short where the extracted wires put them 100 to 190 ps
short.

7 Common trunk and slice pin buffers
------------------------------------

On r12's extracted wires the worst path, ``u_split.port_user_q[8]`` to
``u_split.g_far[3].payload_q[8]``, took only 17.5 ps of reconvergence
credit: the tree builder parted the west band's branch from the far
stages' about 140 ps below the clock pin at SS and then padded each branch
with delay buffers of its own, since the top's registers must be clocked
about 370 ps after the slices' pins. Both branches paid the 5% derate
from there, and the routed skew over the top's registers was 116 ps.
Runs r13 to r20 started from r12's placement with the flow's stage scripts
in scratch folders; their folders were lost with the machine's restart,
and their figures are those read from their logs at the time.

====== ============================================================ ============ ============ ==========
Run    Change on r12's placement                                     Setup WNS    Setup TNS    Hold, FF
====== ============================================================ ============ ============ ==========
r12    the flow of d417b1d                                           -119.8 ps    -51.66 ns    -2.2 ps
r13    the tree stage's hold repair keeps 60 ps of setup margin       -156.4 ps    -44.75 ns    -0.1 ps
r14    the tree builder clones the clock gates                        -119.8 ps    -51.66 ns    -2.2 ps
r15    late long nets (5,598) kept to M4 to M7 at the repair stage    stopped      --           --
r16    trunk of twelve BUFx12f at the clock pin                       -78.4 ps     -23.33 ns    +4.3 ps
r17    excess hold buffers taken out at the repair stage (1,134)      -121.1 ps    -41.4 ns     --
r18    r16's trunk and r17's trim                                    -96.5 ps     --           --
r19    trunk of twenty BUFx12f                                        stopped      --           --
r20    r16's trunk and each slice pin's buffer beside its pin         not ended    --           --
====== ============================================================ ============ ============ ==========

r13 left 13,369 hold buffers where r12 had 14,605, and setup fell by 37 ps.
r14 gave r12's layout again. r15's global routes fell to -308 ps and
detailed routing still had 706 violations after 30 minutes; it was
stopped. r19's trunk added about 100 ps of insertion to every top
register and its placed repair was worse than r16's; it was stopped. r20
was in its detailed route when the machine was restarted.

In r16 all the top's own sinks of core_clk (registers, clock gates,
memories, spares) hung below a chain of twelve BUFx12f at the clock pin,
which only the slices' pins bypass. The worst path's reconvergence credit
rose to 44 ps, the router left no violation, and the worst ends became
``host_tx_tvalid`` into ``u_split.port_dest_q`` (-77 ps), the split's
port clock gate enable, far-stage payload (-74 ps) and ``tcp3_tx_tready``
into slice 3 (-68 ps). But the tree builder had left each slice's clock
pin buffer 50 to 60 um from its pin, and the router took slice 3's pin wire
209 um round by M7: 106 ps of slew at the pin on extracted wires, and slice
offsets of -50 to +35 ps from the top's mean. The tree stage now moves the
buffer that drives each slice's clock pin to 2 um outside the pin, and
fails if a slice's clock pin is not driven by a buffer of its own (r20 at
the tree stage: slice offsets +1 to +7 ps at SS, slews about 12 ps).

The slice's via change (section 8) gave new slice views and so a new
top placement, which meets setup after placement (+9.5 ps; the status
crossing now meets). On that placement r21 is the flow as committed and
r22 the same flow without the trunk and the pin buffer move:

========================================= ============ ============
Extracted, SS unless named                 r22          r21
========================================= ============ ============
Trunk and slice pin buffers                none         as committed
Setup WNS on the global routes             -145.9 ps    -165.8 ps
Setup WNS                                  -157.1 ps    -125.8 ps
Setup TNS                                  -49.94 ns    -26.00 ns
Hold WNS at FF                             +4.1 ps      +1.2 ps
Skew over the top's registers              107.8 ps     70.2 ps
Slice offsets from the top's mean          -20 to +10   -49 to +41 ps
Router violations                          0            0
========================================= ============ ============

CI's run of e94ebda from a clean checkout (ci6, env -i with an empty HOME,
1 h 8 min beside a whole sign-off run of the top) wrote the same final
layout as r21, byte for byte in its DEF, and passed.

r21's worst ends are the template unit's response into slice 3's far
stage (``u_tmpl.response_data_q[158]`` to ``u_tmpl.g_far[3].rsp_data_q``,
-125.8 ps: launched at 848 ps and captured at 729 ps on the tree, with
50 ps of reconvergence credit) and into slice 0's stage (-120.1 ps), the split's
far-stage payload (-110.3 ps), slice 2's TCP outputs (-77.0 ps: slice 2's
registers are clocked 41 ps after the top's mean on extracted wires,
against +11 ps at the tree stage) and ``tcp3_tx_tready`` into slice 3
(-62.9 ps). On the global routes the top's registers came out about 150
ps later than at the tree stage while the slice pins did not, so the
repair there saw hold misses at FF of up to 111 ps on the paths from the
slices and the repair stage added about 2,450 hold buffers; the
global-route estimate of the trunk is what the next change has to fix.
Moving each pin buffer to its pin lengthened the net that feeds it: on
r21's layout the tree's buffer one level up drives 147 to 160 um of wire
alone to the pin buffers of slices 0, 2 and 3 (96 um for slice 1), which
the builder had placed 50 to 60 um short of the pins, and slice 2's pin comes 58 ps
later on extracted wires than at the tree stage (read from the routed
database by a scratch script, not committed). A repeater on that net, or
a pin buffer placed by the tree builder itself, is the next thing to try.
The tree stage's skew step put no buffer on r21: on placement estimates
no far-stage leaf missed by enough. On r21's extracted wires (read by a
scratch script on the final layout, not committed) the template unit's
far-stage response leaves miss their inputs by 62 to 126 ps while their
outputs keep 68 to 108 ps and their hold at FF keeps over 200 ps, so a
skew step on extracted wires could take about 80 ps there; the split's
far-stage payload leaves miss by 42 to 110 ps but keep only 15 to 23 ps of
hold at FF, from registers on other leaves of the same stage, so they
would need the stage's whole gated branch delayed, ahead of its clock
gates, rather than single leaves. A scratch probe on r21's final layout
put two and then four BUFx4 ahead of the clock pins of the split's and the
template unit's far-stage gates (timing only, the new nets without
wires): the far-stage ends left the worst list, and the worst end became
the template unit's response into slice 0's stage (-120.1 ps, launched
125 ps after its capture on the tree), then the time unit's far stage on
ungated leaves (-108.2 ps) and ``u_split.accept_route_q`` (-102.4 ps). So
such a step alone would gain about 6 ps of WNS; the spread of the top's
own tree (70 ps at SS) is the larger part. Delaying the merge unit's far
stage as well, whose data run west, took hold at FF to -32.7 ps.
r21's layout picture is ``runs/seq_top_trunk.png`` (flow/seq_top/image.tcl,
placement density of the top's own cells).

8 The slice's M4 rules at its memory pins
-----------------------------------------

The two rules of section 5 were traced in the slice's layout. M4.S.2: the
core grid's M5 strap at x = 261.792 um crosses the pin edge of the ring
store's fakeram_256x128 memories (at x = 261.738 um), and its V4 vias land
on the memories' M4 power bars at x = 261.800 um, 38 nm from the ends of
the wires onto the signal pins at 261.762 um, where M4 needs 40 nm. M4.W.3:
the counter memories' (fakeregfile_64x64) M4 power bars are 96 nm tall, and
the grid's vias onto them landed on 216 x 96 nm of M4, an even multiple of
M4's least width. The grid stage now takes out every V4 via within 0.1 um
of a memory's pin edge (218 on the slice; the bars keep the vias of the
straps farther in, every 1.8 um) and joins the counter memories with rows
of two of the kit's V4 vias, which land on 24 nm as over the ring
memories.

The slice from RTL to GDS with this grid: setup +11.8 ps at SS, hold +10.6
ps at FF, no router violation. A scratch look at its GDS (M4 shapes in
KLayout, not committed) found no horizontal M4 gap under 40 nm and no
narrow M4 piece of an even multiple of 24 nm in height anywhere in the
slice. The slice's whole sign-off run on this layout (run s4, ``make
signoff-slice``, ``--record``, 49 minutes at ``-j 6`` beside other runs)
gave SIGNOFF PASS in both modes, 27 checks::

    PASS  slack   setup +3.2 ps at SS, hold +6.9 ps at FF (607867c: +12.0, +8.6)
    PASS  ir      VDD 0.444% (3.11 mV), VSS 0.425% (2.98 mV), both at the
                  counter memory u_session_ctr.u_ctr_in (607867c: 0.32%, 0.31%)
    PASS  drc     131 of the slice's 651 windows
    PASS  power   168.3 mW

The drop at the counter memories rose by 0.9 mV. Their straps now reach
the M4 bars through the kit's V4 vias in place of the generated ones,
which is the likely cause; it was not traced further. 3.11 mV is also
0.49% of the specification's 0.63 V supply.
The top's drc check on a layout with this slice is in section 9.

9 The top's whole sign-off run on r21
-------------------------------------

With the slice's whole run s4 (SIGNOFF PASS) under the build, the top's
whole sign-off run was made on r21's layout (``make signoff-top``,
``--record``, ``-j 6``, beside CI's run of e94ebda), the top's run s4 in
the table of runs (9,566 s). Its verdict was SIGNOFF FAIL: 26 checks
passed, ir failed, drc failed only on its pending row, and slack was open::

    PASS  lock, size, structure, design, equiv, rtl, bench, coverage,
          crossings, gatesim, mutants, grid, lvs, power, placement,
          macros, electrical, parasitics, corners, exceptions, clocks,
          constrained, sdc, routing, levels, goals
    FAIL  drc     3 of 4 items passed: nothing fails under the pending row
                  seq_top:drc (1,102 of 5,508 windows)
    FAIL  ir      VDD 8.86% (62.1 mV) at u_slice3, VSS 7.34% (51.4 mV) at
                  u_slice0, against 2.5%
    OPEN  slack   setup -110.95 ps at SS (750 ends, -18.17 ns in all),
                  u_tmpl.response_data_q[90] to u_tmpl.g_slice[0].rsp_data_q[90];
                  hold -6.7 ps at FF in both modes (76 ends), slice 1's
                  host_rx outputs into u_merge.g_slice[1].skid_payload_q

The drc check read 1,102 of the 5,508 windows, as on r6's layout
(section 5), where the slice's two M4 rules had 176 markers, and found no
marker of a judged rule: the slice's via change of section 8 removed them. The rows
seq_top:drc and seq_slice-drc-sample are gone.

The ir check counted each slice at 168.3 mW, the power of the slice's own
run, and 718 mW on VDD in all. Its worst nodes are the four slices' own
supply nodes, each reported at the slice's centre (u_slice3 at 0.638 V,
u_slice0 0.642 V, u_slice1 0.644 V, u_slice2 0.644 V); the top's own cells
are no lower than 0.6886 V, and those beside slice 3 read 0.6946 V. The
grid over each slice was read from the routed database by a scratch
script (not committed): each rail's 37 M6 supply pins of a slice meet 14
M7 straps through 518 V6 via arrays, and the M7 straps meet 20 M8 straps
through 280 to 294 V7 arrays.

The check runs OpenROAD's static solver (PDNSim), which joins an
instance's supply pin to the grid at the centre of each of its pin shapes
(read in the solver's public source). A slice's supply pins are 37 M6 straps a
rail, each 296 um long, so each slice's 240 mA enters at 37 points in one
column down the slice's middle, about 6.5 mA at each, and flows along the
0.288 um straps to the nearest V6 vias up to 10.8 um away: that alone is
tens of millivolts. Inside the slice the same current is drawn all along
the straps, as the slice's own ir check (0.44%, with its straps as ideal
supplies) assumes. A scratch estimate (the same solver, run by hand with
sign-off's instance powers, layer resistances and bump points read from
its run folder, not committed) gave:

================================================ ========= =========
Slice current enters its straps                   VDD       VSS
================================================ ========= =========
at each strap's centre, as sign-off does          8.86%     --
every 10.8 um along each strap                    1.64%     2.28%
================================================ ========= =========

The first line matches sign-off's figure to the node. With the current
spread, the slices' supply nodes drop 4 to 6 mV, and the worst places
are the core clock's trunk buffers at the west edge (x = 9 to 17 um,
y = 364 um): 11.5 mV on VDD and 15.9 mV on VSS, where twelve BUFx12f
switch together in a few microns. The top's ir item is listed as
seq_top:ir, with a reason that starts with 'tool:'; no own check of the
project stands in for it yet. Whether the earlier runs whose ir passed
(r11 and r12) counted the slices' power was not recorded; their worst
node was never a slice. Spreading the trunk's buffers along the west
band would take the trunk's hot spot down.

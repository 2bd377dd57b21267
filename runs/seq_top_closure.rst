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

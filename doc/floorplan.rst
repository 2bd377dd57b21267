Top floorplan
=============

The top joins four port slices, which are hardened once and placed as
blocks, with about 36,000 synthesized cells of its own logic and two fakeram7_256x256
template memories. It is an L-shaped block. The TCP offload and MAC cluster
fill the notch at its northeast corner, so each slice's exchange streams
leave through the notch's two edges, while the host streams, the time bus
and scan enter on the west edge and the register ring on the south edge.
The floorplan is made by ``flow/seq_top/floorplan.tcl`` from the settings in
``flow/seq_top/setup.tcl``, and every size below is derived here.

1 Outline
---------

The die is a rectilinear polygon of six corners, and the core follows it
2.16 um inside. The notch is outside the die, so no row, supply strap or
signal wire can enter it, and the block's abstract leaves the cluster's
place free. A rectangle with a blockage over the notch was not chosen,
because its abstract would overlap the cluster in the chip's floorplan.
The floorplan tool takes polygon die and core areas and cuts its rows at
the notch. Its pin placer leaves the notch's inner edges out, so the
exchange pins there are placed by the script.

The corners of the die are listed below, counterclockwise from the origin,
for the slice size of 300.618 by 202.500 um, whose core width is frozen.

====== ========== ==========
Corner x (um)     y (um)
====== ========== ==========
1          0.000      0.000
2        808.812      0.000
3        808.812    267.840
4        387.018    267.840
5        387.018    679.860
6          0.000    679.860
====== ========== ==========

The die covers 376,091 um2, of which the four slices take 243,501 um2
(65%) and the template memories 5,586 um2.

2 Slices and memories
---------------------

The slices stand as listed below. Slices 0, 1 and 2 form one column on the
west leg, with their host-side pins facing the west band. Slice 2 stands at
the inner corner and counts to the south leg. Slice 3 stands east of the
bus channel in the same orientation, so that its host side faces the
channel and its exchange pins face the east band, which rises to the
notch's south edge.

===== ===================== =========== ============================
Slice Lower left (um)       Orientation Exchange ports on
===== ===================== =========== ============================
0     (77.760, 475.200)     R0          notch west edge
1     (77.760, 267.840)     R0          notch west edge
2     (77.760, 60.480)      R0          notch south edge
3     (452.034, 60.480)     R0          notch south edge
===== ===================== =========== ============================

A slice's pins are on M4 and M6 at its west and east edges. Slices stand on
an 8.64 um grid in y, the least common multiple of the M4 pitch (48 nm), the
M6 pitch (64 nm) and the row height (270 nm), so that every slice pin lies
on a top track. Stacked slices are the least whole number of grid steps
apart (207.36 um), which leaves plain channels of 4.86 um. The same step
puts the foot of slice 1, and with it the notch's south edge, 4.86 um above
slices 2 and 3.

The two template memories stand one above the other at the west edge,
mirrored so that their M4 pins face the band's logic, and centred on the
foot of slice 1, where the buses to the near pair (slices 0 and 1) and the
far pair (slices 2 and 3) part. Each has a halo of 2.16 um and the two are
4.32 um apart. No pin is placed on the west edge beside them, since their
M4 obstructions would cut the pins off.

3 Bands and channels
--------------------

3.1 Tracks
~~~~~~~~~~

Long wires of the top run on M4 and M6 across and on M5 and M7 along a
band. M2 and M3 are left to the cells' own connections and pin access and
are not counted. Over a slice only M7 is free, so the top crosses a slice
only from south to north or back. The track densities are given below.

===== =========== ========= ==================
Layer Direction   Pitch     Tracks per um
===== =========== ========= ==================
M4    horizontal  48 nm     20.83
M5    vertical    48 nm     20.83
M6    horizontal  64 nm     15.63
M7    vertical    64 nm     15.63
===== =========== ========= ==================

Either direction thus has 36.46 tracks per um. A band is sized so that its
wires fill at most 60% of them, which is 21.9 wires per um of width.

3.2 Wire counts
~~~~~~~~~~~~~~~

The top registers the host-side buses of every slice separately, so no
wire serves two slices. The counts below are taken from the synthesized
netlist, for one slice.

============================================= ======= ====================
Group                                         Wires   Reaches
============================================= ======= ====================
``host_tx_`` tdata, tkeep, tlast, tuser        353    own slice
``time_bcd``, ``time_valid``                    70    own slice
``tmpl_rsp_`` data, last, tag                  259    own slice
``host_rx_`` and its tready                    353    own slice
``host_tx_tvalid``, ``host_tx_tready``           2    own slice
``tmpl_req_``, ``tmpl_rsp_valid``               11    own slice
``ring_in_``, ``ring_out_``                     98    own slice
resets and scan chains                          10    own slice
clocks, ``scan_en``, constants                   4    every slice
``tcp_tx_`` and ``tcp_rx_``                    709    own ports
============================================= ======= ====================

A slice thus has 1,160 host-side wires and 709 exchange wires. The top
drives the two ``tcp_tx_tuser`` bits that carry the slice number, from the
slice's first-beat flag in bit 6, and bit 7 has no wire from the slice.

3.3 Widths
~~~~~~~~~~

Each band and channel is sized from the wires that cross its narrowest
section, as listed below.

============= ========= ====================================== ====== ======== =====
Band          Wires run Wires at the narrowest section         Needed Used     Tracks
                                                               (um)   (um)     used
============= ========= ====================================== ====== ======== =====
West band     north     2,320: two slices (2 x 1,160)          106.1  75.60    84%
South band    east      1,160: slice 3                          53.0  58.32    55%
Bus channel   north     1,160: slice 3, at the channel's foot   53.0  73.66    43%
East band     north     709: exchange wires of slice 3          32.4  54.00    36%
Channel mouth east      710 ports of slice 2 on M5 and M7       32.4  65.02    30%
East band top east      710 ports of slice 3 on M5 and M7       32.4  53.46    37%
Port channel  east      none along it                            --    8.64    --
Plain         --        none                                     --    4.86    --
============= ========= ====================================== ====== ======== =====

The west band's narrowest section is where the buses of two slices leave
the band's logic, which serves all four. The band is still sized for an
earlier netlist, in which each pair of slices shared one set of registers
(1,634 wires), and is narrower than the rule asks. The south band's height
follows from the 8.64 um slice grid, whose next lower step (49.68 um) is
too low. The bus channel carries slice 3's host-side buses north from the
south band to the slice's west edge, and slice 2's exchange wires north to
its mouth on the notch's south edge. The first enter at the channel's foot
and the second leave at its top, so no section holds both in full. The
east band carries slice 3's exchange wires north to their ports on the
notch's south edge. An exchange wire of slice 0 or 1 runs straight on its
pin's own track across the port channel to its port, so that channel needs
only room for the port buffers.

An exchange wire cannot leave its channel over a slice, because no
horizontal layer is free there, so both channels are sized from their own
wires and are wider than the 12 um of a plain channel.

3.4 Logic
~~~~~~~~~

The top's logic is placed in the bands by fences, which global placement
and the first legalization keep to. The fences are then lifted, so that
repair and clock tree buffers may stand anywhere. Each fence takes its
registers and clock gates by name, and then every gate whose loads, or whose
drivers, all lie in the fence, because synthesis names most gates by their
unit alone or not at all. The fences are listed below, for the current
slice size.

============================================ ============================== ==========================
Cells                                        Fence                          Box (um)
============================================ ============================== ==========================
Slice k's stages (``g_slice[k]`` of the      24 um deep along the slice's   slice 0: (53.76, 475.20)
split, merge, time and template units) and   host-side edge, over its       to (77.76, 677.70);
the last stage of its core reset             height                         slice 3: (428.03, 60.48)
                                                                            to (452.03, 262.98)
Slice 3's far stages (``g_far[3]``) and the  south band, from the centre    (228.07, 2.16) to
first stage of its core reset                of slice 2 to slice 3          (452.03, 60.48)
The rest of the four units, the reset        west band, west of the stage   (2.16, 2.16) to
control and the ring root's status           columns                        (53.76, 677.70)
synchronizer
============================================ ============================== ==========================

A slice's stages hold about 1,770 registers and clock gates and 2,500
gates. After repair the cells in a column take 900 to 1,000 um2, a fifth
of it. Slice 3's host-side buses are thus registered three times on their way
from the host ports, in the west band, in the south band and beside the
slice, so none of them needs the 4.86 um gap between slice 3 and the
notch. The route from the west band down and along the south band and up
the bus channel to the slice's west edge is about 900 um, and the far
stages' fence spans the south band below the channel and the east half of
slice 2.

The ring root's status synchronizer stands in the west band beside the
core reset state and the time unit's flag that it takes into the ring
domain; the rest of the ring root is placed freely. No repeater can stand
over a slice, a memory or a plain channel, so no net may cross one in a
single hop: after each setup repair the flow plans anew along the bands
any net with a load 150 um or more from its driver across such an area.

4 Pins
------

The pins are placed as listed below.

================================================================ ===================== ===============
Ports                                                            Edge                  Layers
================================================================ ===================== ===============
``host_tx_``, ``host_rx_``, ``time_``, ``scan_``, clocks, resets west, clear of the    M4, M6
                                                                 memories
``ring_in_``, ``ring_out_``                                      south, below the west M5, M7
                                                                 band
``tcp0_``, ``tcp1_``                                             notch west edge       the slice pin's
``tcp2_``                                                        notch south edge, at  M5, M7
                                                                 the channel mouth
``tcp3_``                                                        notch south edge,     M5, M7
                                                                 above the east band
================================================================ ===================== ===============

A ``tcp0_`` or ``tcp1_`` port stands level with its slice pin, on the same
layer. The ports on the notch's edges stop 0.1 um short of them, because the
router counts the notch as an obstruction and holds the end of each pin to
its end-of-line spacing from it. The ports of slice 2 fill the channel
mouth and those of slice 3 the top of the east band. In both the highest
slice pin takes the track nearest the slice, so that no two wires of one
slice cross.

5 Power grid
------------

The slice's supply pins are its M6 straps. The top adds the grid listed
below, fed from bumps above M9.

======= ============== ========= ============ ==================================
Layer   Use            Width     Pitch        Where
======= ============== ========= ============ ==================================
M1, M2  rails          0.018 um  row          the top's rows
M5      straps         0.12 um   10.8 um      the top's rows and memories
M6      straps         0.288 um  10.8 um      the top's rows
M7      straps         0.544 um  21.6 um      everywhere, slices included
M8      mesh           2.0 um    5 x 50 um    everywhere
M9      mesh           2.0 um    5 x 50 um    everywhere
======= ============== ========= ============ ==================================

Each M7 strap set holds one VDD and one VSS strap, half a pitch apart. The
M7 straps start 2.646 um from the core's corner, the offset that keeps every
strap farthest (2.6 um) from the slices' west and east edges, because a
strap at a pin edge blocks the M6 wires into the slice pins there. M8 and M9
each have five straps of each rail in every 50 um, one of them through the
rail's bumps, at the kit's widest metal (2 um). The rails alternate every
5 um, VDD at 0, 10, 20, 30 and 40 um from a VDD bump and VSS halfway
between, so that no point is more than 5 um from a strap of each rail. M8
and M9 carry no signal, so the straps cost no routing. The M7 straps cross the
slices' M6 straps, and the M5 straps cross the memories' M4 supply bars.
Vias between M6 and M7 have a cut pitch of 0.078 um and those between M8
and M9 one of 0.114 um, since the default arrays break the kit's via
spacing rules.

A row that runs on over half the M5 pitch past its last M5 strap gets a
strap pair of its own, its outer strap 0.3 um inside the row's end, since
the cells there are otherwise fed along the M1 and M2 rails alone (about
70 ohm/um). The west band's rows end 8.3 um past their last strap, the rows
beside the template memories start 5.9 um before their first, and the
narrow rows at x = 380.5 um have no VDD strap of their own, so the power
grid step adds pairs at x = 40.044, 74.988 and 380.838 um.

Each rail has its bumps on a 50 um square grid, VDD at (25 + 50i, 25 + 50j)
um and VSS offset by 25 um in both directions. The first M8 and M9 set of a
rail runs through its bumps. A bump counts only if its 16 um pad lies inside
the die, which leaves 144 VDD and 136 VSS bumps. Sign-off feeds a rail at
five points 4 um apart along the M9 strap under each pad, as the pad's
contact spreads along the strap. The power grid step writes these points,
and ``flow/seq_top/bumps.toml`` holds them for sign-off. The stage fails if
the two differ.

Static drop is shared between the levels: 0.5% of the supply in the slice
and 2.5% in the top.

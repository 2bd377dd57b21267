Runs
====

Every layout run that decided something is listed below, newest last for
each level. WNS and TNS are setup at SS (0.63 V, 100 C) for core_clk, hold
is the worst hold at the fast corner where it was timed, and area is the
placed standard-cell area. The record named in the last column gives the
paths, the diagnosis and the fix.

========= ==== ========== ============== ========= ========= ========= ========== ====== =========== ===============================
Level     Run  Commit     Stage reached  WNS (ps)  TNS (ns)  Hold (ps) Overflow   DRC    Area (um2)  Record
========= ==== ========== ============== ========= ========= ========= ========== ====== =========== ===============================
seq_slice 1    working    placement      -352.4    -293.3    not timed not run    --     38,853      Port slice placement, run 1
seq_slice 2    working    placement      -110.9    -31.2     not timed not run    --     38,974      Port slice placement, run 2
seq_slice 5    working    placement      -32.0     -0.20     not timed not run    --     39,112      Port slice placement, run 5
seq_slice 7    d14accf    placement      -92.3     -14.6     not timed not run    --     39,151      Port slice placement, run 7
seq_slice 8    cddddeb    placement      -12.9     -0.05     not timed not run    --                 Port slice placement, run 8
seq_slice 9    ec1d763    placement      +8.2      0         not timed not run    --                 Port slice placement, run 9
seq_slice 10   011ae37    placement      +9.9      0         not timed not run    --                 Port slice placement, run 10
seq_slice 3r   d14accf    GDS            -116.4    -20.1     +3.0      0          0                  Port slice routing, run 3
seq_slice 9r   011ae37    GDS            -29.0     -0.18     +10.1     0          0                  Port slice routing, run 9
seq_slice ci   6f195e4    GDS            -36.3     -0.25     +11.0     0          0                  this table (make ci)
seq_slice g1   ced6345    GDS            -0.2      -0.00     +10.9     0          0                  Port slice power grid, static drop
seq_slice c1   9bd488b    GDS            +10.1     0         +9.9      0          0                  Port slice timing closure, 2
seq_slice c2   f4fc29c    GDS            +11.9     0         +10.2     0          0                  Port slice timing closure, 3
seq_slice c3   cd45dba    detailed route -49.9     -1.83     +9.8      0          1,370              Port slice timing closure, 4
seq_slice c4   ed11747    GDS            +16.0     0         +10.5     0          0                  Port slice timing closure, 4
seq_slice s1   a4cecc6    sign-off       +9.4      0         +9.1      0          0      19,294      Port slice timing closure, 6
seq_slice s2   1ba0ca5    sign-off       +12.3     0         +8.6      0          0      19,878      Port slice power grid, 5
seq_slice s3   607867c    sign-off       +12.0     0         +8.6      0          0      19,878      Port slice power grid, 5
seq_slice v1   e1d9348    GDS            +11.8     0         +10.6     0          0                  Top closure, 8
seq_slice s4   e1d9348    sign-off       +3.2      0         +6.9      0          0      19,793      Top closure, 8
seq_slice m1   1119631    detailed route -46.9     -0.30     --        0          2,134              Port slice mends, 2
seq_slice m2   c08ca56    GDS            -11.0     -0.06     +11.6     0          0                  Port slice mends, 2
seq_slice m8   8983f3e    GDS            +10.2     0         +11.6     0          0                  Port slice mends, 2
seq_slice s5   8983f3e    sign-off       +3.2      0         +8.8      0          0      19,934      Port slice mends, 3
seq_slice m9   07d4a7d    GDS            +8.0      0         +11.6     0          0                  Port slice mends, 2
seq_slice s7   5e39c0d    sign-off       +3.1      0         +9.1      0          0      20,201      Port slice mends, 10
seq_slice s8   b95eacd    sign-off       +3.1      0         +9.1      0          0      20,201      Port slice mends, 12
seq_slice s9   87427c1    sign-off       +3.1      0         +9.1      0          0      20,201      Port slice mends, 13
seq_slice s10  2703a79    sign-off       +3.1      0         +9.1      0          0      20,201      Port slice mends, 14
seq_top   2    working    placement      -390.4    -30.6     not timed 9,626      --                 Top placement, run 2
seq_top   9    c9d795d    placement      -91.5     -0.24     not timed 2          --                 Top placement, run 9
seq_top   ci   6f195e4    placement      -40.2     -0.11     not timed not run    --                 this table (make ci)
seq_top   10   working    placement      -87.0     -0.33     not timed not run    --     10,413      Top clock tree and routing
seq_top   11   working    global route   +9.0      0         not timed 575        --     8,680       Top clock tree and routing
seq_top   12   working    placement      -22.4     -0.02     not timed not run    --     8,670       Top clock tree and routing
seq_top   1r   working    detailed route -320.9    -284.0    -74.1     0          2,889              Top clock tree and routing
seq_top   2r   working    detailed route -317.4    -286.4    -74.1     0          184                Top clock tree and routing
seq_top   3r   b612855    GDS            -413.9    -408.6    -94.7     0          3,233              Top clock tree and routing, 6
seq_top   4    58aaafc    GDS            -459.2    -365.6    -79.0     0          21,905             Top repeater plan, 5
seq_top   ci2  64c1efc    GDS            -328.3    -293.0    -74.0     0          35                 Top repeater plan, 6
seq_top   e1   64c1efc    extraction     -325.9    -226.6    -37.9     0          0                  Top after detailed routing, 1-3
seq_top   e2   working    detailed route not timed not timed not timed 0          54                 Top after detailed routing, 1
seq_top   e3   working    extraction     -324.1    -226.2    -38.0     0          0                  Top after detailed routing, 1
seq_top   e4   working    extraction     -298.2    -230.2    -0.0      0          0                  Top after detailed routing, 5
seq_top   e5   working    detailed route not timed not timed not timed 0          2,396              Top after detailed routing, 5
seq_top   ci3  bff02ba    GDS, extracted -324.1    -226.2    -38.0     0          0                  Top after detailed routing, 1
seq_top   s1   85fd246    sign-off       -300.2    -196.4    -43.7     0          35                 Top after detailed routing, 6
seq_top   r0   ebb3ac5    extraction     -201.4    -50.94    -9.9      0          0                  Top floorplan revision, 1
seq_top   r0e  working    repair stage   -201.5    -53.22    -2.5      0          0                  Top floorplan revision, 3
seq_top   r1   working    detailed route not timed not timed not timed 0          196                Top floorplan revision, 2
seq_top   r2   working    detailed route not timed not timed not timed 0          214                Top floorplan revision, 6
seq_top   r3   working    detailed route not timed not timed not timed 0          21                 Top floorplan revision, 2
seq_top   r4   working    clock tree     -57.0     -1.28     not timed not run    --                 Top floorplan revision, 6
seq_top   r5   working    extraction     -297.0    -79.73    -7.1      0          0                  Top floorplan revision, 2
seq_top   r6   066a344    extraction     -184.7    -41.47    +5.2      0          0                  Top floorplan revision, 4
seq_top   r7   working    extraction     -263.5    -38.77    -3.2      0          0                  Top floorplan revision, 6
seq_top   ci4  066a344    GDS, extracted -184.7    -41.47    +5.2      0          0                  Top floorplan revision, 4
seq_top   s2   066a344    sign-off       -170.2    -37.78    +0.8      0          --                 Top floorplan revision, 7
seq_top   d1   066a344    sign-off drc   --        --        --        --         176                Top closure, 5
seq_top   r8   working    extraction     -191.2    -71.31    -3.9      0          0                  Top closure, 1
seq_top   r9   working    extraction     -220.6    -39.31    +5.3      0          0                  Top closure, 2
seq_top   r10  working    extraction     -190.8    -56.29    +7.4      0          0                  Top closure, 2
seq_top   r10b c7abcff    extraction     -135.9    -56.14    +7.4      0          0                  Top closure, 3
seq_top   r11  working    extraction     -167.1    -63.81    +0.6      0          0                  Top closure, 6
seq_top   r12  d417b1d    extraction     -119.8    -51.66    -2.2      0          0                  Top closure, 4
seq_top   ci5  d417b1d    GDS, extracted -119.8    -51.66    -2.2      0          0                  Top closure, 4
seq_top   s3   d417b1d    sign-off       -147.0    -46.43    -3.2      0          --                 Top closure, 4
seq_top   r13  working    extraction     -156.4    -44.75    -0.1      0          0                  Top closure, 7
seq_top   r14  working    extraction     -119.8    -51.66    -2.2      0          0                  Top closure, 7
seq_top   r15  working    detailed route not timed not timed not timed 0          706                Top closure, 7
seq_top   r16  working    extraction     -78.4     -23.33    +4.3      0          0                  Top closure, 7
seq_top   r17  working    extraction     -121.1    -41.4     --        0          0                  Top closure, 7
seq_top   r18  working    extraction     -96.5     --        --        0          0                  Top closure, 7
seq_top   r19  working    clock tree     not timed not timed not timed not run    --                 Top closure, 7
seq_top   r20  working    detailed route not timed not timed not timed 0          --                 Top closure, 7
seq_top   r21  e94ebda    extraction     -125.8    -26.00    +1.2      0          0                  Top closure, 7
seq_top   r22  working    extraction     -157.1    -49.94    +4.1      0          0                  Top closure, 7
seq_top   ci6  e94ebda    GDS, extracted -125.8    -26.00    +1.2      0          0                  Top closure, 7
seq_top   s4   e94ebda    sign-off       -110.95   -18.17    -6.7      0          0      11,052      Top closure, 9
seq_top   r23  8983f3e    extraction     -109.2    -18.59    -12.7     0          0                  Port slice mends, 4
seq_top   r24  07d4a7d    extraction     -114.6    -26.86    +0.7      0          0                  Port slice mends, 4
seq_top   ci8  50db686    GDS, extracted -114.6    -26.86    +0.7      0          0                  Port slice mends, 4
seq_top   s5   07d4a7d    sign-off, cut  -104.4    -20.06    -5.0      0          --                 Port slice mends, 5
seq_top   r25  working    extraction     -114.0    -25.28    +0.5      0          0                  Port slice mends, 6
seq_top   r26  working    extraction     -119.4    -18.27    -1.8      0          0                  Port slice mends, 6
seq_top   r27  9defeec    extraction     -116.0    -24.35    +0.7      0          0                  Port slice mends, 6
seq_top   ci9  9defeec    GDS, extracted -116.0    -24.35    +0.7      0          0                  Port slice mends, 6
seq_top   s6   9defeec    sign-off       -105.3    -17.53    -0.254    0          0      11,002      Port slice mends, 7
seq_top   ci10 1e7298c    GDS, extracted -116.0    -24.35    +0.7      0          0                  Port slice mends, 7
seq_top   r28  4b8103e    extraction     -124.5    --        -51.8     0          --                 Port slice mends, 8
seq_top   r29  6b47530    detailed route not timed not timed not timed 0          16                 Port slice mends, 8
seq_top   r30  53d94bb    extraction     -197.7    -77.31    -3.3      0          0                  Port slice mends, 8
seq_top   r32  53d94bb    GDS, extracted -197.7    -77.31    -3.3      0          0                  Port slice mends, 8
seq_top   r33  working    detailed route not timed not timed not timed 0          340460             Port slice mends, 8
seq_top   r34  working    detailed route not timed not timed not timed 0          0                  Port slice mends, 8
seq_top   r35  4250616    GDS, extracted -197.7    -77.47    -3.3      0          0                  Port slice mends, 8
seq_top   q35  4250616    sign-off, cut  -189.6    -63.12    -3.8      0          --                 Port slice mends, 8
seq_top   i35  4250616    sign-off, cut  --        --        --        --         --                 Port slice mends, 8
seq_top   ci12 216abb0    GDS, extracted -197.7    -77.47    -3.3      0          0                  Port slice mends, 8
seq_top   r36  working    global route   -186.6    -113.58   --        0          125521             Port slice mends, 10
seq_top   r37  working    global route   -221.2    -219.42   --        0          --                 Port slice mends, 10
seq_top   s7   5e39c0d    sign-off       -189.6    -63.12    -3.8      0          0      10,904      Port slice mends, 10
seq_top   ci13 5e39c0d    GDS, extracted -197.7    -77.47    -3.3      0          0                  Port slice mends, 10
seq_top   t0   working    extraction     -197.7    -78.54    +7.0      0          0                  Port slice mends, 11
seq_top   t1   working    reroute        not timed not timed not timed 0          0                  Port slice mends, 11
seq_top   t2   working    detailed route not timed not timed not timed 0          12,825             Port slice mends, 11
seq_top   t3   working    detailed route not timed not timed not timed 0          800                Port slice mends, 11
seq_top   r38  326687b    GDS, extracted -139.4    -139.03   -59.1     0          0                  Port slice mends, 11
seq_top   h1   working    extraction     -139.5    -142.72   -7.8      0          0                  Port slice mends, 11
seq_top   r39  55b2485    GDS, extracted -139.8    -148.71   -2.1      0          0                  Port slice mends, 11
seq_top   s8   55b2485    sign-off       -130.6    -86.13    -3.4      0          0      11,421      Port slice mends, 12
seq_top   ci14 55b2485    GDS, extracted -139.8    -148.71   -2.1      0          0                  Port slice mends, 12
seq_top   r40  87427c1    GDS, extracted -139.8    -148.71   -2.1      0          0                  Port slice mends, 13
seq_top   s9   87427c1    sign-off       -130.6    -86.13    -3.4      0          0      11,421      Port slice mends, 13
seq_top   ci15 43682c1    GDS, extracted -139.8    -148.71   -2.1      0          0                  Port slice mends, 13
seq_top   r41  2703a79    GDS, extracted -100.0    -48.59    +12.0     0          0                  Port slice mends, 14
seq_top   s10  2703a79    sign-off       -82.3     -28.31    +8.5      0          0      11,114      Port slice mends, 14
seq_top   e10  e20aa25    sign-off, cut  --        --        --        --         --                 Port slice mends, 14
seq_top   ci17 e20aa25    GDS, extracted -100.0    -48.59    +12.0     0          0                  Port slice mends, 14
========= ==== ========== ============== ========= ========= ========= ========== ====== =========== ===============================

Slice run v1 is the slice with its V4 vias off the memories' pin edges,
and s4 its whole sign-off run (SIGNOFF PASS). Slice runs m1 to m9 and s5
are those of the mended RTL (m3 to m7 are in their record only), and top
runs r23 and r24 the top on the views of m8 and m9; ci8 is CI's run of
50db686 from a clean checkout, which wrote the same final layouts of both
levels as m9 and r24 (by their DEF files), and s5 the top's whole
sign-off run on r24's layout, whose drc and seven other checks had not ended
when it was recorded. Top runs r25 and r26 are trials on r24's routes and
tree (hold margin, slew limit and a wide rule for the long hops), r27
the flow as committed at 9defeec, and ci9 CI's run of 9defeec from a clean
checkout (CI PASS in 57 min 29 s), which wrote the same final layouts of
both levels as m9 and r27, and s6 the top's whole sign-off run on r27's
layout (SIGNOFF OPEN, every open check listed), whose area is its cell
area in um2; ci10 is CI's run of 1e7298c, the commit that recorded s6,
from a clean checkout (CI PASS in 54 min 16 s, the same final layouts as
m9 and r27). Top runs r28, r29 and r30 are the flow as committed at
4b8103e, 6b47530 and 53d94bb, on m9's views, and r32 is 53d94bb built
again from an empty build folder, slice and top at once (``make -j2
final-top views-slice``, 3,157 s), whose slice gave m9's final figures
and whose top gave r30's to the tenth of a picosecond; a rebuild between
them, whose build folder was lost before its figures were read, decided
nothing and is not listed. Top runs r33 and r34 are trials from r32's
clock tree on the layers of the long nets, and r35 the flow as committed
at 4250616, from r32's clock tree; q35 is sign-off's slack and
electrical checks alone on r35's layout (``signoff run --only
slack,electrical``, 2,017 s), whose other checks were not run, and i35
its ir check alone (``--only ir -j 4``, 2,567 s); ci12 is CI's run of
216abb0 from a clean checkout (CI PASS in 85 min 42 s), which wrote the
same final layouts of both levels as m9 and r35 (by their DEF files). Top runs r36
and r37 are trials from r35's clock tree, stopped before extraction (r36's
DRC column is the count after the router's second pass, when it was
stopped); s7 is the top's whole sign-off run on r35's layout, made at
5e39c0d on the layout of 4250616; ci13 is CI's run of 5e39c0d from a
clean checkout (CI PASS in 77 min 45 s). Top runs t0 to t3 are trials
from r35's databases, h1 a trial of the hold ECO on r38's eco database,
and r38 and r39 the flow as committed at 326687b and 55b2485 (r39 is
55b2485's final stage on r38's eco database, whose earlier stages'
scripts are the same in both commits); slice run s8 and top run s8 are
the whole sign-off runs of both levels on r39's build folder, slice
first, and ci14 is CI's run of 55b2485 from a clean checkout (CI PASS in
103 min 40 s beside s8), which wrote the same final layouts of both
levels as m9 and r39 (by their DEF files). Top run r40 is the layout
that ``make signoff SIGNOFF_CORES=8`` built at 87427c1 from an empty
build folder, and slice run s9 and top run s9 the whole sign-off runs
that it then made (2,946 s and 8,828 s); ci15 is CI's run of 43682c1
from a clean checkout (CI PASS in 82 min 9 s beside s9), which wrote the
same final DEF files of both levels as that build. Top run r41 is the flow
of 2703a79 from the global route on r40's build folder, whose earlier
stages it shares; slice run s10 and top run s10 are the whole sign-off
runs that ``make signoff SIGNOFF_CORES=8`` made at 2703a79 on that
folder (top 10,063 s); e10 is sign-off's electrical check alone on
r41's layout after e20aa25 removed the row ``seq_top:electrical``; ci17 is CI's run of e20aa25 from a clean
checkout (CI PASS in 86 min 11 s beside s10), which wrote the same
final DEF files of both levels as r41's build. m1's figures are those
of the global route, where its detailed route stopped. The area of s5 is
its cell area in um2. Top runs r13 to r20 were
made on r12's placement, and r21 and r22 on the placement that v1's views
gave; r21 is the flow as committed at e94ebda.

Runs marked "working" were made on a working tree between commits while
the RTL was being written. Slice routing runs 3 and 9 give the sign-off
command's setup and hold (``--only slack,electrical``); the others give the
flow's own figures on placement estimates with ideal clocks. The top's
figures are those of all path groups together; its own registers met with
+5.2 ps in run 9, and what misses lies on paths out of the slices, timed by
slice views from placement.

Top routing runs 1r, 2r, 3r, 4 and ci2 give WNS, TNS and hold on the
global routes, because none reached an extraction after detailed routing.
Run e1 is ci2's route with its 49 nets in violation rerouted in a scratch
session, then filled and extracted by the flow's final stage; e2 is the
route stage with that reroute added inside it, from ci2's global route; e3
is the flow's own reroute stage, in a session of its own, and its final
stage, from ci2's route; e4 is an ECO in scratch stages on e3's route,
ended by the flow's final stage, and e5 the same ECO as stages of the
flow (not merged); ci3 is CI's own run from a clean checkout of bff02ba,
which repeated e3 to the figure; s1 is the whole sign-off run on ci2's layout,
whose TNS is the sum of the missing ends' slack and whose drc check did
not end. Runs r0 to r7 start from CI's netlist and slice views of bff02ba:
r0 is slice 3 unmirrored on the old grid, r0e its repair stage as a scratch
run (hold from the repair's own parasitics), r1, r3 and r5 the grid
variants, r2, r4 and r7 trials that were not kept, and r6 the flow as
committed; ci4 is CI's run of 066a344 from a clean checkout, which
repeated r6 to the figure; s2 is sign-off's slack, electrical, ir, lvs and
routing checks on r6's layout, without drc. Their DRC column gives the violations left after the reroute.
Run d1 is sign-off's drc check alone on r6's layout, whose DRC column
counts the markers in rules that stock blocks do not break. Runs r8 to r12
start from the same netlist and slice views: r8 is the alternating M8 and
M9 grid alone, r9 and r10 add the skew step without and with its hold
bound on r8's placement, r10b is r10's route with rounds for any gain, r11
adds the row-end M5 straps, and r12 is the flow as committed; ci5 is CI's
run of d417b1d from a clean checkout, which repeated r12 to the figure,
and s3 is sign-off's slack, electrical and ir checks on r12's layout.
Run ci2 is CI's own run from a clean checkout. Slice
runs s2 and s3 are whole sign-off runs; s2 failed only its electrical
check, and s3 gave SIGNOFF PASS. Their slice
views come from the routed slice, and their placement is run 12's. Top
runs 10 to 2r were made with the flow of the record's commits on the RTL
of 7a5f14d, before the top's spare cells and the slice's first-beat flag.

The two runs marked "ci" are the flow as CI runs it, from a clean checkout
of 6f195e4. Its slice placement gave -4.5 ps on one end
(``tcp_rx_tvalid`` to ``u_verifier.ready_q``). After routing the worst
ends at SS are that same path (-36.3 ps), the enables of the egress FIFO's
slot clock gates (-22.3 ps), the engine's ``check_pos_q`` (-20.4 ps) and the
verifier's ``slots_free_q`` (-18.5 ps); hold at FF is +11.0 ps and the
router left no violation. At the top the worst ends are the slices'
``tcp_rx_tvalid`` inputs (-40.2 ps), whose far end is that verifier path,
timed by a slice view from placement; the top's own registers meet with
+12.5 ps. These figures are the flow's own, on the router's extraction
for the slice and on placement estimates for the top; no sign-off run was
made on this commit.

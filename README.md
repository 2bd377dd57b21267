# Kuduro-SEQ session layer

Kuduro-SEQ is the session sequencing and retransmission store of an order
gateway ASIC. It carries tag-value (FIX-style) order sessions between the
host and four 100GbE exchange ports: it stamps each outbound message with its
MsgSeqNum and SendingTime, checks the MsgSeqNum of inbound messages, keeps the
last 64 KB sent on each port, and answers ResendRequests from that store with
PossDup resends and SequenceReset-GapFills. It is built in ASAP7 for 1.35 GHz
at the SS corner as two levels: a port slice (`seq_slice`, 20 SRAM macros),
hardened once and placed four times, and an L-shaped top (`seq_top`, 2 SRAM
macros) that joins them.

<img src="runs/seq_top_r41.png" alt="Routed top level of run r41 with the four mended slices and the placement density of the top's own cells" width="420">

## Status

The figures of this page come from `make signoff SIGNOFF_CORES=8` at
2703a79: it built both levels (the top's layout is run r40's up to its
clock tree and run r41 from its global route on) and ran the whole
sign-off of the slice (run s10) and then of the top (run s10), recorded
in `runs/signoff.csv`. The slice is signed off: SIGNOFF PASS in both
modes, with the figures of its runs s8 and s9. The top is not signed off:
its run gives SIGNOFF FAIL, with 26 checks passed, among them levels,
drc, lvs, routing, crossings, clocks and power. Slack is open on one item:
setup misses by 82.3 ps at SS on 1,062 ends (TNS -28.31 ns), on the top's
own register paths from the split's port stage to slice 3's far stage;
setup at TT and FF, the outputs' own check and hold at FF in both modes
are met. Electrical passes every item, and fails only on its row in
`signoff/pending`, under which nothing failed any more; e20aa25 removes
that row, and on the same layout `signoff run signoff/seq_top.toml --only
electrical` then passes all 13 items (run e10, `--out
build/signoff/electrical-top`). No whole run has been made since. ir is open on its
tool row. Each slice counts in the top's power and ir checks at the
168.1 mW of its own run, and the top draws 718.0 mW. The slice's layout
is m9's, of 07d4a7d, which later commits do not change. Commits after
2703a79 change rows of `signoff/pending`, records and documents.
`runs/runs.rst` lists every run and its record; *Port slice mends*
(`runs/seq_slice_mends.rst`) gives the faults, their tests and the runs
of this change.

The slice's replay compares a request's MsgSeqNum values in sending order
across the wrap from 999,999,999 to 0, only the first well-formed MsgType
field can make a ResendRequest, the counter snapshots read 0 after a ring
reset until a fresh one is in place (edge R + 24), and the snapshot stays
fixed while the ring copies it around a core reset. The slice routes clean
at a placement density of 0.52, and its final stage's ECO rounds clock late
the tcp_tx registers that `tcp_tx_tready` reaches short of the 10 ps
margin, within the port-register skew that sign-off allows. The top places
at +24.51 ps. The status synchronizer of the ring root stands in the west
band's fence beside the core reset state that it takes in, and nets that
repair leaves as one hop across a slice, memory or channel are planned
anew along the bands; the final stage finds none. The router takes first
the nets with a load 40 um or more from their driver that miss setup on
the global routes. The global-route stage and the final stage each trim
the slices' clock pins to the top registers' mean arrival at SS, on the
global routes and on the extracted wires, with buffers in series beside
the pins. The repair on extracted wires and the final stage time the scan
shift mode besides the functional one; the repair keeps the port buffers
as they are, with a hold aim of 20 ps, and the final stage's hold ECO
chains delay cells on the pin of each path that misses 12 ps of hold at
FF in either mode with the most setup slack, down to a floor of -100 ps
at SS, after any delay cell that drives an output port has been made a
buffer. In the flow the routed top (r41) misses setup by 100.0 ps at SS,
on slice 3's outputs to `tcp3_tx_tuser`, where the slice itself takes
362 ps of the 480 ps that the output budget leaves, and meets hold at FF
by 12.0 ps in both modes.

The top's spare check runs on its final layout in its clock-tree mode,
and a scan flush shifts the top's final netlist through all 18 chains,
both in CI and in `make signoff`. Sign-off's ir check loads each slice's
current at the centres of its supply straps and gives VDD 8.854% at
slice 3 and VSS 7.331% at slice 0, a tool item. The project's own check
of the top's final layout (`make ir-top`, below) stands in: with each
slice at its power from its whole sign-off run, the cells that drive the
top's clock nets at their own power and the top's other cells at the rest
of its recorded power, it misses too, with VDD 3.186% and VSS 2.571%, and
1.642% and 1.115% at the slices. The clock trim on extracted wires and the hold ECO are stages of the
flow; no other ECO script or metal patch exists. Revision B is not built. Open
items stand in `signoff/pending`.

| Work | State |
|---|---|
| Specification, interface, review table, reference model, protocol models | closed |
| RTL of both levels at full size (`NUM_REPLAY` = 1) | closed: frozen at 8246bd5, with the mends of ea8deee, de007f0 and 60a1f6d |
| Testbench, twelve runs, passing at both levels; coverage and mutants pass | closed |
| Slice placed, routed, GDS, spares, scan | closed |
| Slice whole sign-off run | closed: SIGNOFF PASS on the slice of 07d4a7d (run s8) |
| Top placed within 5% of the period | met: +24.51 ps (run r30, whose placement r35, r39 and r41 share) |
| Top clock tree, routing and GDS | closed in CI: common trunk, slice clock trim on global routes and extracted wires, late long nets routed first, no router violation, repair and hold ECO on extracted wires in both modes, extracted timing |
| Top spares and scan flush on the final layout | closed in CI |
| Top whole sign-off run | open: s10 on r41 (SIGNOFF FAIL) passes 26 checks, levels among them; slack (SS setup) and ir open on their rows; electrical passes every item and failed on its stale row, which e20aa25 removes (run e10 with the row gone: PASS) |
| Top IR drop | open: sign-off's check (s10) feeds each slice at the centres of its straps, a tool item; the project's own check misses (VDD 3.186%, VSS 2.571%, listed) |
| Top timing closure, flat timing after routing, revision B | open |

## RTL freeze

The RTL is frozen at commit 8246bd5, whose last change registers the
verified stream where it reaches the host_rx turns. After the freeze an RTL
change needs a reason from a report, a review or a failing test. The
slice's RTL is the frozen one with the changes of ea8deee, de007f0 and
60a1f6d. The die
is the L of the top floorplan, 808.812 um wide and 679.860 um tall, with
the notch for the TCP offload and MAC cluster at its northeast corner from
(387.018, 267.840) um, an area of 376,091 um2. Each slice is a rectangle
of 300.618 x 202.500 um (60,875 um2), whose core was sized for 63%
starting utilization; the frozen netlist fills 64.1% of it, a listed miss.

## Targets and results

Each target is the specification's. Timing is at SS (0.63 V, 100 C) with
5% OCV, 22 ps setup uncertainty and the memories' typical-only view, so the
memory paths are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice setup and hold, signed off | no negative slack | +3.1 ps setup at SS, +9.1 ps hold at FF, both modes | sign-off, run s8 (07d4a7d) |
| Slice router violations, global-route overflow | 0 | 0 and 0 | `make final-slice`, run m9 (07d4a7d) |
| Slice static IR drop | 0.5% | VDD 0.444% (3.11 mV), VSS 0.425% (2.98 mV), at a counter memory | sign-off, run s8 (07d4a7d) |
| Slice DRC, LVS, routing, equivalence, electrical, port-register skew | clean | pass (drc on its sample of 131 of 651 windows; port-register skew 34.1 ps against 37.0 ps) | sign-off, run s8 (07d4a7d) |
| Slice power at the workload | none | 168.1 mW | sign-off, run s8 (07d4a7d) |
| Top setup, placed | WNS no worse than -37 ps | +24.51 ps | `make slack-top` in CI run ci14 (55b2485), the placement of r30 |
| Top setup and hold, flat across the routed slices and the placed top | no negative slack | +10.1 ps setup at SS, -6.3 ps hold at FF (listed) | `make flat-timing` in `make signoff` at 2703a79, the placement of r30 |
| Top setup and hold, routed | no negative slack | -100.0 ps setup at SS (TNS -48.59 ns, listed), +95.8 ps at FF; hold +39.3 ps at SS and +12.0 ps at FF in both modes, on extracted wires | `make final-top`, run r41 (2703a79) |
| Top setup and hold, signed off | no negative slack | -82.3 ps setup at SS (1,062 ends, -28.31 ns; the top's own register paths, listed); outputs, TT and FF met; hold met at FF in both modes (+8.5 ps worst) | the top's whole sign-off run s10 on r41's layout |
| Top slew, capacitance and fanout, signed off | Liberty's and the SDC's limits | pass at SS, TT and FF in both modes | sign-off's electrical check, run s10 and, without the stale row, run e10 on r41's layout |
| Top static IR drop | 2.5% | own check: VDD 3.186%, VSS 2.571% (listed), and 1.642% and 1.115% at the slices (slices at 168.1 mW each, the top's clock cells at their own 15.7 mW); sign-off: VDD 8.854% and VSS 7.331% at the slices, each slice's current fed at the centres of its straps (tool item, listed) | `make ir-top` on r41's layout with s10's power; sign-off's ir check, run s10 |
| Top DRC, LVS, routing, equivalence, crossings, clocks, constraints, levels | clean | pass (drc on its sample of 1,102 of the die's 5,508 windows; lvs traced to the cells' and the slices' pins) | the top's whole sign-off run s10 on r41's layout |
| Top power at the workload | none | 718.0 mW, each slice at 168.1 mW | the top's whole sign-off run s10 |
| Live latency, host_tx to tcpN_tx | at most 12 cycles | 10 cycles | bench `+test=workload` |
| Host beats per cycle, each direction | 1.0 | 1.0 and 1.0 | bench `+test=workload` |
| Cells per slice | about 66,000 | 78,088 synthesized, 1 engine | `make counts`, run m9 |
| Cells at the top | about 25,000 | 36,245 synthesized | `make counts-top`, run r24 |
| SLVT share of cells | at most 35% | 9.6% in the routed slice (m9), 8.4% in the placed top (r39) | `make slvt-slice slvt-top` |
| Slice starting utilization | 63% | 64.1% at the floorplan (listed miss), 76.4% routed (m9) | `make utilization-slice` |
| Slice clock insertion and spread, core_clk | none | 321.9 to 391.7 ps at SS, 208.3 to 256.9 ps at FF (m9) | `make clock-tree-slice` |
| Plain channels between slices | at most 12 um | 4.86 um (r39) | `make channels-top` |
| Mutants caught, all modules and control | 85% and 70% | slice 29 of 30 and 20 of 20 (s8); top 29 of 30 and 20 of 20 (s8); the slice's survivor is proven equivalent, the top's is unreachable with one engine (listed) | sign-off mutants check; `make proof-reserve` |
| RTL lines and branches covered | 90% | pass at both levels | sign-off, runs s8 (07d4a7d and 55b2485); `make ci` |
| Spare cells, and the farthest cell from a spare of each type | at least 2% of logic cells, within 25 um | slice 3,240 (2.44% of 132,990) after routing, 17.3 um (m9); top 2,618 (3.21% of 81,655) on the final layout with its clock tree, 20.0 um (r41) | `make spares-slice spares-top` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the spare check's tests and the
repeater plan's tests; the check that each level's sign-off target builds
every file under `build/` that its sign-off configuration names, with its
tests (`make signoff-inputs`); the formal proof of the replay engine's credit
bound (`make proof-reserve`); the sign-off command's lock, design, bench,
coverage and mutants checks at both levels; the slice from synthesis
through placement, clock tree, routing and the GDS merge, with its
cell-count, floorplan, spare and scan checks, the four-state reset check,
the counter snapshot watch on RTL (`make node-watch`, bound into every ring
node, with a bad node that it must catch), the scan flush through every
chain, the equivalence proofs and the slack
and router checks against `signoff/pending`; the top from synthesis
through detailed routing, the reroute, the repair on extracted wires,
the hold ECO, extraction and the GDS merge, with the same slack and router checks, the
spare check on the final layout and its clock tree, and the scan flush of
the top's final netlist through all 18 chains with its bad inputs; the
sign-off command's early checks on each level's placed design;
and the figure scripts' tests, flat timing, utilization, SLVT shares, the
slice's clock tree and the top's channels. It took 86 min 11 s on this
machine from a clean checkout of e20aa25 (env -i, empty HOME; run ci17,
beside the top's whole sign-off run s10) and wrote the same final layouts
of both levels as r41's build. Commits after e20aa25 change records and
documents. `make model` runs the protocol
models (outside CI).

`make signoff` first runs `make signoff-inputs`, then builds both levels,
the slice's timing views at SS, TT and FF among them, and runs the whole
sign-off of each, slice first, with `--record`, then the project's own
checks and each figure as a step of its own. At 2703a79 it ran 230 min
and three steps failed: `signoff-top` (SIGNOFF FAIL, above),
`clock-slew-slice` on the listed slice clock slew, and `ir-top` on the
top's own drop check, a listed miss. Only
SIGNOFF PASS from that command counts as signed off.

The project needs the installed ASAP7 kit and OpenROAD flow scripts
(`$FLOW_HOME`), the sign-off command `signoff`, Verilator, OpenROAD, Python 3,
rumur for `make model`, SymbiYosys with Yosys, Yices and ABC for
`make proof-reserve`, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` lists with their versions and the steps they run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, design review, protocol model results, formal proofs |
| `rtl/` | SystemVerilog of both levels, wrappers, own memory models |
| `tb/` | self-checking top-level testbench |
| `formal/` | formal proof of the replay credit bound, with its checker and clock gate model |
| `model/` | Python reference model and the Murphi protocol models |
| `tests/` | reference-model tests and their cases, reset and scan harnesses |
| `flow/` | constraints by level and mode, and the layout scripts by level and stage |
| `tools/` | synthesis script and tool commands |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run records, layout pictures |
| `scripts/` | the project's own checks |

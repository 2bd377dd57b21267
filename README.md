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

<img src="runs/seq_top_trunk.png" alt="Routed top level of run r21 with the four slices and the placement density of the top's own cells" width="420">

## Status

The slice is signed off: the whole sign-off run of the slice of commit
e1d9348 (run s4, `make signoff-slice`, recorded in `runs/signoff.csv`)
gave SIGNOFF PASS in both modes. Its figures below come from that run, and
the top's from the flow's own reports of the CI run of commit e94ebda
(from a clean checkout), unless a row names another run. Later commits
change only records, documents and rows of `signoff/pending` that CI's
checks do not act on; the slack and floorplan checks were rerun with them
on this build and pass.
`runs/runs.rst` lists every run and its record. The top is not signed off.

The slice's grid stage now takes its V4 vias off the memories' pin edges
and lands the counter memories' vias on 24 nm of M4. These were the two
M4 rules (M4.S.2, M4.W.3) that the top's drc check had found inside the
slice's layout; the slice passes its own sampled drc check, and the top's
drc check no longer finds them (below). The top's own
sinks of the core clock now hang below a common trunk of twelve buffers
at the clock pin, which only the slices' pins bypass, and each slice's
clock pin buffer stands beside its pin. On one placement this took the
extracted setup from -157.1 to -125.8 ps at SS and TNS from -49.94 to
-26.00 ns (runs r22 and r21). The placed top now meets setup (+9.5 ps),
and the routed top meets hold (+1.2 ps at FF) and misses setup by 125.8
ps at SS, on the hops into slice 3's far stages and the template unit's
responses; the router leaves no violation. The top's whole sign-off run
on that layout (the top's run s4, with the slice's run s4 in the build)
gives setup -110.95 ps at SS and hold -6.7 ps at FF (both listed), and
fails its IR drop check at 8.86% (VDD) and 7.34% (VSS) at the slices'
own supply nodes. That check feeds each slice's 240 mA into the top's
grid at the centres of its 296 um long supply straps, one column down the
slice's middle; a scratch estimate with the current spread along the
straps gives VDD 1.64% and VSS 2.28% against 2.5%, worst at the core
clock's trunk buffers. The item is listed with a reason starting 'tool:';
no own check of the project stands in for it yet. Its drc check, on
1,102 of 5,508 windows as on r6's layout, where it had found the slice's
two M4 rules, now finds no marker of a judged rule, and its lvs, routing,
clocks, electrical and levels checks pass. The records are
`runs/seq_top_closure.rst` (Top closure, sections 7 to 9 for this
change) and `runs/seq_top_revision.rst` (Top floorplan revision).
Revision B is not built. Open items stand in `signoff/pending`.

| Work | State |
|---|---|
| Specification, interface, review table, reference model, protocol models | closed |
| RTL of both levels at full size (`NUM_REPLAY` = 1) | closed, frozen at 8246bd5 |
| Testbench, twelve runs, passing at both levels; coverage and mutants pass | closed |
| Slice placed, routed, GDS, spares, scan | closed |
| Slice whole sign-off run | closed: SIGNOFF PASS on the slice of e1d9348 (run s4; before, 607867c) |
| Top placed within 5% of the period | met: +9.5 ps (CI of e94ebda) |
| Top clock tree, routing and GDS | closed in CI: common trunk, no router violation, repair on extracted wires, extracted timing (e94ebda) |
| Top whole sign-off run | made on r21's layout (e94ebda; the top's run s4): 26 checks pass; drc finds no marker of a judged rule and failed only on its pending row, removed since; slack open (listed); ir fails at the slices' supply nodes (listed since as a tool item) |
| Top IR drop | open: sign-off's check fails at the slices' supply nodes (8.86%), a way of loading a hardened block that is listed as a tool item; scratch estimate with the slices' current spread 1.64% / 2.28% |
| Top timing closure, flat timing after routing, revision B | open |

## RTL freeze

The RTL is frozen at commit 8246bd5, whose last change registers the
verified stream where it reaches the host_rx turns. After the freeze an RTL
change needs a reason from a report, a review or a failing test. The die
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
| Slice setup and hold, signed off | no negative slack | +3.2 ps setup at SS, +6.9 ps hold at FF, both modes | sign-off, run s4 (e1d9348) |
| Slice router violations, global-route overflow | 0 | 0 and 0 | `make final-slice`, CI of e94ebda |
| Slice static IR drop | 0.5% | VDD 0.444% (3.11 mV), VSS 0.425% (2.98 mV), at a counter memory | sign-off, run s4 (e1d9348) |
| Slice DRC, LVS, routing, equivalence, electrical | clean | pass (drc on its sample of 131 of 651 windows) | sign-off, run s4 (e1d9348) |
| Slice power at the workload | none | 168.3 mW | sign-off, run s4 (e1d9348) |
| Top setup, placed | WNS no worse than -37 ps | +9.5 ps | `make slack-top`, CI of e94ebda |
| Top setup and hold, flat across the routed slices and the placed top | no negative slack | +9.5 ps setup at SS, -5.7 ps hold at FF (listed) | `make flat-timing`, CI of e94ebda |
| Top setup and hold, routed | no negative slack | -125.8 ps setup at SS (TNS -26.00 ns, listed), hold +18.7 ps at SS and +1.2 ps at FF, on extracted wires (-165.8 ps setup on the global routes) | `make final-top`, CI of e94ebda |
| Top setup and hold, signed off | no negative slack | -110.95 ps setup at SS (750 ends), met at TT and FF; hold -6.7 ps at FF on 76 ends from slice 1's host_rx outputs, both modes (listed) | the top's whole sign-off run s4 (e94ebda) |
| Top static IR drop | 2.5% | sign-off: VDD 8.86% (62.1 mV), VSS 7.34% (51.4 mV) at the slices' supply nodes (listed, tool item); scratch estimate with the slices' current spread along their straps: VDD 1.64%, VSS 2.28%, at the clock trunk | the top's whole sign-off run s4 (e94ebda); runs, Top closure, section 9 |
| Live latency, host_tx to tcpN_tx | at most 12 cycles | 10 cycles | bench `+test=workload` |
| Host beats per cycle, each direction | 1.0 | 1.0 and 1.0 | bench `+test=workload` |
| Cells per slice | about 66,000 | 77,657 synthesized, 1 engine | `make counts` |
| Cells at the top | about 25,000 | 36,140 synthesized | `make counts-top` |
| SLVT share of cells | at most 35% | 10.5% in the routed slice, 9.0% at the placed top (CI of e94ebda) | `make slvt-slice slvt-top` |
| Slice starting utilization | 63% | 64.1% at the floorplan (listed miss), 75.7% routed | `make utilization-slice` |
| Slice clock insertion and spread, core_clk | none | 333.3 to 413.0 ps at SS, 212.6 to 273.4 ps at FF | `make clock-tree-slice` |
| Plain channels between slices | at most 12 um | 4.86 um | `make channels-top` |
| Mutants caught, all modules and control | 85% and 70% | slice 29 of 30 and 20 of 20, top 29 of 30 and 20 of 20; the slice's survivor is proven equivalent, the top's is unreachable with one engine (listed) | sign-off mutants check on the bench of a0f3fb9; `make proof-reserve` |
| RTL lines and branches covered | 90% | pass at both levels | sign-off, run s4 (e1d9348); `make ci` |
| Spare cells, and the farthest cell from a spare of each type | at least 2% of logic cells, within 25 um | slice 3,240 (2.55% of 127,234) after routing, 17.6 um (CI of e94ebda); top 2,618 (4.52% of 57,973) at placement (run 4), 20.2 um | `make spares-slice`, `make spares-top SPARES_TOP_STAGE=5_place` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the spare check's tests and the
repeater plan's tests; the formal proof of the replay engine's credit
bound (`make proof-reserve`); the sign-off command's lock, design, bench,
coverage and mutants checks at both levels; the slice from synthesis
through placement, clock tree, routing and the GDS merge, with its
cell-count, floorplan, spare and scan checks, the four-state reset check,
the scan flush through every chain, the equivalence proofs and the slack
and router checks against `signoff/pending`; the top from synthesis
through detailed routing, the reroute, the repair on extracted wires,
extraction and the GDS merge, with the same slack and router checks, the
spare check on the final layout and its clock tree, and the scan flush of
the top's final netlist through all 18 chains with its bad inputs; the
sign-off command's early checks on each level's placed design;
and the figure scripts' tests, flat timing, utilization, SLVT shares, the
slice's clock tree and the top's channels. It took 1 h 8 min on this
machine from a clean checkout of e94ebda (env -i, empty HOME), beside a
whole sign-off run of the top. `make
model` runs the protocol models (outside CI). `make signoff` builds both
levels and runs the whole sign-off of each, slice first, with `--record`,
then the project's own checks and figures. Only SIGNOFF PASS from that
command counts as signed off.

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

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

<img src="runs/seq_top_place.png" alt="Top level after placement, with the four slices and the placement density of the top's own cells" width="420">

## Status

The slice's figures below come from the whole sign-off run of commit
a4cecc6 (`signoff run signoff/seq_slice.toml --record`, recorded in
`runs/signoff.csv`), and the top's from the flow's own reports on commit
b612855, unless a row names another run. Later commits change no RTL and
no slice layout setting. `runs/runs.rst` lists every run and its record.
The design is not signed off. The slice passes 26 sign-off checks and
fails ir by 0.52 mV. The top reaches GDS with router violations and has
no extracted timing, and no whole sign-off run has been made on it.
Revision B is not built. Open items stand in `signoff/pending`.

| Work | State |
|---|---|
| Specification, interface, review table, reference model, protocol models | closed |
| RTL of both levels at full size (`NUM_REPLAY` = 1) | closed, frozen at 8246bd5 |
| Testbench, twelve runs, passing at both levels; coverage and mutants pass | closed |
| Slice placed, routed, GDS, spares, scan | closed (placed +28.1 ps, routed +16.0 ps) |
| Slice whole sign-off run | open: ir fails on VDD (0.575% against 0.5%) |
| Top placed within 5% of the period | open: -431.8 ps on the time bus and host split far stages with the spare clusters |
| Top clock tree, routing and GDS | reached in CI; 3,233 router violations and no extracted timing |
| Top whole sign-off run, flat timing after routing, revision B | open |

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
| Slice setup and hold, signed off | no negative slack | +9.4 ps setup at SS, +9.1 ps hold at FF, both modes | sign-off, a4cecc6 |
| Slice router violations, global-route overflow | 0 | 0 and 0 | `make final-slice` |
| Slice static IR drop | 0.5% | VDD 0.575% (4.02 mV), VSS 0.374% | sign-off, a4cecc6 |
| Slice DRC, LVS, routing, equivalence | clean | pass | sign-off, a4cecc6 |
| Slice power at the workload | none | 167.9 mW | sign-off, a4cecc6 |
| Top setup, placed | WNS no worse than -37 ps | -431.8 ps | `make slack-top`, b612855 |
| Top setup and hold, routed | no negative slack | not measured: extraction refuses the router's shorts | `make final-top`, b612855 |
| Live latency, host_tx to tcpN_tx | at most 12 cycles | 10 cycles | bench `+test=workload` |
| Host beats per cycle, each direction | 1.0 | 1.0 and 1.0 | bench `+test=workload` |
| Cells per slice | about 66,000 | 77,657 synthesized, 1 engine | `make counts` |
| Cells at the top | about 25,000 | 36,140 synthesized | `make counts-top` |
| SLVT share of cells | at most 35% | 9.8% in the routed slice, 9.3% at the placed top | `make slvt-slice slvt-top` |
| Slice starting utilization | 63% | 64.1% at the floorplan (listed miss), 74.8% routed | `make utilization-slice` |
| Slice clock insertion and spread, core_clk | none | 322.5 to 400.7 ps at SS, 208.0 to 259.1 ps at FF | `make clock-tree-slice` |
| Plain channels between slices | at most 12 um | 4.86 um | `make channels-top` |
| Mutants caught, all modules and control | 85% and 70% | slice 29 of 30 and 20 of 20, top 27 of 30 and 20 of 20; the slice's survivor is proven equivalent | sign-off mutants check on the bench of 5c24c22; `make proof-reserve` |
| RTL lines and branches covered | 90% | pass at both levels | sign-off, a4cecc6; `make ci` |
| Spare cells, and the farthest cell from a spare of each type | at least 2% of logic cells, within 25 um | slice 3,240 (2.64% of 122,880) after routing, 18.2 um; top 2,618 (4.48% of 58,388) at placement, 20.0 um | `make spares-slice`, `make spares-top SPARES_TOP_STAGE=5_place` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests and the spare check's tests; the
formal proof of the replay engine's credit bound (`make proof-reserve`); the
sign-off command's lock, design, bench, coverage and mutants checks at both
levels; the slice from synthesis through placement, clock tree, routing
and the GDS merge, with its cell-count, floorplan, spare and scan checks,
the four-state reset check, the scan flush through every chain, the
equivalence proofs and the slack and router checks against
`signoff/pending`; the top from synthesis through detailed routing and the
GDS merge with the same slack and router checks; the sign-off command's
early checks on each level's placed design; and the figure scripts' tests,
flat timing, utilization, SLVT shares, the slice's clock tree and the top's
channels. It takes about two hours on this machine, three quarters of an hour of
it in the top's detailed routing. `make model` runs the protocol models
(outside CI). `make signoff` builds both levels and runs the whole sign-off
of each, slice first, with `--record`, then the project's own checks and
figures. Only SIGNOFF PASS from that command counts as signed off.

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

# ---------------------------------------------------------------------------
# checks.mk  Reset, scan and equivalence checks
# ---------------------------------------------------------------------------

ifndef SLICE_RTL
$(error tools/checks.mk needs SLICE, SLICE_RTL and TOP_RTL, so include it after them)
endif

.PHONY: reset-x reset-x-rtl reset-x-netlist scan-flush scan-flush-top scan-flush-top-tests equiv-slice node-watch node-watch-test

CHECKS        := build/checks
PLATFORM_DIR  ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS  := rtl/macros/fakeram_256x128.v rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_64x64.v

# Netlists under test, each of which can be given on the command line
RESET_X_NETLIST ?= $(SLICE)/1_synth.v
SCAN_NETLIST    ?= $(SLICE)/6_final.v
SCAN_TOP        ?= $(TOP)/6_final.v
EQUIV_SYNTH     ?= $(SLICE)/1_synth.v
EQUIV_LAYOUT    ?= $(SLICE)/6_final.v

# ===========================================================================
# Cell models
# ===========================================================================
# The kit models only its RVT cells. The LVT and SLVT copies repeat the
# modules under their own suffixes and leave out the shared primitives.
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

$(CHECKS)/asap7_cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	{ cat $^; \
	  for flavour in L SL; do \
	    awk '/^primitive/,/^endprimitive/ {next} {print}' $^ | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g"; \
	  done; } > $@

# ===========================================================================
# Four-state reset
# ===========================================================================
reset-x: reset-x-rtl reset-x-netlist

# RTL with the kit's own clock gate model
reset-x-rtl:
	@mkdir -p $(CHECKS)
	$(SIMULATE) --top seq_reset_x_tb --seed 1 $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(TOP_RTL) $(filter-out $(TOP_RTL),$(SLICE_RTL)) $(MACRO_MODELS) rtl/macros/fakeram7_256x256.v \
	  tests/reset_x/seq_reset_x_tb.sv 2>&1 | tee $(CHECKS)/reset_x_rtl.log
	grep -q '^reset_x: PASS' $(CHECKS)/reset_x_rtl.log

reset-x-netlist: $(RESET_X_NETLIST) $(CHECKS)/asap7_cells.v
	$(SIMULATE) --top seq_reset_x_tb --seed 1 -nospecify -G WITH_TOP=0 $(CHECKS)/asap7_cells.v \
	  rtl/common/seq_pkg.sv $(MACRO_MODELS) $(RESET_X_NETLIST) \
	  tests/reset_x/seq_reset_x_tb.sv 2>&1 | tee $(CHECKS)/reset_x_netlist.log
	grep -q '^reset_x: PASS' $(CHECKS)/reset_x_netlist.log

# ===========================================================================
# Counter snapshot watch
# ===========================================================================
# The bench's runs with core resets, on RTL, with the watch bound into every
# ring node. The watch must also fire on a node whose snapshot gate opens on
# the core reset, as the node of 8246bd5 did.
NODE_WATCH      := $(CHECKS)/node_watch
NODE_WATCH_RUNS := "+test=resets +seed=6" "+test=resets +seed=9 +then=snapshots" "+test=stamping +seed=7 +then=msg_type"
NODE_MODELS     := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

node-watch:
	@mkdir -p $(NODE_WATCH)
	@for run in $(NODE_WATCH_RUNS); do \
	  log=$(NODE_WATCH)/$$(echo $$run | tr -d '+' | tr ' =' '_-').log; \
	  $(SIMULATE) -f tests/node_watch/files.f --top seq_tb $(NODE_MODELS) $$run > $$log 2>&1; \
	  tail -1 $$log | grep -q '^BENCH PASS' || { tail -5 $$log; echo "node-watch: $$run failed"; exit 1; }; \
	  echo "node-watch: $$run passed"; \
	done

node-watch-test:
	@mkdir -p $(NODE_WATCH)/reload
	sed 's/\.enable    (capture),/.enable    (capture || core_reset),/' rtl/slice/seq_ring_node.sv \
	  > $(NODE_WATCH)/reload/seq_ring_node.sv
	! cmp -s rtl/slice/seq_ring_node.sv $(NODE_WATCH)/reload/seq_ring_node.sv
	sed 's|^rtl/slice/seq_ring_node.sv$$|$(NODE_WATCH)/reload/seq_ring_node.sv|' tb/files.f > $(NODE_WATCH)/reload/files.f
	echo tests/node_watch/seq_tb_node_watch.sv >> $(NODE_WATCH)/reload/files.f
	grep -q '^$(NODE_WATCH)/reload/seq_ring_node.sv$$' $(NODE_WATCH)/reload/files.f
	bash tests/figures/expect_fail.sh "with no capture requested" -- bash -c \
	  "$(SIMULATE) -f $(NODE_WATCH)/reload/files.f --top seq_tb $(NODE_MODELS) +test=resets +seed=6 \
	     > $(NODE_WATCH)/reload/run.log 2>&1; cat $(NODE_WATCH)/reload/run.log; \
	   tail -1 $(NODE_WATCH)/reload/run.log | grep -q '^BENCH PASS'"

# ===========================================================================
# Scan shift
# ===========================================================================
$(SLICE)/%.v: $(SLICE)/%.odb flow/seq_slice/netlist.tcl
	NETLIST_STAGE=$* $(LAYOUT) $(LAYOUT_LOG) $(SLICE)/$*_netlist.log flow/seq_slice/netlist.tcl

scan-flush: $(SCAN_NETLIST) $(CHECKS)/asap7_cells.v
	@mkdir -p $(SLICE)/scan
	rm -f $(SLICE)/scan/chains.f
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_NETLIST) --plusargs $(SLICE)/scan/chains.f
	$(SIMULATE) --top seq_scan_tb --seed 1 -nospecify -f $(SLICE)/scan/chains.f $(CHECKS)/asap7_cells.v \
	  $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan/seq_scan_tb.sv 2>&1 | tee $(SLICE)/scan/scan.log
	grep -q '^scan: PASS' $(SLICE)/scan/scan.log

# ===========================================================================
# Scan shift of the top
# ===========================================================================
# The top's netlist runs with the slice's for every slice instance, so that
# chains 0 to 15 are shifted through the slices' pins.
TOP_SCAN       := $(TOP)/scan
TOP_SCAN_CASES := $(TOP_SCAN)/cases
TOP_CHAINS      = $(PYTHON) tests/scan/scan_chains.py --top seq_top --chains 18
scan_top_run    = $(SIMULATE) --top seq_scan_tb --seed 1 -nospecify -G TOP_LEVEL=1 -f $(2) $(CHECKS)/asap7_cells.v \
                  $(MACRO_MODELS) rtl/macros/fakeram7_256x256.v $(1) $(SCAN_NETLIST) tests/scan/seq_scan_tb.sv

$(TOP)/%.v: $(TOP)/%.odb flow/seq_top/netlist.tcl
	NETLIST_STAGE=$* $(TOP_LAYOUT) $(LAYOUT_LOG) $(TOP)/$*_netlist.log flow/seq_top/netlist.tcl

scan-flush-top: $(SCAN_TOP) $(SCAN_NETLIST) $(CHECKS)/asap7_cells.v
	@mkdir -p $(TOP_SCAN)
	rm -f $(TOP_SCAN)/chains.f
	$(TOP_CHAINS) --plusargs $(TOP_SCAN)/chains.f $(SCAN_TOP) $(SCAN_NETLIST) | tee $(TOP_SCAN)/chains.txt
	$(call scan_top_run,$(SCAN_TOP),$(TOP_SCAN)/chains.f) 2>&1 | tee $(TOP_SCAN)/scan.log
	grep -q '^scan: PASS' $(TOP_SCAN)/scan.log

# Bad inputs, each of which must fail: chain 16 given one flip-flop too
# many, a flip-flop of chain 16 left out of its chain, and slice 1's first
# and last scan inputs crossed
scan-flush-top-tests: $(SCAN_TOP) $(SCAN_NETLIST) $(CHECKS)/asap7_cells.v
	@mkdir -p $(TOP_SCAN_CASES)
	$(TOP_CHAINS) --plusargs $(TOP_SCAN_CASES)/chains.f $(SCAN_TOP) $(SCAN_NETLIST) > $(TOP_SCAN_CASES)/chains.txt
	awk -F= '$$1 == "+chain16_length" { $$2 += 1; print $$1 "=" $$2; next } { print }' \
	  $(TOP_SCAN_CASES)/chains.f > $(TOP_SCAN_CASES)/long.f
	$(EXPECT_FAIL) "scan: FAIL, 1 of 18 chains" -- $(call scan_top_run,$(SCAN_TOP),$(TOP_SCAN_CASES)/long.f)

	$(PYTHON) tests/scan/break_chain.py --bypass 16 $(SCAN_TOP) $(TOP_SCAN_CASES)/bypass.v
	$(EXPECT_FAIL) "scan_chains: FAIL chain 16" -- $(TOP_CHAINS) $(TOP_SCAN_CASES)/bypass.v $(SCAN_NETLIST)
	$(EXPECT_FAIL) "scan: FAIL, 1 of 18 chains" -- $(call scan_top_run,$(TOP_SCAN_CASES)/bypass.v,$(TOP_SCAN_CASES)/chains.f)

	$(PYTHON) tests/scan/break_chain.py --cross u_slice1 $(SCAN_TOP) $(TOP_SCAN_CASES)/cross.v
	$(EXPECT_FAIL) "scan_chains: FAIL chain 4" -- $(TOP_CHAINS) $(TOP_SCAN_CASES)/cross.v $(SCAN_NETLIST)
	$(EXPECT_FAIL) "scan: FAIL, 2 of 18 chains" -- $(call scan_top_run,$(TOP_SCAN_CASES)/cross.v,$(TOP_SCAN_CASES)/chains.f)

# ===========================================================================
# Equivalence
# ===========================================================================
EQUIV_LIBERTY = $(shell printf 'source flow/lib/platform.tcl\nputs [concat [cell_libs SS] [macro_libs $$slice_macros]]\n' | tclsh)

equiv-slice: $(EQUIV_SYNTH) $(EQUIV_LAYOUT)
	LIBERTY="$(EQUIV_LIBERTY)" bash tools/equiv_slice.sh $(SLICE)/equiv $(EQUIV_SYNTH) $(EQUIV_LAYOUT) \
	  $(SLICE_RTL) 2>&1 | tee $(SLICE)/equiv.log

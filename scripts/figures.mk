# ---------------------------------------------------------------------------
# figures.mk  Layout figures that sign-off does not measure
# ---------------------------------------------------------------------------
# Included by the Makefile after the layout stages' rules. Each figure reads
# a finished stage, is run after it and never builds one, so every target
# runs each time. SLICE_STAGE and TOP_STAGE choose the stages, TOP_STAGE at
# placement until the top is routed. Reports go to build/figures.

ifndef SLICE
$(error scripts/figures.mk needs SLICE and TOP, so include it after them)
endif

FIGURES      := build/figures
FLAT_PARTS   := $(FIGURES)/flat
SLICE_STAGE  ?= 6_final
TOP_STAGE    ?= 5_place
SLICE_VIEWS  ?= $(SLICE)/views

FIGURE_RUN    = $(LAYOUT) $(LAYOUT_LOG)
SLICE_FIGURE  = FIGURE_LEVEL=seq_slice FIGURE_DIR=$(SLICE) FIGURE_STAGE=$(SLICE_STAGE)
TOP_FIGURE    = FIGURE_LEVEL=seq_top FIGURE_DIR=$(TOP) FIGURE_STAGE=$(TOP_STAGE) SLICE_VIEWS=$(SLICE_VIEWS)
SESSION       = scripts/figure_session.tcl flow/lib/platform.tcl

# A finished stage that is missing stops the figure; it is never built here.
stage_present = @test -f $(1) || { echo "figures: $(1) is missing; run its layout stage first" >&2; exit 1; }

.PHONY: flat-timing figures-slice figures-top figures-tests
.PHONY: utilization-slice clock-tree-slice clock-tree-top clock-slew-slice slvt-slice slvt-top channels-top ir-slice ir-top

figures-slice: utilization-slice clock-tree-slice clock-slew-slice slvt-slice ir-slice
figures-top:   channels-top slvt-top ir-top clock-tree-top

# ===========================================================================
# Flat timing
# ===========================================================================
# The parts of both levels are written afresh each time, since a stage is
# checked here only for being there. Negative slack must stand in
# signoff/pending as flat-timing-STAGE-setup or -hold, STAGE being the top's.
flat-timing: flow/lib/platform.tcl scripts/stage_netlist.tcl scripts/flat_timing.tcl
	$(call stage_present,$(SLICE)/$(SLICE_STAGE).odb)
	$(call stage_present,$(TOP)/$(TOP_STAGE).odb)
	@mkdir -p $(FLAT_PARTS)
	$(SLICE_FIGURE) FLAT_DIR=$(FLAT_PARTS) $(FIGURE_RUN) $(FLAT_PARTS)/seq_slice.log scripts/stage_netlist.tcl
	$(TOP_FIGURE) FLAT_DIR=$(FLAT_PARTS) $(FIGURE_RUN) $(FLAT_PARTS)/seq_top.log scripts/stage_netlist.tcl
	FLAT_DIR=$(FLAT_PARTS) FLAT_TOP_STAGE=$(TOP_STAGE) FLAT_SLICE_STAGE=$(SLICE_STAGE) \
	  FLAT_REPORT=$(FIGURES)/flat_timing_$(TOP_STAGE).txt \
	  $(FIGURE_RUN) $(FIGURES)/flat_timing_$(TOP_STAGE).log scripts/flat_timing.tcl
	$(PYTHON) scripts/check_flat_timing.py $(FIGURES)/flat_timing_$(TOP_STAGE).txt --stage $(TOP_STAGE)

# ===========================================================================
# Port slice
# ===========================================================================
# Utilization at the floorplan, whose core was sized for 63%, and of the
# final layout
utilization-slice:
	$(call stage_present,$(SLICE)/2_floorplan.odb)
	$(call stage_present,$(SLICE)/$(SLICE_STAGE).odb)
	@mkdir -p $(FIGURES)
	for stage in 2_floorplan $(SLICE_STAGE); do \
	  FIGURE_DIR=$(SLICE) FIGURE_STAGE=$$stage $(FIGURE_RUN) $(FIGURES)/utilization_$$stage.log scripts/utilization.tcl \
	    | grep '^utilization:' || exit 1; \
	done

clock-tree-slice: $(SESSION)
	$(call stage_present,$(SLICE)/$(SLICE_STAGE).odb)
	@mkdir -p $(FIGURES)
	$(SLICE_FIGURE) FIGURE_CORNERS="SS TT FF" FIGURE_MODES=func CLOCK_TREE_REPORT=$(FIGURES)/clock_tree_seq_slice.txt \
	  $(FIGURE_RUN) $(FIGURES)/clock_tree_seq_slice.log scripts/clock_tree.tcl

# Slew at every clock tree pin, each corner and mode, against the
# clock-path limit
clock-slew-slice: $(SESSION)
	$(call stage_present,$(SLICE)/$(SLICE_STAGE).odb)
	@mkdir -p $(FIGURES)
	$(SLICE_FIGURE) FIGURE_CORNERS="SS TT FF" CLOCK_SLEW_REPORT=$(FIGURES)/clock_slew_seq_slice.txt \
	  $(FIGURE_RUN) $(FIGURES)/clock_slew_seq_slice.log scripts/clock_slew.tcl

# SLVT share of the layout's cells, capped at 35%
slvt-slice:
	$(call stage_present,$(SLICE)/$(SLICE_STAGE).def)
	$(PYTHON) scripts/cell_counts.py --max-slvt 0.35 $(SLICE)/$(SLICE_STAGE).def

# Static drop inside the slice, fed at its own supply pins, at the typical
# corner as sign-off takes it
ir-slice: $(SESSION) signoff/seq_slice.limits.toml
	$(call stage_present,$(SLICE)/$(SLICE_STAGE).odb)
	@mkdir -p $(FIGURES)
	$(SLICE_FIGURE) FIGURE_CORNERS=TT FIGURE_MODES=func IR_REPORT=$(FIGURES)/ir_seq_slice.txt \
	  $(FIGURE_RUN) $(FIGURES)/ir_seq_slice.log scripts/ir_drop.tcl
	$(PYTHON) scripts/check_ir_split.py --slice $(FIGURES)/ir_seq_slice.txt

# ===========================================================================
# Top
# ===========================================================================
channels-top:
	$(call stage_present,$(TOP)/$(TOP_STAGE).def)
	$(PYTHON) scripts/channels.py $(TOP)/$(TOP_STAGE).def --lef $(SLICE_VIEWS)/seq_slice.lef

slvt-top:
	$(call stage_present,$(TOP)/$(TOP_STAGE).def)
	$(PYTHON) scripts/cell_counts.py --max-slvt 0.35 $(TOP)/$(TOP_STAGE).def

# Needs the top's tree, so a stage from 6 on: the final one unless
# CLOCK_TREE_TOP_STAGE names another
CLOCK_TREE_TOP_STAGE ?= 6_final
clock-tree-top: $(SESSION)
	$(call stage_present,$(TOP)/$(CLOCK_TREE_TOP_STAGE).odb)
	@mkdir -p $(FIGURES)
	$(TOP_FIGURE) FIGURE_STAGE=$(CLOCK_TREE_TOP_STAGE) FIGURE_CORNERS="SS TT FF" FIGURE_MODES=func \
	  CLOCK_TREE_REPORT=$(FIGURES)/clock_tree_seq_top.txt \
	  $(FIGURE_RUN) $(FIGURES)/clock_tree_seq_top.log scripts/clock_tree.tcl

# Static drop of the top's final layout, fed at the bumps, with each slice
# drawing its power at the workload from its whole sign-off run as
# runs/signoff.csv records it, then both levels against their shares. It
# stands in for sign-off's own check of the top, which feeds each slice's
# current at the centres of its supply pin shapes.
IR_TOP_STAGE ?= 6_final
ir-top: $(SESSION) flow/seq_top/bumps.toml signoff/seq_top.limits.toml runs/signoff.csv
	$(call stage_present,$(TOP)/$(IR_TOP_STAGE).odb)
	$(call stage_present,$(FIGURES)/ir_seq_slice.txt)
	$(TOP_FIGURE) FIGURE_STAGE=$(IR_TOP_STAGE) FIGURE_CORNERS=TT FIGURE_MODES=func SLICE_POWER_CSV=runs/signoff.csv \
	  IR_BUMPS=flow/seq_top/bumps.toml IR_REPORT=$(FIGURES)/ir_seq_top.txt \
	  $(FIGURE_RUN) $(FIGURES)/ir_seq_top.log scripts/ir_drop.tcl
	$(PYTHON) scripts/check_ir_split.py --slice $(FIGURES)/ir_seq_slice.txt --top $(FIGURES)/ir_seq_top.txt

# ===========================================================================
# Failure tests
# ===========================================================================
# Each script is run once on a bad input and must fail with its own message.
EXPECT_FAIL   := bash tests/figures/expect_fail.sh
FIGURE_CASES  := tests/cases/figures

figures-tests:
	@mkdir -p $(FIGURES)/tests
	$(EXPECT_FAIL) "cannot read 'path: ss_func" -- $(PYTHON) scripts/check_flat_timing.py \
	  $(FIGURE_CASES)/flat_unreadable.txt --stage 5_place
	$(EXPECT_FAIL) "FAIL flat-timing-5_place-setup" -- $(PYTHON) scripts/check_flat_timing.py \
	  $(FIGURE_CASES)/flat_negative.txt --stage 5_place --pending $(FIGURE_CASES)/pending
	$(EXPECT_FAIL) "no figures of ff_shift" -- $(PYTHON) scripts/check_flat_timing.py \
	  $(FIGURE_CASES)/flat_short.txt --stage 5_place --pending $(FIGURE_CASES)/pending
	$(EXPECT_FAIL) "FAIL over 12 um" -- $(PYTHON) scripts/channels.py $(FIGURE_CASES)/wide_channel.def \
	  --lef $(FIGURE_CASES)/block.lef
	$(EXPECT_FAIL) "cannot read the component line" -- $(PYTHON) scripts/channels.py \
	  $(FIGURE_CASES)/broken_component.def --lef $(FIGURE_CASES)/block.lef
	$(EXPECT_FAIL) "FAIL SLVT share 50.0 %" -- $(PYTHON) scripts/cell_counts.py --max-slvt 0.35 \
	  $(FIGURE_CASES)/slvt_heavy.def
	$(EXPECT_FAIL) "cannot read the component line" -- $(PYTHON) scripts/cell_counts.py --max-slvt 0.35 \
	  $(FIGURE_CASES)/broken_component.def
	$(EXPECT_FAIL) "FAIL VDD slice and top" -- $(PYTHON) scripts/check_ir_split.py \
	  --slice $(FIGURE_CASES)/ir_slice.txt --top $(FIGURE_CASES)/ir_top_over.txt
	$(EXPECT_FAIL) "cannot read 'rail: VDD worst" -- $(PYTHON) scripts/check_ir_split.py \
	  --slice $(FIGURE_CASES)/ir_slice_unreadable.txt --top $(FIGURE_CASES)/ir_top_over.txt
	$(EXPECT_FAIL) "no database" -- env FIGURE_DIR=$(SLICE) FIGURE_STAGE=no_such_stage \
	  $(FIGURE_RUN) $(FIGURES)/tests/utilization.log scripts/utilization.tcl
	$(EXPECT_FAIL) "has no clock tree" -- env $(SLICE_FIGURE) FIGURE_STAGE=5_place FIGURE_CORNERS=TT FIGURE_MODES=func \
	  CLOCK_TREE_REPORT=$(FIGURES)/tests/clock_tree.txt $(FIGURE_RUN) $(FIGURES)/tests/clock_tree.log scripts/clock_tree.tcl
	$(EXPECT_FAIL) "result: FAIL" -- env $(SLICE_FIGURE) FIGURE_CORNERS=TT FIGURE_MODES=func \
	  CLOCK_SLEW_LIMIT_FILES=$(FIGURE_CASES)/tight_clock_slew.sdc CLOCK_SLEW_REPORT=$(FIGURES)/tests/clock_slew.txt \
	  $(FIGURE_RUN) $(FIGURES)/tests/clock_slew.log scripts/clock_slew.tcl
	$(EXPECT_FAIL) "no slice power" -- env $(TOP_FIGURE) FIGURE_CORNERS=TT FIGURE_MODES=func \
	  SLICE_IR_REPORT=$(FIGURE_CASES)/ir_slice_no_power.txt IR_BUMPS=flow/seq_top/bumps.toml \
	  IR_REPORT=$(FIGURES)/tests/ir_top.txt $(FIGURE_RUN) $(FIGURES)/tests/ir_top.log scripts/ir_drop.tcl
	$(EXPECT_FAIL) "no seq_slice power_mw" -- env $(TOP_FIGURE) FIGURE_CORNERS=TT FIGURE_MODES=func \
	  SLICE_POWER_CSV=$(FIGURE_CASES)/signoff_no_slice_power.csv IR_BUMPS=flow/seq_top/bumps.toml \
	  IR_REPORT=$(FIGURES)/tests/ir_top_csv.txt $(FIGURE_RUN) $(FIGURES)/tests/ir_top_csv.log scripts/ir_drop.tcl
	$(EXPECT_FAIL) "no seq_top power_mw" -- env $(TOP_FIGURE) FIGURE_CORNERS=TT FIGURE_MODES=func \
	  SLICE_POWER_CSV=$(FIGURE_CASES)/signoff_no_top_power.csv IR_BUMPS=flow/seq_top/bumps.toml \
	  IR_REPORT=$(FIGURES)/tests/ir_top_csv.txt $(FIGURE_RUN) $(FIGURES)/tests/ir_top_csv.log scripts/ir_drop.tcl
	$(EXPECT_FAIL) "no cell of the top drives a clock net" -- env $(TOP_FIGURE) FIGURE_STAGE=5_place FIGURE_CORNERS=TT \
	  FIGURE_MODES=func SLICE_POWER_CSV=runs/signoff.csv IR_BUMPS=flow/seq_top/bumps.toml \
	  IR_REPORT=$(FIGURES)/tests/ir_top_tree.txt $(FIGURE_RUN) $(FIGURES)/tests/ir_top_tree.log scripts/ir_drop.tcl
	$(EXPECT_FAIL) "no $(FIGURES)/tests/none/seq_top" -- env FLAT_DIR=$(FIGURES)/tests/none FLAT_TOP_STAGE=$(TOP_STAGE) \
	  FLAT_SLICE_STAGE=$(SLICE_STAGE) FLAT_REPORT=$(FIGURES)/tests/flat.txt \
	  $(FIGURE_RUN) $(FIGURES)/tests/flat.log scripts/flat_timing.tcl
	$(EXPECT_FAIL) "FLAT_DIR is not set" -- env $(SLICE_FIGURE) FLAT_DIR= \
	  $(FIGURE_RUN) $(FIGURES)/tests/stage_netlist.log scripts/stage_netlist.tcl
	@echo "figures-tests: every script failed on its bad input"

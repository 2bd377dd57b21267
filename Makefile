# ---------------------------------------------------------------------------
# Makefile  Session layer synthesis, layout, checks and sign-off
# ---------------------------------------------------------------------------
# Each layout stage writes NAME.odb and NAME.def into build/LEVEL. A stage is
# redone when the content of its inputs changes, not their dates: NAME.hash
# holds a sum over the inputs and the previous stage's sum, and is rewritten
# only when that sum changes.

.DEFAULT_GOAL := all

include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:
.PRECIOUS: %.hash

SLICE        := build/seq_slice
TOP          := build/seq_top
PYTHON       ?= python3

RTL_COMMON   := rtl/common/seq_pkg.sv $(filter-out rtl/common/seq_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL    := $(filter-out rtl/common/seq_sram_256x256.sv,$(RTL_COMMON)) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL      := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) rtl/slice/seq_slice.sv

FLOW_LIB     := flow/lib/platform.tcl flow/lib/setup.tcl

# Replay engines of a slice for a trial synthesis; empty keeps the RTL's own
NUM_REPLAY   ?=
export NUM_REPLAY
SLICE_SETUP  := $(FLOW_LIB) flow/seq_slice/setup.tcl flow/sdc/seq_slice_func.sdc

# Sum of the prerequisites' content and the trial setting; the file changes
# only with the sum
define content_hash
	@mkdir -p $(@D)
	@(sha256sum $(filter-out FORCE,$^); echo "NUM_REPLAY=$(NUM_REPLAY)") | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all ci model model-test signoff FORCE
.PHONY: synth-slice floorplan-slice scan-slice pdn-slice place-slice views-slice image-slice synth-top
.PHONY: design-slice design-top early-slice early-top check-floorplan counts counts-top slack-slice slack-top slack-final-slice slack-final-top

all: place-slice place-top

# ===========================================================================
# Port slice
# ===========================================================================
synth-slice:     $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
scan-slice:      $(SLICE)/3_scan.odb
pdn-slice:       $(SLICE)/4_pdn.odb
place-slice:     $(SLICE)/5_place.odb
views-slice:     $(SLICE)/views/seq_slice_ss.lib $(SLICE)/views/seq_slice_tt.lib $(SLICE)/views/seq_slice_ff.lib
image-slice:     $(SLICE)/5_place.png

$(SLICE)/1_synth.hash: $(SLICE_RTL) tools/synth.tcl flow/lib/platform.tcl flow/sdc/seq_slice_func.sdc FORCE
	$(content_hash)
$(SLICE)/1_synth.v: $(SLICE)/1_synth.hash
	$(SYNTH) seq_slice $(SLICE) flow/sdc/seq_slice_func.sdc $(SLICE_RTL) 2>&1 | tee $(SLICE)/1_synth.log

$(SLICE)/2_floorplan.hash: $(SLICE)/1_synth.hash flow/seq_slice/floorplan.tcl $(SLICE_SETUP) FORCE
	$(content_hash)
$(SLICE)/2_floorplan.odb: $(SLICE)/2_floorplan.hash | $(SLICE)/1_synth.v
	$(LAYOUT) $(LAYOUT_LOG) $(SLICE)/2_floorplan.log flow/seq_slice/floorplan.tcl

$(SLICE)/3_scan.hash: $(SLICE)/2_floorplan.hash flow/seq_slice/scan.tcl $(SLICE_SETUP) FORCE
	$(content_hash)
$(SLICE)/3_scan.odb: $(SLICE)/3_scan.hash | $(SLICE)/2_floorplan.odb
	$(LAYOUT) $(LAYOUT_LOG) $(SLICE)/3_scan.log flow/seq_slice/scan.tcl

$(SLICE)/4_pdn.hash: $(SLICE)/3_scan.hash flow/seq_slice/pdn.tcl $(SLICE_SETUP) FORCE
	$(content_hash)
$(SLICE)/4_pdn.odb: $(SLICE)/4_pdn.hash | $(SLICE)/3_scan.odb
	$(LAYOUT) $(LAYOUT_LOG) $(SLICE)/4_pdn.log flow/seq_slice/pdn.tcl

$(SLICE)/5_place.hash: $(SLICE)/4_pdn.hash flow/seq_slice/place.tcl flow/seq_slice/scan_chains.tcl $(SLICE_SETUP) FORCE
	$(content_hash)
$(SLICE)/5_place.odb: $(SLICE)/5_place.hash | $(SLICE)/4_pdn.odb
	$(LAYOUT) $(LAYOUT_LOG) $(SLICE)/5_place.log flow/seq_slice/place.tcl

# Timing views (one session a corner) and abstract for the top, from the
# routed slice and its extraction, so that each view carries that corner's
# clock insertion delay
$(SLICE)/views/seq_slice_%.hash: $(SLICE)/6_final.hash flow/seq_slice/views.tcl flow/sdc/seq_slice_views.sdc FORCE
	$(content_hash)
$(SLICE)/views/seq_slice_ss.lib: $(SLICE)/views/seq_slice_ss.hash | $(SLICE)/6_final.odb
	VIEW_CORNER=SS VIEW_STAGE=6_final $(LAYOUT) $(LAYOUT_LOG) $(SLICE)/views/ss.log flow/seq_slice/views.tcl
$(SLICE)/views/seq_slice_tt.lib: $(SLICE)/views/seq_slice_tt.hash | $(SLICE)/6_final.odb
	VIEW_CORNER=TT VIEW_STAGE=6_final $(LAYOUT) $(LAYOUT_LOG) $(SLICE)/views/tt.log flow/seq_slice/views.tcl
$(SLICE)/views/seq_slice_ff.lib: $(SLICE)/views/seq_slice_ff.hash | $(SLICE)/6_final.odb
	VIEW_CORNER=FF VIEW_STAGE=6_final $(LAYOUT) $(LAYOUT_LOG) $(SLICE)/views/ff.log flow/seq_slice/views.tcl

$(SLICE)/5_place.png: $(SLICE)/5_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SLICE)/5_place.def IMAGE_PNG=$@ \
	  IMAGE_MACROS="fakeram_256x128 fakeram_256x64 fakeregfile_64x64" openroad -gui -exit scripts/layout_image.tcl

include flow/seq_slice/route.mk

# ===========================================================================
# Top
# ===========================================================================
synth-top: $(TOP)/1_synth.v

$(TOP)/1_synth.hash: $(TOP_RTL) tools/synth.tcl flow/lib/platform.tcl flow/sdc/seq_top_func.sdc $(SLICE)/views/seq_slice_ss.hash FORCE
	$(content_hash)
$(TOP)/1_synth.v: $(TOP)/1_synth.hash | $(SLICE)/views/seq_slice_ss.lib
	SLICE_VIEW=$(SLICE)/views/seq_slice_ss.lib $(SYNTH) seq_top $(TOP) flow/sdc/seq_top_func.sdc $(TOP_RTL) 2>&1 | tee $(TOP)/1_synth.log

include flow/seq_top/top.mk
include flow/spares.mk
include tools/checks.mk
include scripts/figures.mk

# ===========================================================================
# Checks
# ===========================================================================
# Mutants and coverage repeat the bench many times: eight cores each
design-slice:
	signoff run signoff/seq_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/design-slice

design-top:
	signoff run signoff/seq_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/design-top

early-slice: $(SLICE)/5_place.odb
	signoff run signoff/seq_slice.toml --early $(SLICE)/5_place.def --out build/signoff/early-slice

early-top: $(TOP)/5_place.odb $(SLICE)/views/seq_slice_tt.lib $(SLICE)/views/seq_slice_ff.lib
	signoff run signoff/seq_top.toml --early $(TOP)/5_place.def --out build/signoff/early-top

check-floorplan: $(SLICE)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(SLICE)/5_place.def --setup flow/seq_slice/setup.tcl

# Every file under build/ that a level's sign-off configuration names must
# be built by that level's sign-off target; the check's own tests come first
.PHONY: signoff-inputs
signoff-inputs:
	PYTHONPYCACHEPREFIX=build/pycache $(PYTHON) -m unittest discover -s tests/signoff_inputs -v
	$(PYTHON) scripts/check_signoff_inputs.py --config signoff/seq_slice.toml --target signoff-slice
	$(PYTHON) scripts/check_signoff_inputs.py --config signoff/seq_top.toml --target signoff-top

# Negative slack of a placed level must stand in signoff/pending
slack-slice: $(SLICE)/5_place.odb
	$(PYTHON) scripts/check_slack.py --level seq_slice --stage 5_place --log $(SLICE)/5_place.log

slack-final-slice: $(SLICE)/6_final.gds
	$(PYTHON) scripts/check_slack.py --level seq_slice --stage 6_final --log $(SLICE)/6_final.out --scenes final --drc

slack-top: $(TOP)/5_place.odb
	$(PYTHON) scripts/check_slack.py --level seq_top --stage 5_place --log $(TOP)/5_place.log

slack-final-top: $(TOP)/6_final.gds
	$(PYTHON) scripts/check_slack.py --level seq_top --stage 6_final --log $(TOP)/6_final.out --scenes final --drc

# Cells by unit, and the SLVT share against its cap of 35%
counts: $(SLICE)/1_synth.v
	$(PYTHON) scripts/cell_counts.py --max-slvt 0.35 $(SLICE)/1_synth.v

counts-top: $(TOP)/1_synth.v
	$(PYTHON) scripts/cell_counts.py --max-slvt 0.35 $(TOP)/1_synth.v

# What CI runs, in order. Every step runs, and any failure fails the whole.
CI_STEPS := model-test spares-tests plan-tests signoff-inputs proof-reserve design-slice design-top place-slice slack-slice counts check-floorplan early-slice \
            final-slice slack-final-slice spares-slice reset-x node-watch node-watch-test scan-flush equiv-slice \
            synth-top counts-top place-top slack-top early-top final-top slack-final-top \
            spares-top scan-flush-top scan-flush-top-tests \
            figures-tests flat-timing utilization-slice slvt-slice clock-tree-slice channels-top slvt-top

ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

# ===========================================================================
# Models and sign-off
# ===========================================================================
model:
	sh model/murphi/run.sh

# Reference model's own tests; the bytecode goes to build/
model-test:
	PYTHONPYCACHEPREFIX=build/pycache $(PYTHON) -m unittest discover -s tests/model

# ===========================================================================
# Formal proofs
# ===========================================================================
# The credit bound must be proved. The same proof one credit tighter must
# fail on that bound, which shows that the proof can still fail.
PROOF := build/formal

.PHONY: proof-reserve

proof-reserve:
	@mkdir -p $(PROOF)
	cd formal && sby -f -d $(CURDIR)/$(PROOF)/reserve_bound reserve.sby bound
	cd formal && sby -f -d $(CURDIR)/$(PROOF)/reserve_tight reserve.sby tight; status=$$?; \
	if [ $$status -ne 2 ]; then echo "proof-reserve: tight bound ended with $$status, not a failure"; exit 1; fi
	grep -q "failed assertion .*reserve_bound" $(PROOF)/reserve_tight/logfile.txt
	@echo "proof-reserve: bound proved, tight bound fails"

# ===========================================================================
# Sign-off
# ===========================================================================
# Every level from its RTL to GDS, then a whole run of the sign-off command
# on each (slice first, since the top's run needs the slice's), with both
# modes in each configuration, then the project's own checks and figures.
# Every step runs, and any failure fails the whole. Not part of CI.
SIGNOFF_CORES ?= 4
# The figures are steps of their own, so that a figure that fails stops no
# other: ir-top reads ir-slice's report.
FIGURE_STEPS  := utilization-slice clock-tree-slice clock-slew-slice slvt-slice ir-slice \
                 channels-top slvt-top ir-top clock-tree-top
SIGNOFF_STEPS := signoff-inputs final-slice signoff-slice final-top signoff-top \
                 spares-slice spares-top reset-x node-watch scan-flush scan-flush-top scan-flush-top-tests equiv-slice \
                 flat-timing $(FIGURE_STEPS)

.PHONY: signoff-slice signoff-top

signoff-slice: final-slice
	signoff run signoff/seq_slice.toml --record -j $(SIGNOFF_CORES)

# The top's configuration names the slice's view at each of the three
# corners, SS, TT and FF; the top's own layout reads only SS and FF.
signoff-top: final-top views-slice
	signoff run signoff/seq_top.toml --record -j $(SIGNOFF_CORES)

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF STEPS FAILED:$$failed"; exit 1; fi; \
	echo "every sign-off step passed"

# ---------------------------------------------------------------------------
# spares.mk  Spare cell checks of the slice and the top
# ---------------------------------------------------------------------------
# Included by the Makefile after route.mk and top.mk, whose stage and LEF
# lists it uses.

.PHONY: spares-slice spares-top spares-tests

# Placement of either level redoes with the spare script
$(SLICE)/5_place.hash: flow/lib/spares.tcl
$(TOP)/5_1_global.hash: flow/lib/spares.tcl

# Stage whose layout is checked; the last of each level unless given
SPARES_SLICE_STAGE ?= 6_final
SPARES_TOP_STAGE   ?= 6_final

SPARE_TYPES     = INV BUF NAND2 NOR2 AND2 OR2 AOI22 OAI22 XOR2 AO22 SDFH@core_clk SDFH@ring_clk
SPARE_CHECK     = $(PYTHON) scripts/check_spares.py --min-percent 2.0 --max-distance 25 \
                  --clock core_clk --clock ring_clk --scan-enable scan_en $(addprefix --type ,$(SPARE_TYPES))
SPARE_TOP_LEFS := $(SLICE_LEFS) $(ASAP7)/lef/fakeram7_256x256.lef $(SLICE)/views/seq_slice.lef

# Spare flip-flops must be tree leaves once the clock tree is built
spare_tree = $(if $(filter 5_place,$(1)),,--tree)

spares-slice: $(SLICE)/$(SPARES_SLICE_STAGE).odb
	$(SPARE_CHECK) $(call spare_tree,$(SPARES_SLICE_STAGE)) $(addprefix --lef ,$(SLICE_LEFS)) \
	  $(SLICE)/$(SPARES_SLICE_STAGE).def \
	  | tee $(SLICE)/$(SPARES_SLICE_STAGE)_spares.txt

spares-top: $(TOP)/$(SPARES_TOP_STAGE).odb
	$(SPARE_CHECK) $(call spare_tree,$(SPARES_TOP_STAGE)) $(addprefix --lef ,$(SPARE_TOP_LEFS)) \
	  $(TOP)/$(SPARES_TOP_STAGE).def \
	  | tee $(TOP)/$(SPARES_TOP_STAGE)_spares.txt

# The check against a small layout and its mutants, each of which must fail
spares-tests:
	PYTHONPYCACHEPREFIX=build/pycache $(PYTHON) -m unittest discover -s tests/spares -v

# 100 MHZ GRADE
# Release 1.1's function (the frozen RTL with ECO 1's patch, from the
# patched copy in $(ECO_SRC)) synthesized and laid out anew at clk 10 ns and
# csr_clk 20 ns. The layout runs the flow's own stages in $(GRADE_DIR),
# with the grade's constraints and settings.
GRADE_DIR := build/rapd_100
GRADE_SDC_DIR := constraints/rapd_100
GRADE_FLOW_SDC := $(GRADE_SDC_DIR)/rapd_flow.sdc
GRADE_SETTINGS := flow/rapd_100.tcl
GRADE_DESIGN := rapd_100/design.json
GRADE_FILES = $(DESIGN_FILES) --design $(GRADE_DESIGN)

.PHONY: grade-synth

# SYNTHESIS
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/$(TOP).v
GRADE_SYNTH_COMMAND = $(call synthesize,sky130,$(GRADE_SYNTH_DIR),$(SYNTH_LIBS),$(TECH_LEF),$(SYNTH_LEFS),$$files,$(GRADE_FLOW_SDC),$(CLOCK_GATE_CELLS))

$(GRADE_SYNTH_DIR)/inputs.sha: export STAMP_TEXT = $(GRADE_SYNTH_COMMAND) $(SYNTH_VERSION)
$(GRADE_SYNTH_DIR)/inputs.sha: FORCE $(SRAM_FLOW_LIBS) $(ECO_SRC)/patched
	@files=$$($(GRADE_FILES) --kit sky130) && $(STAMP) $@ --text-env STAMP_TEXT $$files $(GRADE_SDC_DIR) tools/synth.tcl $(SYNTH_LIBS) $(SYNTH_LEFS) $(TECH_LEF)

$(GRADE_SYNTH_NETLIST): $(GRADE_SYNTH_DIR)/inputs.sha
	rm -rf $(GRADE_SYNTH_DIR)/stages
	files=$$($(GRADE_FILES) --kit sky130) && $(GRADE_SYNTH_COMMAND) > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(GRADE_SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/unit_cells.py $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $@ > $(GRADE_SYNTH_DIR)/units.rpt
	$(PYTHON) scripts/unit_cells.py --depth 2 $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $@ > $(GRADE_SYNTH_DIR)/units_depth2.rpt
	@grep -h "FLOW-04[012]" $(GRADE_SYNTH_DIR)/synth.log || true
	@tail -n 3 $(GRADE_SYNTH_DIR)/units.rpt

grade-synth: $(GRADE_SYNTH_NETLIST)

# LAYOUT
# The flow's rules, made again with the grade's folder, netlist,
# constraints and settings. The SRAM views are release 1.1's.
GRADE_LAYOUT = $(MAKE) --no-print-directory LAYOUT_DIR=$(GRADE_DIR) LAYOUT_NETLIST=$(GRADE_SYNTH_NETLIST) \
	LAYOUT_SDC=$(GRADE_FLOW_SDC) LAYOUT_SETTINGS=$(GRADE_SETTINGS) LAYOUT_SRAM_LIB_DIR=$(SRAM_FLOW_DIR)

GRADE_STAGES := floorplan scan_swap pdn scan place cts route finish eco layout layout_picture
.PHONY: $(GRADE_STAGES:%=grade-%)

$(GRADE_STAGES:%=grade-%): grade-%: $(GRADE_SYNTH_NETLIST) $(SRAM_FLOW_LIBS)
	$(GRADE_LAYOUT) $*

include rapd_100/latency.mk
include rapd_100/checks.mk

# PATH CLASSES
# The worst setup path of each class that limits the grade, at ss with the
# layout's slow parasitics and the grade's functional constraints. With
# PATH_CLASS_LAYOUT=build/rapd it times r12 at 10 ns.
PATH_CLASS_LAYOUT ?= $(GRADE_DIR)

.PHONY: grade-path-classes
grade-path-classes: $(SRAM_FLOW_LIBS)
	@test -f $(PATH_CLASS_LAYOUT)/eco/$(TOP).slow.spef || { echo "no finished layout in $(PATH_CLASS_LAYOUT)"; exit 1; }
	@LAYOUT_DIR=$(PATH_CLASS_LAYOUT) LAYOUT_SDC=$(GRADE_SDC_DIR)/rapd_func.sdc LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  LAYOUT_SETTINGS= SRAM_LIB_DIR=$(SRAM_FLOW_DIR) SRAM_LEF_DIR=$(PATH_CLASS_LAYOUT)/sram_lef REPORT_STAGE=eco \
	  $(PNR) flow/path_classes.tcl > $(PATH_CLASS_LAYOUT)/eco/path_classes.log 2>&1 \
	  || { tail -20 $(PATH_CLASS_LAYOUT)/eco/path_classes.log; exit 1; }
	@grep "^PATHS " $(PATH_CLASS_LAYOUT)/eco/path_classes.log

# PLACED CHECKS
# The grade's placed database: legal, fixed macros and every supply pin on
# its net, the placed netlist for equivalence, and the floorplan and scan
# targets with the grade's settings.
GRADE_CI_DIR := $(GRADE_DIR)/ci
GRADE_PLACED_DB := $(GRADE_DIR)/place/$(TOP).odb
GRADE_PLACED_DEF := $(GRADE_DIR)/place/$(TOP).def
GRADE_PLACED_NETLIST := $(GRADE_CI_DIR)/placed.v

$(GRADE_CI_DIR)/placed.sha: FORCE
	@$(STAMP) $@ $(GRADE_PLACED_DB) scripts/check_placed.tcl

$(GRADE_PLACED_NETLIST): $(GRADE_CI_DIR)/placed.sha
	PLACED_DB=$(GRADE_PLACED_DB) PLACED_NETLIST=$@ $(PNR) scripts/check_placed.tcl > $(GRADE_CI_DIR)/check_placed.log 2>&1 \
	  || { grep -E "^PLACED|rror" $(GRADE_CI_DIR)/check_placed.log; exit 1; }
	@grep "^PLACED" $(GRADE_CI_DIR)/check_placed.log

.PHONY: grade-check-floorplan
grade-check-floorplan: $(GRADE_SYNTH_NETLIST)
	$(PYTHON) scripts/check_floorplan.py --def $(GRADE_PLACED_DEF) --settings flow/settings.tcl --settings $(GRADE_SETTINGS) \
	  --netlist $(GRADE_SYNTH_NETLIST) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --faults

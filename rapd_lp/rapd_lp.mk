# LOW-POWER REVISION OF THE 80 MHZ GRADE
# Release 1.5's function (the frozen RTL with ECO 1's and ECO 3's patches)
# with the low-power patch and ECO 4's on top, applied to a copy in $(LP_SRC),
# synthesized at 80 MHz and laid out anew by the flow's stages in $(LP_DIR)
# on r12's floorplan, with spare cells and the revision's settings.
LP_DIR := build/rapd_lp
LP_SRC := $(LP_DIR)/src
LP_PATCH := eco/lp_rtl.patch
LP_DESIGN := rapd_lp/design.json
LP_SETTINGS := flow/rapd_lp.tcl
LP_FILES = $(DESIGN_FILES) --design $(LP_DESIGN)
LP_PATCHES := $(ECO_PATCHES) $(ECO3_PATCH) $(LP_PATCH) $(ECO4_PATCH) $(ECO4_TB_PATCH)

.PHONY: lp-rtl lp-synth lp-ihp-synth

# PATCHED COPY
$(LP_SRC)/inputs.sha: FORCE
	@$(STAMP) $@ rtl tb tests/netlist scripts/check_scan.py $(LP_PATCHES)

$(LP_SRC)/patched: $(LP_SRC)/inputs.sha
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/tests $(LP_SRC)/scripts
	mkdir -p $(LP_SRC)/tests $(LP_SRC)/scripts
	cp -r rtl $(LP_SRC)/rtl
	cp -r tb $(LP_SRC)/tb
	cp -r tests/netlist $(LP_SRC)/tests/netlist
	cp scripts/check_scan.py $(LP_SRC)/scripts/check_scan.py
	for patch in $(LP_PATCHES); do patch -d $(LP_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

lp-rtl: $(LP_SRC)/patched

# SYNTHESIS
# The 80 MHz commands and settings on the patched copy, for sky130 and for
# the IHP reference.
LP_SYNTH_NETLIST := $(LP_DIR)/synth/$(TOP).v
$(eval $(call eco3_synthesis,$(LP_DIR),$(LP_DESIGN),$(FLOW_SDC),$(sort $(wildcard constraints/*.sdc)),$(LP_SRC)/patched))

LP_IHP_DIR := $(LP_DIR)/ihp
LP_IHP_NETLIST := $(LP_IHP_DIR)/$(TOP).v
LP_IHP_COMMAND = $(call synthesize,ihp,$(LP_IHP_DIR),$(IHP_LIBS),$(IHP_TECH_LEF),$(IHP_LEFS),$$files,$(FLOW_SDC),sg13g2_slgcp_*)

$(LP_IHP_DIR)/inputs.sha: export STAMP_TEXT = $(LP_IHP_COMMAND) $(SYNTH_VERSION)
$(LP_IHP_DIR)/inputs.sha: FORCE $(LP_SRC)/patched
	@files=$$($(LP_FILES) --kit ihp) && $(STAMP) $@ --text-env STAMP_TEXT $$files $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl $(IHP_LIBS) $(IHP_LEFS) $(IHP_TECH_LEF)

$(LP_IHP_NETLIST): $(LP_IHP_DIR)/inputs.sha
	rm -rf $(LP_IHP_DIR)/stages
	files=$$($(LP_FILES) --kit ihp) && $(LP_IHP_COMMAND) > $(LP_IHP_DIR)/synth.log 2>&1 || { tail -n 40 $(LP_IHP_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/unit_cells.py $(foreach lib,$(IHP_LIBS),--lib $(lib)) $@ > $(LP_IHP_DIR)/units.rpt
	@tail -n 3 $(LP_IHP_DIR)/units.rpt

lp-synth: $(LP_SYNTH_NETLIST)
lp-ihp-synth: $(LP_IHP_NETLIST)

# LAYOUT
# The flow's rules with the revision's folder, netlist and settings, r12's
# floorplan script and constraints, and spare cells after the chains.
LP_LAYOUT = $(MAKE) --no-print-directory LAYOUT_DIR=$(LP_DIR) LAYOUT_NETLIST=$(LP_SYNTH_NETLIST) \
	LAYOUT_SDC=$(FLOW_SDC) LAYOUT_SETTINGS=$(LP_SETTINGS) LAYOUT_SRAM_LIB_DIR=$(SRAM_FLOW_DIR) \
	LAYOUT_SCRIPT_scan=compact_scan LAYOUT_EXTRA_scan="flow/scan_stitch.tcl flow/spare_cells.tcl" \
	LAYOUT_SCRIPT_cts=lp_cts

LP_STAGES := floorplan scan_swap pdn scan place cts route finish eco layout layout_picture layout-reports
.PHONY: $(LP_STAGES:%=lp-%)

$(LP_STAGES:%=lp-%): lp-%: $(LP_SYNTH_NETLIST) $(SRAM_FLOW_LIBS)
	$(LP_LAYOUT) $*

# POWER BREAKDOWN
# Sign-off's power check of a layout, run alone, and its instance report
# split by unit and class. The base is ECO 1's layout (run so7's figures);
# the revision's SRAM estimate must be at least 40% under the base's.
POWER_TT_LIB := $(SKY130)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --lib $(POWER_TT_LIB)
BASE_POWER_DIR := build/signoff/eco1_power
LP_POWER_DIR := build/signoff/lp_power

.PHONY: power-breakdown-base power-breakdown-lp

power-breakdown-base: $(ECO_DIR)/$(TOP).gds $(ECO_SYNTH_NETLIST) $(SRAM_POWER_LIBS)
	signoff run signoff/$(TOP)_eco1.toml --only power --out $(BASE_POWER_DIR)
	$(BREAKDOWN) --instances $(BASE_POWER_DIR)/power/instances.tsv --activity $(BASE_POWER_DIR)/activity/activity.tcl \
	  --netlist $(ECO_DIR)/$(TOP).v --label "ECO 1's layout" --out $(ECO_DIR)/own/power

power-breakdown-lp: $(LP_DIR)/eco/$(TOP).gds $(LP_SYNTH_NETLIST) $(SRAM_POWER_LIBS)
	@test -f $(ECO_DIR)/own/power/breakdown.rpt || { echo "no base breakdown: make power-breakdown-base"; exit 1; }
	signoff run signoff/$(TOP)_lp.toml --only power --out $(LP_POWER_DIR)
	$(BREAKDOWN) --instances $(LP_POWER_DIR)/power/instances.tsv --activity $(LP_POWER_DIR)/activity/activity.tcl \
	  --netlist $(LP_DIR)/eco/$(TOP).v --label "the low-power revision" --out $(LP_DIR)/own/power \
	  --base $(ECO_DIR)/own/power/breakdown.rpt --sram-saving 40
include rapd_lp/checks.mk

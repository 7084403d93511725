# ECO 4: ENABLE COPY RESET AND CAPTURE CLOCK IN DRAIN
# One RTL patch and one bench patch on top of each layout's own patches,
# applied to a copy. The low-power revision takes them in its own chain
# (rapd_lp/rapd_lp.mk). The 100 MHz grade and the compact derivative are
# synthesized and laid out anew from their copies, with g3's and b3's
# stages and settings, in place of ECO 3's metal change on g3 and ECO 2.
ECO4_PATCH := eco/eco4_rtl.patch
ECO4_TB_PATCH := eco/eco4_tb.patch
GRADE_ECO4_DIR := build/rapd_100_eco4
COMPACT_ECO4_DIR := build/rapd_compact_eco4
GRADE_ECO4_SRC := $(GRADE_ECO4_DIR)/src
COMPACT_ECO4_SRC := $(COMPACT_ECO4_DIR)/src
GRADE_ECO4_PATCHES := $(ECO_PATCHES) $(ECO3_PATCH) $(ECO4_PATCH) $(ECO4_TB_PATCH)
COMPACT_ECO4_PATCHES := $(ECO2_PATCHES) $(ECO3_PATCH) $(ECO4_PATCH) $(ECO4_TB_PATCH)

.PHONY: eco4-rtl eco4-synth eco4-ihp-synth eco4-layout

# PATCHED COPIES
# RTL, bench, shift bench and shift check, as in each base's copy.
define eco4_copy
$(1)/inputs.sha: FORCE
	@$$(STAMP) $$@ rtl tb tests/netlist scripts/check_scan.py $(2)

$(1)/patched: $(1)/inputs.sha
	rm -rf $(1)/rtl $(1)/tb $(1)/tests $(1)/scripts
	mkdir -p $(1)/tests $(1)/scripts
	cp -r rtl $(1)/rtl
	cp -r tb $(1)/tb
	cp -r tests/netlist $(1)/tests/netlist
	cp scripts/check_scan.py $(1)/scripts/check_scan.py
	for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch -s < $$$$patch || exit 1; done
	touch $$@
endef

$(eval $(call eco4_copy,$(GRADE_ECO4_SRC),$(GRADE_ECO4_PATCHES)))
$(eval $(call eco4_copy,$(COMPACT_ECO4_SRC),$(COMPACT_ECO4_PATCHES)))

eco4-rtl: $(GRADE_ECO4_SRC)/patched $(COMPACT_ECO4_SRC)/patched

# SYNTHESIS
# Each base's commands and settings on its copy, and the IHP reference of
# each copy at 80 MHz.
GRADE_ECO4_DESIGN := rapd_100_eco4/design.json
COMPACT_ECO4_DESIGN := rapd_compact_eco4/design.json
GRADE_ECO4_SYNTH_NETLIST := $(GRADE_ECO4_DIR)/synth/$(TOP).v
COMPACT_ECO4_SYNTH_NETLIST := $(COMPACT_ECO4_DIR)/synth/$(TOP).v

$(eval $(call eco3_synthesis,$(GRADE_ECO4_DIR),$(GRADE_ECO4_DESIGN),$(GRADE_FLOW_SDC),$(GRADE_SDC_DIR),$(GRADE_ECO4_SRC)/patched))
$(eval $(call eco3_synthesis,$(COMPACT_ECO4_DIR),$(COMPACT_ECO4_DESIGN),$(FLOW_SDC),$(sort $(wildcard constraints/*.sdc)),$(COMPACT_ECO4_SRC)/patched))

define eco4_ihp_synthesis
$(1)/ihp/inputs.sha: export STAMP_TEXT = $$(call synthesize,ihp,$(1)/ihp,$$(IHP_LIBS),$$(IHP_TECH_LEF),$$(IHP_LEFS),$$$$files,$$(FLOW_SDC),sg13g2_slgcp_*) $$(SYNTH_VERSION)
$(1)/ihp/inputs.sha: FORCE $(3)
	@files=$$$$($$(DESIGN_FILES) --design $(2) --kit ihp) && $$(STAMP) $$@ --text-env STAMP_TEXT $$$$files \
	  $$(sort $$(wildcard constraints/*.sdc)) tools/synth.tcl $$(IHP_LIBS) $$(IHP_LEFS) $$(IHP_TECH_LEF)

$(1)/ihp/$$(TOP).v: $(1)/ihp/inputs.sha
	rm -rf $(1)/ihp/stages
	files=$$$$($$(DESIGN_FILES) --design $(2) --kit ihp) && \
	  $$(call synthesize,ihp,$(1)/ihp,$$(IHP_LIBS),$$(IHP_TECH_LEF),$$(IHP_LEFS),$$$$files,$$(FLOW_SDC),sg13g2_slgcp_*) \
	  > $(1)/ihp/synth.log 2>&1 || { tail -n 40 $(1)/ihp/synth.log; exit 1; }
	$$(PYTHON) scripts/unit_cells.py $$(foreach lib,$$(IHP_LIBS),--lib $$(lib)) $$@ > $(1)/ihp/units.rpt
	@tail -n 3 $(1)/ihp/units.rpt
endef

GRADE_ECO4_IHP_NETLIST := $(GRADE_ECO4_DIR)/ihp/$(TOP).v
COMPACT_ECO4_IHP_NETLIST := $(COMPACT_ECO4_DIR)/ihp/$(TOP).v
$(eval $(call eco4_ihp_synthesis,$(GRADE_ECO4_DIR),$(GRADE_ECO4_DESIGN),$(GRADE_ECO4_SRC)/patched))
$(eval $(call eco4_ihp_synthesis,$(COMPACT_ECO4_DIR),$(COMPACT_ECO4_DESIGN),$(COMPACT_ECO4_SRC)/patched))

eco4-synth: $(GRADE_ECO4_SYNTH_NETLIST) $(COMPACT_ECO4_SYNTH_NETLIST)
eco4-ihp-synth: $(GRADE_ECO4_IHP_NETLIST) $(COMPACT_ECO4_IHP_NETLIST)

# LAYOUT
# The flow's rules with each base's scripts and settings, g3's for the
# grade and b3's with spare cells for the derivative, and ECO 4's clock
# tree clusters over them.
GRADE_ECO4_SETTINGS := flow/rapd_100_eco4.tcl
COMPACT_ECO4_SETTINGS := flow/rapd_compact_eco4.tcl
GRADE_ECO4_LAYOUT = $(MAKE) --no-print-directory LAYOUT_DIR=$(GRADE_ECO4_DIR) LAYOUT_NETLIST=$(GRADE_ECO4_SYNTH_NETLIST) \
	LAYOUT_SDC=$(GRADE_FLOW_SDC) LAYOUT_SETTINGS=$(GRADE_ECO4_SETTINGS) LAYOUT_SETTINGS_READ=$(GRADE_SETTINGS) \
	LAYOUT_SRAM_LIB_DIR=$(SRAM_FLOW_DIR)
COMPACT_ECO4_LAYOUT = $(MAKE) --no-print-directory LAYOUT_DIR=$(COMPACT_ECO4_DIR) LAYOUT_NETLIST=$(COMPACT_ECO4_SYNTH_NETLIST) \
	LAYOUT_SDC=$(FLOW_SDC) LAYOUT_SRAM_LIB_DIR=$(SRAM_FLOW_DIR) \
	LAYOUT_SCRIPT_floorplan=compact_floorplan LAYOUT_SCRIPT_cts=compact_cts \
	LAYOUT_SETTINGS=$(COMPACT_ECO4_SETTINGS) LAYOUT_SETTINGS_READ="$(COMPACT_SETTINGS) $(COMPACT13_SETTINGS)" LAYOUT_SCRIPT_scan=compact_scan \
	LAYOUT_EXTRA_scan="flow/scan_stitch.tcl flow/spare_cells.tcl" LAYOUT_EXTRA_cts=flow/gate_clones.tcl

ECO4_STAGES := floorplan scan_swap pdn scan place cts route finish eco layout layout_picture layout-reports
.PHONY: $(ECO4_STAGES:%=grade-eco4-%) $(ECO4_STAGES:%=compact-eco4-%)

$(ECO4_STAGES:%=grade-eco4-%): grade-eco4-%: $(GRADE_ECO4_SYNTH_NETLIST) $(SRAM_FLOW_LIBS)
	$(GRADE_ECO4_LAYOUT) $*

$(ECO4_STAGES:%=compact-eco4-%): compact-eco4-%: $(COMPACT_ECO4_SYNTH_NETLIST) $(SRAM_FLOW_LIBS)
	$(COMPACT_ECO4_LAYOUT) $*

eco4-layout: grade-eco4-layout compact-eco4-layout

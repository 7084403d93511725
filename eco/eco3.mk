# ECO 3: THE CAPTURE MACRO'S UNUSED PORT CLOCK TIED HIGH
# One RTL patch on top of each layout's own patches, applied to a copy, and
# one metal-only stage on each shipped layout: ECO 1 at 80 MHz, g3 at
# 100 MHz and ECO 2 on the compact derivative. The frozen RTL, bench, flow
# and the base layouts stay as released. The IHP capture macro has a single
# port, so the IHP netlists of ECO 1 and ECO 2 remain the references.
ECO3_DIR := build/rapd_eco3
GRADE_ECO3_DIR := build/rapd_100_eco3
COMPACT_ECO3_DIR := build/rapd_compact_eco3
ECO3_PATCH := eco/eco3_rtl.patch

.PHONY: eco3-rtl eco3-synth eco3-layout

# PATCHED COPIES
# Both grades take ECO 1's patches and ECO 3's; the derivative takes ECO 2's
# as well, with its bench.
ECO3_SRC := $(ECO3_DIR)/src
COMPACT_ECO3_SRC := $(COMPACT_ECO3_DIR)/src

$(ECO3_SRC)/inputs.sha: FORCE
	@$(STAMP) $@ rtl tests/netlist scripts/check_scan.py $(ECO_PATCHES) $(ECO3_PATCH)

$(ECO3_SRC)/patched: $(ECO3_SRC)/inputs.sha
	rm -rf $(ECO3_SRC)/rtl $(ECO3_SRC)/tests $(ECO3_SRC)/scripts
	mkdir -p $(ECO3_SRC)/tests $(ECO3_SRC)/scripts
	cp -r rtl $(ECO3_SRC)/rtl
	cp -r tests/netlist $(ECO3_SRC)/tests/netlist
	cp scripts/check_scan.py $(ECO3_SRC)/scripts/check_scan.py
	for patch in $(ECO_PATCHES) $(ECO3_PATCH); do patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

$(COMPACT_ECO3_SRC)/inputs.sha: FORCE
	@$(STAMP) $@ rtl tb tests/netlist scripts/check_scan.py $(ECO2_PATCHES) $(ECO3_PATCH)

$(COMPACT_ECO3_SRC)/patched: $(COMPACT_ECO3_SRC)/inputs.sha
	rm -rf $(COMPACT_ECO3_SRC)/rtl $(COMPACT_ECO3_SRC)/tb $(COMPACT_ECO3_SRC)/tests $(COMPACT_ECO3_SRC)/scripts
	mkdir -p $(COMPACT_ECO3_SRC)/tests $(COMPACT_ECO3_SRC)/scripts
	cp -r rtl $(COMPACT_ECO3_SRC)/rtl
	cp -r tb $(COMPACT_ECO3_SRC)/tb
	cp -r tests/netlist $(COMPACT_ECO3_SRC)/tests/netlist
	cp scripts/check_scan.py $(COMPACT_ECO3_SRC)/scripts/check_scan.py
	for patch in $(ECO2_PATCHES) $(ECO3_PATCH); do patch -d $(COMPACT_ECO3_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

eco3-rtl: $(ECO3_SRC)/patched $(COMPACT_ECO3_SRC)/patched

# SYNTHESIS
# The commands and settings of each base's synthesis, on the patched copy:
# the reference of each metal-only change. One rule for the three:
# folder, design description, flow constraints, constraint files stamped.
ECO3_DESIGN := rapd_eco3/design.json
GRADE_ECO3_DESIGN := rapd_100_eco3/design.json
COMPACT_ECO3_DESIGN := rapd_compact_eco3/design.json
ECO3_SYNTH_NETLIST := $(ECO3_DIR)/synth/$(TOP).v
GRADE_ECO3_SYNTH_NETLIST := $(GRADE_ECO3_DIR)/synth/$(TOP).v
COMPACT_ECO3_SYNTH_NETLIST := $(COMPACT_ECO3_DIR)/synth/$(TOP).v

define eco3_synthesis
$(1)/synth/inputs.sha: export STAMP_TEXT = $$(call synthesize,sky130,$(1)/synth,$$(SYNTH_LIBS),$$(TECH_LEF),$$(SYNTH_LEFS),$$$$files,$(3),$$(CLOCK_GATE_CELLS)) $$(SYNTH_VERSION)
$(1)/synth/inputs.sha: FORCE $$(SRAM_FLOW_LIBS) $(5)
	@files=$$$$($$(DESIGN_FILES) --design $(2) --kit sky130) && $$(STAMP) $$@ --text-env STAMP_TEXT $$$$files $(4) tools/synth.tcl \
	  $$(SYNTH_LIBS) $$(SYNTH_LEFS) $$(TECH_LEF)

$(1)/synth/$$(TOP).v: $(1)/synth/inputs.sha
	rm -rf $(1)/synth/stages
	files=$$$$($$(DESIGN_FILES) --design $(2) --kit sky130) && \
	  $$(call synthesize,sky130,$(1)/synth,$$(SYNTH_LIBS),$$(TECH_LEF),$$(SYNTH_LEFS),$$$$files,$(3),$$(CLOCK_GATE_CELLS)) \
	  > $(1)/synth/synth.log 2>&1 || { tail -n 40 $(1)/synth/synth.log; exit 1; }
	$$(PYTHON) scripts/unit_cells.py $$(foreach lib,$$(SYNTH_LIBS),--lib $$(lib)) $$@ > $(1)/synth/units.rpt
	@tail -n 3 $(1)/synth/units.rpt
endef

$(eval $(call eco3_synthesis,$(ECO3_DIR),$(ECO3_DESIGN),$(FLOW_SDC),$(sort $(wildcard constraints/*.sdc)),$(ECO3_SRC)/patched))
$(eval $(call eco3_synthesis,$(GRADE_ECO3_DIR),$(GRADE_ECO3_DESIGN),$(GRADE_FLOW_SDC),$(GRADE_SDC_DIR),$(ECO3_SRC)/patched))
$(eval $(call eco3_synthesis,$(COMPACT_ECO3_DIR),$(COMPACT_ECO3_DESIGN),$(FLOW_SDC),$(sort $(wildcard constraints/*.sdc)),$(COMPACT_ECO3_SRC)/patched))

eco3-synth: $(ECO3_SYNTH_NETLIST) $(GRADE_ECO3_SYNTH_NETLIST) $(COMPACT_ECO3_SYNTH_NETLIST)

# LAYOUT
# flow/eco3.tcl on each base's routed database, with the base's settings,
# constraints and SRAM views. One rule for the three: folder, base folder,
# flow constraints, settings, SRAM LEF folder, files that the settings read.
define eco3_layout
$(1)/layout.sha: export STAMP_TEXT = $$(PNR) $$(PNR_VERSION)
$(1)/layout.sha: FORCE
	@$$(STAMP) $$@ --text-env STAMP_TEXT flow/eco3.tcl flow/setup.tcl flow/settings.tcl $(4) $(6) $(3) $$(dir $(3))rapd_interfaces.sdc \
	  $(2)/$$(TOP).odb $(2)/$$(TOP).slow.spef $(2)/$$(TOP).fast.spef $$(SRAM_FLOW_LIBS) $$(LAYOUT_SRAMS:%=$(5)/%.lef)

$(1)/$$(TOP).odb: $(1)/layout.sha
	@test -n "$$(PNR)" || { echo "PNR is not set: tools/tools.mk gives the router's command line"; exit 1; }
	@mkdir -p $(1)
	@echo "layout stage eco3 in $(1)"
	@ECO_BASE=$(2) LAYOUT_DIR=$(1) LAYOUT_SDC=$(3) LAYOUT_SETTINGS=$(4) LAYOUT_THREADS=$$(TOOL_THREADS) \
	  SRAM_LIB_DIR=$$(SRAM_FLOW_DIR) SRAM_LEF_DIR=$(5) $$(PNR) flow/eco3.tcl > $(1)/eco3.log 2>&1 \
	  || { tail -40 $(1)/eco3.log; echo "layout stage eco3 failed: $(1)/eco3.log"; exit 1; }
	@grep "^ECO3 " $(1)/eco3.log | grep -v "^ECO3 \(added\|cut back\|dropped\)"

$(1)/$$(TOP).def $(1)/$$(TOP).v $(1)/$$(TOP).sdc $(1)/$$(TOP).slow.spef $(1)/$$(TOP).fast.spef $(1)/eco3.rpt: $(1)/$$(TOP).odb

$(1)/gds.sha: FORCE $(1)/$$(TOP).odb
	@$$(STAMP) $$@ $(1)/$$(TOP).def flow/gds_merge.py $$(GDS_CELLS) $$(GDS_LAYERS) $$(LAYOUT_SRAMS:%=$(5)/%.lef)

$(1)/$$(TOP).gds: $(1)/gds.sha
	$$(PYTHON) flow/gds_merge.py --def $(1)/$$(TOP).def --out $$@ \
	  $$(LAYOUT_PLATFORM:%=--lef %/lef/sky130_fd_sc_hd.tlef) $$(LAYOUT_PLATFORM:%=--lef %/lef/sky130_fd_sc_hd_merged.lef) \
	  $$(LAYOUT_SRAMS:%=--lef $(5)/%.lef) $$(GDS_CELLS:%=--gds %) --layers $$(GDS_LAYERS)
endef

$(eval $(call eco3_layout,$(ECO3_DIR),$(ECO_DIR),$(FLOW_SDC),,$(LAYOUT_SRAM_LEF_DIR)))
$(eval $(call eco3_layout,$(GRADE_ECO3_DIR),$(GRADE_DIR)/eco,$(GRADE_FLOW_SDC),$(GRADE_SETTINGS),$(GRADE_DIR)/sram_lef))
$(eval $(call eco3_layout,$(COMPACT_ECO3_DIR),$(ECO2_LAYOUT),$(FLOW_SDC),$(ECO2_SETTINGS),$(COMPACT_DIR)/sram_lef,$(COMPACT_SETTINGS) $(COMPACT13_SETTINGS)))

eco3-layout: $(ECO3_DIR)/$(TOP).gds $(GRADE_ECO3_DIR)/$(TOP).gds $(COMPACT_ECO3_DIR)/$(TOP).gds


# ECO 2: STREAM-HELD STATUS BIT ON THE COMPACT DERIVATIVE
# The frozen RTL and bench stay as released. ECO 2's RTL and bench changes
# are patches on top of ECO 1's, applied to a copy under $(ECO2_SRC), beside
# the shift check as ECO 1 patches it.
ECO2_DIR := build/rapd_compact_eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_DESIGN := rapd_compact_eco2/design.json
ECO2_PATCHES := eco/rtl.patch eco/scan_check.patch eco/eco2_rtl.patch eco/eco2_tb.patch

.PHONY: eco2-rtl eco2-synth eco2-ihp-synth

# PATCHED COPY
$(ECO2_SRC)/inputs.sha: FORCE
	@$(STAMP) $@ rtl tb tests/netlist scripts/check_scan.py $(ECO2_PATCHES)

$(ECO2_SRC)/patched: $(ECO2_SRC)/inputs.sha
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/tests $(ECO2_SRC)/scripts
	mkdir -p $(ECO2_SRC)/tests $(ECO2_SRC)/scripts
	cp -r rtl $(ECO2_SRC)/rtl
	cp -r tb $(ECO2_SRC)/tb
	cp -r tests/netlist $(ECO2_SRC)/tests/netlist
	cp scripts/check_scan.py $(ECO2_SRC)/scripts/check_scan.py
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

eco2-rtl: $(ECO2_SRC)/patched

# SYNTHESIS OF THE PATCHED RTL
# The commands and settings of ECO 1's synthesis, on ECO 2's copy. The
# sky130 netlist is the reference of the metal-only layout change; the IHP
# netlist is the reference build of release 1.4.
ECO2_FILES = $(DESIGN_FILES) --design $(ECO2_DESIGN)
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_SYNTH_COMMAND = $(call synthesize,sky130,$(ECO2_SYNTH_DIR),$(SYNTH_LIBS),$(TECH_LEF),$(SYNTH_LEFS),$$files,$(FLOW_SDC),$(CLOCK_GATE_CELLS))

$(ECO2_SYNTH_DIR)/inputs.sha: export STAMP_TEXT = $(ECO2_SYNTH_COMMAND) $(SYNTH_VERSION)
$(ECO2_SYNTH_DIR)/inputs.sha: FORCE $(SRAM_FLOW_LIBS) $(ECO2_SRC)/patched
	@files=$$($(ECO2_FILES) --kit sky130) && $(STAMP) $@ --text-env STAMP_TEXT $$files $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl $(SYNTH_LIBS) $(SYNTH_LEFS) $(TECH_LEF)

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha
	rm -rf $(ECO2_SYNTH_DIR)/stages
	files=$$($(ECO2_FILES) --kit sky130) && $(ECO2_SYNTH_COMMAND) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/unit_cells.py $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $@ > $(ECO2_SYNTH_DIR)/units.rpt
	@tail -n 3 $(ECO2_SYNTH_DIR)/units.rpt

ECO2_IHP_DIR := $(ECO2_DIR)/ihp
ECO2_IHP_NETLIST := $(ECO2_IHP_DIR)/$(TOP).v
ECO2_IHP_COMMAND = $(call synthesize,ihp,$(ECO2_IHP_DIR),$(IHP_LIBS),$(IHP_TECH_LEF),$(IHP_LEFS),$$files,$(FLOW_SDC),sg13g2_slgcp_*)

$(ECO2_IHP_DIR)/inputs.sha: export STAMP_TEXT = $(ECO2_IHP_COMMAND) $(SYNTH_VERSION)
$(ECO2_IHP_DIR)/inputs.sha: FORCE $(ECO2_SRC)/patched
	@files=$$($(ECO2_FILES) --kit ihp) && $(STAMP) $@ --text-env STAMP_TEXT $$files $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl $(IHP_LIBS) $(IHP_LEFS) $(IHP_TECH_LEF)

$(ECO2_IHP_NETLIST): $(ECO2_IHP_DIR)/inputs.sha
	rm -rf $(ECO2_IHP_DIR)/stages
	files=$$($(ECO2_FILES) --kit ihp) && $(ECO2_IHP_COMMAND) > $(ECO2_IHP_DIR)/synth.log 2>&1 || { tail -n 40 $(ECO2_IHP_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/unit_cells.py $(foreach lib,$(IHP_LIBS),--lib $(lib)) $@ > $(ECO2_IHP_DIR)/units.rpt
	@tail -n 3 $(ECO2_IHP_DIR)/units.rpt

eco2-synth: $(ECO2_SYNTH_NETLIST)
eco2-ihp-synth: $(ECO2_IHP_NETLIST)

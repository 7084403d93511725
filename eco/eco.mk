# ECO 1: SRAM DESELECT IN SCAN SHIFT
# The frozen RTL, bench, constraints and layout r12 stay as released. The
# RTL change and the ECO's copy of the shift check are patches, applied to a
# copy under $(ECO_DIR)/src; the layout change is a stage on r12's routed
# database that writes $(ECO_DIR).
ECO_DIR := build/rapd_eco1
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/scan_check.patch

.PHONY: eco-rtl eco-synth eco-ihp-synth eco-layout eco-signoff eco-checks

# PATCHED COPY
$(ECO_SRC)/inputs.sha: FORCE
	@$(STAMP) $@ rtl tests/netlist scripts/check_scan.py $(ECO_PATCHES)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tests $(ECO_SRC)/scripts
	mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/scripts
	cp -r rtl $(ECO_SRC)/rtl
	cp -r tests/netlist $(ECO_SRC)/tests/netlist
	cp scripts/check_scan.py $(ECO_SRC)/scripts/check_scan.py
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

eco-rtl: $(ECO_SRC)/patched

# SYNTHESIS OF THE PATCHED RTL
# The same commands and settings as release 1.0's, on the patched copy.
# The sky130 netlist is sign-off's reference for the ECO layout; the IHP
# netlist is the reference build of release 1.1.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SYNTH_COMMAND = $(call synthesize,sky130,$(ECO_SYNTH_DIR),$(SYNTH_LIBS),$(TECH_LEF),$(SYNTH_LEFS),$$files,$(FLOW_SDC),$(CLOCK_GATE_CELLS))
ECO_FILES = $(DESIGN_FILES) --design $(ECO_DESIGN)

$(ECO_SYNTH_DIR)/inputs.sha: export STAMP_TEXT = $(ECO_SYNTH_COMMAND) $(SYNTH_VERSION)
$(ECO_SYNTH_DIR)/inputs.sha: FORCE $(SRAM_FLOW_LIBS) $(ECO_SRC)/patched
	@files=$$($(ECO_FILES) --kit sky130) && $(STAMP) $@ --text-env STAMP_TEXT $$files $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl $(SYNTH_LIBS) $(SYNTH_LEFS) $(TECH_LEF)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	rm -rf $(ECO_SYNTH_DIR)/stages
	files=$$($(ECO_FILES) --kit sky130) && $(ECO_SYNTH_COMMAND) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/unit_cells.py $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $@ > $(ECO_SYNTH_DIR)/units.rpt
	@tail -n 3 $(ECO_SYNTH_DIR)/units.rpt

ECO_IHP_DIR := $(ECO_DIR)/ihp
ECO_IHP_NETLIST := $(ECO_IHP_DIR)/$(TOP).v
ECO_IHP_COMMAND = $(call synthesize,ihp,$(ECO_IHP_DIR),$(IHP_LIBS),$(IHP_TECH_LEF),$(IHP_LEFS),$$files,$(FLOW_SDC),sg13g2_slgcp_*)

$(ECO_IHP_DIR)/inputs.sha: export STAMP_TEXT = $(ECO_IHP_COMMAND) $(SYNTH_VERSION)
$(ECO_IHP_DIR)/inputs.sha: FORCE $(ECO_SRC)/patched
	@files=$$($(ECO_FILES) --kit ihp) && $(STAMP) $@ --text-env STAMP_TEXT $$files $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl $(IHP_LIBS) $(IHP_LEFS) $(IHP_TECH_LEF)

$(ECO_IHP_NETLIST): $(ECO_IHP_DIR)/inputs.sha
	rm -rf $(ECO_IHP_DIR)/stages
	files=$$($(ECO_FILES) --kit ihp) && $(ECO_IHP_COMMAND) > $(ECO_IHP_DIR)/synth.log 2>&1 || { tail -n 40 $(ECO_IHP_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/unit_cells.py $(foreach lib,$(IHP_LIBS),--lib $(lib)) $@ > $(ECO_IHP_DIR)/units.rpt
	@tail -n 3 $(ECO_IHP_DIR)/units.rpt

eco-synth: $(ECO_SYNTH_NETLIST)
eco-ihp-synth: $(ECO_IHP_NETLIST)

# ECO LAYOUT FILES
ECO_NETLIST := $(ECO_DIR)/$(TOP).v
ECO_DEF := $(ECO_DIR)/$(TOP).def
ECO_DB := $(ECO_DIR)/$(TOP).odb

# OWN CHECKS ON THE ECO
# The release 1.0 checks, run on the ECO's netlists and layout, beside the
# ECO's shift check with the SRAM select watch and the IHP enable proof.
ECO_CHECK_DIR := $(ECO_DIR)/own

.PHONY: eco-check-structure eco-check-xprop eco-check-final-floorplan eco-check-ihp

eco-check-structure: $(ECO_SYNTH_NETLIST) $(ECO_IHP_NETLIST) $(SRAM_FLOW_LIBS)
	$(PYTHON) scripts/check_structure.py --netlist $(ECO_SYNTH_NETLIST) $(SYNTH_LIBS:%=--lib %) \
	  --out $(ECO_CHECK_DIR)/structure/sky130 --faults
	$(PYTHON) scripts/check_structure.py --netlist $(ECO_IHP_NETLIST) $(IHP_LIBS:%=--lib %) \
	  --out $(ECO_CHECK_DIR)/structure/ihp --faults

eco-check-xprop: $(ECO_DB) $(ECO_SYNTH_NETLIST)
	$(PYTHON) scripts/check_xprop.py --netlist final=$(ECO_NETLIST) --netlist synth=$(ECO_SYNTH_NETLIST) \
	  --lib $(CELL_LIB) $(SKY130_SIM_ARGS) --out $(ECO_CHECK_DIR)/xprop --faults

eco-check-final-floorplan: $(ECO_DB) $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_CHECK_DIR)
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_DEF) --settings flow/settings.tcl --netlist $(ECO_SYNTH_NETLIST) \
	  $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	  > $(ECO_CHECK_DIR)/final_floorplan.rpt 2>&1; status=$$?; cat $(ECO_CHECK_DIR)/final_floorplan.rpt; exit $$status

# Every bench run on the ECO's sky130 netlist and on the IHP netlist of the
# patched RTL, their records compared run by run.
eco-check-ihp: $(ECO_DB) $(ECO_IHP_NETLIST)
	status=0; \
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(ECO_NETLIST) $(SKY130_SIM_ARGS) \
	  --out $(ECO_CHECK_DIR)/ihp/sky130 || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp --netlist $(ECO_IHP_NETLIST) $(IHP_SIM_ARGS) \
	  --out $(ECO_CHECK_DIR)/ihp/ihp || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp-fault --netlist $(ECO_IHP_NETLIST) $(IHP_SIM_ARGS) \
	  --runs '$(CHECK_FAULT_RUN)' --invert-output 'm_axis_tdata[9]' --out $(ECO_CHECK_DIR)/ihp/fault; \
	$(PYTHON) scripts/check_ihp.py compare --reference $(ECO_CHECK_DIR)/ihp/sky130 --other $(ECO_CHECK_DIR)/ihp/ihp \
	  --report $(ECO_CHECK_DIR)/ihp/ihp.rpt --faults --fault-capture $(ECO_CHECK_DIR)/ihp/fault || status=1; \
	exit $$status

include eco/layout.mk

eco-checks: eco-check-structure eco-check-scan eco-check-xprop eco-check-final-floorplan eco-check-ihp eco-check-ihp-enables

# The ECO's whole sign-off alone, without the release bars.
eco-signoff: $(SRAM_POWER_LIBS) eco-synth eco-layout
	signoff run signoff/$(TOP)_eco1.toml -j $(SIGNOFF_JOBS)

include eco/checks.mk

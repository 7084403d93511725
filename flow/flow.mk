# LAYOUT
# The router's command line is $(PNR) from tools/tools.mk; each stage runs as
# "$(PNR) flow/STAGE.tcl" and leaves rapd.odb and rapd.def in its folder.
# Settings of one stage live in flow/settings.tcl; LAYOUT_SETTINGS names a
# second file that overrides them for a trial, and LAYOUT_SETTINGS_READ the
# files that it reads in turn, so that they are stamped too.
LAYOUT_DIR ?= build/rapd
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/synth/rapd.v
LAYOUT_SDC ?= constraints/rapd_flow.sdc
LAYOUT_THREADS ?= $(or $(TOOL_THREADS),4)
LAYOUT_SETTINGS ?=
LAYOUT_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
LAYOUT_SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
LAYOUT_SRAM_LIB_DIR ?= $(or $(SRAM_FLOW_DIR),$(LAYOUT_DIR)/flowviews)
LAYOUT_SRAM_LEF_DIR ?= $(LAYOUT_DIR)/sram_lef
LAYOUT_SRAM_LIBS := $(LAYOUT_SRAMS:%=$(LAYOUT_SRAM_LIB_DIR)/%.lib)
LAYOUT_SRAM_LEFS := $(LAYOUT_SRAMS:%=$(LAYOUT_SRAM_LEF_DIR)/%.lef)
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
LAYOUT_COMMON := flow/setup.tcl flow/settings.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SETTINGS_READ) $(LAYOUT_SDC) $(dir $(LAYOUT_SDC))rapd_interfaces.sdc \
	$(LAYOUT_SRAM_LIBS) $(LAYOUT_SRAM_LEFS)
PYTHON ?= python3
STAMP ?= $(PYTHON) scripts/stamp.py

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	SRAM_LIB_DIR=$(LAYOUT_SRAM_LIB_DIR) SRAM_LEF_DIR=$(LAYOUT_SRAM_LEF_DIR) CTS_ARGS="$(CTS_ARGS)"

# STAMPS
# Each stage keeps a hash of its inputs in inputs.sha: the previous stage's
# database, its script, the common scripts and settings, the constraints and
# the tool's command line. The stamp is rewritten only when that hash
# changes, so a stage is redone when the content of its inputs changes and
# not when their dates do.
LAYOUT_STAMP_TEXT = $(PNR) $(PNR_VERSION) $(CTS_ARGS)

# $(call layout_inputs,FOLDER,SCRIPT,INPUTS)
define layout_inputs
$(LAYOUT_DIR)/$(1)/inputs.sha: export STAMP_TEXT = $$(LAYOUT_STAMP_TEXT)
$(LAYOUT_DIR)/$(1)/inputs.sha: FORCE $(3)
	@$$(STAMP) $$@ --text-env STAMP_TEXT flow/$(2).tcl $(LAYOUT_COMMON) $(3)
endef

# One stage: folder, script. The log stays in the folder, and the figures
# that the scripts print are shown at the end.
define layout_stage
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk gives the router's command line"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@echo "layout stage $(1)"
	@$(LAYOUT_ENV) $(PNR) flow/$(2).tcl > $(LAYOUT_DIR)/$(1)/$(2).log 2>&1 \
		|| { tail -40 $(LAYOUT_DIR)/$(1)/$(2).log; echo "layout stage $(1) failed: $(LAYOUT_DIR)/$(1)/$(2).log"; exit 1; }
	@grep -E "^(STAGE|FLOORPLAN|SCAN|SPARE|GRID|PLACE|CLOCK|ROUTE|ECO) " $(LAYOUT_DIR)/$(1)/$(2).log || true
endef

# SRAM LEF COPIES
$(LAYOUT_SRAM_LEF_DIR)/lefs.sha: FORCE
	@$(STAMP) $@ flow/sram_lef.tcl $(LAYOUT_SRAMS:%=$(LAYOUT_SRAM_KIT)/lef/%.lef)

$(LAYOUT_SRAM_LEFS) &: $(LAYOUT_SRAM_LEF_DIR)/lefs.sha
	tclsh flow/sram_lef.tcl $(LAYOUT_SRAM_KIT)/lef $(LAYOUT_SRAM_LEF_DIR) $(LAYOUT_SRAMS)

# STAGES
# A variant may run its own script for a stage (LAYOUT_SCRIPT_floorplan,
# say), and name the scripts that it sources (LAYOUT_EXTRA_cts) so that
# they are stamped too; the released layouts run the flow's, so their stamps
# stay as they were.
layout_script = $(or $(LAYOUT_SCRIPT_$(1)),$(1))
scan_script = $(or $(LAYOUT_SCRIPT_scan),scan_stitch)

$(eval $(call layout_inputs,floorplan,$(call layout_script,floorplan),$(LAYOUT_NETLIST) $(LAYOUT_SRAM_LEFS) $(LAYOUT_SRAM_LIBS)))
$(eval $(call layout_inputs,scan_swap,scan_swap,$(LAYOUT_DIR)/floorplan/rapd.odb))
$(eval $(call layout_inputs,pdn,pdn,$(LAYOUT_DIR)/scan_swap/rapd.odb))
$(eval $(call layout_inputs,scan,$(scan_script),$(LAYOUT_DIR)/pdn/rapd.odb $(LAYOUT_EXTRA_scan)))
$(eval $(call layout_inputs,place,$(call layout_script,place),$(LAYOUT_DIR)/scan/rapd.odb))
$(eval $(call layout_inputs,cts,$(call layout_script,cts),$(LAYOUT_DIR)/place/rapd.odb $(LAYOUT_EXTRA_cts)))
$(eval $(call layout_inputs,route,route,$(LAYOUT_DIR)/cts/rapd.odb))
$(eval $(call layout_inputs,final,finish,$(LAYOUT_DIR)/route/rapd.odb))
$(eval $(call layout_inputs,eco,eco,$(LAYOUT_DIR)/final/rapd.odb $(LAYOUT_DIR)/final/rapd.slow.spef $(LAYOUT_DIR)/final/rapd.fast.spef))

$(LAYOUT_DIR)/floorplan/rapd.odb: $(LAYOUT_DIR)/floorplan/inputs.sha
	$(call layout_stage,floorplan,$(call layout_script,floorplan))

$(LAYOUT_DIR)/scan_swap/rapd.odb: $(LAYOUT_DIR)/scan_swap/inputs.sha
	$(call layout_stage,scan_swap,scan_swap)

$(LAYOUT_DIR)/pdn/rapd.odb: $(LAYOUT_DIR)/pdn/inputs.sha
	$(call layout_stage,pdn,pdn)

$(LAYOUT_DIR)/scan/rapd.odb: $(LAYOUT_DIR)/scan/inputs.sha
	$(call layout_stage,scan,$(scan_script))

$(LAYOUT_DIR)/place/rapd.odb: $(LAYOUT_DIR)/place/inputs.sha
	$(call layout_stage,place,$(call layout_script,place))

$(LAYOUT_DIR)/cts/rapd.odb: $(LAYOUT_DIR)/cts/inputs.sha
	$(call layout_stage,cts,$(call layout_script,cts))

$(LAYOUT_DIR)/route/rapd.odb: $(LAYOUT_DIR)/route/inputs.sha
	$(call layout_stage,route,route)

$(LAYOUT_DIR)/final/rapd.odb: $(LAYOUT_DIR)/final/inputs.sha
	$(call layout_stage,final,finish)

$(LAYOUT_DIR)/eco/rapd.odb: $(LAYOUT_DIR)/eco/inputs.sha
	$(call layout_stage,eco,eco)

# Files that a stage writes beside its database.
$(LAYOUT_DIR)/scan/chains.txt: $(LAYOUT_DIR)/scan/rapd.odb
$(LAYOUT_DIR)/final/rapd.def $(LAYOUT_DIR)/final/rapd.v $(LAYOUT_DIR)/final/rapd.slow.spef $(LAYOUT_DIR)/final/rapd.fast.spef: \
	$(LAYOUT_DIR)/final/rapd.odb
$(LAYOUT_DIR)/eco/rapd.def $(LAYOUT_DIR)/eco/rapd.v: $(LAYOUT_DIR)/eco/rapd.odb

# GDS
# The signed-off layout is the ECO stage's. Its DEF is streamed with the
# kit's cell and SRAM layouts.
GDS_LEFS := $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(LAYOUT_SRAM_LEFS)
GDS_CELLS := $(LAYOUT_PLATFORM)/gds/sky130_fd_sc_hd.gds $(LAYOUT_SRAMS:%=$(LAYOUT_SRAM_KIT)/gds/%.gds)
GDS_LAYERS := $(LAYOUT_PLATFORM)/sky130hd.lyt

$(LAYOUT_DIR)/eco/gds.sha: FORCE $(LAYOUT_DIR)/eco/rapd.odb $(LAYOUT_SRAM_LEFS)
	@$(STAMP) $@ $(LAYOUT_DIR)/eco/rapd.def flow/gds_merge.py $(GDS_LEFS) $(GDS_CELLS) $(GDS_LAYERS)

$(LAYOUT_DIR)/eco/rapd.gds: $(LAYOUT_DIR)/eco/gds.sha
	$(PYTHON) flow/gds_merge.py --def $(LAYOUT_DIR)/eco/rapd.def --out $@ $(GDS_LEFS:%=--lef %) \
		$(GDS_CELLS:%=--gds %) --layers $(GDS_LAYERS)

# PICTURE
$(LAYOUT_DIR)/eco/picture.sha: FORCE $(LAYOUT_DIR)/eco/rapd.odb $(LAYOUT_SRAM_LEFS)
	@$(STAMP) $@ $(LAYOUT_DIR)/eco/rapd.def scripts/layout_picture.py

$(LAYOUT_DIR)/eco/rapd.png: $(LAYOUT_DIR)/eco/picture.sha
	$(PYTHON) scripts/layout_picture.py --def $(LAYOUT_DIR)/eco/rapd.def --out $@ \
		--lef $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(LAYOUT_SRAM_LEFS:%=--lef %)

# TARGETS
.PHONY: FORCE floorplan scan_swap pdn scan place cts route finish eco layout layout_picture
floorplan: $(LAYOUT_DIR)/floorplan/rapd.odb
scan_swap: $(LAYOUT_DIR)/scan_swap/rapd.odb
pdn: $(LAYOUT_DIR)/pdn/rapd.odb
scan: $(LAYOUT_DIR)/scan/rapd.odb
place: $(LAYOUT_DIR)/place/rapd.odb
cts: $(LAYOUT_DIR)/cts/rapd.odb
route: $(LAYOUT_DIR)/route/rapd.odb
finish: $(LAYOUT_DIR)/final/rapd.odb
eco: $(LAYOUT_DIR)/eco/rapd.gds
layout: eco
layout_picture: $(LAYOUT_DIR)/eco/rapd.png

# REPORTS
# The clock trees level by level at the slow corner, and the cells that each
# stage added, by step and cell type.
$(LAYOUT_DIR)/eco/clock_tree.rpt: $(LAYOUT_DIR)/eco/rapd.odb flow/clock_report.tcl
	@$(LAYOUT_ENV) REPORT_STAGE=eco $(PNR) flow/clock_report.tcl > $(LAYOUT_DIR)/eco/clock_report.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/eco/clock_report.log; exit 1; }
	@grep "^CLOCK " $(LAYOUT_DIR)/eco/clock_report.log

$(LAYOUT_DIR)/eco/inserted_cells.rpt: $(LAYOUT_DIR)/eco/rapd.odb scripts/inserted_cells.py
	$(PYTHON) scripts/inserted_cells.py --layout $(LAYOUT_DIR) \
		--lef $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef > $@

.PHONY: layout-reports
layout-reports: $(LAYOUT_DIR)/eco/clock_tree.rpt $(LAYOUT_DIR)/eco/inserted_cells.rpt

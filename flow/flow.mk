# LAYOUT
# The router's command line is $(PNR) from tools/tools.mk; each stage runs as
# "$(PNR) flow/STAGE.tcl" and leaves rapd.odb and rapd.def in its folder.
# Settings of one stage live in flow/settings.tcl; LAYOUT_SETTINGS names a
# second file that overrides them for a trial.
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
LAYOUT_COMMON := flow/setup.tcl flow/settings.tcl
PYTHON ?= python3

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	SRAM_LIB_DIR=$(LAYOUT_SRAM_LIB_DIR) SRAM_LEF_DIR=$(LAYOUT_SRAM_LEF_DIR) CTS_ARGS="$(CTS_ARGS)"

# One stage: folder, script, previous database. The log stays in the folder,
# and the figures that the scripts print are shown at the end.
define layout_stage
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk gives the router's command line"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@echo "layout stage $(1)"
	@$(LAYOUT_ENV) $(PNR) flow/$(2).tcl > $(LAYOUT_DIR)/$(1)/$(2).log 2>&1 \
		|| { tail -40 $(LAYOUT_DIR)/$(1)/$(2).log; echo "layout stage $(1) failed: $(LAYOUT_DIR)/$(1)/$(2).log"; exit 1; }
	@grep -E "^(STAGE|FLOORPLAN|SCAN|GRID|PLACE|CLOCK|ROUTE|ECO) " $(LAYOUT_DIR)/$(1)/$(2).log || true
endef

$(LAYOUT_SRAM_LEF_DIR)/%.lef: $(LAYOUT_SRAM_KIT)/lef/%.lef flow/sram_lef.tcl
	tclsh flow/sram_lef.tcl $(LAYOUT_SRAM_KIT)/lef $(LAYOUT_SRAM_LEF_DIR) $*

$(LAYOUT_DIR)/floorplan/rapd.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_SRAM_LEFS) $(LAYOUT_SRAM_LIBS) flow/floorplan.tcl $(LAYOUT_COMMON)
	$(call layout_stage,floorplan,floorplan)

$(LAYOUT_DIR)/scan_swap/rapd.odb: $(LAYOUT_DIR)/floorplan/rapd.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap,scan_swap)

$(LAYOUT_DIR)/pdn/rapd.odb: $(LAYOUT_DIR)/scan_swap/rapd.odb flow/pdn.tcl
	$(call layout_stage,pdn,pdn)

$(LAYOUT_DIR)/scan/rapd.odb: $(LAYOUT_DIR)/pdn/rapd.odb flow/scan_stitch.tcl
	$(call layout_stage,scan,scan_stitch)

$(LAYOUT_DIR)/place/rapd.odb: $(LAYOUT_DIR)/scan/rapd.odb flow/place.tcl
	$(call layout_stage,place,place)

$(LAYOUT_DIR)/cts/rapd.odb: $(LAYOUT_DIR)/place/rapd.odb flow/cts.tcl
	$(call layout_stage,cts,cts)

$(LAYOUT_DIR)/route/rapd.odb: $(LAYOUT_DIR)/cts/rapd.odb flow/route.tcl
	$(call layout_stage,route,route)

$(LAYOUT_DIR)/final/rapd.odb: $(LAYOUT_DIR)/route/rapd.odb flow/finish.tcl
	$(call layout_stage,final,finish)

$(LAYOUT_DIR)/eco/rapd.odb: $(LAYOUT_DIR)/final/rapd.odb flow/eco.tcl
	$(call layout_stage,eco,eco)

# GDS
# The DEF is streamed with the kit's cell and SRAM layouts.
GDS_MERGE = $(PYTHON) flow/gds_merge.py --def $< --out $@ \
	--lef $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd.tlef --lef $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	$(LAYOUT_SRAM_LEFS:%=--lef %) --gds $(LAYOUT_PLATFORM)/gds/sky130_fd_sc_hd.gds \
	$(LAYOUT_SRAMS:%=--gds $(LAYOUT_SRAM_KIT)/gds/%.gds) --layers $(LAYOUT_PLATFORM)/sky130hd.lyt

$(LAYOUT_DIR)/final/rapd.gds: $(LAYOUT_DIR)/final/rapd.def flow/gds_merge.py
	$(GDS_MERGE)

$(LAYOUT_DIR)/eco/rapd.gds: $(LAYOUT_DIR)/eco/rapd.def flow/gds_merge.py
	$(GDS_MERGE)

$(LAYOUT_DIR)/final/rapd.def: $(LAYOUT_DIR)/final/rapd.odb
$(LAYOUT_DIR)/eco/rapd.def: $(LAYOUT_DIR)/eco/rapd.odb

# PICTURE
$(LAYOUT_DIR)/final/rapd.png: $(LAYOUT_DIR)/final/rapd.def scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --def $< --out $@ \
		--lef $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(LAYOUT_SRAM_LEFS:%=--lef %)

# TARGETS
.PHONY: floorplan scan_swap pdn scan place cts route finish eco layout layout_picture
floorplan: $(LAYOUT_DIR)/floorplan/rapd.odb
scan_swap: $(LAYOUT_DIR)/scan_swap/rapd.odb
pdn: $(LAYOUT_DIR)/pdn/rapd.odb
scan: $(LAYOUT_DIR)/scan/rapd.odb
place: $(LAYOUT_DIR)/place/rapd.odb
cts: $(LAYOUT_DIR)/cts/rapd.odb
route: $(LAYOUT_DIR)/route/rapd.odb
finish: $(LAYOUT_DIR)/final/rapd.gds
eco: finish $(LAYOUT_DIR)/eco/rapd.gds
layout: finish
layout_picture: $(LAYOUT_DIR)/final/rapd.png

# ECO 2 LAYOUT
# A stage on the base's routed database that uses its spare cells and
# changes metal only. It writes $(ECO2_DIR)/eco, with the chains that the
# new flops join.
ECO2_DIR := build/rapd_compact_eco2
ECO2_LAYOUT := $(ECO2_DIR)/eco
ECO2_SETTINGS := flow/rapd_compact_eco2.tcl
ECO2_BASE := $(COMPACT_DIR)/eco
ECO2_ENV = LAYOUT_DIR=$(ECO2_DIR) LAYOUT_SDC=$(FLOW_SDC) LAYOUT_THREADS=$(TOOL_THREADS) \
	LAYOUT_SETTINGS=$(ECO2_SETTINGS) SRAM_LIB_DIR=$(SRAM_FLOW_DIR) SRAM_LEF_DIR=$(COMPACT_DIR)/sram_lef \
	ECO_BASE=$(ECO2_BASE) ECO_CHAINS=$(COMPACT_DIR)/scan/chains.txt
ECO2_INPUTS := flow/compact_eco2.tcl flow/setup.tcl flow/settings.tcl flow/rapd_compact.tcl flow/rapd_compact_spares.tcl $(ECO2_SETTINGS) $(FLOW_SDC) \
	constraints/rapd_interfaces.sdc $(ECO2_BASE)/$(TOP).odb $(ECO2_BASE)/$(TOP).slow.spef $(ECO2_BASE)/$(TOP).fast.spef \
	$(COMPACT_DIR)/scan/chains.txt

.PHONY: eco2-layout eco2-layout-picture

$(ECO2_LAYOUT)/inputs.sha: export STAMP_TEXT = $(PNR) $(PNR_VERSION)
$(ECO2_LAYOUT)/inputs.sha: FORCE
	@$(STAMP) $@ --text-env STAMP_TEXT $(ECO2_INPUTS)

$(ECO2_LAYOUT)/$(TOP).odb: $(ECO2_LAYOUT)/inputs.sha
	@mkdir -p $(@D)
	@echo "layout stage eco 2"
	@$(ECO2_ENV) $(PNR) flow/compact_eco2.tcl > $(ECO2_LAYOUT)/compact_eco2.log 2>&1 \
		|| { tail -40 $(ECO2_LAYOUT)/compact_eco2.log; echo "eco 2 failed: $(ECO2_LAYOUT)/compact_eco2.log"; exit 1; }
	@grep -E "^(STAGE|ECO) " $(ECO2_LAYOUT)/compact_eco2.log

$(ECO2_LAYOUT)/$(TOP).def $(ECO2_LAYOUT)/$(TOP).v $(ECO2_LAYOUT)/chains.txt $(ECO2_LAYOUT)/eco2.rpt: $(ECO2_LAYOUT)/$(TOP).odb

$(ECO2_LAYOUT)/gds.sha: FORCE $(ECO2_LAYOUT)/$(TOP).odb
	@$(STAMP) $@ $(ECO2_LAYOUT)/$(TOP).def flow/gds_merge.py $(GDS_LEFS) $(GDS_CELLS) $(GDS_LAYERS)

$(ECO2_LAYOUT)/$(TOP).gds: $(ECO2_LAYOUT)/gds.sha
	$(PYTHON) flow/gds_merge.py --def $(ECO2_LAYOUT)/$(TOP).def --out $@ $(GDS_LEFS:%=--lef %) \
		$(GDS_CELLS:%=--gds %) --layers $(GDS_LAYERS)

$(ECO2_LAYOUT)/$(TOP).png: $(ECO2_LAYOUT)/$(TOP).odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --def $(ECO2_LAYOUT)/$(TOP).def --out $@ \
		--lef $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(LAYOUT_SRAMS:%=--lef $(COMPACT_DIR)/sram_lef/%.lef)

eco2-layout: $(ECO2_LAYOUT)/$(TOP).gds
eco2-layout-picture: $(ECO2_LAYOUT)/$(TOP).png

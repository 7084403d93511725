# LAYOUT OF THE ECO
# One stage on the routed database of r12, run like the flow's own stages,
# with a hash of its inputs in $(ECO_DIR)/layout.sha.
ECO_START := $(LAYOUT_DIR)/eco/$(TOP).odb $(LAYOUT_DIR)/eco/$(TOP).slow.spef $(LAYOUT_DIR)/eco/$(TOP).fast.spef
ECO_LAYOUT := $(ECO_DIR)/$(TOP).odb

$(LAYOUT_DIR)/eco/$(TOP).slow.spef $(LAYOUT_DIR)/eco/$(TOP).fast.spef: $(LAYOUT_DIR)/eco/$(TOP).odb

$(ECO_DIR)/layout.sha: export STAMP_TEXT = $(LAYOUT_STAMP_TEXT)
$(ECO_DIR)/layout.sha: FORCE $(ECO_START)
	@$(STAMP) $@ --text-env STAMP_TEXT eco/eco1.tcl $(LAYOUT_COMMON) $(ECO_START)

$(ECO_LAYOUT): $(ECO_DIR)/layout.sha
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk gives the router's command line"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@echo "layout stage eco1"
	@ECO_DIR=$(ECO_DIR) $(LAYOUT_ENV) $(PNR) eco/eco1.tcl > $(ECO_DIR)/eco1.log 2>&1 \
		|| { tail -40 $(ECO_DIR)/eco1.log; echo "layout stage eco1 failed: $(ECO_DIR)/eco1.log"; exit 1; }
	@grep "^ECO1 " $(ECO_DIR)/eco1.log

$(ECO_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).v $(ECO_DIR)/$(TOP).sdc $(ECO_DIR)/$(TOP).slow.spef $(ECO_DIR)/$(TOP).fast.spef: \
	$(ECO_LAYOUT)

# GDS
# Streamed like r12's, with the kit's cell and SRAM layouts.
$(ECO_DIR)/gds.sha: FORCE $(ECO_LAYOUT) $(LAYOUT_SRAM_LEFS)
	@$(STAMP) $@ $(ECO_DIR)/$(TOP).def flow/gds_merge.py $(GDS_LEFS) $(GDS_CELLS) $(GDS_LAYERS)

$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/gds.sha
	$(PYTHON) flow/gds_merge.py --def $(ECO_DIR)/$(TOP).def --out $@ $(GDS_LEFS:%=--lef %) \
		$(GDS_CELLS:%=--gds %) --layers $(GDS_LAYERS)

# PICTURE
$(ECO_DIR)/picture.sha: FORCE $(ECO_LAYOUT) $(LAYOUT_SRAM_LEFS)
	@$(STAMP) $@ $(ECO_DIR)/$(TOP).def scripts/layout_picture.py

$(ECO_DIR)/$(TOP).png: $(ECO_DIR)/picture.sha
	$(PYTHON) scripts/layout_picture.py --def $(ECO_DIR)/$(TOP).def --out $@ \
		--lef $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(LAYOUT_SRAM_LEFS:%=--lef %)

.PHONY: eco-layout-picture
eco-layout: $(ECO_DIR)/$(TOP).gds
eco-layout-picture: $(ECO_DIR)/$(TOP).png

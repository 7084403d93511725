# COMPACT DERIVATIVE
# Release 1.1's function and clocks on a shorter outline. The netlist is
# the 80 MHz synthesis of the patched RTL ($(ECO_SYNTH_NETLIST)), laid out
# anew by the flow's stages in $(COMPACT_DIR) with the derivative's own
# floorplan script and settings over the flow's, and the 80 MHz constraints.
COMPACT_DIR := build/rapd_compact
COMPACT_SETTINGS := flow/rapd_compact_spares.tcl
COMPACT13_SETTINGS := flow/rapd_compact.tcl
COMPACT_DESIGN := rapd_compact/design.json
COMPACT_NETLIST_IN := $(ECO_SYNTH_NETLIST)

# LAYOUT
# Release 1.4's base: layout d3's stages with spare cells added after the
# chains are stitched and before global placement.
COMPACT_LAYOUT_D3 = $(MAKE) --no-print-directory LAYOUT_NETLIST=$(COMPACT_NETLIST_IN) \
	LAYOUT_SDC=$(FLOW_SDC) LAYOUT_SRAM_LIB_DIR=$(SRAM_FLOW_DIR) \
	LAYOUT_SCRIPT_floorplan=compact_floorplan LAYOUT_SCRIPT_cts=compact_cts
COMPACT_LAYOUT = $(COMPACT_LAYOUT_D3) LAYOUT_DIR=$(COMPACT_DIR) LAYOUT_SETTINGS=$(COMPACT_SETTINGS) \
	LAYOUT_SETTINGS_READ=$(COMPACT13_SETTINGS) LAYOUT_SCRIPT_scan=compact_scan \
	LAYOUT_EXTRA_scan="flow/scan_stitch.tcl flow/spare_cells.tcl" LAYOUT_EXTRA_cts=flow/gate_clones.tcl

COMPACT_STAGES := floorplan scan_swap pdn scan place cts route finish eco layout layout_picture layout-reports
.PHONY: $(COMPACT_STAGES:%=compact-%) $(COMPACT_STAGES:%=compact13-%)

$(COMPACT_STAGES:%=compact-%): compact-%: $(COMPACT_NETLIST_IN) $(SRAM_FLOW_LIBS)
	$(COMPACT_LAYOUT) $*

# Release 1.3's layout d3, without spare cells, rebuilt as released in a
# folder of its own.
COMPACT13_DIR := build/rapd_compact_d3

$(COMPACT_STAGES:%=compact13-%): compact13-%: $(COMPACT_NETLIST_IN) $(SRAM_FLOW_LIBS)
	$(COMPACT_LAYOUT_D3) LAYOUT_DIR=$(COMPACT13_DIR) LAYOUT_SETTINGS=$(COMPACT13_SETTINGS) $*
-include rapd_compact/floorplan.mk
include rapd_compact/checks.mk
include rapd_compact/clocks.mk

# PLACED CHECKS
# The derivative's placed database: legal, fixed macros and every supply
# pin on its net, and the placed netlist for equivalence.
COMPACT_CI_DIR := $(COMPACT_DIR)/ci
COMPACT_PLACED_DB := $(COMPACT_DIR)/place/$(TOP).odb
COMPACT_PLACED_DEF := $(COMPACT_DIR)/place/$(TOP).def
COMPACT_PLACED_NETLIST := $(COMPACT_CI_DIR)/placed.v

$(COMPACT_CI_DIR)/placed.sha: FORCE
	@$(STAMP) $@ $(COMPACT_PLACED_DB) scripts/check_placed.tcl

$(COMPACT_PLACED_NETLIST): $(COMPACT_CI_DIR)/placed.sha
	PLACED_DB=$(COMPACT_PLACED_DB) PLACED_NETLIST=$@ $(PNR) scripts/check_placed.tcl > $(COMPACT_CI_DIR)/check_placed.log 2>&1 \
	  || { grep -E "^PLACED|rror" $(COMPACT_CI_DIR)/check_placed.log; exit 1; }
	@grep "^PLACED" $(COMPACT_CI_DIR)/check_placed.log

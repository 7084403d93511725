# FLOORPLAN CHECKS
# The floorplan and scan targets with the derivative's settings over the
# flow's, and the derivative held to r12: r12's width and its height less
# whole met5 pitches, every signal pin at r12's x on the north edge, the met5
# straps at r12's places from either edge, the met4 tracks that the grid
# takes over the logic band, and the spare cells' clusters, places and ties.
# Each planted fault must fail its check too.
# The layouts are named as files, so no rule here remakes one; r12's DEF by
# its absolute path, so that no rule asks make to remake r12's files.
COMPACT_PLACED_DEF := $(COMPACT_DIR)/place/$(TOP).def
COMPACT_DEF := $(COMPACT_DIR)/eco/$(TOP).def
COMPACT_CHECK_DIR := $(COMPACT_DIR)/own
COMPACT_R12_DEF := $(abspath $(CHECK_FINAL_DEF))

# The placed check, which CI runs before r12 is routed, reads r12's grid
# stage: its pins and straps are those of the routed r12.
COMPACT_R12_GRID_DEF := $(abspath $(LAYOUT_DIR)/pdn/$(TOP).def)
COMPACT_TECH_LEF := $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd.tlef

# Release 1.4's spare cells. A rebuild of release 1.3's layout, which has
# none, sets this empty.
COMPACT_FLOORPLAN_SPARES ?= --spares
COMPACT_FLOORPLAN_ARGS = --settings flow/settings.tcl --settings $(COMPACT13_SETTINGS) \
	  $(if $(COMPACT_FLOORPLAN_SPARES),--settings $(COMPACT_SETTINGS)) --netlist $(COMPACT_NETLIST_IN) \
	  $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	  --tech-lef $(COMPACT_TECH_LEF) $(COMPACT_FLOORPLAN_SPARES) --faults

.PHONY: compact-check-floorplan compact-check-final-floorplan

# On the placed layout, for CI.
compact-check-floorplan: $(COMPACT_PLACED_DEF) $(COMPACT_NETLIST_IN) $(COMPACT_R12_GRID_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(COMPACT_PLACED_DEF) $(COMPACT_FLOORPLAN_ARGS) --compact-of $(COMPACT_R12_GRID_DEF)

# On the final layout, with the report beside the derivative's other checks.
compact-check-final-floorplan: $(COMPACT_DEF) $(COMPACT_NETLIST_IN) $(COMPACT_R12_DEF)
	@mkdir -p $(COMPACT_CHECK_DIR)
	$(PYTHON) scripts/check_floorplan.py --def $(COMPACT_DEF) $(COMPACT_FLOORPLAN_ARGS) --compact-of $(COMPACT_R12_DEF) \
	  > $(COMPACT_CHECK_DIR)/final_floorplan.rpt 2>&1; status=$$?; cat $(COMPACT_CHECK_DIR)/final_floorplan.rpt; exit $$status

# CLOCK REPORT
# A report, not a check: the clock latency of the derivative's port
# registers and the mean over all registers at ss, tt and ff, one router
# session a corner, with the tree level by level and its latest sinks at
# ss. The plan's aim is a mean clk arrival under 3.0 ns at ss; a miss is
# recorded, not failed. A session that prints no result fails.
COMPACT_CLOCK_DIR := $(COMPACT_CHECK_DIR)/clocks
COMPACT_CLOCK_REPORTS := $(LATENCY_CORNERS:%=$(COMPACT_CLOCK_DIR)/latency_%.rpt)
COMPACT_CLOCK_ENV = LAYOUT_DIR=$(COMPACT_DIR) LAYOUT_SDC=constraints/rapd_func.sdc LAYOUT_THREADS=$(LAYOUT_THREADS) \
	LAYOUT_SETTINGS=$(COMPACT_SETTINGS) SRAM_LIB_DIR=$(SRAM_FLOW_DIR) SRAM_LEF_DIR=$(COMPACT_DIR)/sram_lef

$(COMPACT_CLOCK_DIR)/latency_%.rpt: $(COMPACT_DB) $(LATENCY_INPUTS) constraints/rapd_func.sdc constraints/rapd_interfaces.sdc
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk gives the router's command line"; exit 1; }
	@mkdir -p $(COMPACT_CLOCK_DIR)
	@$(COMPACT_CLOCK_ENV) LATENCY_CORNER=$* LATENCY_REPORT=$@ $(PNR) flow/port_latency.tcl > $(COMPACT_CLOCK_DIR)/latency_$*.log 2>&1 \
		|| { tail -20 $(COMPACT_CLOCK_DIR)/latency_$*.log; echo "latency $* failed: $(COMPACT_CLOCK_DIR)/latency_$*.log"; exit 1; }
	@grep "^LATENCY " $(COMPACT_CLOCK_DIR)/latency_$*.log \
		|| { echo "latency $* printed no result: $(COMPACT_CLOCK_DIR)/latency_$*.log"; exit 1; }

.PHONY: compact-clock-report
# The tree by level is the flow's own report, made by the derivative's make.
compact-clock-report: $(COMPACT_CLOCK_REPORTS)
	+$(COMPACT_LAYOUT) $(COMPACT_DIR)/eco/clock_tree.rpt
	@cat $(COMPACT_CLOCK_REPORTS) | grep "^LATENCY "
	@grep -A3 "^Latest sinks" $(COMPACT_DIR)/eco/clock_tree.rpt | head -4

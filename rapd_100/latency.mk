# PORT REGISTER LATENCY
# The grade's clock latency at the port registers against layout r12's, at
# ss, tt and ff, from one router session a corner. Both databases are named
# by their absolute paths, so that no rule of the flow is asked to remake or
# hash r12's stage files.
LATENCY_DIR := $(GRADE_DIR)/own/latency
LATENCY_CORNERS := ss tt ff
LATENCY_R12_DB := $(abspath $(BUILD)/eco/$(TOP).odb)
LATENCY_GRADE_DB := $(abspath $(GRADE_DIR)/eco/$(TOP).odb)
LATENCY_INPUTS := flow/port_latency.tcl flow/setup.tcl flow/settings.tcl $(SRAM_FLOW_LIBS)
LATENCY_R12_REPORTS := $(LATENCY_CORNERS:%=$(LATENCY_DIR)/r12_%.rpt)
LATENCY_GRADE_REPORTS := $(LATENCY_CORNERS:%=$(LATENCY_DIR)/grade_%.rpt)

# One session: log name, layout folder, functional SDC, corner.
define latency_session
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk gives the router's command line"; exit 1; }
	@mkdir -p $(LATENCY_DIR)
	@LAYOUT_DIR=$(2) LAYOUT_SDC=$(3) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_SETTINGS= \
		SRAM_LIB_DIR=$(SRAM_FLOW_DIR) SRAM_LEF_DIR=$(2)/sram_lef LATENCY_CORNER=$(4) LATENCY_REPORT=$@ \
		$(PNR) flow/port_latency.tcl > $(LATENCY_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(LATENCY_DIR)/$(1).log; echo "latency $(1) failed: $(LATENCY_DIR)/$(1).log"; exit 1; }
	@grep "^LATENCY " $(LATENCY_DIR)/$(1).log \
		|| { echo "latency $(1) printed no result: $(LATENCY_DIR)/$(1).log"; exit 1; }
endef

$(LATENCY_DIR)/r12_%.rpt: $(LATENCY_R12_DB) $(LATENCY_INPUTS) constraints/rapd_func.sdc constraints/rapd_interfaces.sdc
	$(call latency_session,r12_$*,$(BUILD),constraints/rapd_func.sdc,$*)

$(LATENCY_DIR)/grade_%.rpt: $(LATENCY_GRADE_DB) $(LATENCY_INPUTS) $(GRADE_SDC_DIR)/rapd_func.sdc $(GRADE_SDC_DIR)/rapd_interfaces.sdc
	$(call latency_session,grade_$*,$(GRADE_DIR),$(GRADE_SDC_DIR)/rapd_func.sdc,$*)

# Every clock at every corner within 0.25 ns of r12's, and each planted
# fault caught.
.PHONY: grade-check-latency
grade-check-latency: $(LATENCY_R12_REPORTS) $(LATENCY_GRADE_REPORTS) scripts/check_latency.py
	$(PYTHON) scripts/check_latency.py \
	  $(foreach corner,$(LATENCY_CORNERS),--reference $(corner)=$(LATENCY_DIR)/r12_$(corner).rpt) \
	  $(foreach corner,$(LATENCY_CORNERS),--grade $(corner)=$(LATENCY_DIR)/grade_$(corner).rpt) \
	  --reference-layout $(BUILD)/eco/$(TOP).odb --grade-layout $(GRADE_DIR)/eco/$(TOP).odb \
	  --tolerance 0.25 --out $(LATENCY_DIR)/latency.rpt --faults

# CLOCK TRACE
# A report, not a check: the grade's registers grouped by their branch of
# the clk tree at the sixth cell from the port, and the clock path of the
# registers named in TRACE_REGISTERS, stage by stage, at one corner with the
# flow's extraction. It shows why sign-off's port skew names
# u_preamble_ram.read_q[7], the first register of chain 0 behind scan_in[0]
# (runs/g3.rst, Port skew).
TRACE_CORNER ?= ss
TRACE_DEPTH ?= 6
TRACE_REGISTERS ?= u_preamble_ram.read_q[7]$$_DFF_P_ u_preamble_ram.read_q[0]$$_DFF_P_
TRACE_REPORT := $(LATENCY_DIR)/clock_trace_$(TRACE_CORNER).rpt

.PHONY: grade-clock-trace
grade-clock-trace: $(LATENCY_GRADE_DB) $(LATENCY_INPUTS) flow/clock_trace.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk gives the router's command line"; exit 1; }
	@mkdir -p $(LATENCY_DIR)
	@LAYOUT_DIR=$(GRADE_DIR) LAYOUT_SDC=$(GRADE_SDC_DIR)/rapd_func.sdc LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_SETTINGS= \
		SRAM_LIB_DIR=$(SRAM_FLOW_DIR) SRAM_LEF_DIR=$(GRADE_DIR)/sram_lef TRACE_CORNER=$(TRACE_CORNER) \
		TRACE_DEPTH=$(TRACE_DEPTH) TRACE_REGISTERS='$(TRACE_REGISTERS)' \
		$(PNR) flow/clock_trace.tcl > $(TRACE_REPORT) 2>&1 \
		|| { tail -20 $(TRACE_REPORT); echo "clock trace failed: $(TRACE_REPORT)"; exit 1; }
	@grep "^TRACE " $(TRACE_REPORT) || { echo "clock trace printed no result: $(TRACE_REPORT)"; exit 1; }

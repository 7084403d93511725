# OWN CHECKS OF THE LOW-POWER REVISION
# Release 1.5's checks on the revision's netlists and layout, the port
# register latency against r12's, and the SRAM port clock checks. Layout
# r12 is named by absolute paths, so that no rule here remakes its files.
LP_CHECK_DIR := $(LP_DIR)/own
LP_DB := $(LP_DIR)/eco/$(TOP).odb
LP_NETLIST := $(LP_DIR)/eco/$(TOP).v
LP_DEF := $(LP_DIR)/eco/$(TOP).def
LP_CHAINS := $(LP_DIR)/scan/chains.txt
LP_R12_NETLIST := $(abspath $(CHECK_FINAL_NETLIST))
LP_R12_DEF := $(abspath $(CHECK_FINAL_DEF))

.PHONY: lp-checks lp-check-structure lp-check-scan lp-check-xprop lp-check-final-floorplan lp-check-ihp \
	lp-check-ihp-enables lp-check-latency

# REGISTER STRUCTURE
lp-check-structure: $(LP_SYNTH_NETLIST) $(LP_IHP_NETLIST) $(SRAM_FLOW_LIBS)
	$(PYTHON) scripts/check_structure.py --netlist $(LP_SYNTH_NETLIST) $(SYNTH_LIBS:%=--lib %) \
	  --out $(LP_CHECK_DIR)/structure/sky130 --faults
	$(PYTHON) scripts/check_structure.py --netlist $(LP_IHP_NETLIST) $(IHP_LIBS:%=--lib %) \
	  --out $(LP_CHECK_DIR)/structure/ihp --faults

# SCAN SHIFT AND SRAM SELECTS
# ECO 1's shift check on the revision's chains. The idle spare flops are on
# no chain by design, so the shift runs on a copy without them. The r12
# netlist selects the macros in shift, so it must fail the select check.
lp-check-scan: $(LP_SRC)/patched $(LP_DB) $(LP_CHAINS) $(LP_R12_NETLIST)
	@mkdir -p $(LP_CHECK_DIR)/scan
	$(PYTHON) scripts/idle_spares.py $(LP_NETLIST) $(LP_CHECK_DIR)/scan/chained.v
	PYTHONPATH=scripts $(PYTHON) $(LP_SRC)/scripts/check_scan.py --netlist $(LP_CHECK_DIR)/scan/chained.v \
	  --chains $(LP_CHAINS) --bench $(LP_SRC)/tests/netlist/scan_shift_tb.sv --lib $(CELL_LIB) \
	  $(SKY130_SIM_ARGS) --out $(LP_CHECK_DIR)/scan --faults --fault-netlist $(LP_R12_NETLIST)

# FOUR-STATE RUN
lp-check-xprop: $(LP_DB) $(LP_SYNTH_NETLIST)
	$(PYTHON) scripts/check_xprop.py --netlist final=$(LP_NETLIST) --netlist synth=$(LP_SYNTH_NETLIST) \
	  --lib $(CELL_LIB) $(SKY130_SIM_ARGS) --out $(LP_CHECK_DIR)/xprop --faults

# FLOORPLAN
# r12's outline, pins, macros and straps, and the spare clusters.
lp-check-final-floorplan: $(LP_DB) $(LP_SYNTH_NETLIST) $(LP_R12_DEF)
	@mkdir -p $(LP_CHECK_DIR)
	$(PYTHON) scripts/check_floorplan.py --def $(LP_DEF) --settings flow/settings.tcl --settings $(LP_SETTINGS) \
	  --netlist $(LP_SYNTH_NETLIST) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	  --same-floorplan-as $(LP_R12_DEF) --spares --faults \
	  > $(LP_CHECK_DIR)/final_floorplan.rpt 2>&1; status=$$?; cat $(LP_CHECK_DIR)/final_floorplan.rpt; exit $$status

# IHP REFERENCE
# Every bench run on the revision's sky130 netlist and on the IHP netlist of
# the same patched RTL, their records compared run by run.
lp-check-ihp: $(LP_DB) $(LP_IHP_NETLIST)
	status=0; \
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(LP_NETLIST) --design $(LP_DESIGN) \
	  $(SKY130_SIM_ARGS) --out $(LP_CHECK_DIR)/ihp/sky130 || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp --netlist $(LP_IHP_NETLIST) --design $(LP_DESIGN) \
	  $(IHP_SIM_ARGS) --out $(LP_CHECK_DIR)/ihp/ihp || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp-fault --netlist $(LP_IHP_NETLIST) --design $(LP_DESIGN) \
	  $(IHP_SIM_ARGS) --runs '$(CHECK_FAULT_RUN)' --invert-output 'm_axis_tdata[9]' --out $(LP_CHECK_DIR)/ihp/fault; \
	$(PYTHON) scripts/check_ihp.py compare --reference $(LP_CHECK_DIR)/ihp/sky130 --other $(LP_CHECK_DIR)/ihp/ihp \
	  --report $(LP_CHECK_DIR)/ihp/ihp.rpt --faults --fault-capture $(LP_CHECK_DIR)/ihp/fault || status=1; \
	exit $$status

# IHP MEMORY ENABLES
# No memory enable of the revision's IHP netlist can be 1 while scan_en is
# 1, from any register state; release 1.0's IHP netlist must fail.
lp-check-ihp-enables: $(LP_IHP_NETLIST) $(IHP_NETLIST)
	$(PYTHON) eco/check_ihp_enables.py --netlist $(LP_IHP_NETLIST) --lib $(ECO_IHP_CELL_LIB) \
	  $(ECO_IHP_MACRO_LIBS:%=--macro-lib %) --out $(LP_CHECK_DIR)/ihp_enables --faults --fault-netlist $(IHP_NETLIST)

# PORT REGISTER LATENCY
# Every clock at ss, tt and ff within 0.25 ns of r12's, one router session
# a corner, with r12's reports from the grade's rules.
LP_LATENCY_DIR := $(LP_CHECK_DIR)/latency
LP_LATENCY_DB := $(abspath $(LP_DB))

$(LP_LATENCY_DIR)/lp_%.rpt: $(LP_LATENCY_DB) $(LATENCY_INPUTS) constraints/rapd_func.sdc constraints/rapd_interfaces.sdc
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk gives the router's command line"; exit 1; }
	@mkdir -p $(LP_LATENCY_DIR)
	@LAYOUT_DIR=$(LP_DIR) LAYOUT_SDC=constraints/rapd_func.sdc LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_SETTINGS= \
		SRAM_LIB_DIR=$(SRAM_FLOW_DIR) SRAM_LEF_DIR=$(LP_DIR)/sram_lef LATENCY_CORNER=$* LATENCY_REPORT=$@ \
		$(PNR) flow/port_latency.tcl > $(LP_LATENCY_DIR)/lp_$*.log 2>&1 \
		|| { tail -20 $(LP_LATENCY_DIR)/lp_$*.log; echo "latency lp_$* failed: $(LP_LATENCY_DIR)/lp_$*.log"; exit 1; }
	@grep "^LATENCY " $(LP_LATENCY_DIR)/lp_$*.log \
		|| { echo "latency lp_$* printed no result: $(LP_LATENCY_DIR)/lp_$*.log"; exit 1; }

lp-check-latency: $(LATENCY_R12_REPORTS) $(LATENCY_CORNERS:%=$(LP_LATENCY_DIR)/lp_%.rpt) scripts/check_latency.py
	$(PYTHON) scripts/check_latency.py \
	  $(foreach corner,$(LATENCY_CORNERS),--reference $(corner)=$(LATENCY_DIR)/r12_$(corner).rpt) \
	  $(foreach corner,$(LATENCY_CORNERS),--grade $(corner)=$(LP_LATENCY_DIR)/lp_$(corner).rpt) \
	  --reference-layout $(BUILD)/eco/$(TOP).odb --grade-layout $(LP_DB) \
	  --tolerance 0.25 --out $(LP_LATENCY_DIR)/latency.rpt --faults

lp-checks: lp-check-structure lp-check-scan lp-check-xprop lp-check-final-floorplan lp-check-ihp lp-check-ihp-enables \
	lp-check-latency lp-check-sram-clocks lp-check-port-clocks lp-check-port-clocks-fault power-breakdown-lp \
	lp-check-eco4-runs

include rapd_lp/clocks.mk

# OWN CHECKS OF ECO 3
# Every SRAM clock pin of each ECO 3 layout's final netlist must be on the
# clk tree or tied high, and the check must catch the faults that it plants.
# The prerequisites are expanded when this file is read, so it is included
# after ECO3_DIR, GRADE_ECO3_DIR and COMPACT_ECO3_DIR are set.
ECO3_NETLIST ?= $(ECO3_DIR)/$(TOP).v
GRADE_ECO3_NETLIST ?= $(GRADE_ECO3_DIR)/$(TOP).v
COMPACT_ECO3_NETLIST ?= $(COMPACT_ECO3_DIR)/$(TOP).v

SRAM_CLOCKS = $(PYTHON) scripts/check_sram_clocks.py --lib $(CELL_LIB) $(SRAM_KIT_LIBS:%=--lib %)

.PHONY: eco3-check-sram-clocks grade-eco3-check-sram-clocks compact-eco3-check-sram-clocks sram-clocks-release-1.4

eco3-check-sram-clocks: $(ECO3_NETLIST)
	$(SRAM_CLOCKS) --netlist $(ECO3_NETLIST) --out $(ECO3_DIR)/own/sram_clocks --faults

grade-eco3-check-sram-clocks: $(GRADE_ECO3_NETLIST)
	$(SRAM_CLOCKS) --netlist $(GRADE_ECO3_NETLIST) --out $(GRADE_ECO3_DIR)/own/sram_clocks --faults

compact-eco3-check-sram-clocks: $(COMPACT_ECO3_NETLIST)
	$(SRAM_CLOCKS) --netlist $(COMPACT_ECO3_NETLIST) --out $(COMPACT_ECO3_DIR)/own/sram_clocks --faults

# RELEASE 1.4 RECORD
# Release 1.4's layouts tie the capture macro's clk1 low, so the check must
# fail on each of them with that pin as its only failure. Any other outcome,
# a pass included, fails the target. The netlists are no prerequisites, so
# that the target never starts a layout run; a missing one fails the check.
RELEASE_14_SRAM_CLOCKS = $(ECO_DIR)/$(TOP).v:$(ECO_DIR)/own $(GRADE_DIR)/eco/$(TOP).v:$(GRADE_DIR)/own \
	$(COMPACT_DIR)/eco/$(TOP).v:$(COMPACT_DIR)/own $(ECO2_DIR)/eco/$(TOP).v:$(ECO2_DIR)/own

sram-clocks-release-1.4:
	@status=0; \
	for pair in $(RELEASE_14_SRAM_CLOCKS); do \
	  netlist=$${pair%%:*}; out=$${pair#*:}/sram_clocks; \
	  $(SRAM_CLOCKS) --netlist $$netlist --out $$out; result=$$?; \
	  if [ $$result -eq 1 ] && [ "$$(grep -c '^FAIL ' $$out/sram_clocks.rpt)" = 1 ] \
	    && grep -q '^FAIL u_capture_ram.u_macro/clk1: tied low by ' $$out/sram_clocks.rpt; then \
	    echo "RELEASE 1.4 $$netlist: fails on the capture macro's clk1 tied low, as expected"; \
	  else \
	    echo "RELEASE 1.4 $$netlist: not the expected failure (exit $$result), see $$out/sram_clocks.rpt"; status=1; \
	  fi; \
	done; exit $$status

# NETS ROUTED AGAIN
# Each layout against its base's routed DEF: cells, pins, fill and every
# net but the tie net as they were, and the tie net's driver moved to the
# other output of the same cell. The net is the one each configuration
# names.
ECO3_TIE_NET := net24770
GRADE_ECO3_TIE_NET := net23402
COMPACT_ECO3_TIE_NET := net29306

.PHONY: eco3-check-rerouted grade-eco3-check-rerouted compact-eco3-check-rerouted

eco3-check-rerouted: $(ECO3_DIR)/$(TOP).odb
	$(PYTHON) scripts/check_rerouted.py --base $(ECO_DIR)/$(TOP).def --def $(ECO3_DIR)/$(TOP).def \
	  --net $(ECO3_TIE_NET) --out $(ECO3_DIR)/own/rerouted --faults

grade-eco3-check-rerouted: $(GRADE_ECO3_DIR)/$(TOP).odb
	$(PYTHON) scripts/check_rerouted.py --base $(GRADE_DIR)/eco/$(TOP).def --def $(GRADE_ECO3_DIR)/$(TOP).def \
	  --net $(GRADE_ECO3_TIE_NET) --out $(GRADE_ECO3_DIR)/own/rerouted --faults

compact-eco3-check-rerouted: $(COMPACT_ECO3_DIR)/$(TOP).odb
	$(PYTHON) scripts/check_rerouted.py --base $(ECO2_LAYOUT)/$(TOP).def --def $(COMPACT_ECO3_DIR)/$(TOP).def \
	  --net $(COMPACT_ECO3_TIE_NET) --out $(COMPACT_ECO3_DIR)/own/rerouted --faults

# 80 MHZ GRADE
# ECO 1's checks on ECO 3's netlists and layout. The IHP netlist is ECO 1's,
# since the IHP capture macro has no second port.
ECO3_CHECK_DIR := $(ECO3_DIR)/own
ECO3_DEF := $(ECO3_DIR)/$(TOP).def

.PHONY: eco3-checks eco3-check-structure eco3-check-scan eco3-check-xprop eco3-check-final-floorplan eco3-check-ihp \
	eco3-check-ihp-enables

eco3-check-structure: $(ECO3_SYNTH_NETLIST) $(ECO_IHP_NETLIST) $(SRAM_FLOW_LIBS)
	$(PYTHON) scripts/check_structure.py --netlist $(ECO3_SYNTH_NETLIST) $(SYNTH_LIBS:%=--lib %) \
	  --out $(ECO3_CHECK_DIR)/structure/sky130 --faults
	$(PYTHON) scripts/check_structure.py --netlist $(ECO_IHP_NETLIST) $(IHP_LIBS:%=--lib %) \
	  --out $(ECO3_CHECK_DIR)/structure/ihp --faults

eco3-check-scan: $(ECO3_SRC)/patched $(ECO3_DIR)/$(TOP).odb $(LAYOUT_DIR)/eco/rapd.odb
	PYTHONPATH=scripts $(PYTHON) $(ECO3_SRC)/scripts/check_scan.py --netlist $(ECO3_NETLIST) \
	  --chains $(CHECK_CHAINS) --bench $(ECO3_SRC)/tests/netlist/scan_shift_tb.sv --lib $(CELL_LIB) \
	  $(SKY130_SIM_ARGS) --out $(ECO3_CHECK_DIR)/scan --faults --fault-netlist $(CHECK_FINAL_NETLIST)

eco3-check-xprop: $(ECO3_DIR)/$(TOP).odb $(ECO3_SYNTH_NETLIST)
	$(PYTHON) scripts/check_xprop.py --netlist final=$(ECO3_NETLIST) --netlist synth=$(ECO3_SYNTH_NETLIST) \
	  --lib $(CELL_LIB) $(SKY130_SIM_ARGS) --out $(ECO3_CHECK_DIR)/xprop --faults

eco3-check-final-floorplan: $(ECO3_DIR)/$(TOP).odb $(ECO3_SYNTH_NETLIST)
	@mkdir -p $(ECO3_CHECK_DIR)
	$(PYTHON) scripts/check_floorplan.py --def $(ECO3_DEF) --settings flow/settings.tcl --netlist $(ECO3_SYNTH_NETLIST) \
	  $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	  > $(ECO3_CHECK_DIR)/final_floorplan.rpt 2>&1; status=$$?; cat $(ECO3_CHECK_DIR)/final_floorplan.rpt; exit $$status

eco3-check-ihp: $(ECO3_DIR)/$(TOP).odb $(ECO_IHP_NETLIST)
	status=0; \
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(ECO3_NETLIST) --design $(ECO3_DESIGN) \
	  $(SKY130_SIM_ARGS) --out $(ECO3_CHECK_DIR)/ihp/sky130 || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp --netlist $(ECO_IHP_NETLIST) --design $(ECO3_DESIGN) \
	  $(IHP_SIM_ARGS) --out $(ECO3_CHECK_DIR)/ihp/ihp || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp-fault --netlist $(ECO_IHP_NETLIST) --design $(ECO3_DESIGN) \
	  $(IHP_SIM_ARGS) --runs '$(CHECK_FAULT_RUN)' --invert-output 'm_axis_tdata[9]' --out $(ECO3_CHECK_DIR)/ihp/fault; \
	$(PYTHON) scripts/check_ihp.py compare --reference $(ECO3_CHECK_DIR)/ihp/sky130 --other $(ECO3_CHECK_DIR)/ihp/ihp \
	  --report $(ECO3_CHECK_DIR)/ihp/ihp.rpt --faults --fault-capture $(ECO3_CHECK_DIR)/ihp/fault || status=1; \
	exit $$status

eco3-check-ihp-enables: $(ECO_IHP_NETLIST) $(IHP_NETLIST)
	$(PYTHON) eco/check_ihp_enables.py --netlist $(ECO_IHP_NETLIST) --lib $(ECO_IHP_CELL_LIB) \
	  $(ECO_IHP_MACRO_LIBS:%=--macro-lib %) --out $(ECO3_CHECK_DIR)/ihp_enables --faults --fault-netlist $(IHP_NETLIST)

eco3-checks: eco3-check-structure eco3-check-scan eco3-check-xprop eco3-check-final-floorplan eco3-check-ihp \
	eco3-check-ihp-enables eco3-check-sram-clocks eco3-check-rerouted

# 100 MHZ GRADE
# The grade's checks on ECO 3's netlists and layout, with g3's chains, and
# the port register latency against r12's from the same reports.
GRADE_ECO3_CHECK_DIR := $(GRADE_ECO3_DIR)/own
GRADE_ECO3_DEF := $(GRADE_ECO3_DIR)/$(TOP).def
GRADE_ECO3_LATENCY_DIR := $(GRADE_ECO3_CHECK_DIR)/latency
GRADE_ECO3_LATENCY_REPORTS := $(LATENCY_CORNERS:%=$(GRADE_ECO3_LATENCY_DIR)/grade_%.rpt)

.PHONY: grade-eco3-checks grade-eco3-check-structure grade-eco3-check-scan grade-eco3-check-xprop \
	grade-eco3-check-final-floorplan grade-eco3-check-ihp grade-eco3-check-latency

grade-eco3-check-structure: $(GRADE_ECO3_SYNTH_NETLIST) $(ECO_IHP_NETLIST) $(SRAM_FLOW_LIBS)
	$(PYTHON) scripts/check_structure.py --netlist $(GRADE_ECO3_SYNTH_NETLIST) $(SYNTH_LIBS:%=--lib %) \
	  --out $(GRADE_ECO3_CHECK_DIR)/structure/sky130 --faults
	$(PYTHON) scripts/check_structure.py --netlist $(ECO_IHP_NETLIST) $(IHP_LIBS:%=--lib %) \
	  --out $(GRADE_ECO3_CHECK_DIR)/structure/ihp --faults

grade-eco3-check-scan: $(ECO3_SRC)/patched $(GRADE_ECO3_DIR)/$(TOP).odb $(GRADE_CHAINS) $(GRADE_R12_NETLIST)
	PYTHONPATH=scripts $(PYTHON) $(ECO3_SRC)/scripts/check_scan.py --netlist $(GRADE_ECO3_NETLIST) \
	  --chains $(GRADE_CHAINS) --bench $(ECO3_SRC)/tests/netlist/scan_shift_tb.sv --lib $(CELL_LIB) \
	  $(SKY130_SIM_ARGS) --out $(GRADE_ECO3_CHECK_DIR)/scan --faults --fault-netlist $(GRADE_R12_NETLIST)

grade-eco3-check-xprop: $(GRADE_ECO3_DIR)/$(TOP).odb $(GRADE_ECO3_SYNTH_NETLIST)
	$(PYTHON) scripts/check_xprop.py --netlist final=$(GRADE_ECO3_NETLIST) --netlist synth=$(GRADE_ECO3_SYNTH_NETLIST) \
	  --lib $(CELL_LIB) $(SKY130_SIM_ARGS) --out $(GRADE_ECO3_CHECK_DIR)/xprop --faults

grade-eco3-check-final-floorplan: $(GRADE_ECO3_DIR)/$(TOP).odb $(GRADE_ECO3_SYNTH_NETLIST) $(GRADE_R12_DEF)
	@mkdir -p $(GRADE_ECO3_CHECK_DIR)
	$(PYTHON) scripts/check_floorplan.py --def $(GRADE_ECO3_DEF) --settings flow/settings.tcl --settings $(GRADE_SETTINGS) \
	  --netlist $(GRADE_ECO3_SYNTH_NETLIST) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	  --same-floorplan-as $(GRADE_R12_DEF) --faults \
	  > $(GRADE_ECO3_CHECK_DIR)/final_floorplan.rpt 2>&1; status=$$?; cat $(GRADE_ECO3_CHECK_DIR)/final_floorplan.rpt; exit $$status

grade-eco3-check-ihp: $(GRADE_ECO3_DIR)/$(TOP).odb $(ECO_IHP_NETLIST)
	status=0; \
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(GRADE_ECO3_NETLIST) --design $(GRADE_ECO3_DESIGN) \
	  $(SKY130_SIM_ARGS) --out $(GRADE_ECO3_CHECK_DIR)/ihp/sky130 || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp --netlist $(ECO_IHP_NETLIST) --design $(GRADE_ECO3_DESIGN) \
	  $(IHP_SIM_ARGS) --out $(GRADE_ECO3_CHECK_DIR)/ihp/ihp || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp-fault --netlist $(ECO_IHP_NETLIST) --design $(GRADE_ECO3_DESIGN) \
	  $(IHP_SIM_ARGS) --runs '$(CHECK_FAULT_RUN)' --invert-output 'm_axis_tdata[9]' --out $(GRADE_ECO3_CHECK_DIR)/ihp/fault; \
	$(PYTHON) scripts/check_ihp.py compare --reference $(GRADE_ECO3_CHECK_DIR)/ihp/sky130 --other $(GRADE_ECO3_CHECK_DIR)/ihp/ihp \
	  --report $(GRADE_ECO3_CHECK_DIR)/ihp/ihp.rpt --faults --fault-capture $(GRADE_ECO3_CHECK_DIR)/ihp/fault || status=1; \
	exit $$status

# The latency script reads the layout named by LATENCY_DB in place of the
# folder's eco stage, with g3's SRAM views.
$(GRADE_ECO3_LATENCY_DIR)/grade_%.rpt: $(GRADE_ECO3_DIR)/$(TOP).odb $(LATENCY_INPUTS) $(GRADE_SDC_DIR)/rapd_func.sdc \
		$(GRADE_SDC_DIR)/rapd_interfaces.sdc
	@mkdir -p $(GRADE_ECO3_LATENCY_DIR)
	@LAYOUT_DIR=$(GRADE_ECO3_DIR) LAYOUT_SDC=$(GRADE_SDC_DIR)/rapd_func.sdc LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_SETTINGS= \
		SRAM_LIB_DIR=$(SRAM_FLOW_DIR) SRAM_LEF_DIR=$(GRADE_DIR)/sram_lef LATENCY_CORNER=$* LATENCY_REPORT=$@ \
		LATENCY_DB=$(abspath $(GRADE_ECO3_DIR)/$(TOP).odb) $(PNR) flow/port_latency.tcl > $(GRADE_ECO3_LATENCY_DIR)/grade_$*.log 2>&1 \
		|| { tail -20 $(GRADE_ECO3_LATENCY_DIR)/grade_$*.log; echo "latency grade_$* failed"; exit 1; }
	@grep "^LATENCY " $(GRADE_ECO3_LATENCY_DIR)/grade_$*.log \
		|| { echo "latency grade_$* printed no result: $(GRADE_ECO3_LATENCY_DIR)/grade_$*.log"; exit 1; }

grade-eco3-check-latency: $(LATENCY_R12_REPORTS) $(GRADE_ECO3_LATENCY_REPORTS) scripts/check_latency.py
	$(PYTHON) scripts/check_latency.py \
	  $(foreach corner,$(LATENCY_CORNERS),--reference $(corner)=$(LATENCY_DIR)/r12_$(corner).rpt) \
	  $(foreach corner,$(LATENCY_CORNERS),--grade $(corner)=$(GRADE_ECO3_LATENCY_DIR)/grade_$(corner).rpt) \
	  --reference-layout $(BUILD)/eco/$(TOP).odb --grade-layout $(abspath $(GRADE_ECO3_DIR)/$(TOP).odb) \
	  --tolerance 0.25 --out $(GRADE_ECO3_LATENCY_DIR)/latency.rpt --faults

grade-eco3-checks: grade-eco3-check-structure grade-eco3-check-scan grade-eco3-check-xprop grade-eco3-check-final-floorplan \
	grade-eco3-check-ihp grade-eco3-check-latency grade-eco3-check-sram-clocks grade-eco3-check-rerouted

# COMPACT DERIVATIVE
# ECO 2's checks on ECO 3's netlists and layout, with the chains and the
# spare cells that ECO 2 took. The IHP netlist is ECO 2's.
COMPACT_ECO3_CHECK_DIR := $(COMPACT_ECO3_DIR)/own
COMPACT_ECO3_DEF := $(COMPACT_ECO3_DIR)/$(TOP).def
COMPACT_ECO3_HELD_DESIGN := $(COMPACT_ECO3_CHECK_DIR)/ihp_held/design.json

.PHONY: compact-eco3-checks compact-eco3-check-structure compact-eco3-check-scan compact-eco3-check-xprop \
	compact-eco3-check-floorplan compact-eco3-check-ihp compact-eco3-check-ihp-held

compact-eco3-check-structure: $(COMPACT_ECO3_SYNTH_NETLIST) $(ECO2_IHP_NETLIST) $(SRAM_FLOW_LIBS)
	$(PYTHON) scripts/check_structure.py --netlist $(COMPACT_ECO3_SYNTH_NETLIST) $(SYNTH_LIBS:%=--lib %) \
	  --out $(COMPACT_ECO3_CHECK_DIR)/structure/sky130 --faults
	$(PYTHON) scripts/check_structure.py --netlist $(ECO2_IHP_NETLIST) $(IHP_LIBS:%=--lib %) \
	  --out $(COMPACT_ECO3_CHECK_DIR)/structure/ihp --faults

compact-eco3-check-scan: $(COMPACT_ECO3_SRC)/patched $(COMPACT_ECO3_DIR)/$(TOP).odb $(COMPACT_R12_NETLIST)
	@mkdir -p $(COMPACT_ECO3_CHECK_DIR)/scan
	$(PYTHON) scripts/idle_spares.py $(COMPACT_ECO3_NETLIST) $(COMPACT_ECO3_CHECK_DIR)/scan/chained.v
	PYTHONPATH=scripts $(PYTHON) $(COMPACT_ECO3_SRC)/scripts/check_scan.py --netlist $(COMPACT_ECO3_CHECK_DIR)/scan/chained.v \
	  --chains $(ECO2_CHAINS) --bench $(COMPACT_ECO3_SRC)/tests/netlist/scan_shift_tb.sv --lib $(CELL_LIB) \
	  $(SKY130_SIM_ARGS) --out $(COMPACT_ECO3_CHECK_DIR)/scan --faults --fault-netlist $(COMPACT_R12_NETLIST)

compact-eco3-check-xprop: $(COMPACT_ECO3_DIR)/$(TOP).odb $(COMPACT_ECO3_SYNTH_NETLIST)
	$(PYTHON) scripts/check_xprop.py --netlist final=$(COMPACT_ECO3_NETLIST) --netlist synth=$(COMPACT_ECO3_SYNTH_NETLIST) \
	  --lib $(CELL_LIB) $(SKY130_SIM_ARGS) --out $(COMPACT_ECO3_CHECK_DIR)/xprop --faults

compact-eco3-check-floorplan: $(COMPACT_ECO3_DIR)/$(TOP).odb $(COMPACT_NETLIST_IN) $(COMPACT_R12_DEF)
	@mkdir -p $(COMPACT_ECO3_CHECK_DIR)
	used=$$(awk '/^  cell / {print $$2}' $(ECO2_REPORT) | paste -sd, -); test -n "$$used" || { echo "no spare cells in $(ECO2_REPORT)"; exit 1; }; \
	$(PYTHON) scripts/check_floorplan.py --def $(COMPACT_ECO3_DEF) $(COMPACT_FLOORPLAN_ARGS) --compact-of $(COMPACT_R12_DEF) \
	  --spares-used $$used > $(COMPACT_ECO3_CHECK_DIR)/final_floorplan.rpt 2>&1; status=$$?; \
	  cat $(COMPACT_ECO3_CHECK_DIR)/final_floorplan.rpt; exit $$status

compact-eco3-check-ihp: $(COMPACT_ECO3_DIR)/$(TOP).odb $(ECO2_IHP_NETLIST)
	status=0; \
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(COMPACT_ECO3_NETLIST) --design $(COMPACT_ECO3_DESIGN) \
	  $(SKY130_SIM_ARGS) --out $(COMPACT_ECO3_CHECK_DIR)/ihp/sky130 || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp --netlist $(ECO2_IHP_NETLIST) --design $(COMPACT_ECO3_DESIGN) \
	  $(IHP_SIM_ARGS) --out $(COMPACT_ECO3_CHECK_DIR)/ihp/ihp || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp-fault --netlist $(ECO2_IHP_NETLIST) --design $(COMPACT_ECO3_DESIGN) \
	  $(IHP_SIM_ARGS) --runs '$(CHECK_FAULT_RUN)' --invert-output 'm_axis_tdata[9]' --out $(COMPACT_ECO3_CHECK_DIR)/ihp/fault; \
	$(PYTHON) scripts/check_ihp.py compare --reference $(COMPACT_ECO3_CHECK_DIR)/ihp/sky130 --other $(COMPACT_ECO3_CHECK_DIR)/ihp/ihp \
	  --report $(COMPACT_ECO3_CHECK_DIR)/ihp/ihp.rpt --faults --fault-capture $(COMPACT_ECO3_CHECK_DIR)/ihp/fault || status=1; \
	exit $$status

compact-eco3-check-ihp-held: $(COMPACT_ECO3_DIR)/$(TOP).odb $(ECO2_IHP_NETLIST) $(COMPACT_ECO3_SRC)/patched
	@mkdir -p $(dir $(COMPACT_ECO3_HELD_DESIGN))
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = ["+test=" + run for run in sys.argv[3:]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=1)' $(COMPACT_ECO3_DESIGN) $(COMPACT_ECO3_HELD_DESIGN) $(ECO2_HELD_RUNS)
	status=0; \
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(COMPACT_ECO3_NETLIST) --design $(COMPACT_ECO3_HELD_DESIGN) \
	  $(SKY130_SIM_ARGS) --out $(COMPACT_ECO3_CHECK_DIR)/ihp_held/sky130 || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp --netlist $(ECO2_IHP_NETLIST) --design $(COMPACT_ECO3_HELD_DESIGN) \
	  $(IHP_SIM_ARGS) --out $(COMPACT_ECO3_CHECK_DIR)/ihp_held/ihp || status=1; \
	$(PYTHON) scripts/check_ihp.py compare --reference $(COMPACT_ECO3_CHECK_DIR)/ihp_held/sky130 \
	  --other $(COMPACT_ECO3_CHECK_DIR)/ihp_held/ihp --report $(COMPACT_ECO3_CHECK_DIR)/ihp_held/ihp.rpt || status=1; \
	exit $$status

compact-eco3-checks: compact-eco3-check-structure compact-eco3-check-scan compact-eco3-check-xprop compact-eco3-check-floorplan \
	compact-eco3-check-ihp compact-eco3-check-ihp-held compact-eco3-check-sram-clocks compact-eco3-check-rerouted

# OWN CHECKS OF ECO 4'S GRADE AND DERIVATIVE
# The checks of g3 and b3 on the new layouts, with each layout's own chains,
# its own IHP netlist and r12 as the reference. Layout r12 is named by
# absolute paths, so that no rule here remakes its files. The low-power
# revision keeps its own checks (rapd_lp/checks.mk). Included after
# rapd_lp/rapd_lp.mk, whose folders the runs below name.
GRADE_ECO4_CHECK_DIR := $(GRADE_ECO4_DIR)/own
GRADE_ECO4_DB := $(GRADE_ECO4_DIR)/eco/$(TOP).odb
GRADE_ECO4_NETLIST := $(GRADE_ECO4_DIR)/eco/$(TOP).v
GRADE_ECO4_DEF := $(GRADE_ECO4_DIR)/eco/$(TOP).def
GRADE_ECO4_CHAINS := $(GRADE_ECO4_DIR)/scan/chains.txt
GRADE_ECO4_LATENCY_DIR := $(GRADE_ECO4_CHECK_DIR)/latency
GRADE_ECO4_LATENCY_REPORTS := $(LATENCY_CORNERS:%=$(GRADE_ECO4_LATENCY_DIR)/grade_%.rpt)
ECO4_R12_NETLIST := $(abspath $(CHECK_FINAL_NETLIST))
ECO4_R12_DEF := $(abspath $(CHECK_FINAL_DEF))

.PHONY: grade-eco4-checks grade-eco4-check-structure grade-eco4-check-scan grade-eco4-check-xprop \
	grade-eco4-check-final-floorplan grade-eco4-check-ihp grade-eco4-check-ihp-enables grade-eco4-check-latency \
	grade-eco4-check-sram-clocks

# 100 MHZ GRADE
grade-eco4-check-structure: $(GRADE_ECO4_SYNTH_NETLIST) $(GRADE_ECO4_IHP_NETLIST) $(SRAM_FLOW_LIBS)
	$(PYTHON) scripts/check_structure.py --netlist $(GRADE_ECO4_SYNTH_NETLIST) $(SYNTH_LIBS:%=--lib %) \
	  --out $(GRADE_ECO4_CHECK_DIR)/structure/sky130 --faults
	$(PYTHON) scripts/check_structure.py --netlist $(GRADE_ECO4_IHP_NETLIST) $(IHP_LIBS:%=--lib %) \
	  --out $(GRADE_ECO4_CHECK_DIR)/structure/ihp --faults

# The r12 netlist selects the macros in shift, so it must fail the select
# check; its chain lengths are those of the grade's chain list.
grade-eco4-check-scan: $(GRADE_ECO4_SRC)/patched $(GRADE_ECO4_DB) $(GRADE_ECO4_CHAINS) $(ECO4_R12_NETLIST)
	PYTHONPATH=scripts $(PYTHON) $(GRADE_ECO4_SRC)/scripts/check_scan.py --netlist $(GRADE_ECO4_NETLIST) \
	  --chains $(GRADE_ECO4_CHAINS) --bench $(GRADE_ECO4_SRC)/tests/netlist/scan_shift_tb.sv --lib $(CELL_LIB) \
	  $(SKY130_SIM_ARGS) --out $(GRADE_ECO4_CHECK_DIR)/scan --faults --fault-netlist $(ECO4_R12_NETLIST)

grade-eco4-check-xprop: $(GRADE_ECO4_DB) $(GRADE_ECO4_SYNTH_NETLIST)
	$(PYTHON) scripts/check_xprop.py --netlist final=$(GRADE_ECO4_NETLIST) --netlist synth=$(GRADE_ECO4_SYNTH_NETLIST) \
	  --lib $(CELL_LIB) $(SKY130_SIM_ARGS) --out $(GRADE_ECO4_CHECK_DIR)/xprop --faults

# The die, every pin and every macro exactly as in r12.
grade-eco4-check-final-floorplan: $(GRADE_ECO4_DB) $(GRADE_ECO4_SYNTH_NETLIST) $(ECO4_R12_DEF)
	@mkdir -p $(GRADE_ECO4_CHECK_DIR)
	$(PYTHON) scripts/check_floorplan.py --def $(GRADE_ECO4_DEF) --settings flow/settings.tcl --settings $(GRADE_SETTINGS) \
	  --settings $(GRADE_ECO4_SETTINGS) \
	  --netlist $(GRADE_ECO4_SYNTH_NETLIST) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	  --same-floorplan-as $(ECO4_R12_DEF) --faults \
	  > $(GRADE_ECO4_CHECK_DIR)/final_floorplan.rpt 2>&1; status=$$?; cat $(GRADE_ECO4_CHECK_DIR)/final_floorplan.rpt; exit $$status

grade-eco4-check-ihp: $(GRADE_ECO4_DB) $(GRADE_ECO4_IHP_NETLIST)
	status=0; \
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(GRADE_ECO4_NETLIST) --design $(GRADE_ECO4_DESIGN) \
	  $(SKY130_SIM_ARGS) --out $(GRADE_ECO4_CHECK_DIR)/ihp/sky130 || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp --netlist $(GRADE_ECO4_IHP_NETLIST) --design $(GRADE_ECO4_DESIGN) \
	  $(IHP_SIM_ARGS) --out $(GRADE_ECO4_CHECK_DIR)/ihp/ihp || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp-fault --netlist $(GRADE_ECO4_IHP_NETLIST) --design $(GRADE_ECO4_DESIGN) \
	  $(IHP_SIM_ARGS) --runs '$(CHECK_FAULT_RUN)' --invert-output 'm_axis_tdata[9]' --out $(GRADE_ECO4_CHECK_DIR)/ihp/fault; \
	$(PYTHON) scripts/check_ihp.py compare --reference $(GRADE_ECO4_CHECK_DIR)/ihp/sky130 --other $(GRADE_ECO4_CHECK_DIR)/ihp/ihp \
	  --report $(GRADE_ECO4_CHECK_DIR)/ihp/ihp.rpt --faults --fault-capture $(GRADE_ECO4_CHECK_DIR)/ihp/fault || status=1; \
	exit $$status

grade-eco4-check-ihp-enables: $(GRADE_ECO4_IHP_NETLIST) $(IHP_NETLIST)
	$(PYTHON) eco/check_ihp_enables.py --netlist $(GRADE_ECO4_IHP_NETLIST) --lib $(ECO_IHP_CELL_LIB) \
	  $(ECO_IHP_MACRO_LIBS:%=--macro-lib %) --out $(GRADE_ECO4_CHECK_DIR)/ihp_enables --faults --fault-netlist $(IHP_NETLIST)

# Port register latency against r12's from the same reports, each clock at
# each corner within 0.25 ns.
$(GRADE_ECO4_LATENCY_DIR)/grade_%.rpt: $(GRADE_ECO4_DB) $(LATENCY_INPUTS) $(GRADE_SDC_DIR)/rapd_func.sdc \
		$(GRADE_SDC_DIR)/rapd_interfaces.sdc
	@mkdir -p $(GRADE_ECO4_LATENCY_DIR)
	@LAYOUT_DIR=$(GRADE_ECO4_DIR) LAYOUT_SDC=$(GRADE_SDC_DIR)/rapd_func.sdc LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_SETTINGS= \
		SRAM_LIB_DIR=$(SRAM_FLOW_DIR) SRAM_LEF_DIR=$(GRADE_ECO4_DIR)/sram_lef LATENCY_CORNER=$* LATENCY_REPORT=$@ \
		$(PNR) flow/port_latency.tcl > $(GRADE_ECO4_LATENCY_DIR)/grade_$*.log 2>&1 \
		|| { tail -20 $(GRADE_ECO4_LATENCY_DIR)/grade_$*.log; echo "latency grade_$* failed"; exit 1; }
	@grep "^LATENCY " $(GRADE_ECO4_LATENCY_DIR)/grade_$*.log \
		|| { echo "latency grade_$* printed no result: $(GRADE_ECO4_LATENCY_DIR)/grade_$*.log"; exit 1; }

grade-eco4-check-latency: $(LATENCY_R12_REPORTS) $(GRADE_ECO4_LATENCY_REPORTS) scripts/check_latency.py
	$(PYTHON) scripts/check_latency.py \
	  $(foreach corner,$(LATENCY_CORNERS),--reference $(corner)=$(LATENCY_DIR)/r12_$(corner).rpt) \
	  $(foreach corner,$(LATENCY_CORNERS),--grade $(corner)=$(GRADE_ECO4_LATENCY_DIR)/grade_$(corner).rpt) \
	  --reference-layout $(BUILD)/eco/$(TOP).odb --grade-layout $(GRADE_ECO4_DB) \
	  --tolerance 0.25 --out $(GRADE_ECO4_LATENCY_DIR)/latency.rpt --faults

grade-eco4-check-sram-clocks: $(GRADE_ECO4_DB)
	$(SRAM_CLOCKS) --netlist $(GRADE_ECO4_NETLIST) --out $(GRADE_ECO4_CHECK_DIR)/sram_clocks --faults

grade-eco4-checks: grade-eco4-check-structure grade-eco4-check-scan grade-eco4-check-xprop grade-eco4-check-final-floorplan \
	grade-eco4-check-ihp grade-eco4-check-ihp-enables grade-eco4-check-latency grade-eco4-check-sram-clocks grade-eco4-check-runs

# COMPACT DERIVATIVE
# b3's checks, with the idle spare flops taken out of the shift run as
# there, the floorplan and spare targets held to r12, and ECO 2's runs of
# STATUS[3] on both netlists beside the bench's.
COMPACT_ECO4_CHECK_DIR := $(COMPACT_ECO4_DIR)/own
COMPACT_ECO4_DB := $(COMPACT_ECO4_DIR)/eco/$(TOP).odb
COMPACT_ECO4_NETLIST := $(COMPACT_ECO4_DIR)/eco/$(TOP).v
COMPACT_ECO4_DEF := $(COMPACT_ECO4_DIR)/eco/$(TOP).def
COMPACT_ECO4_CHAINS := $(COMPACT_ECO4_DIR)/scan/chains.txt
COMPACT_ECO4_HELD_DESIGN := $(COMPACT_ECO4_CHECK_DIR)/ihp_held/design.json

.PHONY: compact-eco4-checks compact-eco4-check-structure compact-eco4-check-scan compact-eco4-check-xprop \
	compact-eco4-check-floorplan compact-eco4-check-ihp compact-eco4-check-ihp-held compact-eco4-check-ihp-enables \
	compact-eco4-check-sram-clocks

compact-eco4-check-structure: $(COMPACT_ECO4_SYNTH_NETLIST) $(COMPACT_ECO4_IHP_NETLIST) $(SRAM_FLOW_LIBS)
	$(PYTHON) scripts/check_structure.py --netlist $(COMPACT_ECO4_SYNTH_NETLIST) $(SYNTH_LIBS:%=--lib %) \
	  --out $(COMPACT_ECO4_CHECK_DIR)/structure/sky130 --faults
	$(PYTHON) scripts/check_structure.py --netlist $(COMPACT_ECO4_IHP_NETLIST) $(IHP_LIBS:%=--lib %) \
	  --out $(COMPACT_ECO4_CHECK_DIR)/structure/ihp --faults

compact-eco4-check-scan: $(COMPACT_ECO4_SRC)/patched $(COMPACT_ECO4_DB) $(COMPACT_ECO4_CHAINS) $(ECO4_R12_NETLIST)
	@mkdir -p $(COMPACT_ECO4_CHECK_DIR)/scan
	$(PYTHON) scripts/idle_spares.py $(COMPACT_ECO4_NETLIST) $(COMPACT_ECO4_CHECK_DIR)/scan/chained.v
	PYTHONPATH=scripts $(PYTHON) $(COMPACT_ECO4_SRC)/scripts/check_scan.py --netlist $(COMPACT_ECO4_CHECK_DIR)/scan/chained.v \
	  --chains $(COMPACT_ECO4_CHAINS) --bench $(COMPACT_ECO4_SRC)/tests/netlist/scan_shift_tb.sv --lib $(CELL_LIB) \
	  $(SKY130_SIM_ARGS) --out $(COMPACT_ECO4_CHECK_DIR)/scan --faults --fault-netlist $(ECO4_R12_NETLIST)

compact-eco4-check-xprop: $(COMPACT_ECO4_DB) $(COMPACT_ECO4_SYNTH_NETLIST)
	$(PYTHON) scripts/check_xprop.py --netlist final=$(COMPACT_ECO4_NETLIST) --netlist synth=$(COMPACT_ECO4_SYNTH_NETLIST) \
	  --lib $(CELL_LIB) $(SKY130_SIM_ARGS) --out $(COMPACT_ECO4_CHECK_DIR)/xprop --faults

compact-eco4-check-floorplan: $(COMPACT_ECO4_DB) $(COMPACT_ECO4_SYNTH_NETLIST) $(ECO4_R12_DEF)
	@mkdir -p $(COMPACT_ECO4_CHECK_DIR)
	$(PYTHON) scripts/check_floorplan.py --def $(COMPACT_ECO4_DEF) --settings flow/settings.tcl --settings $(COMPACT13_SETTINGS) \
	  --settings $(COMPACT_SETTINGS) --settings $(COMPACT_ECO4_SETTINGS) --netlist $(COMPACT_ECO4_SYNTH_NETLIST) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --tech-lef $(COMPACT_TECH_LEF) --spares --faults --compact-of $(ECO4_R12_DEF) \
	  > $(COMPACT_ECO4_CHECK_DIR)/final_floorplan.rpt 2>&1; status=$$?; cat $(COMPACT_ECO4_CHECK_DIR)/final_floorplan.rpt; exit $$status

compact-eco4-check-ihp: $(COMPACT_ECO4_DB) $(COMPACT_ECO4_IHP_NETLIST)
	status=0; \
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(COMPACT_ECO4_NETLIST) --design $(COMPACT_ECO4_DESIGN) \
	  $(SKY130_SIM_ARGS) --out $(COMPACT_ECO4_CHECK_DIR)/ihp/sky130 || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp --netlist $(COMPACT_ECO4_IHP_NETLIST) --design $(COMPACT_ECO4_DESIGN) \
	  $(IHP_SIM_ARGS) --out $(COMPACT_ECO4_CHECK_DIR)/ihp/ihp || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp-fault --netlist $(COMPACT_ECO4_IHP_NETLIST) --design $(COMPACT_ECO4_DESIGN) \
	  $(IHP_SIM_ARGS) --runs '$(CHECK_FAULT_RUN)' --invert-output 'm_axis_tdata[9]' --out $(COMPACT_ECO4_CHECK_DIR)/ihp/fault; \
	$(PYTHON) scripts/check_ihp.py compare --reference $(COMPACT_ECO4_CHECK_DIR)/ihp/sky130 --other $(COMPACT_ECO4_CHECK_DIR)/ihp/ihp \
	  --report $(COMPACT_ECO4_CHECK_DIR)/ihp/ihp.rpt --faults --fault-capture $(COMPACT_ECO4_CHECK_DIR)/ihp/fault || status=1; \
	exit $$status

compact-eco4-check-ihp-held: $(COMPACT_ECO4_DB) $(COMPACT_ECO4_IHP_NETLIST) $(COMPACT_ECO4_SRC)/patched
	@mkdir -p $(dir $(COMPACT_ECO4_HELD_DESIGN))
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = ["+test=" + run for run in sys.argv[3:]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=1)' $(COMPACT_ECO4_DESIGN) $(COMPACT_ECO4_HELD_DESIGN) $(ECO2_HELD_RUNS)
	status=0; \
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(COMPACT_ECO4_NETLIST) --design $(COMPACT_ECO4_HELD_DESIGN) \
	  $(SKY130_SIM_ARGS) --out $(COMPACT_ECO4_CHECK_DIR)/ihp_held/sky130 || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp --netlist $(COMPACT_ECO4_IHP_NETLIST) --design $(COMPACT_ECO4_HELD_DESIGN) \
	  $(IHP_SIM_ARGS) --out $(COMPACT_ECO4_CHECK_DIR)/ihp_held/ihp || status=1; \
	$(PYTHON) scripts/check_ihp.py compare --reference $(COMPACT_ECO4_CHECK_DIR)/ihp_held/sky130 \
	  --other $(COMPACT_ECO4_CHECK_DIR)/ihp_held/ihp --report $(COMPACT_ECO4_CHECK_DIR)/ihp_held/ihp.rpt || status=1; \
	exit $$status

compact-eco4-check-ihp-enables: $(COMPACT_ECO4_IHP_NETLIST) $(IHP_NETLIST)
	$(PYTHON) eco/check_ihp_enables.py --netlist $(COMPACT_ECO4_IHP_NETLIST) --lib $(ECO_IHP_CELL_LIB) \
	  $(ECO_IHP_MACRO_LIBS:%=--macro-lib %) --out $(COMPACT_ECO4_CHECK_DIR)/ihp_enables --faults --fault-netlist $(IHP_NETLIST)

compact-eco4-check-sram-clocks: $(COMPACT_ECO4_DB)
	$(SRAM_CLOCKS) --netlist $(COMPACT_ECO4_NETLIST) --out $(COMPACT_ECO4_CHECK_DIR)/sram_clocks --faults

compact-eco4-checks: compact-eco4-check-structure compact-eco4-check-scan compact-eco4-check-xprop compact-eco4-check-floorplan \
	compact-eco4-check-ihp compact-eco4-check-ihp-held compact-eco4-check-ihp-enables compact-eco4-check-sram-clocks \
	compact-eco4-check-runs

# PLACED CHECKS
# The derivative's placed database: legal, fixed macros and every supply
# pin on its net, the placed netlist for equivalence, and the floorplan and
# spare targets against r12's grid stage, for CI.
COMPACT_ECO4_PLACED_DB := $(COMPACT_ECO4_DIR)/place/$(TOP).odb
COMPACT_ECO4_PLACED_DEF := $(COMPACT_ECO4_DIR)/place/$(TOP).def
COMPACT_ECO4_PLACED_NETLIST := $(COMPACT_ECO4_DIR)/ci/placed.v

$(COMPACT_ECO4_DIR)/ci/placed.sha: FORCE
	@$(STAMP) $@ $(COMPACT_ECO4_PLACED_DB) scripts/check_placed.tcl

$(COMPACT_ECO4_PLACED_NETLIST): $(COMPACT_ECO4_DIR)/ci/placed.sha
	PLACED_DB=$(COMPACT_ECO4_PLACED_DB) PLACED_NETLIST=$@ $(PNR) scripts/check_placed.tcl > $(COMPACT_ECO4_DIR)/ci/check_placed.log 2>&1 \
	  || { grep -E "^PLACED|rror" $(COMPACT_ECO4_DIR)/ci/check_placed.log; exit 1; }
	@grep "^PLACED" $(COMPACT_ECO4_DIR)/ci/check_placed.log

.PHONY: compact-eco4-check-placed-floorplan
compact-eco4-check-placed-floorplan: $(COMPACT_ECO4_PLACED_DEF) $(COMPACT_ECO4_SYNTH_NETLIST) $(COMPACT_R12_GRID_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(COMPACT_ECO4_PLACED_DEF) --settings flow/settings.tcl --settings $(COMPACT13_SETTINGS) \
	  --settings $(COMPACT_SETTINGS) --settings $(COMPACT_ECO4_SETTINGS) --netlist $(COMPACT_ECO4_SYNTH_NETLIST) \
	  $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --tech-lef $(COMPACT_TECH_LEF) --spares \
	  --faults --compact-of $(COMPACT_R12_GRID_DEF)

# ECO 4'S RUNS
# The bench patch's three runs on each layout's final netlist, from X with
# the kit's cell models, on the patched bench. Each must pass.
ECO4_RUNS := csr_reset_pulse_window csr_reset_pulse_stream reenable_quiet_stream

# $(call eco4_runs_design,DESIGN,SOURCE,OUT): a copy of the design
# description with the runs as its plusargs and the bench from SOURCE/tb.
define eco4_runs_design
	@mkdir -p $(dir $(3))
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["bench"]["files"] = [sys.argv[2] + "/tb/" + name.split("tb/", 1)[1] for name in d["bench"]["files"]]; \
	  d["bench"]["plusargs"] = ["+test=" + run for run in sys.argv[4:]]; json.dump(d, open(sys.argv[3], "w"), indent=1)' \
	  $(1) $(2) $(3) $(ECO4_RUNS)
endef

.PHONY: lp-check-eco4-runs grade-eco4-check-runs compact-eco4-check-runs

lp-check-eco4-runs: $(LP_SRC)/patched
	$(call eco4_runs_design,$(LP_DESIGN),$(LP_SRC),$(LP_CHECK_DIR)/eco4_runs/design.json)
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(LP_NETLIST) --design $(LP_CHECK_DIR)/eco4_runs/design.json \
	  $(SKY130_SIM_ARGS) --out $(LP_CHECK_DIR)/eco4_runs/sky130

grade-eco4-check-runs: $(GRADE_ECO4_SRC)/patched
	$(call eco4_runs_design,$(GRADE_ECO4_DESIGN),$(GRADE_ECO4_SRC),$(GRADE_ECO4_CHECK_DIR)/eco4_runs/design.json)
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(GRADE_ECO4_NETLIST) \
	  --design $(GRADE_ECO4_CHECK_DIR)/eco4_runs/design.json $(SKY130_SIM_ARGS) --out $(GRADE_ECO4_CHECK_DIR)/eco4_runs/sky130

compact-eco4-check-runs: $(COMPACT_ECO4_SRC)/patched
	$(call eco4_runs_design,$(COMPACT_ECO4_DESIGN),$(COMPACT_ECO4_SRC),$(COMPACT_ECO4_CHECK_DIR)/eco4_runs/design.json)
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(COMPACT_ECO4_NETLIST) \
	  --design $(COMPACT_ECO4_CHECK_DIR)/eco4_runs/design.json $(SKY130_SIM_ARGS) --out $(COMPACT_ECO4_CHECK_DIR)/eco4_runs/sky130

# RTL RUNS
# The same runs on the RTL of each layout, its files in design order as one
# source, with the patched bench: on release 1.6's RTL every run must fail
# with the bench's own verdict, and on release 1.7's every run must pass. A
# run that fails to build or start fails the target either way. The
# low-power revision's release 1.6 copy is made here.
LP16_SRC := $(LP_DIR)/release_1.6/src
ECO4_RTL_RUNS_DIR := build/eco4_rtl_runs

$(LP16_SRC)/inputs.sha: FORCE
	@$(STAMP) $@ rtl tests/netlist scripts/check_scan.py $(ECO_PATCHES) $(ECO3_PATCH) $(LP_PATCH)

$(LP16_SRC)/patched: $(LP16_SRC)/inputs.sha
	rm -rf $(LP16_SRC)/rtl $(LP16_SRC)/tests $(LP16_SRC)/scripts
	mkdir -p $(LP16_SRC)/tests $(LP16_SRC)/scripts
	cp -r rtl $(LP16_SRC)/rtl
	cp -r tests/netlist $(LP16_SRC)/tests/netlist
	cp scripts/check_scan.py $(LP16_SRC)/scripts/check_scan.py
	for patch in $(ECO_PATCHES) $(ECO3_PATCH) $(LP_PATCH); do patch -d $(LP16_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# $(call eco4_rtl_runs,NAME,DESIGN,RTL SOURCE,BENCH SOURCE,fail or pass)
define eco4_rtl_runs
	@mkdir -p $(ECO4_RTL_RUNS_DIR)/$(1)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  open(sys.argv[3], "w").write("".join(open(sys.argv[2] + "/rtl/" + name.split("/rtl/", 1)[1]).read() + "\n" for name in d["files"]))' \
	  $(2) $(3) $(ECO4_RTL_RUNS_DIR)/$(1)/rtl.sv
	$(call eco4_runs_design,$(2),$(4),$(ECO4_RTL_RUNS_DIR)/$(1)/design.json)
	$(PYTHON) scripts/check_ihp.py capture --label $(1) --netlist $(ECO4_RTL_RUNS_DIR)/$(1)/rtl.sv \
	  --design $(ECO4_RTL_RUNS_DIR)/$(1)/design.json $(SKY130_SIM_ARGS) --out $(ECO4_RTL_RUNS_DIR)/$(1)/runs; \
	  test $$? -eq $(if $(filter fail,$(5)),1,0)
	$(PYTHON) -c 'import json, sys; runs = json.load(open(sys.argv[1]))["runs"]; fail = sys.argv[2] == "fail"; \
	  good = [name for name, run in runs.items() \
	    if ((not run["passed"] and run.get("reason", "").startswith("BENCH FAIL")) if fail else run["passed"])]; \
	  print(f"RTL RUNS $(1): {len(good)} of {len(runs)} runs {sys.argv[2]}, as they must"); \
	  sys.exit(0 if len(good) == len(runs) == 3 else 1)' $(ECO4_RTL_RUNS_DIR)/$(1)/runs/records.json $(5)
endef

.PHONY: eco4-check-rtl-runs
eco4-check-rtl-runs: $(LP16_SRC)/patched $(LP_SRC)/patched $(ECO3_SRC)/patched $(GRADE_ECO4_SRC)/patched \
		$(COMPACT_ECO3_SRC)/patched $(COMPACT_ECO4_SRC)/patched
	$(call eco4_rtl_runs,lp_1.6,$(LP_DESIGN),$(LP16_SRC),$(LP_SRC),fail)
	$(call eco4_rtl_runs,grade_1.6,$(GRADE_ECO4_DESIGN),$(ECO3_SRC),$(GRADE_ECO4_SRC),fail)
	$(call eco4_rtl_runs,compact_1.6,$(COMPACT_ECO4_DESIGN),$(COMPACT_ECO3_SRC),$(COMPACT_ECO4_SRC),fail)
	$(call eco4_rtl_runs,lp,$(LP_DESIGN),$(LP_SRC),$(LP_SRC),pass)
	$(call eco4_rtl_runs,grade,$(GRADE_ECO4_DESIGN),$(GRADE_ECO4_SRC),$(GRADE_ECO4_SRC),pass)
	$(call eco4_rtl_runs,compact,$(COMPACT_ECO4_DESIGN),$(COMPACT_ECO4_SRC),$(COMPACT_ECO4_SRC),pass)

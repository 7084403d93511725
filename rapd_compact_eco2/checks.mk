# OWN CHECKS OF ECO 2
# The derivative's checks on the ECO layout: register structure of the
# patched netlists, scan shift through the chains that the new flops joined
# with the SRAM select watch, four-state, the floorplan with the spare cells
# taken into use, the IHP records of every bench run and of ECO 2's extra
# runs, and the list of spare cells used and nets routed again.
ECO2_CHECK_DIR := $(ECO2_DIR)/own
ECO2_NETLIST := $(ECO2_LAYOUT)/$(TOP).v
ECO2_DEF := $(ECO2_LAYOUT)/$(TOP).def
ECO2_CHAINS := $(ECO2_LAYOUT)/chains.txt
ECO2_REPORT := $(ECO2_LAYOUT)/eco2.rpt

.PHONY: eco2-checks eco2-check-structure eco2-check-scan eco2-check-xprop eco2-check-floorplan eco2-check-ihp \
	eco2-check-ihp-held eco2-spare-report

eco2-check-structure: $(ECO2_SYNTH_NETLIST) $(ECO2_IHP_NETLIST) $(SRAM_FLOW_LIBS)
	$(PYTHON) scripts/check_structure.py --netlist $(ECO2_SYNTH_NETLIST) $(SYNTH_LIBS:%=--lib %) \
	  --out $(ECO2_CHECK_DIR)/structure/sky130 --faults
	$(PYTHON) scripts/check_structure.py --netlist $(ECO2_IHP_NETLIST) $(IHP_LIBS:%=--lib %) \
	  --out $(ECO2_CHECK_DIR)/structure/ihp --faults

eco2-check-scan: $(ECO2_SRC)/patched $(ECO2_LAYOUT)/$(TOP).odb $(COMPACT_R12_NETLIST)
	@mkdir -p $(ECO2_CHECK_DIR)/scan
	$(PYTHON) scripts/idle_spares.py $(ECO2_NETLIST) $(ECO2_CHECK_DIR)/scan/chained.v
	PYTHONPATH=scripts $(PYTHON) $(ECO2_SRC)/scripts/check_scan.py --netlist $(ECO2_CHECK_DIR)/scan/chained.v \
	  --chains $(ECO2_CHAINS) --bench $(ECO2_SRC)/tests/netlist/scan_shift_tb.sv --lib $(CELL_LIB) \
	  $(SKY130_SIM_ARGS) --out $(ECO2_CHECK_DIR)/scan --faults --fault-netlist $(COMPACT_R12_NETLIST)

eco2-check-xprop: $(ECO2_LAYOUT)/$(TOP).odb $(ECO2_SYNTH_NETLIST)
	$(PYTHON) scripts/check_xprop.py --netlist final=$(ECO2_NETLIST) --netlist synth=$(ECO2_SYNTH_NETLIST) \
	  --lib $(CELL_LIB) $(SKY130_SIM_ARGS) --out $(ECO2_CHECK_DIR)/xprop --faults

# The base's floorplan figures, with the spare cells that the ECO took
# required off their ties and the rest still tied.
eco2-check-floorplan: $(ECO2_LAYOUT)/$(TOP).odb $(COMPACT_NETLIST_IN) $(COMPACT_R12_DEF)
	@mkdir -p $(ECO2_CHECK_DIR)
	used=$$(awk '/^  cell / {print $$2}' $(ECO2_REPORT) | paste -sd, -); test -n "$$used" || { echo "no spare cells in $(ECO2_REPORT)"; exit 1; }; \
	$(PYTHON) scripts/check_floorplan.py --def $(ECO2_DEF) $(COMPACT_FLOORPLAN_ARGS) --compact-of $(COMPACT_R12_DEF) \
	  --spares-used $$used > $(ECO2_CHECK_DIR)/final_floorplan.rpt 2>&1; status=$$?; cat $(ECO2_CHECK_DIR)/final_floorplan.rpt; exit $$status

eco2-check-ihp: $(ECO2_LAYOUT)/$(TOP).odb $(ECO2_IHP_NETLIST)
	status=0; \
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(ECO2_NETLIST) --design $(ECO2_DESIGN) \
	  $(SKY130_SIM_ARGS) --out $(ECO2_CHECK_DIR)/ihp/sky130 || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp --netlist $(ECO2_IHP_NETLIST) --design $(ECO2_DESIGN) \
	  $(IHP_SIM_ARGS) --out $(ECO2_CHECK_DIR)/ihp/ihp || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp-fault --netlist $(ECO2_IHP_NETLIST) --design $(ECO2_DESIGN) \
	  $(IHP_SIM_ARGS) --runs '$(CHECK_FAULT_RUN)' --invert-output 'm_axis_tdata[9]' --out $(ECO2_CHECK_DIR)/ihp/fault; \
	$(PYTHON) scripts/check_ihp.py compare --reference $(ECO2_CHECK_DIR)/ihp/sky130 --other $(ECO2_CHECK_DIR)/ihp/ihp \
	  --report $(ECO2_CHECK_DIR)/ihp/ihp.rpt --faults --fault-capture $(ECO2_CHECK_DIR)/ihp/fault || status=1; \
	exit $$status

# ECO 2's extra bench runs, which the design description cannot list, on
# the ECO netlist and on the IHP netlist of the patched RTL, their records
# compared run by run.
ECO2_HELD_RUNS := held_report held_realrate held_clear held_set_wins held_reenable held_resets held_clear_edge
ECO2_HELD_DESIGN := $(ECO2_CHECK_DIR)/ihp_held/design.json

eco2-check-ihp-held: $(ECO2_LAYOUT)/$(TOP).odb $(ECO2_IHP_NETLIST) $(ECO2_SRC)/patched
	@mkdir -p $(dir $(ECO2_HELD_DESIGN))
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = ["+test=" + run for run in sys.argv[3:]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=1)' $(ECO2_DESIGN) $(ECO2_HELD_DESIGN) $(ECO2_HELD_RUNS)
	status=0; \
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(ECO2_NETLIST) --design $(ECO2_HELD_DESIGN) \
	  $(SKY130_SIM_ARGS) --out $(ECO2_CHECK_DIR)/ihp_held/sky130 || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp --netlist $(ECO2_IHP_NETLIST) --design $(ECO2_HELD_DESIGN) \
	  $(IHP_SIM_ARGS) --out $(ECO2_CHECK_DIR)/ihp_held/ihp || status=1; \
	$(PYTHON) scripts/check_ihp.py compare --reference $(ECO2_CHECK_DIR)/ihp_held/sky130 --other $(ECO2_CHECK_DIR)/ihp_held/ihp \
	  --report $(ECO2_CHECK_DIR)/ihp_held/ihp.rpt || status=1; \
	exit $$status

# The stage fails unless the change is metal only and every endpoint off its
# paths kept its slack; its report lists the cells and nets.
eco2-spare-report: $(ECO2_LAYOUT)/$(TOP).odb
	@grep -E "^(spare cells used|nets routed again)" $(ECO2_REPORT) || { echo "no ECO report at $(ECO2_REPORT)"; exit 1; }
	@grep -E "^ECO " $(ECO2_LAYOUT)/compact_eco2.log

eco2-checks: eco2-check-structure eco2-check-scan eco2-check-xprop eco2-check-floorplan eco2-check-ihp \
	eco2-check-ihp-held eco2-spare-report

# OWN CHECKS OF THE COMPACT DERIVATIVE
# The release 1.0 checks and the ECO's shift check, run on the derivative's
# netlists and layout. Function, RTL and netlist are release 1.1's, so the
# IHP reference is the netlist of the patched RTL. Layout r12 is named by
# absolute paths, so that no rule of the flow is asked to remake or hash
# r12's stage files.
COMPACT_CHECK_DIR := $(COMPACT_DIR)/own
COMPACT_DB := $(COMPACT_DIR)/eco/$(TOP).odb
COMPACT_NETLIST := $(COMPACT_DIR)/eco/$(TOP).v
COMPACT_DEF := $(COMPACT_DIR)/eco/$(TOP).def
COMPACT_CHAINS := $(COMPACT_DIR)/scan/chains.txt
COMPACT_R12_NETLIST := $(abspath $(CHECK_FINAL_NETLIST))

.PHONY: compact-checks compact-check-structure compact-check-scan compact-check-xprop compact-check-ihp compact-equivalence

# REGISTER STRUCTURE
# The netlists are those of release 1.1, checked again here so that the
# derivative's results stand in one folder.
compact-check-structure: $(COMPACT_NETLIST_IN) $(ECO_IHP_NETLIST) $(SRAM_FLOW_LIBS)
	$(PYTHON) scripts/check_structure.py --netlist $(COMPACT_NETLIST_IN) $(SYNTH_LIBS:%=--lib %) \
	  --out $(COMPACT_CHECK_DIR)/structure/sky130 --faults
	$(PYTHON) scripts/check_structure.py --netlist $(ECO_IHP_NETLIST) $(IHP_LIBS:%=--lib %) \
	  --out $(COMPACT_CHECK_DIR)/structure/ihp --faults

# SCAN SHIFT AND SRAM SELECTS
# The ECO's copy of the shift check on the derivative's chains. The r12
# netlist selects the macros in shift, so it must fail the select check.
# The idle spare flops of release 1.4's base are on no chain by design, with
# their clock tied low, so the shift runs on a copy without them; the
# floorplan check holds their ties.
compact-check-scan: $(ECO_SRC)/patched $(COMPACT_DB) $(COMPACT_CHAINS) $(COMPACT_R12_NETLIST)
	@mkdir -p $(COMPACT_CHECK_DIR)/scan
	$(PYTHON) scripts/idle_spares.py $(COMPACT_NETLIST) $(COMPACT_CHECK_DIR)/scan/chained.v
	PYTHONPATH=scripts $(PYTHON) $(ECO_SRC)/scripts/check_scan.py --netlist $(COMPACT_CHECK_DIR)/scan/chained.v \
	  --chains $(COMPACT_CHAINS) --bench $(ECO_SRC)/tests/netlist/scan_shift_tb.sv --lib $(CELL_LIB) \
	  $(SKY130_SIM_ARGS) --out $(COMPACT_CHECK_DIR)/scan --faults --fault-netlist $(COMPACT_R12_NETLIST)

# FOUR-STATE RUN
compact-check-xprop: $(COMPACT_DB) $(COMPACT_NETLIST_IN)
	$(PYTHON) scripts/check_xprop.py --netlist final=$(COMPACT_NETLIST) --netlist synth=$(COMPACT_NETLIST_IN) \
	  --lib $(CELL_LIB) $(SKY130_SIM_ARGS) --out $(COMPACT_CHECK_DIR)/xprop --faults

# IHP REFERENCE
# Every bench run on the derivative's sky130 netlist and on the IHP netlist
# of the patched RTL, their records compared run by run.
compact-check-ihp: $(COMPACT_DB) $(ECO_IHP_NETLIST)
	status=0; \
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(COMPACT_NETLIST) --design $(COMPACT_DESIGN) \
	  $(SKY130_SIM_ARGS) --out $(COMPACT_CHECK_DIR)/ihp/sky130 || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp --netlist $(ECO_IHP_NETLIST) --design $(COMPACT_DESIGN) \
	  $(IHP_SIM_ARGS) --out $(COMPACT_CHECK_DIR)/ihp/ihp || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp-fault --netlist $(ECO_IHP_NETLIST) --design $(COMPACT_DESIGN) \
	  $(IHP_SIM_ARGS) --runs '$(CHECK_FAULT_RUN)' --invert-output 'm_axis_tdata[9]' --out $(COMPACT_CHECK_DIR)/ihp/fault; \
	$(PYTHON) scripts/check_ihp.py compare --reference $(COMPACT_CHECK_DIR)/ihp/sky130 --other $(COMPACT_CHECK_DIR)/ihp/ihp \
	  --report $(COMPACT_CHECK_DIR)/ihp/ihp.rpt --faults --fault-capture $(COMPACT_CHECK_DIR)/ihp/fault || status=1; \
	exit $$status

# EQUIVALENCE OF THE GATE COPIES
# The tree stage's clock gate copies, made again on the placed database and
# written as a netlist, proved against the patched RTL. The copies stand for
# their gate's enable at each register. The routed netlist, with its tree
# and repairs, is proved by sign-off's equiv and rtl checks.
COMPACT_CLONED_NETLIST := $(COMPACT_DIR)/ci/cloned.v

$(COMPACT_DIR)/ci/cloned.sha: FORCE
	@$(STAMP) $@ $(COMPACT_DIR)/place/$(TOP).odb flow/gate_clones.tcl flow/gate_clones_netlist.tcl $(COMPACT_SETTINGS)

$(COMPACT_CLONED_NETLIST): $(COMPACT_DIR)/ci/cloned.sha
	@mkdir -p $(@D)
	@$(COMPACT_CLOCK_ENV) CLONED_NETLIST=$@ $(PNR) flow/gate_clones_netlist.tcl > $(COMPACT_DIR)/ci/cloned.log 2>&1 \
		|| { tail -20 $(COMPACT_DIR)/ci/cloned.log; exit 1; }
	@grep "^CLOCK " $(COMPACT_DIR)/ci/cloned.log

compact-equivalence: $(COMPACT_CLONED_NETLIST)
	$(MAKE) equivalence EQ_NAME=compact_cloned EQ_NETLIST=$(COMPACT_CLONED_NETLIST) EQ_DESIGN=$(COMPACT_DESIGN) \
	  EQ_STAGES=$(ECO_SYNTH_DIR)/stages EQ_WALL_SECONDS=1200

compact-checks: compact-check-structure compact-check-scan compact-check-xprop compact-check-final-floorplan \
	compact-check-ihp compact-clock-report

# OWN CHECKS OF THE 100 MHZ GRADE
# The release 1.0 checks and the ECO's shift check, run on the grade's
# netlists and layout. Function and RTL are release 1.1's, so the IHP
# reference is the netlist of the patched RTL. Layout r12 is named by
# absolute paths, as in rapd_100/latency.mk, so that no rule of the flow is
# asked to remake or hash r12's stage files.
GRADE_CHECK_DIR := $(GRADE_DIR)/own
GRADE_DB := $(GRADE_DIR)/eco/$(TOP).odb
GRADE_NETLIST := $(GRADE_DIR)/eco/$(TOP).v
GRADE_DEF := $(GRADE_DIR)/eco/$(TOP).def
GRADE_CHAINS := $(GRADE_DIR)/scan/chains.txt
GRADE_R12_NETLIST := $(abspath $(CHECK_FINAL_NETLIST))
GRADE_R12_DEF := $(abspath $(CHECK_FINAL_DEF))

.PHONY: grade-checks grade-check-structure grade-check-scan grade-check-xprop grade-check-final-floorplan grade-check-ihp

# REGISTER STRUCTURE
# The IHP netlist is release 1.1's and was checked with the ECO. It is
# checked again here so that the grade's results stand in one folder.
grade-check-structure: $(GRADE_SYNTH_NETLIST) $(ECO_IHP_NETLIST) $(SRAM_FLOW_LIBS)
	$(PYTHON) scripts/check_structure.py --netlist $(GRADE_SYNTH_NETLIST) $(SYNTH_LIBS:%=--lib %) \
	  --out $(GRADE_CHECK_DIR)/structure/sky130 --faults
	$(PYTHON) scripts/check_structure.py --netlist $(ECO_IHP_NETLIST) $(IHP_LIBS:%=--lib %) \
	  --out $(GRADE_CHECK_DIR)/structure/ihp --faults

# SCAN SHIFT AND SRAM SELECTS
# The ECO's copy of the shift check on the grade's chains. The r12 netlist
# selects the macros in shift, so it must fail the select check; it runs
# with the grade's chain list, whose chain lengths are r12's.
grade-check-scan: $(ECO_SRC)/patched $(GRADE_DB) $(GRADE_CHAINS) $(GRADE_R12_NETLIST)
	PYTHONPATH=scripts $(PYTHON) $(ECO_SRC)/scripts/check_scan.py --netlist $(GRADE_NETLIST) \
	  --chains $(GRADE_CHAINS) --bench $(ECO_SRC)/tests/netlist/scan_shift_tb.sv --lib $(CELL_LIB) \
	  $(SKY130_SIM_ARGS) --out $(GRADE_CHECK_DIR)/scan --faults --fault-netlist $(GRADE_R12_NETLIST)

# FOUR-STATE RUN
grade-check-xprop: $(GRADE_DB) $(GRADE_SYNTH_NETLIST)
	$(PYTHON) scripts/check_xprop.py --netlist final=$(GRADE_NETLIST) --netlist synth=$(GRADE_SYNTH_NETLIST) \
	  --lib $(CELL_LIB) $(SKY130_SIM_ARGS) --out $(GRADE_CHECK_DIR)/xprop --faults

# FINAL FLOORPLAN
# The floorplan and scan targets with the grade's settings over the flow's,
# and the die, every pin and every macro exactly as in r12, so that the
# grade takes r12's place in the top.
grade-check-final-floorplan: $(GRADE_DB) $(GRADE_SYNTH_NETLIST) $(GRADE_R12_DEF)
	@mkdir -p $(GRADE_CHECK_DIR)
	$(PYTHON) scripts/check_floorplan.py --def $(GRADE_DEF) --settings flow/settings.tcl --settings $(GRADE_SETTINGS) \
	  --netlist $(GRADE_SYNTH_NETLIST) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	  --same-floorplan-as $(GRADE_R12_DEF) --faults \
	  > $(GRADE_CHECK_DIR)/final_floorplan.rpt 2>&1; status=$$?; cat $(GRADE_CHECK_DIR)/final_floorplan.rpt; exit $$status

# IHP REFERENCE
# Every bench run, at the grade's clock, on the grade's sky130 netlist and
# on the IHP netlist of the patched RTL, their records compared run by run.
grade-check-ihp: $(GRADE_DB) $(ECO_IHP_NETLIST)
	status=0; \
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(GRADE_NETLIST) --design $(GRADE_DESIGN) \
	  $(SKY130_SIM_ARGS) --out $(GRADE_CHECK_DIR)/ihp/sky130 || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp --netlist $(ECO_IHP_NETLIST) --design $(GRADE_DESIGN) \
	  $(IHP_SIM_ARGS) --out $(GRADE_CHECK_DIR)/ihp/ihp || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp-fault --netlist $(ECO_IHP_NETLIST) --design $(GRADE_DESIGN) \
	  $(IHP_SIM_ARGS) --runs '$(CHECK_FAULT_RUN)' --invert-output 'm_axis_tdata[9]' --out $(GRADE_CHECK_DIR)/ihp/fault; \
	$(PYTHON) scripts/check_ihp.py compare --reference $(GRADE_CHECK_DIR)/ihp/sky130 --other $(GRADE_CHECK_DIR)/ihp/ihp \
	  --report $(GRADE_CHECK_DIR)/ihp/ihp.rpt --faults --fault-capture $(GRADE_CHECK_DIR)/ihp/fault || status=1; \
	exit $$status

grade-checks: grade-check-structure grade-check-scan grade-check-xprop grade-check-final-floorplan grade-check-ihp \
	grade-check-latency

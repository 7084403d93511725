# OWN CHECKS OF ECO 1
# Included at the end of eco/eco.mk, after the Makefile and eco/eco.mk have
# set the views, netlists and simulator arguments that these rules name.
.PHONY: eco-check-scan eco-check-ihp-enables

# SCAN SHIFT AND SRAM SELECTS
# The ECO's copy of the shift check: chain delays, and every used SRAM select
# high at each shift edge and at the exit edge after a reset-state load. The
# r12 netlist selects the macros in shift, so it must fail the select check.
eco-check-scan: $(ECO_SRC)/patched $(ECO_DB) $(LAYOUT_DIR)/eco/rapd.odb
	PYTHONPATH=scripts $(PYTHON) $(ECO_SRC)/scripts/check_scan.py --netlist $(ECO_NETLIST) \
	  --chains $(CHECK_CHAINS) --bench $(ECO_SRC)/tests/netlist/scan_shift_tb.sv --lib $(CELL_LIB) \
	  $(SKY130_SIM_ARGS) --out $(ECO_CHECK_DIR)/scan --faults --fault-netlist $(CHECK_FINAL_NETLIST)

# IHP MEMORY ENABLES
# A proof that no memory enable of the patched IHP netlist can be 1 while
# scan_en is 1, from any register state. The netlist of release 1.0 must
# fail it.
ECO_IHP_CELL_LIB := $(firstword $(IHP_LIBS))
ECO_IHP_MACRO_LIBS := $(filter-out $(ECO_IHP_CELL_LIB),$(IHP_LIBS))

eco-check-ihp-enables: $(ECO_IHP_NETLIST) $(IHP_NETLIST)
	$(PYTHON) eco/check_ihp_enables.py --netlist $(ECO_IHP_NETLIST) --lib $(ECO_IHP_CELL_LIB) \
	  $(ECO_IHP_MACRO_LIBS:%=--macro-lib %) --out $(ECO_CHECK_DIR)/ihp_enables --faults --fault-netlist $(IHP_NETLIST)

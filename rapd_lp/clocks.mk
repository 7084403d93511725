# SRAM PORT CLOCK CHECKS OF THE LOW-POWER REVISION
# Included by rapd_lp/checks.mk, which sets the netlists and folders.

PORT_CLOCKS = $(PYTHON) scripts/check_port_clocks.py --lib $(CELL_LIB) $(SRAM_KIT_LIBS:%=--lib %) \
	--design $(LP_DESIGN) $(SKY130_SIM_ARGS)

.PHONY: lp-check-port-clocks lp-check-port-clocks-synth lp-check-port-clocks-fault lp-check-sram-clocks

# SRAM PORT CLOCKS IN THE WORKLOAD
# The locked bench's workload run on a netlist, with every SRAM port's clock
# and select watched: no port's clock may stop after a selected edge, and
# every port must see a deselected edge while rst_n is low. The core reset
# run adds resets in mid-traffic. The final netlist is no prerequisite, so
# that the target never starts a layout run.
LP_PORT_CLOCK_RUNS := test=workload test=reset_core

lp-check-port-clocks-synth: $(LP_SYNTH_NETLIST)
	status=0; for run in $(LP_PORT_CLOCK_RUNS); do \
	  $(PORT_CLOCKS) --netlist $(LP_SYNTH_NETLIST) --run $$run --out $(LP_CHECK_DIR)/port_clocks/synth/$${run#test=} \
	    || status=1; done; exit $$status

lp-check-port-clocks:
	status=0; for run in $(LP_PORT_CLOCK_RUNS); do \
	  $(PORT_CLOCKS) --netlist $(LP_NETLIST) --run $$run --out $(LP_CHECK_DIR)/port_clocks/final/$${run#test=} \
	    || status=1; done; exit $$status

# SELECT-ONLY GATES
# The patched RTL with every port gate enabled by its select alone, which
# stops a port's clock low right after its last selected edge. The check
# must fail on its netlist with at least one stop after a selected edge.
# Any other outcome, a pass included, fails the target.
LP_FAULT_DIR := $(LP_CHECK_DIR)/port_clocks/fault
LP_FAULT_SRC := $(LP_FAULT_DIR)/src
LP_FAULT_PATCH := tests/cases/lp_select_only_gates.patch
LP_FAULT_NETLIST := $(LP_FAULT_DIR)/synth/$(TOP).v
LP_FAULT_COMMAND = $(call synthesize,sky130,$(LP_FAULT_DIR)/synth,$(SYNTH_LIBS),$(TECH_LEF),$(SYNTH_LEFS),$$files,$(FLOW_SDC),$(CLOCK_GATE_CELLS))

# The design description names the revision's own copy, so each of its
# files is taken from the same place under the faulty copy.
LP_FAULT_FILES = $(PYTHON) -c 'import json, sys; \
	print(" ".join(sys.argv[2] + "/rtl/" + name.split("/rtl/", 1)[1] for name in json.load(open(sys.argv[1]))["files"]))' \
	$(LP_DESIGN) $(LP_FAULT_SRC)

$(LP_FAULT_SRC)/inputs.sha: FORCE
	@$(STAMP) $@ rtl $(ECO_PATCHES) $(ECO3_PATCH) $(LP_PATCH) $(ECO4_PATCH) $(LP_FAULT_PATCH)

$(LP_FAULT_SRC)/patched: $(LP_FAULT_SRC)/inputs.sha
	rm -rf $(LP_FAULT_SRC)/rtl $(LP_FAULT_SRC)/tests $(LP_FAULT_SRC)/scripts
	mkdir -p $(LP_FAULT_SRC)/tests $(LP_FAULT_SRC)/scripts
	cp -r rtl $(LP_FAULT_SRC)/rtl
	cp -r tests/netlist $(LP_FAULT_SRC)/tests/netlist
	cp scripts/check_scan.py $(LP_FAULT_SRC)/scripts/check_scan.py
	for patch in $(ECO_PATCHES) $(ECO3_PATCH) $(LP_PATCH) $(ECO4_PATCH) $(LP_FAULT_PATCH); do \
	  patch -d $(LP_FAULT_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

$(LP_FAULT_DIR)/synth/inputs.sha: export STAMP_TEXT = $(LP_FAULT_COMMAND) $(SYNTH_VERSION)
$(LP_FAULT_DIR)/synth/inputs.sha: FORCE $(SRAM_FLOW_LIBS) $(LP_FAULT_SRC)/patched
	@files=$$($(LP_FAULT_FILES)) && $(STAMP) $@ --text-env STAMP_TEXT $$files $(FLOW_SDC) tools/synth.tcl \
	  $(SYNTH_LIBS) $(SYNTH_LEFS) $(TECH_LEF)

$(LP_FAULT_NETLIST): $(LP_FAULT_DIR)/synth/inputs.sha
	rm -rf $(LP_FAULT_DIR)/synth/stages
	files=$$($(LP_FAULT_FILES)) && $(LP_FAULT_COMMAND) > $(LP_FAULT_DIR)/synth/synth.log 2>&1 \
	  || { tail -n 40 $(LP_FAULT_DIR)/synth/synth.log; exit 1; }

lp-check-port-clocks-fault: $(LP_FAULT_NETLIST)
	@report=$(LP_FAULT_DIR)/check/port_clocks.rpt; \
	$(PORT_CLOCKS) --netlist $(LP_FAULT_NETLIST) --out $(LP_FAULT_DIR)/check > /dev/null; result=$$?; \
	if [ $$result -eq 1 ] && grep -q '^FAIL [^ ]*: case (a), no edge at the clk edge of ' $$report; then \
	  echo "SELECT-ONLY GATES: caught, see $$report"; grep '^PORT CLOCKS ' $$report; \
	else \
	  echo "SELECT-ONLY GATES: not caught (exit $$result), see $$report"; exit 1; \
	fi

# SRAM CLOCK STRUCTURE
# Every SRAM clock pin of the final netlist behind its own gate on the clk
# tree with the test enable tied low, or tied high.
lp-check-sram-clocks:
	$(SRAM_CLOCKS) --netlist $(LP_NETLIST) --out $(LP_CHECK_DIR)/sram_clocks --faults


# NETLIST CHECKS
# Included at the end of the Makefile, since the rules below name the
# netlists and views that it and flow/flow.mk set. Each check also plants
# its own faults (--faults) and fails if one is missed.
.PHONY: own-checks check-scan check-xprop check-ihp check-final-floorplan check-structure

CHECK_DIR := build/own
CHECK_FINAL_NETLIST := $(LAYOUT_DIR)/eco/rapd.v
CHECK_FINAL_DEF := $(LAYOUT_DIR)/eco/rapd.def
CHECK_CHAINS := $(LAYOUT_DIR)/scan/chains.txt

# SIMULATION MODELS
SKY130_MODELS := $(SKY130)/sky130_fd_sc_hd/verilog/primitives.v $(SKY130)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SKY130_SRAM_MODELS := $(foreach sram,$(SRAMS),$(SKY130)/sky130_sram_macros/verilog/$(sram).v)
IHP_MODELS := $(IHP)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
IHP_SRAM_MODELS := $(IHP)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(IHP)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach sram,$(IHP_SRAMS),$(IHP)/sg13g2_sram/verilog/$(sram).v)

# Four-state runs from X with zero cell delay; scripts/simulation.py fills
# in {files}, {top} and {plusargs}. The IHP models run without their specify
# blocks too, since their SRAM hold checks fire at zero delay.
CHECK_SIM := $(POPPY) sim --threads $(TOOL_THREADS) --timescale 1ns/1ps -nospecify
CHECK_SIM_SKY130 := $(CHECK_SIM) -DFUNCTIONAL -DUNIT_DELAY= -f {files} --top {top} {plusargs}
CHECK_SIM_IHP := $(CHECK_SIM) -f {files} --top {top} {plusargs}

SKY130_SIM_ARGS = $(SKY130_MODELS:%=--model %) $(SKY130_SRAM_MODELS:%=--sram-model %) --simulator '$(CHECK_SIM_SKY130)'
IHP_SIM_ARGS = $(IHP_MODELS:%=--model %) $(IHP_SRAM_MODELS:%=--sram-model %) --simulator '$(CHECK_SIM_IHP)'

# SCAN SHIFT
# A random pattern through all eight chains at 40 ns, each delayed by its
# length in the chain list.
check-scan: $(LAYOUT_DIR)/eco/rapd.odb
	$(PYTHON) scripts/check_scan.py --netlist $(CHECK_FINAL_NETLIST) --chains $(CHECK_CHAINS) \
	  --lib $(CELL_LIB) $(SKY130_SIM_ARGS) --out $(CHECK_DIR)/scan --faults

# FOUR-STATE RUN
# Both resets, then register, stream and single-reset traffic, from an
# unknown start.
check-xprop: $(LAYOUT_DIR)/eco/rapd.odb $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_xprop.py --netlist final=$(CHECK_FINAL_NETLIST) --netlist synth=$(SYNTH_NETLIST) \
	  --lib $(CELL_LIB) $(SKY130_SIM_ARGS) --out $(CHECK_DIR)/xprop --faults

# IHP REFERENCE
# Every bench run on the sky130 final netlist and on the IHP netlist, their
# records compared run by run. One run of the IHP netlist with a record bit
# inverted must differ from sky130's.
CHECK_FAULT_RUN := test=threshold

check-ihp: $(LAYOUT_DIR)/eco/rapd.odb $(IHP_NETLIST)
	status=0; \
	$(PYTHON) scripts/check_ihp.py capture --label sky130 --netlist $(CHECK_FINAL_NETLIST) $(SKY130_SIM_ARGS) \
	  --out $(CHECK_DIR)/ihp/sky130 || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp --netlist $(IHP_NETLIST) $(IHP_SIM_ARGS) \
	  --out $(CHECK_DIR)/ihp/ihp || status=1; \
	$(PYTHON) scripts/check_ihp.py capture --label ihp-fault --netlist $(IHP_NETLIST) $(IHP_SIM_ARGS) \
	  --runs '$(CHECK_FAULT_RUN)' --invert-output 'm_axis_tdata[9]' --out $(CHECK_DIR)/ihp/fault; \
	$(PYTHON) scripts/check_ihp.py compare --reference $(CHECK_DIR)/ihp/sky130 --other $(CHECK_DIR)/ihp/ihp \
	  --report $(CHECK_DIR)/ihp/ihp.rpt --faults --fault-capture $(CHECK_DIR)/ihp/fault || status=1; \
	exit $$status

# FINAL FLOORPLAN
# The floorplan and scan targets on the routed layout.
check-final-floorplan: $(LAYOUT_DIR)/eco/rapd.odb $(SYNTH_NETLIST)
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_FINAL_DEF) --settings flow/settings.tcl --netlist $(SYNTH_NETLIST) \
	  $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	  > $(CHECK_DIR)/final_floorplan.rpt 2>&1; status=$$?; cat $(CHECK_DIR)/final_floorplan.rpt; exit $$status

# REGISTER STRUCTURE
# Registers at SRAM pins and registers that the other clock domain reads
# have no asynchronous reset or set, in both synthesized netlists.
check-structure: $(SYNTH_NETLIST) $(IHP_NETLIST) $(SRAM_FLOW_LIBS)
	$(PYTHON) scripts/check_structure.py --netlist $(SYNTH_NETLIST) $(SYNTH_LIBS:%=--lib %) \
	  --out $(CHECK_DIR)/structure/sky130 --faults
	$(PYTHON) scripts/check_structure.py --netlist $(IHP_NETLIST) $(IHP_LIBS:%=--lib %) \
	  --out $(CHECK_DIR)/structure/ihp --faults

own-checks: check-structure check-scan check-xprop check-final-floorplan check-ihp

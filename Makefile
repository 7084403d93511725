include tools/tools.mk

TOP := rapd
BUILD := build/$(TOP)

ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set)
endif

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: FORCE synth ihp-synth equivalence views signoff signoff-1.0 signoff-1.3 signoff-1.4 signoff-1.5 grade-signoff compact-signoff ci ci-main ci-bench ci-eco-bench \
	ci-eco4-bench ci-lp-bench ci-grade-eco4-bench ci-compact-eco4-bench ci-compact-eco4-flow \
	ci-flow ci-grade-flow ci-compact-flow ci-model check-floorplan

PYTHON ?= python3
STAMP := $(PYTHON) scripts/stamp.py
DESIGN_FILES := $(PYTHON) scripts/design_files.py

# SKY130 VIEWS
SKY130 := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB := $(SKY130)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(SKY130)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(SKY130)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CLOCK_GATE_CELLS := sky130_fd_sc_hd__sdlclkp_*

SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_KIT_LIB_DIR := $(SKY130)/sky130_sram_macros/lib
SRAM_KIT_LIBS := $(foreach sram,$(SRAMS),$(SRAM_KIT_LIB_DIR)/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SKY130)/sky130_sram_macros/lef/$(sram).lef)

# Run-time copies of the SRAM Liberty: the flow's without the 0.04 ns pin
# limit, sign-off's without internal power.
SRAM_FLOW_DIR := $(BUILD)/flowviews
SRAM_FLOW_LIBS := $(foreach sram,$(SRAMS),$(SRAM_FLOW_DIR)/$(sram).lib)
SRAM_POWER_DIR := $(BUILD)/views
SRAM_POWER_LIBS := $(foreach sram,$(SRAMS),$(SRAM_POWER_DIR)/$(sram).lib)

$(SRAM_FLOW_DIR)/libs.sha: FORCE
	@$(STAMP) $@ scripts/sram_views.py $(SRAM_KIT_LIBS)

$(SRAM_FLOW_LIBS) &: $(SRAM_FLOW_DIR)/libs.sha
	$(PYTHON) scripts/sram_views.py --kit $(SRAM_KIT_LIB_DIR) --out $(SRAM_FLOW_DIR) --mode flow

$(SRAM_POWER_DIR)/libs.sha: FORCE
	@$(STAMP) $@ scripts/sram_views.py $(SRAM_KIT_LIBS)

$(SRAM_POWER_LIBS) &: $(SRAM_POWER_DIR)/libs.sha
	$(PYTHON) scripts/sram_views.py --kit $(SRAM_KIT_LIB_DIR) --out $(SRAM_POWER_DIR) --mode power

views: $(SRAM_FLOW_LIBS) $(SRAM_POWER_LIBS)

# SYNTHESIS
# Each stage keeps a hash of its inputs and command in inputs.sha, which is
# rewritten only when that hash changes, so a stage is redone when the
# content of its inputs changes and not when their dates do.
FLOW_SDC := constraints/rapd_flow.sdc
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_LIBS := $(CELL_LIB) $(SRAM_FLOW_LIBS)
SYNTH_LEFS := $(CELL_LEF) $(SRAM_LEFS)
SYNTH_COMMAND = $(call synthesize,sky130,$(SYNTH_DIR),$(SYNTH_LIBS),$(TECH_LEF),$(SYNTH_LEFS),$$files,$(FLOW_SDC),$(CLOCK_GATE_CELLS))

$(SYNTH_DIR)/inputs.sha: export STAMP_TEXT = $(SYNTH_COMMAND) $(SYNTH_VERSION)
$(SYNTH_DIR)/inputs.sha: FORCE $(SRAM_FLOW_LIBS)
	@files=$$($(DESIGN_FILES) --kit sky130) && $(STAMP) $@ --text-env STAMP_TEXT $$files $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl $(SYNTH_LIBS) $(SYNTH_LEFS) $(TECH_LEF)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	files=$$($(DESIGN_FILES) --kit sky130) && $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/unit_cells.py $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $@ > $(SYNTH_DIR)/units.rpt
	$(PYTHON) scripts/unit_cells.py --depth 2 $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $@ > $(SYNTH_DIR)/units_depth2.rpt
	@grep -h "FLOW-04[012]" $(SYNTH_DIR)/synth.log || true
	@tail -n 3 $(SYNTH_DIR)/units.rpt

synth: $(SYNTH_NETLIST)

# IHP REFERENCE SYNTHESIS
# The same RTL with the IHP wrappers, at the slow corner and 80 MHz. It is
# not placed.
IHP := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
IHP_LIBS := $(IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(IHP_SRAMS),$(IHP)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
IHP_TECH_LEF := $(IHP)/sg13g2_stdcell/lef/sg13g2_tech.lef
IHP_LEFS := $(IHP)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach sram,$(IHP_SRAMS),$(IHP)/sg13g2_sram/lef/$(sram).lef)
IHP_DIR := $(BUILD)/ihp
IHP_NETLIST := $(IHP_DIR)/$(TOP).v
IHP_COMMAND = $(call synthesize,ihp,$(IHP_DIR),$(IHP_LIBS),$(IHP_TECH_LEF),$(IHP_LEFS),$$files,$(FLOW_SDC),sg13g2_slgcp_*)

$(IHP_DIR)/inputs.sha: export STAMP_TEXT = $(IHP_COMMAND) $(SYNTH_VERSION)
$(IHP_DIR)/inputs.sha: FORCE
	@files=$$($(DESIGN_FILES) --kit ihp) && $(STAMP) $@ --text-env STAMP_TEXT $$files $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl $(IHP_LIBS) $(IHP_LEFS) $(IHP_TECH_LEF)

$(IHP_NETLIST): $(IHP_DIR)/inputs.sha
	rm -rf $(IHP_DIR)/stages
	files=$$($(DESIGN_FILES) --kit ihp) && $(IHP_COMMAND) > $(IHP_DIR)/synth.log 2>&1 || { tail -n 40 $(IHP_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/unit_cells.py $(foreach lib,$(IHP_LIBS),--lib $(lib)) $@ > $(IHP_DIR)/units.rpt
	@grep -h "FLOW-04[012]" $(IHP_DIR)/synth.log || true
	@tail -n 3 $(IHP_DIR)/units.rpt

ihp-synth: $(IHP_NETLIST)

# EQUIVALENCE
# The synthesized netlist by default; CI gives the placed one, and for the
# 100 MHz grade its design description and synthesis stages. The checker
# runs in the real folder behind the build link, with its inputs in in/.
EQ_NAME ?= synth
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DESIGN ?= design.json
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_WALL_SECONDS ?= 1200
EQ_DIR = $(shell realpath -m $(BUILD))/equivalence/$(EQ_NAME)
EQ_LIBS = $(abspath $(CELL_LIB) $(SRAM_FLOW_LIBS))
EQ_REFERENCE = $(call equivalence_reference,$(EQ_LIBS),$(EQ_DIR)/in/ref.v,$$files)

$(EQ_DIR)/inputs.sha: export STAMP_TEXT = $(EQ_REFERENCE) $(equivalence_job) $(EQUIVALENCE_RUN) $(EQUIVALENCE_VERSION)
$(EQ_DIR)/inputs.sha: FORCE $(EQ_NETLIST) $(SRAM_FLOW_LIBS)
	@files=$$($(DESIGN_FILES) --design $(EQ_DESIGN) --kit sky130) && $(STAMP) $@ --text-env STAMP_TEXT $$files $(EQ_NETLIST) $(EQ_STAGES) $(EQ_LIBS)

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/pass
	mkdir -p $(EQ_DIR)/in
	files=$$($(DESIGN_FILES) --design $(EQ_DESIGN) --kit sky130) && $(EQ_REFERENCE) > $(EQ_DIR)/reference.log 2>&1 || { tail -n 20 $(EQ_DIR)/reference.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py --top $(TOP) --port scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	$(file >$(EQ_DIR)/job.yaml,$(call equivalence_job,$(EQ_LIBS),$(EQ_WALL_SECONDS)))
	cd $(EQ_DIR) && $(EQUIVALENCE_RUN) > run.log 2>&1; status=$$?; tail -n 2 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence not proved (exit $$status), see $(EQ_DIR)/run.log"; exit 1; fi
	touch $@

equivalence: $(EQ_DIR)/pass

# LAYOUT
-include flow/flow.mk

# OWN CHECKS
# Scan shift, four-state, IHP record, final floorplan and register checks.
include tools/checks.mk
include eco/eco.mk
include rapd_100/rapd_100.mk
include rapd_compact/rapd_compact.mk
include rapd_compact_eco2/eco2.mk
include rapd_compact_eco2/layout.mk
include rapd_compact_eco2/checks.mk
include eco/eco3.mk
include eco/eco3_checks.mk
include eco/eco4.mk
include rapd_lp/rapd_lp.mk
include eco/eco4_checks.mk
include flow/handoff.mk

# PLACED CHECKS
# The placed database must hold legal, fixed macros and no supply pin off
# its net. The same run writes the placed netlist for the equivalence check.
CI_DIR := $(BUILD)/ci
PLACED_DB := $(LAYOUT_DIR)/place/$(TOP).odb
PLACED_DEF := $(LAYOUT_DIR)/place/$(TOP).def
PLACED_NETLIST := $(CI_DIR)/placed.v

$(CI_DIR)/placed.sha: FORCE
	@$(STAMP) $@ $(PLACED_DB) scripts/check_placed.tcl

$(PLACED_NETLIST): $(CI_DIR)/placed.sha
	PLACED_DB=$(PLACED_DB) PLACED_NETLIST=$@ $(PNR) scripts/check_placed.tcl > $(CI_DIR)/check_placed.log 2>&1 \
	  || { grep -E "^PLACED|rror" $(CI_DIR)/check_placed.log; exit 1; }
	@grep "^PLACED" $(CI_DIR)/check_placed.log

# The floorplan and scan targets, on the placed layout and the flow's
# settings; each planted fault must fail its check too.
check-floorplan: $(PLACED_DB) $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl --netlist $(SYNTH_NETLIST) \
	  $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --faults

# SIGN-OFF
SIGNOFF_JOBS ?= $(TOOL_THREADS)

# The mutant check repeats all fourteen bench runs for each mutant and took
# 26 of CI's 29 minutes on four jobs, and 18 of 23 on eight. The benches of
# ECO 1 and of the grade run side by side beside the four-thread flow, four
# jobs each.
CI_BENCH_JOBS ?= 12
CI_ECO_BENCH_JOBS ?= 4

# Release 1.8 signs off the three layouts with ECO 4, the function of
# release 1.7: the low-power revision at 80 MHz and the 100 MHz grade and
# compact derivative, laid out again with the input pins buffered where
# their wire runs far and the derivative's csr_clk root taken off the tree
# builder's port buffer. Release 1.7's layouts build at commit af28ab2.
# r12, ECO 1's layout, g3 and b3 are rebuilt first: r12 and the two bases
# give the ports, pins and outline that the layouts keep, ECO 1's layout
# the base of the power breakdown. All three are signed off with the
# release bars, one after the other. The project's own checks run on every
# layout whatever the verdicts, and any failure fails the target.
# SIGNOFF_ARGS passes extra options.
SIGNOFF_ARGS ?=

signoff: $(SRAM_POWER_LIBS) eco eco-synth eco-layout grade-layout compact-layout lp-synth lp-ihp-synth lp-layout \
		eco4-synth eco4-ihp-synth eco4-layout
	status=0; \
	  signoff run signoff/$(TOP)_lp.toml --release -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  signoff run signoff/$(TOP)_100_eco4.toml --release -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  signoff run signoff/$(TOP)_compact_eco4.toml --release -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k power-breakdown-base || status=1; \
	  $(MAKE) -k eco4-check-rtl-runs lp-checks grade-eco4-checks compact-eco4-checks || status=1; exit $$status

# Release 1.5 alone: the three layouts that ECO 3 makes by metal only on
# release 1.4's, ECO 1's at 80 MHz, g3 at 100 MHz and ECO 2's on the compact
# derivative, signed off with the release bars, and their own checks.
signoff-1.5: $(SRAM_POWER_LIBS) eco eco-synth eco-layout grade-layout compact-layout eco2-synth eco2-layout eco3-rtl eco3-synth \
		eco3-layout
	status=0; \
	  signoff run signoff/$(TOP)_eco3.toml --release -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  signoff run signoff/$(TOP)_100_eco3.toml --release -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  signoff run signoff/$(TOP)_compact_eco3.toml --release -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k eco3-checks grade-eco3-checks compact-eco3-checks || status=1; exit $$status

# Release 1.4 alone: layout r12 with ECO 1, layout rapd_100 at 100 MHz, the
# compact derivative's base with spare cells and ECO 2 on that base, signed
# off with the release bars one after the other, and their own checks.
signoff-1.4: $(SRAM_POWER_LIBS) eco eco-synth eco-layout grade-layout compact-layout eco2-synth eco2-layout
	status=0; \
	  signoff run signoff/$(TOP)_eco1.toml --release -j $(SIGNOFF_JOBS) || status=1; \
	  signoff run signoff/$(TOP)_100.toml --release -j $(SIGNOFF_JOBS) || status=1; \
	  signoff run signoff/$(TOP)_compact.toml --release -j $(SIGNOFF_JOBS) || status=1; \
	  signoff run signoff/$(TOP)_compact_eco2.toml --release -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) -k eco-checks grade-checks compact-checks eco2-checks || status=1; exit $$status

# Release 1.3 alone: r12 with ECO 1, the grade and layout d3, which has no
# spare cells and is rebuilt in its own folder, signed off with the release
# bars, and their own checks. The record check compares the derivative's
# figures with the latest recorded, those of the base with spare cells.
signoff-1.3: $(SRAM_POWER_LIBS) eco eco-synth eco-layout grade-layout compact13-layout
	status=0; \
	  signoff run signoff/$(TOP)_eco1.toml --release -j $(SIGNOFF_JOBS) || status=1; \
	  signoff run signoff/$(TOP)_100.toml --release -j $(SIGNOFF_JOBS) || status=1; \
	  signoff run signoff/$(TOP)_compact.toml --release -j $(SIGNOFF_JOBS) -D layout=$(COMPACT13_DIR)/eco \
	    -D sram_lef=$(COMPACT13_DIR)/sram_lef || status=1; \
	  $(MAKE) -k eco-checks grade-checks || status=1; \
	  $(MAKE) -k compact-checks COMPACT_DIR=$(COMPACT13_DIR) COMPACT_FLOORPLAN_SPARES= || status=1; exit $$status

# Release 1.0 alone: layout r12, its sign-off with the release bars and its
# own checks.
signoff-1.0: $(SRAM_POWER_LIBS) eco
	status=0; \
	  signoff run signoff/$(TOP).toml --release -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) -k own-checks || status=1; exit $$status

# The grade's whole sign-off alone, without the release bars.
grade-signoff: $(SRAM_POWER_LIBS) grade-layout
	signoff run signoff/$(TOP)_100.toml -j $(SIGNOFF_JOBS)

# The derivative's whole sign-off alone, without the release bars.
compact-signoff: $(SRAM_POWER_LIBS) compact-layout
	signoff run signoff/$(TOP)_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# CI
# Bench, coverage and mutants of the frozen RTL, the model, and the lock,
# design description and bench of the three layouts
# that release 1.8 signs off, each on its patched copy, ECO 4's runs on
# release 1.6's and release 1.7's RTL of each layout, then the compact
# derivative's flow through placement, spare cells included, with the placed
# database's own checks, equivalence of the placed netlist, the early
# sign-off of its constraints and taps, and the floorplan targets with the
# spare clusters. The layouts themselves are left to make signoff, which
# rebuilds them.
ci-bench:
	signoff run signoff/$(TOP).toml -j $(CI_BENCH_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

ci-model:
	$(PYTHON) model/check_banks.py

# The lock, design description and bench of each of release 1.8's layouts,
# each with its own folder.
ci-eco4-bench: ci-lp-bench ci-grade-eco4-bench ci-compact-eco4-bench

ci-lp-bench: lp-rtl
	signoff run signoff/$(TOP)_lp.toml -j $(CI_ECO_BENCH_JOBS) --only lock,design,bench --out $(CI_DIR)/lp_bench

ci-grade-eco4-bench: eco4-rtl
	signoff run signoff/$(TOP)_100_eco4.toml -j $(CI_ECO_BENCH_JOBS) --only lock,design,bench --out $(CI_DIR)/grade_eco4_bench

ci-compact-eco4-bench: eco4-rtl
	signoff run signoff/$(TOP)_compact_eco4.toml -j $(CI_ECO_BENCH_JOBS) --only lock,design,bench --out $(CI_DIR)/compact_eco4_bench

# r12's flow through placement, as CI ran it up to release 1.1.
ci-flow:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) $(PLACED_NETLIST)
	$(MAKE) equivalence EQ_NAME=placed EQ_NETLIST=$(PLACED_NETLIST) EQ_WALL_SECONDS=600
	$(MAKE) $(SRAM_POWER_LIBS)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(CI_DIR)/early
	$(MAKE) check-floorplan

ci-grade-flow:
	$(MAKE) grade-synth
	$(MAKE) grade-place
	$(MAKE) $(GRADE_PLACED_NETLIST)
	$(MAKE) equivalence EQ_NAME=grade_placed EQ_NETLIST=$(GRADE_PLACED_NETLIST) EQ_DESIGN=$(GRADE_DESIGN) \
	  EQ_STAGES=$(GRADE_SYNTH_DIR)/stages EQ_WALL_SECONDS=600
	$(MAKE) $(SRAM_POWER_LIBS)
	signoff run signoff/$(TOP)_100.toml -j $(SIGNOFF_JOBS) --early $(GRADE_PLACED_DEF) --out $(CI_DIR)/grade_early
	$(MAKE) grade-check-floorplan

# The patched copy's 80 MHz netlist is the derivative's, so its stages and
# CI's equivalence take the patched design description and ECO 1's
# synthesis stages. r12 is synthesized and laid out up to its grid beside
# it, for the pins and straps that the floorplan check compares with.
ci-compact-flow:
	$(MAKE) -j 2 eco-synth synth
	$(MAKE) -j 2 compact-place pdn
	$(MAKE) $(COMPACT_PLACED_NETLIST)
	$(MAKE) equivalence EQ_NAME=compact_placed EQ_NETLIST=$(COMPACT_PLACED_NETLIST) EQ_DESIGN=$(COMPACT_DESIGN) \
	  EQ_STAGES=$(ECO_SYNTH_DIR)/stages EQ_WALL_SECONDS=600
	$(MAKE) $(SRAM_POWER_LIBS)
	signoff run signoff/$(TOP)_compact.toml -j $(SIGNOFF_JOBS) --early $(COMPACT_PLACED_DEF) --out $(CI_DIR)/compact_early
	$(MAKE) compact-check-floorplan

# ECO 4's derivative through placement. r12 is synthesized and laid out up
# to its grid beside it, for the pins and straps that the floorplan check
# compares with.
ci-compact-eco4-flow:
	$(MAKE) -j 2 $(COMPACT_ECO4_SYNTH_NETLIST) synth
	$(MAKE) -j 2 compact-eco4-place pdn
	$(MAKE) $(COMPACT_ECO4_PLACED_NETLIST)
	$(MAKE) equivalence EQ_NAME=compact_eco4_placed EQ_NETLIST=$(COMPACT_ECO4_PLACED_NETLIST) EQ_DESIGN=$(COMPACT_ECO4_DESIGN) \
	  EQ_STAGES=$(COMPACT_ECO4_DIR)/synth/stages EQ_WALL_SECONDS=600
	$(MAKE) $(SRAM_POWER_LIBS)
	signoff run signoff/$(TOP)_compact_eco4.toml -j $(SIGNOFF_JOBS) --early $(COMPACT_ECO4_PLACED_DEF) --out $(CI_DIR)/compact_eco4_early
	$(MAKE) compact-eco4-check-placed-floorplan

# The patched copies are made first and alone: the synthesis of a patched
# copy, a make of its own, would otherwise judge it stale and copy it again
# while a bench reads it. The derivative's bench, the longest of the checks,
# runs beside everything else from the start. ECO 4's runs on release 1.6's
# RTL of each layout must fail.
ci:
	$(MAKE) eco-rtl eco3-rtl eco4-rtl lp-rtl $(LP16_SRC)/patched
	$(MAKE) -j 2 --output-sync=target ci-main ci-compact-eco4-bench

ci-main: ci-bench ci-model eco4-check-rtl-runs
	$(MAKE) -j 3 --output-sync=target ci-lp-bench ci-grade-eco4-bench ci-compact-eco4-flow

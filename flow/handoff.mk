# HAND-OFF VIEWS
# The views that the top takes, written from the layout that sign-off
# judges: the folder of files.def in the sign-off configuration, unless
# HANDOFF_SOURCE names another. That layout is taken as it stands and is
# never rebuilt here, so the views are those of the signed-off database.
# One set of rules writes the package of either grade. The settings below
# are those of release 1.1, the 80 MHz grade: layout r12 with ECO 1, so the
# package comes from the ECO's configuration, IHP netlist and record
# comparison. The 100 MHz grade of release 1.2 is written by a second make
# with its own settings (GRADES below). Included after flow/flow.mk,
# tools/checks.mk, eco/eco.mk and rapd_100/rapd_100.mk, whose settings,
# router environment and own-check reports it uses.
HANDOFF_SIGNOFF ?= signoff/$(TOP)_eco1.toml
HANDOFF_SDC_DIR ?= constraints
HANDOFF_IHP_NETLIST ?= $(ECO_IHP_NETLIST)
HANDOFF_CHECK_DIR ?= $(ECO_CHECK_DIR)
HANDOFF_IHP_CHECK ?= eco-check-ihp
HANDOFF_CLOCK_MHZ ?= 80
HANDOFF_RELEASE ?= 1.1
ifeq ($(origin HANDOFF_SOURCE),undefined)
HANDOFF_SOURCE := $(shell $(PYTHON) scripts/handoff_manifest.py source --config $(HANDOFF_SIGNOFF))
endif
HANDOFF_DIR ?= $(ECO_DIR)/handoff
HANDOFF_DB := $(HANDOFF_SOURCE)/rapd.odb
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_CONSTRAINTS := rapd_func.sdc rapd_shift.sdc rapd_interfaces.sdc

# Each mode's SDC is written once, on the slow corner's parasitics, unless
# HANDOFF_SDC_PER_CORNER is set: then once for each corner, on that
# corner's parasitics, as rapd_<mode>_<corner>.sdc. The port delays count
# from the register at the mean clock arrival, which is another register
# at each corner; a single file takes the slow corner's at every corner.
HANDOFF_SDC_PER_CORNER ?=
HANDOFF_SDC_SUFFIX := $(if $(HANDOFF_SDC_PER_CORNER),_%)

HANDOFF_FUNC_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lib/rapd_func_%.lib)
HANDOFF_SHIFT_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lib/rapd_shift_%.lib)
HANDOFF_LIBS := $(HANDOFF_FUNC_LIBS) $(HANDOFF_SHIFT_LIBS)
HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/spef/rapd_%.spef)
HANDOFF_WRITTEN_SDCS := $(if $(HANDOFF_SDC_PER_CORNER),\
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/sdc/rapd_$(mode)_%.sdc)),\
	$(HANDOFF_MODES:%=$(HANDOFF_DIR)/sdc/rapd_%.sdc))
HANDOFF_PERIOD_SDC := $(HANDOFF_DIR)/sdc/rapd_func$(if $(HANDOFF_SDC_PER_CORNER),_ss_100C_1v60).sdc
HANDOFF_SDCS := $(HANDOFF_WRITTEN_SDCS) $(HANDOFF_CONSTRAINTS:%=$(HANDOFF_DIR)/sdc/source/%)
HANDOFF_VIEWS := $(HANDOFF_DIR)/rapd.gds $(HANDOFF_DIR)/rapd.lef $(HANDOFF_DIR)/rapd.v \
	$(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
HANDOFF_REPORT := $(HANDOFF_DIR)/pins.rpt
HANDOFF_DOCS := $(HANDOFF_DIR)/doc/cell_map.rst
HANDOFF_IHP := $(HANDOFF_DIR)/ihp/rapd.v $(HANDOFF_DIR)/ihp/units.rpt $(HANDOFF_DIR)/ihp/ihp.rpt
HANDOFF_PACKAGE := $(HANDOFF_VIEWS) $(HANDOFF_REPORT) $(HANDOFF_DOCS) $(HANDOFF_IHP)
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.tsv

# The layout's files enter only through this stamp, so that no rule of the
# layout flow is asked to remake them.
HANDOFF_STAMP := $(HANDOFF_DIR)/logs/source.sha

$(HANDOFF_STAMP): FORCE
	@test -n "$(HANDOFF_SOURCE)" || { echo "no hand-off source: $(HANDOFF_SIGNOFF) names no layout folder"; exit 1; }
	@$(STAMP) $@ $(addprefix $(HANDOFF_SOURCE)/rapd.,odb def gds v)

HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR)

# One router session: log name, script, its own variables. The session must
# print its result lines, or it failed.
define handoff_session
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk gives the router's command line"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off $(1)"
	@$(HANDOFF_ENV) $(3) $(PNR) flow/$(2).tcl > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
		|| { tail -40 $(HANDOFF_DIR)/logs/$(1).log; echo "hand-off $(1) failed: $(HANDOFF_DIR)/logs/$(1).log"; exit 1; }
	@grep "^HANDOFF " $(HANDOFF_DIR)/logs/$(1).log \
		|| { echo "hand-off $(1) printed no result: $(HANDOFF_DIR)/logs/$(1).log"; exit 1; }
endef

# LAYOUT VIEWS
$(HANDOFF_DIR)/rapd.gds: $(HANDOFF_STAMP) flow/handoff_gds.py
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff_gds.py --gds $(HANDOFF_SOURCE)/rapd.gds --out $@

$(HANDOFF_DIR)/rapd.lef: $(HANDOFF_STAMP) flow/handoff_abstract.tcl $(LAYOUT_COMMON)
	$(call handoff_session,abstract,handoff_abstract,)

$(HANDOFF_DIR)/rapd.v: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/rapd.v $@

# TIMING VIEWS
# One corner and one mode a session, without the block's derates. The
# functional session of a corner also extracts its parasitics.
HANDOFF_VIEW_INPUTS := $(HANDOFF_STAMP) $(LAYOUT_SRAM_LIBS) $(HANDOFF_SDC_DIR)/rapd_interfaces.sdc flow/handoff.tcl \
	$(LAYOUT_COMMON)

$(HANDOFF_DIR)/lib/rapd_func_%.lib $(HANDOFF_DIR)/spef/rapd_%.spef: $(HANDOFF_VIEW_INPUTS) $(HANDOFF_SDC_DIR)/rapd_func.sdc
	$(call handoff_session,func_$*,handoff,HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_SDC_DIR)/rapd_func.sdc \
		HANDOFF_LIB=$(HANDOFF_DIR)/lib/rapd_func_$*.lib HANDOFF_EXTRACT=1)

$(HANDOFF_DIR)/lib/rapd_shift_%.lib: $(HANDOFF_DIR)/spef/rapd_%.spef $(HANDOFF_VIEW_INPUTS) $(HANDOFF_SDC_DIR)/rapd_shift.sdc
	$(call handoff_session,shift_$*,handoff,HANDOFF_CORNER=$* HANDOFF_MODE=shift HANDOFF_SDC=$(HANDOFF_SDC_DIR)/rapd_shift.sdc \
		HANDOFF_LIB=$@ HANDOFF_EXTRACT=0)

# CONSTRAINTS
# Each mode's SDC as sign-off reads it on the slow corner's parasitics, or
# on each corner's, and the committed files that it comes from.
$(HANDOFF_DIR)/sdc/rapd_%.sdc: $(HANDOFF_DIR)/spef/rapd_ss_100C_1v60.spef $(HANDOFF_SDC_DIR)/rapd_%.sdc \
		$(HANDOFF_SDC_DIR)/rapd_interfaces.sdc flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	$(call handoff_session,sdc_$*,handoff_sdc,HANDOFF_MODE=$* HANDOFF_SDC=$(HANDOFF_SDC_DIR)/rapd_$*.sdc)

$(HANDOFF_DIR)/sdc/rapd_func_%.sdc: $(HANDOFF_DIR)/spef/rapd_%.spef $(HANDOFF_SDC_DIR)/rapd_func.sdc \
		$(HANDOFF_SDC_DIR)/rapd_interfaces.sdc flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	$(call handoff_session,sdc_func_$*,handoff_sdc,HANDOFF_MODE=func HANDOFF_CORNER=$* \
		HANDOFF_SDC=$(HANDOFF_SDC_DIR)/rapd_func.sdc HANDOFF_SDC_OUT=$@)

$(HANDOFF_DIR)/sdc/rapd_shift_%.sdc: $(HANDOFF_DIR)/spef/rapd_%.spef $(HANDOFF_SDC_DIR)/rapd_shift.sdc \
		$(HANDOFF_SDC_DIR)/rapd_interfaces.sdc flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	$(call handoff_session,sdc_shift_$*,handoff_sdc,HANDOFF_MODE=shift HANDOFF_CORNER=$* \
		HANDOFF_SDC=$(HANDOFF_SDC_DIR)/rapd_shift.sdc HANDOFF_SDC_OUT=$@)

$(HANDOFF_DIR)/sdc/source/%: $(HANDOFF_SDC_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# VIEW CHECK
# The LEF, every Liberty view and the GDS against the ports of the RTL top,
# with the arcs that each mode must have, and each planted fault caught.
HANDOFF_HELD := scan_en test_mode
HANDOFF_TIED := s_axil_bresp[0] s_axil_rresp[0] s_axil_rresp[1]
HANDOFF_SCAN := scan_en test_mode scan_in* scan_out*

$(HANDOFF_REPORT): $(HANDOFF_DIR)/rapd.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/rapd.gds rtl/rapd.sv flow/handoff_check.py
	$(PYTHON) flow/handoff_check.py --rtl rtl/rapd.sv --top rapd --signal-pins 228 \
	  --lef $(HANDOFF_DIR)/rapd.lef $(HANDOFF_FUNC_LIBS:%=--lib %) $(HANDOFF_SHIFT_LIBS:%=--shift-lib %) \
	  --gds $(HANDOFF_DIR)/rapd.gds --clock clk --clock csr_clk --supply vccd1:POWER --supply vssd1:GROUND \
	  $(HANDOFF_HELD:%=--held %) $(HANDOFF_TIED:%=--tied '%') $(HANDOFF_SCAN:%=--scan '%') \
	  --pin-layer met2:69 --supply-layer met5:72 --blocked met1 --blocked met2 --blocked met3 --blocked met4 \
	  --faults --report $@

# PACKAGE
# The memory and clock-cell map, and the IHP reference netlist with the
# report of its record comparison. That report must pass, be newer than both
# netlists it compares, and compare this layout's netlist.
$(HANDOFF_DIR)/doc/cell_map.rst: doc/cell_map.rst
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ihp/rapd.v: $(HANDOFF_IHP_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ihp/units.rpt: $(HANDOFF_IHP_NETLIST)
	@mkdir -p $(@D)
	cp $(dir $(HANDOFF_IHP_NETLIST))units.rpt $@

HANDOFF_IHP_REPORT := $(HANDOFF_CHECK_DIR)/ihp/ihp.rpt
HANDOFF_IHP_CAPTURE := $(HANDOFF_CHECK_DIR)/ihp/sky130/records.json

$(HANDOFF_DIR)/ihp/ihp.rpt: $(HANDOFF_IHP_REPORT) $(HANDOFF_IHP_NETLIST) $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	@grep -q '"netlist": "$(HANDOFF_SOURCE)/rapd.v"' $(HANDOFF_IHP_CAPTURE) \
		|| { echo "$(HANDOFF_IHP_CAPTURE) compares another sky130 netlist than $(HANDOFF_SOURCE)/rapd.v"; exit 1; }
	@test $(HANDOFF_IHP_REPORT) -nt $(HANDOFF_IHP_NETLIST) -a $(HANDOFF_IHP_REPORT) -nt $(HANDOFF_SOURCE)/rapd.v \
		|| { echo "$(HANDOFF_IHP_REPORT) is older than a netlist it compares: run make $(HANDOFF_IHP_CHECK)"; exit 1; }
	@tail -n 1 $(HANDOFF_IHP_REPORT) | grep "^IHP PASS" \
		|| { echo "$(HANDOFF_IHP_REPORT) does not end in a pass"; exit 1; }
	cp $(HANDOFF_IHP_REPORT) $@

# MANIFEST
# Every file of the folder with its size, hash and the commit of the tree,
# marked dirty when the tree has changes, under a header that names the
# grade. The written functional SDC must clock that grade, and the committed
# SDC files must be those that the configuration signs off.
$(HANDOFF_MANIFEST): FORCE $(HANDOFF_PACKAGE)
	$(PYTHON) scripts/handoff_manifest.py write --dir $(HANDOFF_DIR) $(HANDOFF_PACKAGE:%=--file %) \
	  --source $(HANDOFF_SOURCE) --config $(HANDOFF_SIGNOFF) --grade-mhz $(HANDOFF_CLOCK_MHZ) --release $(HANDOFF_RELEASE) \
	  --period-sdc $(HANDOFF_PERIOD_SDC) $(HANDOFF_MODES:%=--mode %) --sdc-source $(HANDOFF_DIR)/sdc/source \
	  --faults --out $@

# TOP-LEVEL COMPARISON
# The functional view of each corner in a wrapper, timed with the written
# SDC, against flat timing of the layout at that corner, both without derate: every port slack must agree
# within the tolerance, but for the reset inputs, whose bound leaves out the
# clock latency that an arc can't carry. A second pair with the 5% derate on
# the instance and in the flat timing is reported, not judged: an arc folds
# clock and data delay into one figure, which a derate on the instance
# scales otherwise than flat timing does. Each corner's view was written in a
# session of its own, so a view that carried another corner's delays (the
# fast view with the slow clock-to-output, which hides hold misses at the
# top) differs here by far more than the tolerance.
HANDOFF_COMPARE_ROOT ?= $(BUILD)/handoff_compare
TOP_STA := sta -no_splash -threads $(TOOL_THREADS) -exit
HANDOFF_TOLERANCE := 0.025
HANDOFF_RESETS := rst_n csr_rst_n
HANDOFF_RESET_REASON := the reset bound leaves out the clock latency inside the block, which an arc cannot carry
HANDOFF_COMPARE_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_TOP_ENV = HANDOFF_COMPARE_DIR=$(HANDOFF_COMPARE_DIR) \
	HANDOFF_CELL_LIB=$(SKY130)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(HANDOFF_COMPARE_CORNER).lib \
	HANDOFF_BLOCK_LIB=$(HANDOFF_DIR)/lib/rapd_func_$(HANDOFF_COMPARE_CORNER).lib HANDOFF_WRAPPER=rapd_wrapper
HANDOFF_ARCS := s_axis_tdata[0]:setup_rising:rise_constraint s_axis_tdata[0]:hold_rising:rise_constraint \
	m_axis_tdata[0]:rising_edge:cell_rise

# Within the recipe, the corner and its folder come from the stem, and the
# written SDC of a mode is that of the corner where there is one a corner.
handoff_written = $(HANDOFF_DIR)/sdc/rapd_$(1)$(if $(HANDOFF_SDC_PER_CORNER),_$(HANDOFF_COMPARE_CORNER)).sdc
handoff-compare-%: HANDOFF_COMPARE_CORNER = $*
handoff-compare-%: HANDOFF_COMPARE_DIR = $(HANDOFF_COMPARE_ROOT)/$*
handoff-compare-%: $(HANDOFF_DIR)/lib/rapd_func_%.lib $(HANDOFF_DIR)/spef/rapd_%.spef \
		$(HANDOFF_DIR)/sdc/rapd_func$(HANDOFF_SDC_SUFFIX).sdc \
		$(HANDOFF_SDC_DIR)/rapd_func.sdc flow/handoff_flat.tcl flow/handoff_top.tcl scripts/handoff_compare.py
	@mkdir -p $(HANDOFF_COMPARE_DIR)
	@echo "hand-off comparison at $(HANDOFF_COMPARE_CORNER), in $(HANDOFF_COMPARE_DIR)"
	@echo "hand-off comparison view with derates"
	@$(HANDOFF_ENV) HANDOFF_CORNER=$(HANDOFF_COMPARE_CORNER) HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_SDC_DIR)/rapd_func.sdc \
	  HANDOFF_LIB=$(HANDOFF_COMPARE_DIR)/rapd_func_derated.lib HANDOFF_LOG_DIR=$(HANDOFF_COMPARE_DIR) \
	  HANDOFF_EXTRACT=0 HANDOFF_KEEP_DERATES=1 \
	  $(PNR) flow/handoff.tcl > $(HANDOFF_COMPARE_DIR)/derated.log 2>&1 && grep "^HANDOFF " $(HANDOFF_COMPARE_DIR)/derated.log
	$(PYTHON) scripts/handoff_compare.py arcs --cell rapd --plain $(HANDOFF_DIR)/lib/rapd_func_$(HANDOFF_COMPARE_CORNER).lib \
	  --derated $(HANDOFF_COMPARE_DIR)/rapd_func_derated.lib $(HANDOFF_ARCS:%=--arc '%') --report $(HANDOFF_COMPARE_DIR)/arcs.rpt
	@echo "hand-off flat timing"
	@$(HANDOFF_ENV) HANDOFF_CORNER=$(HANDOFF_COMPARE_CORNER) HANDOFF_COMPARE_DIR=$(HANDOFF_COMPARE_DIR) \
	  HANDOFF_SDC=$(HANDOFF_SDC_DIR)/rapd_func.sdc HANDOFF_WRITTEN_SDC=$(call handoff_written,func) \
	  $(PNR) flow/handoff_flat.tcl > $(HANDOFF_COMPARE_DIR)/flat.log 2>&1 && grep "^HANDOFF " $(HANDOFF_COMPARE_DIR)/flat.log
	$(PYTHON) scripts/handoff_compare.py wrapper --lib $(HANDOFF_DIR)/lib/rapd_func_$(HANDOFF_COMPARE_CORNER).lib \
	  --cell rapd --top rapd_wrapper --out $(HANDOFF_COMPARE_DIR)/wrapper.v
	$(PYTHON) scripts/handoff_compare.py sdc --written $(call handoff_written,func) \
	  --references $(HANDOFF_COMPARE_DIR)/references.tsv --out $(HANDOFF_COMPARE_DIR)/wrapper.sdc
	$(PYTHON) scripts/handoff_compare.py sdc --plain --written $(call handoff_written,func) \
	  --references $(HANDOFF_COMPARE_DIR)/references.tsv --out $(HANDOFF_COMPARE_DIR)/wrapper_plain.sdc
	@echo "hand-off top timing"
	@$(HANDOFF_TOP_ENV) HANDOFF_TOP_SDC=$(HANDOFF_COMPARE_DIR)/wrapper.sdc HANDOFF_TOP_PORTS=$(HANDOFF_COMPARE_DIR)/top_ports.tsv \
	  $(TOP_STA) flow/handoff_top.tcl > $(HANDOFF_COMPARE_DIR)/top.log 2>&1 && grep "^HANDOFF " $(HANDOFF_COMPARE_DIR)/top.log
	@$(HANDOFF_TOP_ENV) HANDOFF_TOP_SDC=$(HANDOFF_COMPARE_DIR)/wrapper_plain.sdc HANDOFF_TOP_PORTS=$(HANDOFF_COMPARE_DIR)/top_plain_ports.tsv \
	  $(TOP_STA) flow/handoff_top.tcl > $(HANDOFF_COMPARE_DIR)/top_plain.log 2>&1 && grep "^HANDOFF " $(HANDOFF_COMPARE_DIR)/top_plain.log
	$(PYTHON) scripts/handoff_compare.py compare --flat $(HANDOFF_COMPARE_DIR)/flat_ports.tsv --top $(HANDOFF_COMPARE_DIR)/top_ports.tsv \
	  --tolerance $(HANDOFF_TOLERANCE) --report $(HANDOFF_COMPARE_DIR)/compare.rpt > /dev/null \
	  || echo "hand-off derated comparison: differences listed in $(HANDOFF_COMPARE_DIR)/compare.rpt"
	$(PYTHON) scripts/handoff_compare.py compare --flat $(HANDOFF_COMPARE_DIR)/flat_ports.tsv --flat-columns setup_plain_ns,hold_plain_ns \
	  --top $(HANDOFF_COMPARE_DIR)/top_plain_ports.tsv --tolerance $(HANDOFF_TOLERANCE) --faults \
	  $(HANDOFF_RESETS:%=--known '%=$(HANDOFF_RESET_REASON)') --report $(HANDOFF_COMPARE_DIR)/compare_plain.rpt > /dev/null \
	  || { grep -v "^ " $(HANDOFF_COMPARE_DIR)/compare_plain.rpt | tail -20; exit 1; }
	@grep -v "^BEYOND" $(HANDOFF_COMPARE_DIR)/compare_plain.rpt | sed 's/^/$(HANDOFF_COMPARE_CORNER): /'

# SHIFT VIEWS AGAINST FLAT TIMING
# Each corner's shift view in the wrapper against flat timing of the layout
# in the shift mode, both without derate. The view was written with scan_en
# and test_mode free, so both sides leave them free: flat timing takes the
# case analysis off after reading the mode's SDC, and the wrapper's SDC
# leaves out the written SDC's case settings on those two ports. Every port
# slack, the scan ports' included, must then agree within the tolerance, but
# for the reset inputs, for the reason above. No derated pair is reported.
HANDOFF_SHIFT_FREE := scan_en test_mode

handoff-shift-compare-%: HANDOFF_COMPARE_CORNER = $*
handoff-shift-compare-%: HANDOFF_COMPARE_DIR = $(HANDOFF_COMPARE_ROOT)/shift_$*
handoff-shift-compare-%: $(HANDOFF_DIR)/lib/rapd_shift_%.lib $(HANDOFF_DIR)/spef/rapd_%.spef \
		$(HANDOFF_DIR)/sdc/rapd_shift$(HANDOFF_SDC_SUFFIX).sdc \
		$(HANDOFF_SDC_DIR)/rapd_shift.sdc flow/handoff_flat.tcl flow/handoff_top.tcl scripts/handoff_compare.py
	@mkdir -p $(HANDOFF_COMPARE_DIR)
	@echo "hand-off shift comparison at $(HANDOFF_COMPARE_CORNER), in $(HANDOFF_COMPARE_DIR)"
	@echo "hand-off flat timing, shift mode"
	@$(HANDOFF_ENV) HANDOFF_CORNER=$(HANDOFF_COMPARE_CORNER) HANDOFF_COMPARE_DIR=$(HANDOFF_COMPARE_DIR) HANDOFF_MODE=shift \
	  HANDOFF_SDC=$(HANDOFF_SDC_DIR)/rapd_shift.sdc HANDOFF_WRITTEN_SDC=$(call handoff_written,shift) \
	  $(PNR) flow/handoff_flat.tcl > $(HANDOFF_COMPARE_DIR)/flat.log 2>&1 && grep "^HANDOFF " $(HANDOFF_COMPARE_DIR)/flat.log \
	  || { tail -20 $(HANDOFF_COMPARE_DIR)/flat.log; exit 1; }
	$(PYTHON) scripts/handoff_compare.py wrapper --lib $(HANDOFF_DIR)/lib/rapd_shift_$(HANDOFF_COMPARE_CORNER).lib \
	  --cell rapd --top rapd_wrapper --out $(HANDOFF_COMPARE_DIR)/wrapper.v
	$(PYTHON) scripts/handoff_compare.py sdc --plain --written $(call handoff_written,shift) \
	  $(HANDOFF_SHIFT_FREE:%=--free %) --references $(HANDOFF_COMPARE_DIR)/references.tsv --out $(HANDOFF_COMPARE_DIR)/wrapper_plain.sdc
	@echo "hand-off top timing, shift view"
	@$(HANDOFF_TOP_ENV) HANDOFF_BLOCK_LIB=$(HANDOFF_DIR)/lib/rapd_shift_$(HANDOFF_COMPARE_CORNER).lib \
	  HANDOFF_TOP_SDC=$(HANDOFF_COMPARE_DIR)/wrapper_plain.sdc HANDOFF_TOP_PORTS=$(HANDOFF_COMPARE_DIR)/top_plain_ports.tsv \
	  $(TOP_STA) flow/handoff_top.tcl > $(HANDOFF_COMPARE_DIR)/top_plain.log 2>&1 && grep "^HANDOFF " $(HANDOFF_COMPARE_DIR)/top_plain.log \
	  || { tail -20 $(HANDOFF_COMPARE_DIR)/top_plain.log; exit 1; }
	$(PYTHON) scripts/handoff_compare.py compare --flat $(HANDOFF_COMPARE_DIR)/flat_ports.tsv --flat-columns setup_plain_ns,hold_plain_ns \
	  --top $(HANDOFF_COMPARE_DIR)/top_plain_ports.tsv --tolerance $(HANDOFF_TOLERANCE) --faults \
	  $(HANDOFF_RESETS:%=--known '%=$(HANDOFF_RESET_REASON)') --report $(HANDOFF_COMPARE_DIR)/compare_plain.rpt > /dev/null \
	  || { grep -v "^ " $(HANDOFF_COMPARE_DIR)/compare_plain.rpt | tail -20; exit 1; }
	@grep -v "^BEYOND" $(HANDOFF_COMPARE_DIR)/compare_plain.rpt | sed 's/^/shift $(HANDOFF_COMPARE_CORNER): /'

# GRADES
# Release 1.1's package and comparison come from this make's own settings.
# The 100 MHz grade's go through a second make with the grade's layout
# settings and constraints, its layout (from its configuration), its
# own-check folder and a comparison folder of its own. Its IHP netlist is
# release 1.1's, since the function is the same.
HANDOFF_100 = $(GRADE_LAYOUT) HANDOFF_SIGNOFF=signoff/$(TOP)_100.toml HANDOFF_DIR=$(GRADE_DIR)/handoff \
	HANDOFF_SDC_DIR=$(GRADE_SDC_DIR) HANDOFF_IHP_NETLIST=$(ECO_IHP_NETLIST) HANDOFF_CHECK_DIR=$(GRADE_DIR)/own \
	HANDOFF_IHP_CHECK=grade-check-ihp HANDOFF_COMPARE_ROOT=$(GRADE_DIR)/handoff_compare \
	HANDOFF_CLOCK_MHZ=100 HANDOFF_RELEASE=1.2

# The compact derivative of release 1.3 goes through a third make with its
# layout settings, its layout, its own-check folder and a comparison folder
# of its own. Its constraints and IHP netlist are release 1.1's.
HANDOFF_COMPACT = $(COMPACT_LAYOUT) HANDOFF_SIGNOFF=signoff/$(TOP)_compact.toml HANDOFF_DIR=$(COMPACT_DIR)/handoff \
	HANDOFF_SDC_DIR=constraints HANDOFF_IHP_NETLIST=$(ECO_IHP_NETLIST) HANDOFF_CHECK_DIR=$(COMPACT_DIR)/own \
	HANDOFF_IHP_CHECK=compact-check-ihp HANDOFF_COMPARE_ROOT=$(COMPACT_DIR)/handoff_compare \
	HANDOFF_CLOCK_MHZ=80 HANDOFF_RELEASE=1.3

# The derivative with ECO 2 of release 1.4 goes through a fourth, with the
# base's layout settings, ECO 2's layout and own-check folder, and the IHP
# netlist of ECO 2's RTL. It is the derivative that release 1.4 hands off.
HANDOFF_ECO2 = $(COMPACT_LAYOUT) HANDOFF_SIGNOFF=signoff/$(TOP)_compact_eco2.toml HANDOFF_DIR=$(ECO2_DIR)/handoff \
	HANDOFF_SDC_DIR=constraints HANDOFF_IHP_NETLIST=$(ECO2_IHP_NETLIST) HANDOFF_CHECK_DIR=$(ECO2_DIR)/own \
	HANDOFF_IHP_CHECK=eco2-check-ihp HANDOFF_COMPARE_ROOT=$(ECO2_DIR)/handoff_compare \
	HANDOFF_CLOCK_MHZ=80 HANDOFF_RELEASE=1.4

# Release 1.5 hands off the three ECO 3 layouts, each through a make of its
# own with its base's layout settings and constraints, its own-check folder
# and comparison folder. The IHP netlists are those of ECO 1 and ECO 2,
# since ECO 3 leaves the IHP capture macro as it is.
HANDOFF_ECO3 = $(MAKE) --no-print-directory HANDOFF_SIGNOFF=signoff/$(TOP)_eco3.toml HANDOFF_DIR=$(ECO3_DIR)/handoff \
	HANDOFF_SDC_DIR=constraints HANDOFF_IHP_NETLIST=$(ECO_IHP_NETLIST) HANDOFF_CHECK_DIR=$(ECO3_DIR)/own \
	HANDOFF_IHP_CHECK=eco3-check-ihp HANDOFF_COMPARE_ROOT=$(ECO3_DIR)/handoff_compare \
	HANDOFF_CLOCK_MHZ=80 HANDOFF_RELEASE=1.5

HANDOFF_100_ECO3 = $(GRADE_LAYOUT) HANDOFF_SIGNOFF=signoff/$(TOP)_100_eco3.toml HANDOFF_DIR=$(GRADE_ECO3_DIR)/handoff \
	HANDOFF_SDC_DIR=$(GRADE_SDC_DIR) HANDOFF_IHP_NETLIST=$(ECO_IHP_NETLIST) HANDOFF_CHECK_DIR=$(GRADE_ECO3_DIR)/own \
	HANDOFF_IHP_CHECK=grade-eco3-check-ihp HANDOFF_COMPARE_ROOT=$(GRADE_ECO3_DIR)/handoff_compare \
	HANDOFF_CLOCK_MHZ=100 HANDOFF_RELEASE=1.5

HANDOFF_COMPACT_ECO3 = $(COMPACT_LAYOUT) HANDOFF_SIGNOFF=signoff/$(TOP)_compact_eco3.toml HANDOFF_DIR=$(COMPACT_ECO3_DIR)/handoff \
	HANDOFF_SDC_DIR=constraints HANDOFF_IHP_NETLIST=$(ECO2_IHP_NETLIST) HANDOFF_CHECK_DIR=$(COMPACT_ECO3_DIR)/own \
	HANDOFF_IHP_CHECK=compact-eco3-check-ihp HANDOFF_COMPARE_ROOT=$(COMPACT_ECO3_DIR)/handoff_compare \
	HANDOFF_CLOCK_MHZ=80 HANDOFF_RELEASE=1.5

# Release 1.8 hands off the three layouts with ECO 4, each through a make
# of its own with its layout settings and constraints, its IHP netlist, its
# own-check folder and comparison folder, and each mode's SDC written for
# each corner.
HANDOFF_LP = $(LP_LAYOUT) HANDOFF_SIGNOFF=signoff/$(TOP)_lp.toml HANDOFF_SDC_PER_CORNER=1 HANDOFF_DIR=$(LP_DIR)/handoff \
	HANDOFF_SDC_DIR=constraints HANDOFF_IHP_NETLIST=$(LP_IHP_NETLIST) HANDOFF_CHECK_DIR=$(LP_CHECK_DIR) \
	HANDOFF_IHP_CHECK=lp-check-ihp HANDOFF_COMPARE_ROOT=$(LP_DIR)/handoff_compare \
	HANDOFF_CLOCK_MHZ=80 HANDOFF_RELEASE=1.8

HANDOFF_100_ECO4 = $(GRADE_ECO4_LAYOUT) HANDOFF_SIGNOFF=signoff/$(TOP)_100_eco4.toml HANDOFF_SDC_PER_CORNER=1 HANDOFF_DIR=$(GRADE_ECO4_DIR)/handoff \
	HANDOFF_SDC_DIR=$(GRADE_SDC_DIR) HANDOFF_IHP_NETLIST=$(GRADE_ECO4_IHP_NETLIST) HANDOFF_CHECK_DIR=$(GRADE_ECO4_CHECK_DIR) \
	HANDOFF_IHP_CHECK=grade-eco4-check-ihp HANDOFF_COMPARE_ROOT=$(GRADE_ECO4_DIR)/handoff_compare \
	HANDOFF_CLOCK_MHZ=100 HANDOFF_RELEASE=1.8

HANDOFF_COMPACT_ECO4 = $(COMPACT_ECO4_LAYOUT) HANDOFF_SIGNOFF=signoff/$(TOP)_compact_eco4.toml HANDOFF_SDC_PER_CORNER=1 \
	HANDOFF_DIR=$(COMPACT_ECO4_DIR)/handoff HANDOFF_SDC_DIR=constraints HANDOFF_IHP_NETLIST=$(COMPACT_ECO4_IHP_NETLIST) \
	HANDOFF_CHECK_DIR=$(COMPACT_ECO4_CHECK_DIR) HANDOFF_IHP_CHECK=compact-eco4-check-ihp \
	HANDOFF_COMPARE_ROOT=$(COMPACT_ECO4_DIR)/handoff_compare HANDOFF_CLOCK_MHZ=80 HANDOFF_RELEASE=1.8

# handoff-package and handoff-corners act on the settings of the make that
# runs them, the others name their layout by release. The second make is
# marked with +, since make sees no $(MAKE) in the recipe's own text.
.PHONY: handoff handoff-1.1 handoff-1.2 handoff-1.3 handoff-1.4 handoff-1.5 handoff-1.8 handoff-package handoff-compare \
	handoff-compare-1.1 handoff-compare-1.2 handoff-compare-1.3 handoff-compare-1.4 handoff-compare-1.5 handoff-compare-1.8 \
	handoff-release-1.4 handoff-compare-release-1.4 handoff-compare-lp handoff-compare-100-eco4 handoff-compare-compact-eco4
handoff: handoff-1.8
handoff-compare: handoff-compare-1.8

# Release 1.4's three packages, as released.
handoff-release-1.4: handoff-1.1 handoff-1.2 handoff-1.4
handoff-compare-release-1.4: handoff-compare-1.1 handoff-compare-1.2 handoff-compare-1.4

# One layout after the other, even under -j, since each session takes four
# threads.
.NOTPARALLEL: handoff handoff-compare handoff-1.5 handoff-compare-1.5 handoff-1.8 handoff-compare-1.8 handoff-release-1.4 \
	handoff-compare-release-1.4

handoff-package: $(HANDOFF_MANIFEST)
handoff-corners: $(HANDOFF_COMPARE_CORNERS:%=handoff-compare-%) $(HANDOFF_COMPARE_CORNERS:%=handoff-shift-compare-%)

handoff-1.1: handoff-package
handoff-compare-1.1: handoff-corners

handoff-1.2:
	+$(HANDOFF_100) handoff-package

handoff-compare-1.2:
	+$(HANDOFF_100) handoff-corners

handoff-1.3:
	+$(HANDOFF_COMPACT) handoff-package

handoff-compare-1.3:
	+$(HANDOFF_COMPACT) handoff-corners

handoff-1.4:
	+$(HANDOFF_ECO2) handoff-package

handoff-compare-1.4:
	+$(HANDOFF_ECO2) handoff-corners

handoff-1.5:
	+$(HANDOFF_ECO3) handoff-package
	+$(HANDOFF_100_ECO3) handoff-package
	+$(HANDOFF_COMPACT_ECO3) handoff-package

handoff-compare-1.5:
	+$(HANDOFF_ECO3) handoff-corners
	+$(HANDOFF_100_ECO3) handoff-corners
	+$(HANDOFF_COMPACT_ECO3) handoff-corners

handoff-1.8:
	+$(HANDOFF_LP) handoff-package
	+$(HANDOFF_100_ECO4) handoff-package
	+$(HANDOFF_COMPACT_ECO4) handoff-package

# Every view of every package is compared, whatever an earlier one gives:
# each package's make keeps going past a failed view, and the target fails
# at the end if any view did.
handoff-compare-1.8:
	+status=0; \
	  $(HANDOFF_LP) -k handoff-corners || status=1; \
	  $(HANDOFF_100_ECO4) -k handoff-corners || status=1; \
	  $(HANDOFF_COMPACT_ECO4) -k handoff-corners || status=1; \
	  test $$status = 0 || echo "hand-off comparison of release 1.8: a view failed, see the lines above"; exit $$status

# Each package of release 1.8 alone, every view compared.
handoff-compare-lp:
	+$(HANDOFF_LP) -k handoff-corners

handoff-compare-100-eco4:
	+$(HANDOFF_100_ECO4) -k handoff-corners

handoff-compare-compact-eco4:
	+$(HANDOFF_COMPACT_ECO4) -k handoff-corners

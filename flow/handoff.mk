# HAND-OFF VIEWS
# The views that the top takes, written from the signed-off layout of the
# ECO stage. Included after flow/flow.mk, whose settings and router
# environment it uses. HANDOFF_SOURCE may name another stage's folder to try
# the targets on an older layout. Those views go into that folder, so that
# they never stand in build/rapd/handoff as if they were the ECO stage's.
HANDOFF_SOURCE ?= $(LAYOUT_DIR)/eco
HANDOFF_DIR ?= $(if $(filter $(LAYOUT_DIR)/eco,$(HANDOFF_SOURCE)),$(LAYOUT_DIR)/handoff,$(HANDOFF_SOURCE)/handoff)
HANDOFF_DB := $(HANDOFF_SOURCE)/rapd.odb
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_CONSTRAINTS := rapd_func.sdc rapd_shift.sdc rapd_interfaces.sdc

HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lib/rapd_%.lib)
HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/spef/rapd_%.spef)
HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/sdc/rapd_%.sdc) $(HANDOFF_CONSTRAINTS:%=$(HANDOFF_DIR)/sdc/source/%)
HANDOFF_VIEWS := $(HANDOFF_DIR)/rapd.gds $(HANDOFF_DIR)/rapd.lef $(HANDOFF_DIR)/rapd.v \
	$(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
HANDOFF_REPORT := $(HANDOFF_DIR)/pins.rpt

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
$(HANDOFF_DIR)/rapd.gds: $(HANDOFF_SOURCE)/rapd.gds flow/handoff_gds.py
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff_gds.py --gds $< --out $@

$(HANDOFF_DIR)/rapd.lef: $(HANDOFF_DB) flow/handoff_abstract.tcl $(LAYOUT_COMMON)
	$(call handoff_session,abstract,handoff_abstract,)

$(HANDOFF_DIR)/rapd.v: $(HANDOFF_DB)
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/rapd.v $@

# TIMING VIEWS
# Parasitics and Liberty of one corner in each session.
$(HANDOFF_DIR)/lib/rapd_%.lib $(HANDOFF_DIR)/spef/rapd_%.spef: $(HANDOFF_DB) $(LAYOUT_SRAM_LIBS) \
		constraints/rapd_func.sdc constraints/rapd_interfaces.sdc flow/handoff.tcl $(LAYOUT_COMMON)
	$(call handoff_session,$*,handoff,HANDOFF_CORNER=$* HANDOFF_SDC=constraints/rapd_func.sdc)

# CONSTRAINTS
# Each mode's SDC as read on the slow corner's parasitics, and the
# committed files that it comes from.
$(HANDOFF_DIR)/sdc/rapd_%.sdc: $(HANDOFF_DIR)/spef/rapd_ss_100C_1v60.spef constraints/rapd_%.sdc \
		constraints/rapd_interfaces.sdc flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	$(call handoff_session,sdc_$*,handoff_sdc,HANDOFF_MODE=$* HANDOFF_SDC=constraints/rapd_$*.sdc)

$(HANDOFF_DIR)/sdc/source/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# PIN CHECK
# The LEF, every Liberty view and the GDS against the ports of the RTL top,
# with each planted fault caught.
$(HANDOFF_REPORT): $(HANDOFF_DIR)/rapd.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/rapd.gds rtl/rapd.sv flow/handoff_check.py
	$(PYTHON) flow/handoff_check.py --rtl rtl/rapd.sv --top rapd --signal-pins 228 \
	  --lef $(HANDOFF_DIR)/rapd.lef $(HANDOFF_LIBS:%=--lib %) --gds $(HANDOFF_DIR)/rapd.gds \
	  --clock clk --clock csr_clk --supply vccd1:POWER --supply vssd1:GROUND \
	  --pin-layer met2:69 --supply-layer met5:72 --blocked met1 --blocked met2 --blocked met3 --blocked met4 \
	  --faults --report $@

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORT)

# TOOLS
# Versions and the step each tool runs are in tools/README.rst.
GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck

# Every run is pinned to four threads on a shared machine.
TOOL_THREADS := 4

# The port budget helper that the constraints source lives here.
SIGNOFF_SDC_DIR := /opt/signoff

# SYNTHESIS
# $(call synthesize,KIT,OUT,LIBS,TECH_LEF,LEFS,FILES,SDC,CLOCK_GATE)
# The first library sets the units, so the standard cells come before the
# SRAM views.
synthesize = env SYNTH_KIT='$(1)' SYNTH_OUT='$(2)' SYNTH_LIBS='$(3)' \
	SYNTH_TECH_LEF='$(4)' SYNTH_LEFS='$(5)' SYNTH_FILES="$(6)" \
	SYNTH_SDC='$(7)' SYNTH_CLOCK_GATE='$(8)' SYNTH_THREADS=$(TOOL_THREADS) \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) $(GATESYN) tools/synth.tcl

SYNTH_VERSION = $(shell $(GATESYN) --version)

# LAYOUT
# The layout scripts run in the place-and-route tool with its Tcl.
PNR := $(LAYPNR) -no_splash -threads $(TOOL_THREADS) -exit

# The tree builder trades skew for slack unless it is bounded; 0.2 ns keeps
# the port registers within the sign-off skew window.
CTS_ARGS := -max_skew 0.2
PNR_VERSION = $(shell $(LAYPNR) --version)

# SIMULATION
SIM := $(POPPY) sim --threads $(TOOL_THREADS)
SIM_VERILATE := $(POPPY) verilate
SIM_VERSION = $(shell $(POPPY) --version)

# EQUIVALENCE
# The reference is the RTL as word-level cells, without the scan outputs,
# which only the stitched netlist drives.
# $(call equivalence_reference,LIBS,OUT,FILES)
equivalence_reference = $(GATESYN) ref --top rapd --threads $(TOOL_THREADS) \
	$(foreach lib,$(1),--lib $(lib)) --remove-port scan_out \
	--findings $(2).findings -o $(2) $(3)

# $(call equivalence_job,LIBS,WALL_SECONDS)
# Run in the job's own folder with the inputs in in/, since the checker
# refuses inputs in its working folder and paths through a link. Two clocks
# need control_rule off, so glitches on clocks and resets are not looked
# for; scan is held off by scan_en.
define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rapd'
verilog_design2_top: 'rapd'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(1),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'csr_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $(2)
threads: $(TOOL_THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

EQUIVALENCE_RUN := $(EQCHECK) --config job.yaml
EQUIVALENCE_VERSION = $(shell $(EQCHECK) --version)

empty :=
space := $(empty) $(empty)
comma := ,

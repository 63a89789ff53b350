# Tool command lines

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis: $(1) output folder
synth_run = $(SYNTH_TOOL) tools/synth.tcl $(1)

# Reference for the equivalence check: $(1) output file, $(2) RTL files
synth_reference = $(SYNTH_TOOL) ref --top $(DESIGN) --lib $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach lib,$(SRAM_SLOW_LIBS),--lib $(lib)) -o $(1) $(2)

# Layout step: $(1) script, $(2) log
export LAYOUT_HOOKS := tools/layout_hooks.tcl
layout_run = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null \
  || { tail -20 $(2); exit 1; }

# Layout check that prints its own lines: $(1) script, $(2) log, $(3) prefix of its lines, $(4) input DEF
layout_check = ( export INPUT_DEF=$(4); $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null; \
  status=$$?; grep -E '^$(3): ' $(2); exit $$status )

# Equivalence: $(1) real folder holding the job files and an inputs folder, $(2) job name
equiv_run = cd $(1) && $(EQUIV_TOOL) --config $(2).yaml > $(2).out 2>&1; \
  status=$$?; tail -3 $(1)/$(2).out; exit $$status

# Simulation: $(1) file list, $(2) top
sim_run = $(SIM_TOOL) sim -f $(1) --top $(2)

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

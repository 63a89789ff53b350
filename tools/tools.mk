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

# Release proof: the RTL against the RTL of the release at RELEASE_BASE, register by register, with each clock
# gate read as the enable of its registers. eqcheck takes the implementation only in gates and pairs registers by
# name only where both sides carry their names, so both RTLs are written in generic gates by gatesyn's first
# single-bit stage, every register kept under its own name.
RELEASE_BASE ?= d995dba
RELEASE_BUILD ?= $(BUILD)/equiv_release
RELEASE_DIR = $(shell mkdir -p $(RELEASE_BUILD) && cd $(RELEASE_BUILD) && pwd -P)
RELEASE_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
RELEASE_JOB_LIBS := cells.lib sram_2048x64.lib sram_256x64.lib

# Source list of a checkout: $(1) folder holding design.json and rtl/
release_files = $$($(PYTHON) -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(1))

# RTL in gates: $(1) folder holding design.json and rtl/, $(2) output file, $(3) log
release_gates = RTL_FILES="$(call release_files,$(1))" EQUIV_LIBS="$(addprefix $(dir $(2)),$(RELEASE_JOB_LIBS))" \
  THREADS=$(THREADS) $(SYNTH_TOOL) tools/release_gates.tcl $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; grep "^release-gates:" $(3)

# Both releases in gates and the job beside them: $(1) real job folder, $(2) folder of the newer release
define release_inputs
	rm -rf $(1) && mkdir -p $(1)/base $(1)/inputs
	git archive $(RELEASE_BASE) rtl design.json | tar -x -C $(1)/base
	@echo "equiv-release: reference $$(git log -1 --format='%h "%s"' $(RELEASE_BASE))"
	@for pair in $(join $(addsuffix :,$(RELEASE_LIBS)),$(RELEASE_JOB_LIBS)); do cp $${pair%%:*} $(1)/inputs/$${pair#*:}; done
	$(call release_gates,$(1)/base,$(1)/inputs/base.gates.v,$(1)/base_gates.log)
	$(call release_gates,$(2),$(1)/inputs/release.gates.v,$(1)/release_gates.log)
	sed 's/^threads: .*/threads: $(THREADS)/' tools/equiv_release.yaml > $(1)/release.yaml
endef

equiv-release:
	$(call release_inputs,$(RELEASE_DIR)/proof,$(CURDIR))
	@$(call equiv_run,$(RELEASE_DIR)/proof,release)

# The same proof must refuse a copy of the RTL with one clock gate on the wrong enable. eqcheck ends with exit 1 only
# when it finds a run from reset that reaches the difference. It finds none for the gated words, whose data stay
# unknown until the decoders run, and then ends with exit 2 (no answer). Exit 2 counts here only where the report
# names points that differ and the spoiled gate among its suspects, and the case in which they differ is printed.
RELEASE_BAD_GATE := g_entry[3].u_cg_data_high
release_case = $(PYTHON) -c 'import json, sys; case = json.load(open(sys.argv[1]))["diagnosis"]["failing"][0]; \
  print("equiv-release-selftest: at", case["golden"], "the reference gives", case["values"][0], "and the implementation", case["values"][1], "when"); \
  [print("  ", name, "=", value) for name, value in case["leaves"].items()]' $(1)

equiv-release-selftest:
	@rm -rf $(RELEASE_DIR)/bad && mkdir -p $(RELEASE_DIR)/bad
	$(PYTHON) tests/checks/bad_gate_enable.py rtl $(RELEASE_DIR)/bad/rtl
	cp design.json $(RELEASE_DIR)/bad/design.json
	$(call release_inputs,$(RELEASE_DIR)/selftest,$(RELEASE_DIR)/bad)
	@status=0; ( $(call equiv_run,$(RELEASE_DIR)/selftest,release) ) || status=$$?; \
	out=$(RELEASE_DIR)/selftest/release.out; \
	case $$status in 1|2) ;; *) echo "equiv-release-selftest: exit $$status, neither 1 nor 2"; exit 1;; esac; \
	grep -q "diagnosis: points that differ" $$out || { echo "equiv-release-selftest: no points that differ"; exit 1; }; \
	grep "diagnosis: suspect:" $$out | grep -qF ".u_queue.$(RELEASE_BAD_GATE).u_icg " \
	  || { echo "equiv-release-selftest: the spoiled gate is not named"; exit 1; }; \
	grep -E "diagnosis: (points that differ|suspect: .*u_icg)" $$out | sed 's/^.*\[eqcheck\] //'; \
	$(call release_case,$(RELEASE_DIR)/selftest/release.json) || exit 1; \
	test $$status -eq 2 || test -s $(RELEASE_DIR)/selftest/release.vcd || { echo "equiv-release-selftest: no trace written"; exit 1; }; \
	echo "equiv-release-selftest: the proof refused the gate on the wrong enable (exit $$status), as it must"

.PHONY: equiv-release equiv-release-selftest

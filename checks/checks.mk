# Project checks of the targets that sign-off does not measure

CHECKS_BUILD := build/checks
CHECK_THREADS ?= 3
CHECK_CLOCK_PORTS := clk_core clk_fab
CHECK_TOOL = $(LAYOUT_TOOL) -threads $(CHECK_THREADS)

# Compute power in OpenSTA. On the same netlist and activity the layout tool's power report gave about twice
# OpenSTA's full-load power and under half its idle power, so the idle share is taken from OpenSTA alone.
POWER_TOOL = openroad -threads $(CHECK_THREADS)

# The specification's targets
GATING_LEAST_PCT := 90
HOLDBUF_MOST_PCT := 8
UTIL_TARGET_PCT := 54
UTIL_TOLERANCE_PCT := 1.0
IDLE_MOST_PCT := 15

# A clock net that drives more loads than this has no built tree behind it
CLOCK_FANOUT_MOST := 32

# Inputs, the latest each check can take
CELLS_INPUTS ?= $(BUILD)/synth/synth.v $(BUILD)/final.def
GATING_INPUT ?= $(BUILD)/final.def
HOLDBUF_INPUT ?= $(BUILD)/final.def
UTIL_FLOORPLAN ?= $(BUILD)/floorplan.def
UTIL_LATEST ?= $(BUILD)/final.def
POWER_NETLIST ?= $(BUILD)/final.v
POWER_LAYOUT ?= $(BUILD)/final.def
FOURSTATE_NETLIST ?= $(BUILD)/final.v
SCAN_INPUT ?= $(BUILD)/final.v
CLOCKS_INPUT ?= $(BUILD)/final.def
VIEWS_LEF ?= $(BUILD)/views/karst_dly.lef
VIEWS_LIB_SLOW ?= $(BUILD)/views/karst_dly_slow.lib
VIEWS_LIB_FAST ?= $(BUILD)/views/karst_dly_fast.lib
VIEWS_LAYOUT ?= $(BUILD)/final.def
VIEWS_SIGNOFF ?= build/signoff/$(DESIGN)

# Parasitics of a corner, extracted here unless sign-off's are given
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=

CHECK_ENV = CHECK_SPEF_SLOW=$(CHECK_SPEF_SLOW) CHECK_SPEF_FAST=$(CHECK_SPEF_FAST) CHECK_CLOCKS="$(CHECK_CLOCK_PORTS)" GATING_LEAST_PCT=$(GATING_LEAST_PCT) \
  HOLDBUF_MOST_PCT=$(HOLDBUF_MOST_PCT) UTIL_TOLERANCE_PCT=$(UTIL_TOLERANCE_PCT) CLOCK_FANOUT_MOST=$(CLOCK_FANOUT_MOST) \
  CHECK_CORNERS="slow fast" CHECK_TOOL="$(CHECK_TOOL)"

# Run a check script in the layout tool and show its own lines: $(1) script, $(2) name, $(3) input, $(4) log,
# $(5) more variables. A run that ends without its result line fails.
check_tcl = mkdir -p $(dir $(4)); status=0; \
  env $(CHECK_ENV) CHECK_INPUT=$(3) $(5) $(CHECK_TOOL) -no_splash -exit $(1) > $(4) 2>&1 || status=$$?; \
  grep -E '^($(2): |PASS $(2) |FAIL $(2) )' $(4); \
  grep -qE '^(PASS|FAIL) $(2) ' $(4) || { echo "FAIL $(2) - no result line, see $(4)"; exit 1; }; \
  exit $$status

# Run a simulation and show its own lines: $(1) file list, $(2) top, $(3) name, $(4) log
check_sim = status=0; $(call sim_run,$(1),$(2)) > $(4) 2>&1 || status=$$?; \
  grep -E '^($(3): |PASS $(3) |FAIL $(3) )' $(4); \
  grep -qE '^PASS $(3) ' $(4) || { grep -qE '^FAIL $(3) ' $(4) || echo "FAIL $(3) - no result line, see $(4)"; exit 1; }; \
  exit $$status

KIT_MODELS = -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(m).v) $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: checks check-cells check-gating check-holdbuf check-util check-idle-power check-fourstate check-scan \
  check-clocks check-selftest
checks: check-cells check-gating check-holdbuf check-util check-idle-power check-fourstate check-scan check-clocks \
  check-sram-model

# Approved cells in the synthesized netlist, and in the layout with its clock tree
check-cells: $(CELLS_INPUTS)
	@for input in $(CELLS_INPUTS); do \
	  ( $(call check_tcl,checks/cells.tcl,cells,$$input,$(CHECKS_BUILD)/cells/$$(basename $$input).log) ) || exit 1; done

# Flip-flops behind clock gates
check-gating: $(GATING_INPUT)
	@$(call check_tcl,checks/gating.tcl,gating,$<,$(CHECKS_BUILD)/gating/gating.log)

# Hold buffers against cell area
check-holdbuf: $(HOLDBUF_INPUT)
	@$(call check_tcl,checks/holdbuf.tcl,holdbuf,$<,$(CHECKS_BUILD)/holdbuf/holdbuf.log)

# The figure of the latest layout, and the starting utilization at the floorplan
check-util: $(UTIL_FLOORPLAN) $(UTIL_LATEST)
	@$(call check_tcl,checks/util.tcl,util-latest,$(UTIL_LATEST),$(CHECKS_BUILD)/util/latest.log,UTIL_TARGET_PCT=)
	@$(call check_tcl,checks/util.tcl,util,$(UTIL_FLOORPLAN),$(CHECKS_BUILD)/util/floorplan.log,UTIL_TARGET_PCT=$(UTIL_TARGET_PCT))

# Standard-cell power at idle against full load, from the workload run on a netlist
check-idle-power: $(POWER_NETLIST) $(POWER_LAYOUT)
	@$(PYTHON) checks/idle_power.py --netlist $< $(if $(POWER_LAYOUT),--layout $(POWER_LAYOUT)) --sdc $(FUNC_SDC) \
	  --out $(CHECKS_BUILD)/idle_power --tool "$(POWER_TOOL)" --threads $(CHECK_THREADS) --most-pct $(IDLE_MOST_PCT)

# No control output unknown after reset, on the RTL and on the final netlist
check-fourstate: $(FOURSTATE_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/fourstate
	@printf '%s\n' $(RTL_FILES) checks/fourstate_tb.sv $(KIT_MODELS) +label=rtl > $(CHECKS_BUILD)/fourstate/rtl.f
	@$(call check_sim,$(CHECKS_BUILD)/fourstate/rtl.f,fourstate_tb,fourstate-rtl,$(CHECKS_BUILD)/fourstate/rtl.log)
	@printf '%s\n' -nospecify $< checks/fourstate_tb.sv $(KIT_MODELS) +label=netlist > $(CHECKS_BUILD)/fourstate/netlist.f
	@$(call check_sim,$(CHECKS_BUILD)/fourstate/netlist.f,fourstate_tb,fourstate-netlist,$(CHECKS_BUILD)/fourstate/netlist.log)

# Shift a pattern through every chain of the final netlist
check-scan: $(SCAN_INPUT)
	@$(call check_tcl,checks/scan_chains.tcl,scan-chains,$<,$(CHECKS_BUILD)/scan/chains.log,CHECK_OUT=$(CHECKS_BUILD)/scan)
	@printf '%s\n' -nospecify -f $(CHECKS_BUILD)/scan/chains.f checks/scan_tb.sv $(KIT_MODELS) > $(CHECKS_BUILD)/scan/sim.f
	@$(call check_sim,$(CHECKS_BUILD)/scan/sim.f,scan_tb,scan,$(CHECKS_BUILD)/scan/sim.log)

# Insertion delay, port skew, SRAM clock advance and SRAM hold at both corners
check-clocks: $(CLOCKS_INPUT)
	@$(call check_tcl,checks/clocks.tcl,clocks,$<,$(CHECKS_BUILD)/clocks/clocks.log,CHECK_OUT=$(CHECKS_BUILD)/clocks)

# Port timing of the block by its abstract and slow and fast models in a top of its own, against the sign-off
# run of the same layout. Build the models with make views first.
check-views: $(VIEWS_LEF) $(VIEWS_LIB_SLOW) $(VIEWS_LIB_FAST)
	@$(call check_tcl,checks/views.tcl,views,$(VIEWS_LEF),$(CHECKS_BUILD)/views/views.log,CHECK_OUT=$(CHECKS_BUILD)/views \
	  VIEWS_LEF=$(VIEWS_LEF) VIEWS_LIB_SLOW=$(VIEWS_LIB_SLOW) VIEWS_LIB_FAST=$(VIEWS_LIB_FAST) \
	  VIEWS_LAYOUT=$(VIEWS_LAYOUT) SIGNOFF_DIR=$(VIEWS_SIGNOFF))
.PHONY: check-views

# Every check must fail on its bad input, made by a script from the latest good one, and fail for its own
# reason: $(1) name, $(2) make target and its bad input, $(3) the reason that the result line must give
SELFTEST := $(CHECKS_BUILD)/selftest
expect_fail = if $(MAKE) --no-print-directory $(2) CHECKS_BUILD=$(SELFTEST)/$(1) > $(SELFTEST)/$(1).out 2>&1; then \
    echo "selftest: $(1) passed its bad input"; exit 1; fi; \
  grep -E '^FAIL ' $(SELFTEST)/$(1).out | tail -1 | grep -q '$(3)' \
    || { tail -5 $(SELFTEST)/$(1).out; echo "selftest: $(1) did not fail for its reason: $(3)"; exit 1; }; \
  echo "selftest: $(1) refused its bad input: $$(grep -E '^FAIL ' $(SELFTEST)/$(1).out | tail -1)"

# Make a bad layout: $(1) fault, $(2) good DEF
bad_layout = env $(CHECK_ENV) BAD_FAULT=$(1) CHECK_INPUT=$(2) BAD_OUTPUT=$(SELFTEST)/$(1).def \
  $(CHECK_TOOL) -no_splash -exit tests/checks/make_bad.tcl > $(SELFTEST)/make_$(1).log 2>&1 \
  || { tail -5 $(SELFTEST)/make_$(1).log; exit 1; }; grep -E '^bad: ' $(SELFTEST)/make_$(1).log

check-selftest: $(CLOCKS_INPUT) $(UTIL_FLOORPLAN) $(POWER_NETLIST) $(SCAN_INPUT) $(FOURSTATE_NETLIST)
	@mkdir -p $(SELFTEST)/rtl && rm -f $(SELFTEST)/*.def $(SELFTEST)/*.v $(SELFTEST)/*.out $(SELFTEST)/rtl/*
	@$(call bad_layout,cells,$(CLOCKS_INPUT))
	@$(call expect_fail,cells,check-cells CELLS_INPUTS=$(SELFTEST)/cells.def,instances outside the approved list)
	@$(call bad_layout,gating,$(CLOCKS_INPUT))
	@$(call expect_fail,gating,check-gating GATING_INPUT=$(SELFTEST)/gating.def,of flip-flops gated)
	@$(call bad_layout,holdbuf_area,$(CLOCKS_INPUT))
	@$(call expect_fail,holdbuf_area,check-holdbuf HOLDBUF_INPUT=$(SELFTEST)/holdbuf_area.def,of cell area in hold buffers)
	@$(call bad_layout,holdbuf_none,$(CLOCKS_INPUT))
	@$(call expect_fail,holdbuf_none,check-holdbuf HOLDBUF_INPUT=$(SELFTEST)/holdbuf_none.def,no hold buffers found)
	@$(call bad_layout,util,$(UTIL_FLOORPLAN))
	@$(call expect_fail,util,check-util UTIL_FLOORPLAN=$(SELFTEST)/util.def UTIL_LATEST=$(SELFTEST)/util.def,not within)
	@$(call bad_layout,clocks,$(CLOCKS_INPUT))
	@$(call expect_fail,clocks,check-clocks CLOCKS_INPUT=$(SELFTEST)/clocks.def,SRAM clock lags)
	@$(PYTHON) tests/checks/make_bad.py scan $(SCAN_INPUT) $(SELFTEST)/scan.v
	@$(call expect_fail,scan,check-scan SCAN_INPUT=$(SELFTEST)/scan.v,do not shift the pattern)
	@$(PYTHON) tests/checks/make_bad.py scanmux_tied $(SCAN_INPUT) $(SELFTEST)/scanmux_tied.v
	@$(call expect_fail,scanmux_tied,check-scan SCAN_INPUT=$(SELFTEST)/scanmux_tied.v,switched scan multiplexer)
	@$(PYTHON) tests/checks/make_bad.py fourstate rtl/out_stage.sv $(SELFTEST)/rtl/out_stage.sv
	@$(call expect_fail,fourstate,check-fourstate FOURSTATE_NETLIST=$(FOURSTATE_NETLIST) \
	  RTL_FILES="$(subst rtl/out_stage.sv,$(SELFTEST)/rtl/out_stage.sv,$(RTL_FILES))",unknown control output)
	@$(PYTHON) tests/checks/make_bad.py idle_power $(POWER_NETLIST) $(SELFTEST)/idle_power.v
	@$(call expect_fail,idle_power,check-idle-power POWER_NETLIST=$(SELFTEST)/idle_power.v POWER_LAYOUT=,of full-load power at idle)
	@echo "PASS selftest 10 of 10 bad inputs refused"

# The view check needs a whole sign-off run of the same layout, so its bad input is tried after that run: the
# fast model read as the slow one
check-views-selftest: $(VIEWS_LEF) $(VIEWS_LIB_SLOW) $(VIEWS_LIB_FAST)
	@mkdir -p $(SELFTEST)
	@$(call expect_fail,views,check-views VIEWS_LIB_SLOW=$(VIEWS_LIB_FAST),differs from sign-off)
.PHONY: check-views-selftest

# Layers of two GDS files. The new one may differ from the old one only on the signal routing layers, with the
# same top cell and outline.
GDS_OLD ?= $(BUILD)/final.gds
GDS_NEW ?= build/$(DESIGN)_eco/final.gds
GDS_ALLOWED ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

.PHONY: check-gds-compare check-gds-compare-selftest
check-gds-compare: $(GDS_OLD) $(GDS_NEW)
	@mkdir -p $(CHECKS_BUILD)/gds_compare; status=0; log=$(CHECKS_BUILD)/gds_compare/gds_compare.log; \
	klayout -zz -r checks/gds_compare.py -rd old=$(GDS_OLD) -rd new=$(GDS_NEW) -rd allowed="$(GDS_ALLOWED)" \
	  -rd report=$(CHECKS_BUILD)/gds_compare/report.txt -rd threads=$(CHECK_THREADS) > $$log 2>&1 || status=$$?; \
	grep -E '^(gds-compare: |PASS gds-compare |FAIL gds-compare )' $$log; \
	grep -qE '^PASS gds-compare ' $$log || { grep -qE '^FAIL gds-compare ' $$log || echo "FAIL gds-compare - no result line, see $$log"; exit 1; }; \
	exit $$status

# The comparison must refuse a copy of the old GDS with one square added on Activ
check-gds-compare-selftest: $(GDS_OLD)
	@mkdir -p $(SELFTEST) && rm -f $(SELFTEST)/gds_activ.gds $(SELFTEST)/gds_compare.out
	@$(PYTHON) tests/checks/bad_gds.py Activ $(GDS_OLD) $(SELFTEST)/gds_activ.gds
	@$(call expect_fail,gds_compare,check-gds-compare GDS_NEW=$(SELFTEST)/gds_activ.gds,outside the allowed list: Activ)

# The corner-buffer model: random legal accesses read back, and each break of the enable rule fails its run with
# the model's own message
SRAM_MODEL_FILES = sim/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/sram_model_tb.sv
SRAM_MODEL_FAULTS = read_write:A_WEN.and.A_REN.high.together men_alone:A_MEN.high.with.neither \
  read_alone:A_WEN.or.A_REN.high.with.A_MEN.low write_alone:A_WEN.or.A_REN.high.with.A_MEN.low

.PHONY: check-sram-model
check-sram-model:
	@mkdir -p $(CHECKS_BUILD)/sram_model
	@printf '%s\n' $(SRAM_MODEL_FILES) +fault=none > $(CHECKS_BUILD)/sram_model/none.f
	@$(call check_sim,$(CHECKS_BUILD)/sram_model/none.f,sram_model_tb,sram-model,$(CHECKS_BUILD)/sram_model/none.log)
	@for fault_case in $(SRAM_MODEL_FAULTS); do \
	  fault=$${fault_case%%:*}; message=$${fault_case#*:}; log=$(CHECKS_BUILD)/sram_model/$$fault.log; \
	  printf '%s\n' $(SRAM_MODEL_FILES) +fault=$$fault > $(CHECKS_BUILD)/sram_model/$$fault.f; \
	  if $(call sim_run,$(CHECKS_BUILD)/sram_model/$$fault.f,sram_model_tb) > $$log 2>&1; then \
	    echo "FAIL sram-model-faults $$fault passed, see $$log"; exit 1; fi; \
	  grep -q "$$message" $$log || { echo "FAIL sram-model-faults $$fault failed without its message, see $$log"; exit 1; }; \
	  echo "sram-model-faults: $$fault refused"; done
	@echo "PASS sram-model-faults 4 of 4 faults refused"

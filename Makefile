# Karst-DLY build

DESIGN := karst_dly
BUILD := build/$(DESIGN)
ECO := $(DESIGN)_eco
ECO_BUILD := build/$(ECO)
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports
THREADS ?= 8
PYTHON ?= python3

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_DIR := $(BUILD)/kit
SRAMS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_SLOW_LIBS := $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SRAM_LEFS := $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)

# The design's RTL, which the build always takes, and the RTL that a check or proof reads
DESIGN_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES ?= $(DESIGN_RTL_FILES)
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SETTINGS := flow/settings.tcl
VIEWS := flow/views.tcl tools/layout_hooks.tcl $(SETTINGS)

# Sign-off configuration of release 3.0, the 120 MHz speed grade
CONFIG := $(DESIGN)_120
LIMITS_FILE := signoff/$(CONFIG).limits.toml
export KIT_DIR FUNC_SDC LIMITS_FILE
export FLOW_SETTINGS := $(SETTINGS)

include tools/tools.mk
-include checks/checks.mk
.DEFAULT_GOAL := all

.PHONY: all setup synth floorplan pdn global place cts route balance finish signoff check check-bad early equiv picture ci-flow ci-check ci-check-bad clean FORCE
all: place

# Content stamps: a stamp changes, and its stage reruns, only when the listed files or words change
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) || echo missing; printf '%s\n' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(@F) changed"; fi
endef

KIT_SOURCES := $(wildcard $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_*_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_REF)/sg13g2_stdcell/lef/*.lef)
KIT_VIEWS = $(wildcard $(KIT_DIR)/*.lib $(KIT_DIR)/*.lef) $(SRAM_SLOW_LIBS) $(SRAM_LEFS)

# Approved kit views
$(STAMPS)/setup: FORCE
	$(call stamp,flow/setup.tcl $(SETTINGS) $(KIT_SOURCES),)
$(KIT_DIR)/done: $(STAMPS)/setup
	tclsh flow/setup.tcl $(KIT_DIR)
	@touch $@
setup: $(KIT_DIR)/done

# Synthesis
$(STAMPS)/synth: $(KIT_DIR)/done FORCE
	$(call stamp,tools/synth.tcl $(SETTINGS) $(FUNC_SDC) $(DESIGN_RTL_FILES) $(KIT_VIEWS),$(DESIGN_RTL_FILES))
$(BUILD)/synth/synth.v: $(STAMPS)/synth
	@rm -rf $(BUILD)/synth
	RTL_FILES="$(DESIGN_RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) $(call synth_run,$(BUILD)/synth) > $(BUILD)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area" $(BUILD)/synth.log
synth: $(BUILD)/synth/synth.v

# Floorplan, scan flip-flops and pins
$(STAMPS)/floorplan: $(BUILD)/synth/synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/scan_swap.tcl views/1.1/karst_dly.lef $(VIEWS) $(FUNC_SDC) $(KIT_VIEWS),)
$(BUILD)/floorplan.def: $(STAMPS)/floorplan
	SYNTH_NETLIST=$(BUILD)/synth/synth.v STAGE_DEF=$@ $(call layout_run,flow/floorplan.tcl,$(BUILD)/floorplan.log)
floorplan: $(BUILD)/floorplan.def

# Power grid
$(STAMPS)/pdn: $(BUILD)/floorplan.def FORCE
	$(call stamp,$< flow/pdn.tcl $(VIEWS) $(KIT_VIEWS),)
$(BUILD)/pdn.def: $(STAMPS)/pdn
	INPUT_DEF=$(BUILD)/floorplan.def STAGE_DEF=$@ $(call layout_run,flow/pdn.tcl,$(BUILD)/pdn.log)
pdn: $(BUILD)/pdn.def

# Global placement and scan chains
$(STAMPS)/global: $(BUILD)/pdn.def FORCE
	$(call stamp,$< flow/place_global.tcl flow/scan_stitch.tcl $(VIEWS) $(FUNC_SDC) $(KIT_VIEWS),)
$(BUILD)/global.def: $(STAMPS)/global
	INPUT_DEF=$(BUILD)/pdn.def STAGE_DEF=$@ $(call layout_run,flow/place_global.tcl,$(BUILD)/global.log)
global: $(BUILD)/global.def

# Repair and detailed placement
$(STAMPS)/place: $(BUILD)/global.def FORCE
	$(call stamp,$< flow/place_detail.tcl flow/spares.tcl $(VIEWS) $(FUNC_SDC) $(KIT_VIEWS),)
$(BUILD)/place.def: $(STAMPS)/place
	INPUT_DEF=$(BUILD)/global.def STAGE_DEF=$@ REPORT_DIR=$(REPORTS) \
	  $(call layout_run,flow/place_detail.tcl,$(BUILD)/place.log)
	@grep "^place:" $(BUILD)/place.log
place: $(BUILD)/place.def

# Clock tree, SRAM clock feeds and timing repair at both corners
$(STAMPS)/cts: $(BUILD)/place.def FORCE
	$(call stamp,$< flow/cts.tcl $(VIEWS) $(FUNC_SDC) $(KIT_VIEWS),)
$(BUILD)/cts.def: $(STAMPS)/cts
	INPUT_DEF=$(BUILD)/place.def STAGE_DEF=$@ REPORT_DIR=$(REPORTS) \
	  $(call layout_run,flow/cts.tcl,$(BUILD)/cts.log)
	@grep "^cts:" $(BUILD)/cts.log
cts: $(BUILD)/cts.def

# Global route, antennas, fill and detailed route
$(STAMPS)/route: $(BUILD)/cts.def FORCE
	$(call stamp,$< flow/route.tcl $(VIEWS) $(FUNC_SDC) $(KIT_VIEWS),)
$(BUILD)/route.def: $(STAMPS)/route
	INPUT_DEF=$(BUILD)/cts.def STAGE_DEF=$@ REPORT_DIR=$(REPORTS) \
	  $(call layout_run,flow/route.tcl,$(BUILD)/route.log)
	@grep "^route:" $(BUILD)/route.log
route: $(BUILD)/route.def

# Port register leaves and clock slew on the extracted routed layout (extracted by OpenROAD in a process of
# its own, as sign-off extracts). The stage replays the committed moves of BALANCE_MOVES, which
# make balance-search finds again for a new routed layout and writes there; with BALANCE_FROM naming a list,
# the search replays that list's rounds and goes on from them.
EXTRACT_TOOL ?= openroad
BALANCE_MOVES := flow/balance_moves.txt
balance_env = INPUT_DEF=$(BUILD)/route.def EXTRACT_TOOL=$(EXTRACT_TOOL) EXTRACT_THREADS=$(THREADS)
$(STAMPS)/balance: $(BUILD)/route.def FORCE
	$(call stamp,$< flow/balance.tcl flow/extract.tcl $(BALANCE_MOVES) $(VIEWS) $(FUNC_SDC) $(KIT_VIEWS),)
$(BUILD)/balance.def: $(STAMPS)/balance
	$(balance_env) STAGE_DEF=$@ REPORT_DIR=$(REPORTS) BALANCE_MOVES=$(BALANCE_MOVES) \
	  $(call layout_run,flow/balance.tcl,$(BUILD)/balance.log)
	@grep "^balance:" $(BUILD)/balance.log | grep -v " move "
balance: $(BUILD)/balance.def
balance-search: $(BUILD)/route.def
	@rm -rf $(BUILD)/balance_search && mkdir -p $(BUILD)/balance_search
	$(balance_env) STAGE_DEF=$(BUILD)/balance_search/balance.def REPORT_DIR=$(BUILD)/balance_search \
	  BALANCE_MOVES=$(BALANCE_FROM) BALANCE_CONTINUE=$(if $(BALANCE_FROM),1) \
	  $(call layout_run,flow/balance.tcl,$(BUILD)/balance_search/balance.log)
	@grep "^balance:" $(BUILD)/balance_search/balance.log | grep -v " move "
	cp $(BUILD)/balance_search/balance_moves.txt $(BALANCE_MOVES)
.PHONY: balance-search

# Final DEF and netlist, the GDS merged from the kit's cell and SRAM layouts, and a picture
KIT_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)
GDS_LEFS = $(abspath $(KIT_DIR)/sg13g2_tech.lef $(KIT_DIR)/sg13g2_stdcell.lef) $(SRAM_LEFS)
$(STAMPS)/finish: $(BUILD)/balance.def FORCE
	$(call stamp,$< flow/finish.tcl flow/gds.py flow/picture.tcl $(VIEWS) $(KIT_VIEWS) $(KIT_GDS),)
# Write the final DEF and netlist of a routed DEF, merge the GDS and draw the picture: $(1) routed DEF, $(2) folder
define finish_layout
	INPUT_DEF=$(1) FINAL_DEF=$(2)/final.def FINAL_NETLIST=$(2)/final.v \
	  $(call layout_run,flow/finish.tcl,$(2)/finish.log)
	@grep "^finish:" $(2)/finish.log
	klayout -zz -r flow/gds.py -rd def_file=$(abspath $(2)/final.def) -rd out_file=$(abspath $(2)/final_merge.gds) \
	  -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(KIT_GDS)" > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
	@grep "^gds:" $(2)/gds.log
	mv -f $(2)/final_merge.gds $(2)/final.gds
	INPUT_DEF=$(2)/final.def IMAGE=$(2)/final.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(2)/final_picture.log 2>&1 || { tail -20 $(2)/final_picture.log; exit 1; }
endef
$(BUILD)/final.gds: $(STAMPS)/finish
	$(call finish_layout,$(BUILD)/balance.def,$(BUILD))
finish: $(BUILD)/final.gds
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.gds ;

# Small picture of the routed layout for the README
readme-picture: $(BUILD)/final.gds
	INPUT_DEF=$(BUILD)/final.def IMAGE=doc/karst_dly_routed.png PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/readme_picture.log 2>&1 || { tail -20 $(BUILD)/readme_picture.log; exit 1; }
.PHONY: readme-picture

# Hand-off views: GDS, abstract, netlist, constraints, and the timing model and parasitics of each corner with
# sign-off's capacitance for that corner. Each corner runs in a session of its own and from constraints without
# the driving cells, which a timing model would count into every arc.
# Write the views of a layout: $(1) folder holding final.def and final.gds
define write_views
	@rm -rf $(1)/views $(1)/handoff && mkdir -p $(1)/views $(1)/handoff
	grep -v set_driving_cell $(FUNC_SDC) > $(1)/handoff/model.sdc
	@for corner in slow typ fast; do \
	  INPUT_DEF=$(1)/final.def VIEW_DIR=$(1)/views VIEW_CORNER=$$corner VIEW_SDC=$(1)/handoff/model.sdc \
	    $(call layout_run,flow/handoff.tcl,$(1)/handoff/$$corner.log) || exit 1; \
	  grep "^handoff:" $(1)/handoff/$$corner.log; done
	cp $(1)/final.gds $(1)/views/karst_dly.gds
	cp constraints/karst_dly_func.sdc constraints/karst_dly_shift.sdc $(1)/views/
endef
views: $(BUILD)/final.gds
	$(call write_views,$(BUILD))
.PHONY: views

# Metal revision of the release: a patch script (make eco ECO_PATCH=eco/NAME.tcl) on the release's routed
# database, which must match the checksum recorded at its release
ECO_PATCH ?=
ECO_BASE_SUM := eco/release.sha256
ECO_REPORTS := $(ECO_BUILD)/reports
$(STAMPS)/eco: $(BUILD)/final.gds FORCE
	$(call stamp,$(BUILD)/final.def flow/eco.tcl $(ECO_PATCH) $(ECO_BASE_SUM) $(VIEWS) $(FUNC_SDC) $(KIT_VIEWS),$(ECO_PATCH))
$(ECO_BUILD)/eco.def: $(STAMPS)/eco
	@test -n "$(ECO_PATCH)" || { echo "eco: name the patch script, make eco ECO_PATCH=eco/NAME.tcl"; exit 1; }
	@mkdir -p $(ECO_BUILD)
	INPUT_DEF=$(BUILD)/final.def STAGE_DEF=$@ REPORT_DIR=$(ECO_REPORTS) ECO_PATCH=$(ECO_PATCH) \
	  ECO_BASE_SUM=$(ECO_BASE_SUM) $(call layout_run,flow/eco.tcl,$(ECO_BUILD)/eco.log)
	@grep "^eco:" $(ECO_BUILD)/eco.log
eco: $(ECO_BUILD)/eco.def
.PHONY: eco

# Final DEF, netlist, GDS and picture of the metal revision, and its hand-off views
$(STAMPS)/eco_finish: $(ECO_BUILD)/eco.def FORCE
	$(call stamp,$< flow/finish.tcl flow/gds.py flow/picture.tcl $(VIEWS) $(KIT_VIEWS) $(KIT_GDS),)
$(ECO_BUILD)/final.gds: $(STAMPS)/eco_finish
	$(call finish_layout,$(ECO_BUILD)/eco.def,$(ECO_BUILD))
eco-finish: $(ECO_BUILD)/final.gds
eco-views: $(ECO_BUILD)/final.gds
	$(call write_views,$(ECO_BUILD))
	sed -i '1s/make views from the routed layout/make eco-views from the revised layout/' $(ECO_BUILD)/views/*.lib
.PHONY: eco-finish eco-views

# Wire and clock arrival of the leaf that clocks a flip-flop of the patch, before and after it, at each corner
# in a session of its own and on the ECO stage's extraction
eco-leaf: $(ECO_BUILD)/eco.def
	@leaf=$$(sed -n 's/^clock: leaf \([^ ,]*\).*/\1/p' $(ECO_REPORTS)/eco_patch.rpt); \
	test -n "$$leaf" || { echo "eco-leaf: no leaf in $(ECO_REPORTS)/eco_patch.rpt"; exit 1; }; \
	for corner in slow fast; do \
	  for tag in base eco; do \
	    layout=$(BUILD)/final.def; test $$tag = eco && layout=$(ECO_BUILD)/eco.def; \
	    LEAF_NET=$$leaf LEAF_CORNER=$$corner LEAF_TAG=$$tag INPUT_DEF=$$layout INPUT_SPEF=$(ECO_REPORTS)/$$tag.spef \
	      $(call layout_run,flow/eco_leaf.tcl,$(ECO_REPORTS)/leaf_$${tag}_$$corner.log) || exit 1; \
	    grep "^leaf:" $(ECO_REPORTS)/leaf_$${tag}_$$corner.log; done; done | tee $(ECO_REPORTS)/eco_leaf.rpt
.PHONY: eco-leaf

# Whole sign-off: the sign-off command in both modes at every corner, then every project check on the routed
# layout with sign-off's extracted wires, and the proof of the RTL against the synthesized netlist that, with
# sign-off's own proof of the synthesized against the routed netlist, covers the lane multipliers. Every step
# runs, and the target fails if any of them does.
SIGNOFF_FLAGS ?= --release
SIGNOFF_OUT := build/signoff/$(CONFIG)
SIGNOFF_CHECKS := check-cells check-gating check-holdbuf check-util check-idle-power check-fourstate check-scan \
  check-clocks check-sram-model check-reset-store check-reset-store-selftest check-views check-views-selftest \
  check-abstract check-abstract-selftest equiv check-mute-reset check-mute-reset-selftest function-standin
SIGNOFF_VARS = STANDIN_CHECKS=design,bench,coverage,mutants,gatesim EQUIV_LAYOUT=$(BUILD)/final.def CHECK_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
  CHECK_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
signoff: $(BUILD)/final.gds views
	@failed=""; \
	signoff run signoff/$(CONFIG).toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff.log 2>&1; \
	tail -n 30 $(BUILD)/signoff.log; \
	grep -q '^SIGNOFF PASS ' $(BUILD)/signoff.log || failed="$$failed sign-off"; \
	for target in $(SIGNOFF_CHECKS); do echo "signoff: make $$target"; \
	  $(MAKE) --no-print-directory $$target $(SIGNOFF_VARS) || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff:$$failed"; exit 1; fi; \
	echo "PASS signoff: SIGNOFF PASS and every project check on the routed layout"

# Floorplan and scan targets on the placed database
check: $(BUILD)/place.def
	$(call layout_check,flow/check_floorplan.tcl,$(BUILD)/check.log,check,$<)

# The same check must fail on a macro turned R90
check-bad: $(BUILD)/place.def
	@mkdir -p $(BUILD)/bad
	tclsh tests/turn_macro.tcl $< $(BUILD)/bad/place_r90.def
	@if $(call layout_check,flow/check_floorplan.tcl,$(BUILD)/bad/check.log,check,$(BUILD)/bad/place_r90.def); then \
	  echo "check-bad: the check passed a macro at R90"; exit 1; fi
	@grep -q "orientation.*R90" $(BUILD)/bad/check.log || { echo "check-bad: failed for another reason"; exit 1; }
	@echo "check-bad: the check refused the macro at R90, as it must"

# Constraints and placement before routing
early: $(BUILD)/place.def
	signoff run signoff/$(CONFIG).toml -j $(THREADS) --early $< --out $(BUILD)/early

# Placed or routed netlist against the RTL in two proofs: the synthesized netlist against the RTL, guided by
# the synthesis hints, then the layout's netlist against the synthesized one, register by register. Both run in
# the real folder behind build, since the checker refuses paths through links.
EQUIV_BUILD ?= $(BUILD)
EQUIV_DIR = $(realpath $(EQUIV_BUILD))/equiv
EQUIV_LAYOUT ?= $(BUILD)/place.def
EQUIV_SYNTH ?= $(BUILD)/synth
EQUIV_JOBS ?= rtl layout
equiv: $(EQUIV_LAYOUT) $(EQUIV_SYNTH)/synth.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(call synth_reference,$(EQUIV_DIR)/inputs/ref.v,$(RTL_FILES)) > $(EQUIV_BUILD)/equiv_reference.log 2>&1 \
	  || { tail -20 $(EQUIV_BUILD)/equiv_reference.log; exit 1; }
	cp $(EQUIV_SYNTH)/synth.v $(EQUIV_DIR)/inputs/synth.v
	cp -r $(EQUIV_SYNTH)/hints $(EQUIV_DIR)/inputs/hints
	NETLIST=$(EQUIV_DIR)/inputs/synth_cut.v INPUT_NETLIST=$(EQUIV_SYNTH)/synth.v \
	  $(call layout_run,flow/equiv_netlist.tcl,$(EQUIV_BUILD)/equiv_synth_netlist.log)
	NETLIST=$(EQUIV_DIR)/inputs/layout_cut.v INPUT_DEF=$< \
	  $(call layout_run,flow/equiv_netlist.tcl,$(EQUIV_BUILD)/equiv_place_netlist.log)
	cp $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(EQUIV_DIR)/inputs/cells.lib
	cp $(word 1,$(SRAM_SLOW_LIBS)) $(EQUIV_DIR)/inputs/sram_2048x64.lib
	cp $(word 2,$(SRAM_SLOW_LIBS)) $(EQUIV_DIR)/inputs/sram_256x64.lib
	@for job in rtl layout; do \
	  sed 's/^threads: .*/threads: $(THREADS)/' tools/equiv_$$job.yaml > $(EQUIV_DIR)/$$job.yaml; done
	@for job in $(EQUIV_JOBS); do ( $(call equiv_run,$(EQUIV_DIR),$$job) ) || exit 1; done

# Picture of the placed layout
$(STAMPS)/picture: $(BUILD)/place.def FORCE
	$(call stamp,$< flow/picture.tcl $(VIEWS),)
$(BUILD)/place.png: $(STAMPS)/picture
	INPUT_DEF=$(BUILD)/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
picture: $(BUILD)/place.png

# CI: the flow through global placement, held to its constraints, macros and supplies, then the placed
# database held to the floorplan and scan targets, each check also seen to fail on a bad input
ci-check: $(BUILD)/global.def
	$(call layout_check,flow/check_global.tcl,$(BUILD)/ci_check.log,ci-check,$<)
ci-flow: ci-check ci-check-bad check check-bad

# The same check must fail on a turned macro, a cut supply, a missing budget and a query that finds nothing
ci-check-bad: $(BUILD)/global.def
	@mkdir -p $(BUILD)/bad
	tclsh tests/turn_macro.tcl $< $(BUILD)/bad/global_r90.def
	tclsh tests/cut_supply.tcl $(BUILD)/bad/global_r90.def $(BUILD)/bad/global_spoiled.def
	tclsh tests/spoil_constraints.tcl $(FUNC_SDC) $(BUILD)/bad/spoiled.sdc
	@if export FUNC_SDC=$(BUILD)/bad/spoiled.sdc; $(call layout_check,flow/check_global.tcl,$(BUILD)/bad/ci_check.log,ci-check,$(BUILD)/bad/global_spoiled.def); then \
	  echo "ci-check-bad: the check passed a spoiled database"; exit 1; fi
	@for finding in "orientation R90" "VDDARRAY! is not on a POWER net" "matches nothing: get_ports seq_desc_strobe" "unconstrained"; do \
	  grep -q "$$finding" $(BUILD)/bad/ci_check.log || { echo "ci-check-bad: no finding '$$finding'"; exit 1; }; done
	@echo "ci-check-bad: the check refused each fault, as it must"

clean:
	rm -rf $(BUILD)

FORCE:

# Continuous integration: the steps that every landing must pass, each reported as it ends
ci:
	tclsh tests/ci.tcl
.PHONY: ci

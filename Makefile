# ============================================================================
# Makefile                    sqf block build
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

NUM_CORES ?= 4
BUILD     ?= build

RTL_FILES ?= rtl/sqf_pkg.sv $(filter-out rtl/sqf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk

.PHONY: FORCE
FORCE:

# Every stage keeps a list of its inputs' hashes, rewritten only when a hash
# changes. Stages depend on that list, so make redoes a stage when the
# content of an input changes, never for a new date alone.
define hash-inputs
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

STAMPS := $(BUILD)/stamps

# ============================================================================
# Macro set
# ============================================================================

MACRO_DIR    := $(BUILD)/macros
SRAM_SHAPES  := fakeram_256x64 fakeram7_64x256
MACRO_LIBS   := $(foreach shape,$(SRAM_SHAPES),$(MACRO_DIR)/lib/$(shape).lib)
MACRO_LEFS   := $(foreach shape,$(SRAM_SHAPES),$(MACRO_DIR)/lef/$(shape).lef)
MACRO_SET    := $(MACRO_DIR)/release.txt

.PHONY: macros
macros: $(MACRO_SET)

$(STAMPS)/macros.inputs: FORCE
	$(call hash-inputs,scripts/make_macros.tcl)

$(MACRO_SET): $(STAMPS)/macros.inputs
	tclsh scripts/make_macros.tcl $(MACRO_DIR)

$(MACRO_LIBS) $(MACRO_LEFS): $(MACRO_SET)

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/sqf.v
FUNC_SDC      := constraints/func.sdc
SHIFT_SDC     := constraints/shift.sdc

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.inputs: $(MACRO_SET) FORCE
	$(call hash-inputs,$(RTL_FILES) $(FUNC_SDC) $(MACRO_LIBS) $(MACRO_LEFS) tools/synth.tcl tools/tools.mk)

$(SYNTH_NETLIST): $(STAMPS)/synth.inputs
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	$(call run-synthesis,$(SYNTH_DIR),$(RTL_FILES),$(FUNC_SDC),$(MACRO_LIBS),$(MACRO_LEFS))

# ============================================================================
# Layout: floorplan and placement
# ============================================================================

LAYOUT_DIR    := $(BUILD)/flow
RESULTS       := $(LAYOUT_DIR)/results/asap7/sqf/base
LOGS          := $(LAYOUT_DIR)/logs/asap7/sqf/base
FLOORPLAN_DEF := $(RESULTS)/2_floorplan.def
GLOBAL_DEF    := $(RESULTS)/3_3_place_gp.def
PLACE_DEF     := $(RESULTS)/3_place.def

FLOORPLAN_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/post_floorplan.tcl \
                     flow/macros.tcl flow/tapcell.tcl flow/scan_swap.tcl flow/pdn.tcl flow/post_pdn.tcl
PLACE_SCRIPTS     := flow/config.mk flow/post_global_place.tcl flow/post_detail_place.tcl flow/flow_checks.tcl

.PHONY: floorplan global-place place
floorplan:    $(FLOORPLAN_DEF)
global-place: $(GLOBAL_DEF)
place:        $(PLACE_DEF)

$(STAMPS)/floorplan.inputs: $(SYNTH_NETLIST) FORCE
	$(call hash-inputs,$(SYNTH_NETLIST) $(FUNC_SDC) $(MACRO_LIBS) $(MACRO_LEFS) $(FLOORPLAN_SCRIPTS))

$(FLOORPLAN_DEF): $(STAMPS)/floorplan.inputs
	$(call run-layout,$(LAYOUT_DIR),$(SYNTH_NETLIST),$(MACRO_DIR),do-yosys do-1_synth do-floorplan)
	$(call check-layout-logs,$(LOGS)/1_*.log $(LOGS)/2_*.log)

$(STAMPS)/global-place.inputs: $(FLOORPLAN_DEF) FORCE
	$(call hash-inputs,$(FLOORPLAN_DEF) $(PLACE_SCRIPTS))

$(GLOBAL_DEF): $(STAMPS)/global-place.inputs
	$(call run-layout,$(LAYOUT_DIR),$(SYNTH_NETLIST),$(MACRO_DIR),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call check-layout-logs,$(LOGS)/3_*.log)

$(PLACE_DEF): $(GLOBAL_DEF)
	$(call run-layout,$(LAYOUT_DIR),$(SYNTH_NETLIST),$(MACRO_DIR),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call check-layout-logs,$(LOGS)/3_*.log)

# ============================================================================
# Checks
# ============================================================================

CHECK_DIR := $(BUILD)/checks

# Floorplan and scan targets, once on the floorplan and once on the placement
.PHONY: check-floorplan check-floorplan-global check-floorplan-bad
check-floorplan: $(PLACE_DEF)
	@mkdir -p $(CHECK_DIR)
	$(call run-layout-script,scripts/check_floorplan.tcl,CHECK_DEF=$(RESULTS)/2_1_floorplan.def CHECK_STAGE=floorplan CHECK_MACRO_DIR=$(MACRO_DIR)) \
	    | tee $(CHECK_DIR)/floorplan.log
	$(call run-layout-script,scripts/check_floorplan.tcl,CHECK_DEF=$(PLACE_DEF) CHECK_STAGE=placed CHECK_MACRO_DIR=$(MACRO_DIR)) \
	    | tee $(CHECK_DIR)/placed.log

check-floorplan-global: $(GLOBAL_DEF)
	@mkdir -p $(CHECK_DIR)
	$(call run-layout-script,scripts/check_floorplan.tcl,CHECK_DEF=$(RESULTS)/2_1_floorplan.def CHECK_STAGE=floorplan CHECK_MACRO_DIR=$(MACRO_DIR)) \
	    | tee $(CHECK_DIR)/floorplan.log
	$(call run-layout-script,scripts/check_floorplan.tcl,CHECK_DEF=$(GLOBAL_DEF) CHECK_STAGE=global CHECK_MACRO_DIR=$(MACRO_DIR)) \
	    | tee $(CHECK_DIR)/global.log

# The check must reject a floorplan with a staging macro turned the wrong way.
BAD_CASE := tests/cases/bad_floorplan_staging_orientation.tcl
check-floorplan-bad: $(GLOBAL_DEF)
	@mkdir -p $(CHECK_DIR)
	$(call run-layout-script,$(BAD_CASE),CHECK_DEF=$(GLOBAL_DEF) CHECK_OUT=$(abspath $(CHECK_DIR))/bad.def CHECK_MACRO_DIR=$(MACRO_DIR))
	if $(call run-layout-script,scripts/check_floorplan.tcl,CHECK_DEF=$(CHECK_DIR)/bad.def CHECK_STAGE=global CHECK_MACRO_DIR=$(MACRO_DIR)) \
	    > $(CHECK_DIR)/bad.log 2>&1; then \
	    echo "check-floorplan-bad: the bad floorplan passed"; exit 1; \
	else \
	    grep "FAIL" $(CHECK_DIR)/bad.log; echo "check-floorplan-bad: rejected as expected"; \
	fi

# ============================================================================
# Sign-off command, early checks
# ============================================================================

.PHONY: early early-global
early: $(PLACE_DEF)
	signoff run signoff/sqf.toml --early $(PLACE_DEF)

early-global: $(GLOBAL_DEF)
	signoff run signoff/sqf.toml --early $(GLOBAL_DEF)

# ============================================================================
# Equivalence of the placed netlist
# ============================================================================

EQUIV_DIR      := $(realpath $(BUILD))/equivalence
PLACE_NETLIST  := $(RESULTS)/3_place.v
GLOBAL_NETLIST := $(RESULTS)/3_3_place_gp.v
EQUIV_LIBS      = $(SYNTH_CELL_LIBS) $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) $(MACRO_LIBS)

.PHONY: equivalence equivalence-global
equivalence: $(PLACE_NETLIST)
	$(call run-equivalence,$(EQUIV_DIR)/place,$(abspath $(RTL_FILES)),$(abspath $<),$(abspath $(EQUIV_LIBS)),$(abspath $(SYNTH_DIR)/stages))

equivalence-global: $(GLOBAL_NETLIST)
	$(call run-equivalence,$(EQUIV_DIR)/global,$(abspath $(RTL_FILES)),$(abspath $<),$(abspath $(EQUIV_LIBS)),$(abspath $(SYNTH_DIR)/stages))

$(RESULTS)/%.v: $(RESULTS)/%.def
	$(call run-layout-script,flow/write_netlist.tcl,NETLIST_IN=$(RESULTS)/$*.odb NETLIST_OUT=$@)

# ============================================================================
# Continuous integration: synthesis to global placement
# ============================================================================

.PHONY: ci-flow
ci-flow: $(GLOBAL_DEF)
	$(MAKE) --no-print-directory check-floorplan-global check-floorplan-bad equivalence-global early-global

# ============================================================================
# Housekeeping
# ============================================================================

.PHONY: clean-flow
clean-flow:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(CHECK_DIR) $(EQUIV_DIR) $(STAMPS) $(MACRO_DIR)

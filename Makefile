# ============================================================================
# Makefile                    sqf block build
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

# Placement and repair depend on the thread count, so it is pinned.
NUM_CORES := 6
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
CAPTURE_SDC   := constraints/capture.sdc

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
PLACE_SCRIPTS     := flow/config.mk flow/post_global_place.tcl flow/scan_stitch.tcl flow/post_resize.tcl \
                     flow/post_detail_place.tcl flow/flow_checks.tcl tools/repair_options.tcl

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
# Layout: clock tree, routing and final views
# ============================================================================

CTS_DEF   := $(RESULTS)/4_cts.def
GRT_DEF   := $(RESULTS)/5_1_grt.def
ROUTE_DEF := $(RESULTS)/5_2_route.def
FINAL_DEF     := $(RESULTS)/6_final.def
FINAL_GDS     := $(RESULTS)/6_final.gds
FINAL_NETLIST := $(RESULTS)/6_final.v
FINAL_ODB     := $(RESULTS)/6_final.odb
FINAL_SPEF    := $(RESULTS)/6_final.spef
SCAN_CHAINS   := $(RESULTS)/scan_chains.txt

# The settings of flow/config.mk reach every stage, repair margins included.
CTS_SCRIPTS   := flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl flow/scan_order.tcl tools/cts_options.tcl
ROUTE_SCRIPTS := flow/config.mk flow/post_global_route.tcl flow/post_detail_route.tcl tools/repair_options.tcl

.PHONY: cts global-route route final gds
cts:          $(CTS_DEF)
global-route: $(GRT_DEF)
route:        $(ROUTE_DEF)
final:        $(FINAL_DEF)
gds:          $(FINAL_GDS)

$(STAMPS)/cts.inputs: $(PLACE_DEF) FORCE
	$(call hash-inputs,$(PLACE_DEF) $(FUNC_SDC) $(CTS_SCRIPTS))

$(CTS_DEF): $(STAMPS)/cts.inputs
	$(call run-layout,$(LAYOUT_DIR),$(SYNTH_NETLIST),$(MACRO_DIR),do-4_1_cts do-4_cts)
	$(call check-layout-logs,$(LOGS)/4_*.log)

# The routed hold repair reads the shift constraints as well.
$(STAMPS)/global-route.inputs: $(CTS_DEF) FORCE
	$(call hash-inputs,$(CTS_DEF) $(ROUTE_SCRIPTS) $(SHIFT_SDC))

$(GRT_DEF): $(STAMPS)/global-route.inputs
	$(call run-layout,$(LAYOUT_DIR),$(SYNTH_NETLIST),$(MACRO_DIR),do-5_1_grt)
	$(call check-layout-logs,$(LOGS)/5_1_*.log)
	$(call check-overflow,$(LOGS)/5_1_grt.log)

$(ROUTE_DEF): $(GRT_DEF)
	$(call run-layout,$(LAYOUT_DIR),$(SYNTH_NETLIST),$(MACRO_DIR),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call check-layout-logs,$(LOGS)/5_*.log)

$(FINAL_DEF): $(ROUTE_DEF)
	$(call run-layout,$(LAYOUT_DIR),$(SYNTH_NETLIST),$(MACRO_DIR),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(FINAL_GDS): $(FINAL_DEF)
	$(call run-layout,$(LAYOUT_DIR),$(SYNTH_NETLIST),$(MACRO_DIR),do-gds)

# ============================================================================
# Released layout
# ============================================================================

# The own checks, the hold report, the picture and the hand-off views are
# made from the routed layout of release 2.0. One layout serves both speed
# grades, and each grade has its own sign-off configuration.
RELEASE_RESULTS := $(RESULTS)
RELEASE_SYNTH   := $(SYNTH_NETLIST)
RELEASE_CONFIG  := signoff/sqf_1ghz.toml
GRADE_CONFIGS   := signoff/sqf_1ghz.toml signoff/sqf.toml
RELEASE_ODB     := $(RELEASE_RESULTS)/6_final.odb
RELEASE_DEF     := $(RELEASE_RESULTS)/6_final.def
RELEASE_GDS     := $(RELEASE_RESULTS)/6_final.gds
RELEASE_NETLIST := $(RELEASE_RESULTS)/6_final.v
RELEASE_SPEF    := $(RELEASE_RESULTS)/6_final.spef
RELEASE_CHAINS  := $(RELEASE_RESULTS)/scan_chains.txt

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

# The check must reject a floorplan with a staging macro turned the wrong way,
# and one with a pin moved from where release 1.2 has it.
FLOORPLAN_BAD_CASES := bad_floorplan_staging_orientation bad_floorplan_moved_pin

check-floorplan-bad: $(GLOBAL_DEF)
	@mkdir -p $(CHECK_DIR)
	for case in $(FLOORPLAN_BAD_CASES); do \
	    $(call run-layout-script,tests/cases/$$case.tcl,CHECK_DEF=$(GLOBAL_DEF) CHECK_OUT=$(abspath $(CHECK_DIR))/$$case.def \
	        CHECK_MACRO_DIR=$(MACRO_DIR)) > $(CHECK_DIR)/$$case.log 2>&1 || { tail -5 $(CHECK_DIR)/$$case.log; exit 1; }; \
	    if $(call run-layout-script,scripts/check_floorplan.tcl,CHECK_DEF=$(CHECK_DIR)/$$case.def CHECK_STAGE=global \
	        CHECK_MACRO_DIR=$(MACRO_DIR)) > $(CHECK_DIR)/$$case.check.log 2>&1; then \
	        echo "check-floorplan-bad: $$case passed"; exit 1; \
	    else \
	        grep "FAIL" $(CHECK_DIR)/$$case.check.log; echo "check-floorplan-bad: $$case rejected as expected"; \
	    fi; \
	done

# Pin and M9 strap lists of release 1.2, which the floorplan check holds each
# layout to. They were written from the routed database of make eco-gds at
# commit ffd14f1, which this target takes as DROP_DB.
.PHONY: drop-in-reference
drop-in-reference:
	test -s "$(DROP_DB)" || { echo "drop-in-reference: set DROP_DB to the routed database of release 1.2"; exit 1; }
	$(call run-layout-script,scripts/drop_in_reference.tcl,DROP_DB=$(DROP_DB) \
	    DROP_NOTE="the routed layout of release 1.2 (make eco-gds at commit ffd14f1)" \
	    DROP_PINS=$(CURDIR)/tests/cases/release_1_2_pins.txt DROP_STRAPS=$(CURDIR)/tests/cases/release_1_2_m9_straps.txt)

# ============================================================================
# Own checks of the routed block
# ============================================================================

SIM_CELLS     := $(BUILD)/sim/cells.v
SIM_MACROS    := tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x256.sv

# Any netlist of the flow after global placement carries the chains.
CHECK_NETLIST ?= $(RELEASE_NETLIST)

$(SIM_CELLS): scripts/sim_cells.tcl
	@mkdir -p $(dir $@)
	tclsh scripts/sim_cells.tcl $(FLOW_HOME)/platforms/asap7 $@

# Scan shift through every chain
.PHONY: scan-shift scan-shift-bad
scan-shift: $(SIM_CELLS) $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(CHECK_NETLIST) scripts/scan_shift_tb.sv > $(CHECK_DIR)/scan_shift.f
	$(call run-simulation,$(CHECK_DIR)/scan_shift.f,scan_shift_tb,+chains=$(RELEASE_CHAINS),$(CHECK_DIR)/scan_shift.log,chains passed)

scan-shift-bad: $(SIM_CELLS) $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)
	tclsh tests/cases/bad_scan_cut_chain.tcl $(CHECK_NETLIST) $(CHECK_DIR)/scan_cut.v
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(CHECK_DIR)/scan_cut.v scripts/scan_shift_tb.sv > $(CHECK_DIR)/scan_cut.f
	if $(call run-simulation,$(CHECK_DIR)/scan_cut.f,scan_shift_tb,+chains=$(RELEASE_CHAINS),$(CHECK_DIR)/scan_cut.log,chains passed); then \
	    echo "scan-shift-bad: the cut chain passed"; exit 1; \
	else \
	    echo "scan-shift-bad: rejected as expected"; \
	fi

# Control outputs known after reset
.PHONY: reset-x reset-x-bad
reset-x: $(SIM_CELLS) $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(CHECK_NETLIST) scripts/reset_x_tb.sv > $(CHECK_DIR)/reset_x.f
	$(call run-simulation,$(CHECK_DIR)/reset_x.f,reset_x_tb,,$(CHECK_DIR)/reset_x.log,every control output known)

reset-x-bad: $(SIM_CELLS) $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)
	tclsh tests/cases/bad_reset_x_loose_valid.tcl $(CHECK_NETLIST) $(CHECK_DIR)/reset_loose.v
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(CHECK_DIR)/reset_loose.v scripts/reset_x_tb.sv > $(CHECK_DIR)/reset_loose.f
	if $(call run-simulation,$(CHECK_DIR)/reset_loose.f,reset_x_tb,,$(CHECK_DIR)/reset_loose.log,every control output known); then \
	    echo "reset-x-bad: the floating valid passed"; exit 1; \
	else \
	    echo "reset-x-bad: rejected as expected"; \
	fi

# Skew, insertion delay and SLVT share at both corners. CLOCK_STAGE names an
# earlier database of the flow, which is then timed on estimated wires.
CLOCK_STAGE ?= 6_final
CLOCK_DIR    = $(if $(filter 6_final,$(CLOCK_STAGE)),$(RELEASE_RESULTS),$(RESULTS))
CLOCK_SPEF   = $(if $(filter 6_final,$(CLOCK_STAGE)),$(RELEASE_SPEF))
CLOCK_ENV    = CHECK_DB=$(CLOCK_DIR)/$(CLOCK_STAGE).odb CHECK_SDC=$(FUNC_SDC) \
               CHECK_SPEF=$(CLOCK_SPEF) CHECK_MACRO_DIR=$(MACRO_DIR)

.PHONY: clock-check clock-check-bad
clock-check: $(CLOCK_DIR)/$(CLOCK_STAGE).odb
	@mkdir -p $(CHECK_DIR)
	status=0; \
	for corner in slow fast; do \
	    $(call run-layout-script,scripts/check_clocks.tcl,$(CLOCK_ENV) CHECK_CORNER=$$corner) \
	        > $(CHECK_DIR)/clocks_$$corner.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|NOTE)" $(CHECK_DIR)/clocks_$$corner.log; \
	done; \
	exit $$status

# The check must reject a tree with one register moved onto the first trunk net.
clock-check-bad: $(CLOCK_DIR)/$(CLOCK_STAGE).odb
	@mkdir -p $(CHECK_DIR)
	$(call run-layout-script,tests/cases/bad_clock_early_register.tcl,CHECK_DB=$(CLOCK_DIR)/$(CLOCK_STAGE).odb CHECK_OUT=$(abspath $(CHECK_DIR))/clock_bad.odb)
	if $(call run-layout-script,scripts/check_clocks.tcl,CHECK_DB=$(CHECK_DIR)/clock_bad.odb CHECK_SDC=$(FUNC_SDC) CHECK_MACRO_DIR=$(MACRO_DIR) CHECK_CORNER=slow) \
	    > $(CHECK_DIR)/clock_bad.log 2>&1; then \
	    echo "clock-check-bad: the early register passed"; exit 1; \
	else \
	    grep "^FAIL" $(CHECK_DIR)/clock_bad.log; echo "clock-check-bad: rejected as expected"; \
	fi

# Routed netlist against the SRAM release
.PHONY: release-check release-check-bad
release-check: $(CHECK_NETLIST)
	tclsh scripts/check_release.tcl $(CHECK_NETLIST) $(MACRO_DIR)

release-check-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)
	tclsh tests/cases/bad_release_withdrawn_shape.tcl $(CHECK_NETLIST) $(CHECK_DIR)/withdrawn.v
	if tclsh scripts/check_release.tcl $(CHECK_DIR)/withdrawn.v $(MACRO_DIR); then \
	    echo "release-check-bad: the withdrawn shape passed"; exit 1; \
	else \
	    echo "release-check-bad: rejected as expected"; \
	fi

OWN_CHECKS     := check-floorplan scan-shift reset-x clock-check release-check abstract-check top-axi-check
OWN_CHECKS_BAD := check-floorplan-bad scan-shift-bad reset-x-bad clock-check-bad release-check-bad \
                  abstract-check-bad sdc-read-bad top-axi-check-bad assertions-bad walker-bad resv-bad \
                  partner-bad power-breakdown-bad repairs-bad \
                  bench-check-bad equivalence-routed-bad

.PHONY: own-checks own-checks-bad
own-checks own-checks-bad:
	status=0; \
	for check in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(OWN_CHECKS_BAD)); do \
	    $(MAKE) --no-print-directory $$check || { echo "$@: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Setup slack of the placed block before the clock tree, ideal clocks
.PHONY: place-timing
place-timing: $(PLACE_DEF)
	@mkdir -p $(CHECK_DIR)
	$(call run-layout-script,scripts/place_timing.tcl,TIMING_DB=$(RESULTS)/3_place.odb TIMING_SDC=$(FUNC_SDC) TIMING_MACRO_DIR=$(MACRO_DIR)) \
	    > $(CHECK_DIR)/place_timing.log 2>&1 || { tail -20 $(CHECK_DIR)/place_timing.log; exit 1; }
	grep -E "^(wns|tns)|VIOLATED|slack" $(CHECK_DIR)/place_timing.log | head -12

# Worst hold at FF of the routed block by class and mode: port to register,
# register to port, into an SRAM and register to register
HOLD_MODES := func shift capture

.PHONY: hold-report
hold-report: $(RELEASE_ODB)
	@mkdir -p $(CHECK_DIR)
	for mode in $(HOLD_MODES); do \
	    $(call run-layout-script,scripts/hold_classes.tcl,HOLD_DB=$(RELEASE_ODB) HOLD_SDC=constraints/$$mode.sdc \
	        HOLD_SPEF=$(RELEASE_SPEF) HOLD_MACRO_DIR=$(MACRO_DIR)) \
	        > $(CHECK_DIR)/hold_classes_$$mode.log 2>&1 || { tail -20 $(CHECK_DIR)/hold_classes_$$mode.log; exit 1; }; \
	    sed -n '/^Hold at/,/^register_to_scan/p' $(CHECK_DIR)/hold_classes_$$mode.log; \
	done

# ============================================================================
# Power breakdown
# ============================================================================

# Power of a sign-off run by part, unit, register group, cell kind and clock
# gate, from the power check's tables and the routed layout. The sums by part
# must match the run's report within 0.5 %.
POWER_OUT ?= $(BUILD)/signoff/sqf_1ghz
POWER_DEF ?= $(RELEASE_DEF)
POWER_DIR := $(BUILD)/power

.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_OUT) $(POWER_DEF) $(POWER_DIR)/breakdown_$(notdir $(POWER_OUT)).rst

# The small case is a block of three registers, one gate and its own power
# tables. It must pass, and each copy with one file swapped for its broken
# version must fail with the case's message.
POWER_SMALL := tests/cases/power_small
POWER_CASES := power_cut_activity power_clock_sum

power_cut_activity_FILE    := activity/activity.tcl
power_cut_activity_MESSAGE := activity.tcl:21: unparsed line
power_clock_sum_FILE       := report.json
power_clock_sum_MESSAGE    := sums differ from report.json

power-breakdown-bad:
	mkdir -p $(POWER_DIR)/cases
	python3 scripts/power_breakdown.py $(POWER_SMALL) $(POWER_SMALL)/layout.def $(POWER_DIR)/cases/small.rst \
	    || { echo "$@: the small case failed"; exit 1; }
	status=0; \
	for case in $(POWER_CASES); do \
	    $(MAKE) --no-print-directory power-breakdown-bad-$$case || { echo "$@: $$case failed"; status=1; }; \
	done; \
	exit $$status

power-breakdown-bad-%: FORCE
	mkdir -p $(POWER_DIR)/cases && rm -rf $(POWER_DIR)/cases/$*
	cp -r $(POWER_SMALL) $(POWER_DIR)/cases/$*
	cp $(wildcard tests/cases/bad_$*.*) $(POWER_DIR)/cases/$*/$($*_FILE)
	if python3 scripts/power_breakdown.py $(POWER_DIR)/cases/$* $(POWER_SMALL)/layout.def $(POWER_DIR)/cases/$*.rst \
	    > $(POWER_DIR)/cases/$*.log 2>&1; then \
	    echo "power-breakdown-bad-$*: the broken copy passed"; exit 1; \
	fi
	grep "$($*_MESSAGE)" $(POWER_DIR)/cases/$*.log \
	    || { cat $(POWER_DIR)/cases/$*.log; echo "power-breakdown-bad-$*: failed without its message"; exit 1; }
	echo "power-breakdown-bad-$*: rejected as expected"

# ============================================================================
# Layout picture
# ============================================================================

PICTURE_DIR := $(BUILD)/picture
PYTHON_EXE  ?= python3

# The router draws no pictures, so OpenROAD reads the DEF and draws it.
# The small picture of the README is drawn by KLayout from the GDS, with the
# macros outlined and named from the macro map of the hand-off.
# $(1) script, then NAME=value words for its environment
define run-picture
	env QT_QPA_PLATFORM=offscreen $(2) openroad -exit -no_init $(1)
endef

.PHONY: picture
picture: $(PLACE_DEF) $(RELEASE_DEF) $(BUILD)/handoff/sqf_macro_map.txt
	@mkdir -p $(PICTURE_DIR)
	$(call run-picture,scripts/picture.tcl,PICTURE_DEF=$(PLACE_DEF) PICTURE_OUT=$(abspath $(PICTURE_DIR))/sqf_placed.png \
	    PICTURE_MACRO_DIR=$(MACRO_DIR) PICTURE_RESOLUTION=0.1)
	$(call run-picture,scripts/picture.tcl,PICTURE_DEF=$(RELEASE_DEF) PICTURE_OUT=$(abspath $(PICTURE_DIR))/sqf_routed.png \
	    PICTURE_MACRO_DIR=$(MACRO_DIR) PICTURE_RESOLUTION=0.1)
	$(call run-picture,scripts/picture.tcl,PICTURE_DEF=$(RELEASE_DEF) PICTURE_OUT=$(abspath $(PICTURE_DIR))/sqf_routed_small.png \
	    PICTURE_MACRO_DIR=$(MACRO_DIR) PICTURE_RESOLUTION=0.3)
	$(PYTHON_EXE) scripts/picture_small.py $(RELEASE_GDS) $(HANDOFF_DIR)/sqf_macro_map.txt $(PICTURE_DIR)/sqf_layout.png 1000 \
	    $(MACRO_LEFS)
	test -s $(PICTURE_DIR)/sqf_placed.png && test -s $(PICTURE_DIR)/sqf_routed.png && test -s $(PICTURE_DIR)/sqf_routed_small.png
	test -s $(PICTURE_DIR)/sqf_layout.png && test $$(stat -c %s $(PICTURE_DIR)/sqf_layout.png) -le 256000

# ============================================================================
# Hand-off views
# ============================================================================

HANDOFF_DIR   := $(BUILD)/handoff
HANDOFF_WORK  := $(BUILD)/handoff_work
HANDOFF_JOBS  ?= 8
HANDOFF_MODES := func shift capture
VIEW_MODES    := func_slow func_typ func_fast shift_slow shift_fast capture_slow capture_fast
VIEW_FILES    := sqf.lef $(foreach view,$(VIEW_MODES),sqf_$(view).lib)
HANDOFF_SDCS  := $(foreach mode,$(HANDOFF_MODES),sqf_$(mode).sdc sqf_$(mode)_900mhz.sdc)
HANDOFF_FILES := README sqf.gds $(VIEW_FILES) sqf_synth.v sqf.v sqf_lvs.v sqf.spef \
                 $(HANDOFF_SDCS) sqf_top_axi.sdc sqf_macro_map.txt sqf_pin_list.txt

define HANDOFF_README
sqf.lef              abstract, M1 to M8 obstructed over the die, M9 free but for the supply pins
sqf_func_slow.lib    timing view of the func mode at SS, written with that corner alone loaded
sqf_func_typ.lib     timing view of the func mode at TT, written with that corner alone loaded
sqf_func_fast.lib    timing view of the func mode at FF, written with that corner alone loaded
sqf_shift_slow.lib   timing view of the shift mode at SS
sqf_shift_fast.lib   timing view of the shift mode at FF
sqf_capture_slow.lib timing view of the stuck-at capture mode at SS
sqf_capture_fast.lib timing view of the stuck-at capture mode at FF
                     The timing views hold arcs and checks, not the clock period, so they serve
                     both speed grades.
sqf_synth.v          synthesized netlist, before scan insertion
sqf.v                routed netlist for timing and simulation, scan chains stitched, no taps, fill or decap
sqf_lvs.v            routed netlist for LVS, with taps, fill, decap and the supply connections
sqf.spef             the flow's final extraction of the routed block with the platform's rcx_patterns.rules.
                     ASAP7 has this single set of RC rules (one model), with which the sign-off extracts
                     every corner, so the one file stands for both the maximum RC of the slow corner and
                     the minimum RC of the fast one. No separate min or max RC extraction exists.
sqf_func.sdc         func mode constraints of the 1 GHz grade as plain SDC, read back on sqf.v and
                     sqf.spef in two timers. The files named _900mhz are those of the 900 MHz grade,
                     which differ only in the core period and the bounds that follow it.
                     Port delays name their reference register, so no procedure is needed to read them.
                     It is the register nearest the clock's mean arrival at SS, TT and FF among those
                     that no clock gate held open by the mode drives.
sqf_shift.sdc        shift mode constraints in the same form
sqf_capture.sdc      stuck-at capture mode constraints in the same form, at 100 MHz. At-speed
                     capture is not timed.
sqf_top_axi.sdc      lines for the top's own constraints, which give the paths from the five AXI ready
                     and valid outputs to the master two core cycles for setup and hold at the launching
                     edge. The timing views leave these exceptions out. The top sets sqf_instance to the
                     block's instance name and reads the file after its clocks:
                         set sqf_instance u_sqf
                         source sqf_top_axi.sdc
sqf_macro_map.txt    SRAM instances with their logical memory, place and orientation
sqf_pin_list.txt     ports by edge, in order along each edge
endef
export HANDOFF_README

corner-name = $(patsubst slow,SS,$(patsubst typ,TT,$(patsubst fast,FF,$(1))))

# $(1) view file, $(2) comment line. The line replaces the writer's stamp,
# so that a new version of the layout tool alone leaves the view unchanged.
define stamp-view
	sed -i -e '1i $(2)' -e '1{/^\(#\|\/\*\)/d}' $(1)
endef

# Views for chip integration, from the routed database and committed files.
# The files are made side by side by a second make.
.PHONY: handoff handoff-files
handoff: $(RELEASE_GDS)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files
	{ echo "sqf hand-off views, written by make handoff from $(RELEASE_ODB)"; \
	  echo "$$HANDOFF_README"; \
	  cat $(HANDOFF_WORK)/gds.txt $(HANDOFF_WORK)/abstract.txt $(HANDOFF_WORK)/references.txt \
	      $(HANDOFF_WORK)/reads.txt; } > $(HANDOFF_DIR)/README
	for file in $(HANDOFF_FILES); do \
	    test -s $(HANDOFF_DIR)/$$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR)

handoff-files: $(addprefix $(HANDOFF_DIR)/,$(filter-out README,$(HANDOFF_FILES))) \
               $(HANDOFF_WORK)/abstract.txt $(HANDOFF_WORK)/references.txt $(HANDOFF_WORK)/reads.txt

# Layout and netlists
$(HANDOFF_DIR)/sqf.gds:
	cp $(RELEASE_GDS) $@
	python3 scripts/gds_contents.py $@ sqf $(SRAM_SHAPES) > $(HANDOFF_WORK)/gds.txt

$(HANDOFF_DIR)/sqf_synth.v:
	cp $(RELEASE_SYNTH) $@

$(HANDOFF_DIR)/sqf.v:
	$(call run-layout-script,flow/write_netlist.tcl,NETLIST_IN=$(RELEASE_ODB) NETLIST_OUT=$@) > $(HANDOFF_DIR)/logs/netlist.log 2>&1

$(HANDOFF_DIR)/sqf_lvs.v:
	$(call run-layout-script,flow/write_netlist.tcl,NETLIST_IN=$(RELEASE_ODB) NETLIST_OUT=$@ NETLIST_LVS=1) > $(HANDOFF_DIR)/logs/netlist_lvs.log 2>&1

$(HANDOFF_DIR)/sqf.spef:
	cp $(RELEASE_SPEF) $@

# Constraints as plain SDC, with every port budget's reference register
# written out from the routed database at SS, TT and FF. The files of the
# 900 MHz grade read its period first.
$(HANDOFF_DIR)/sqf_top_axi.sdc: constraints/sqf_top_axi.sdc
	cp $< $@

$(HANDOFF_DIR)/sqf_%_900mhz.sdc:
	$(call run-layout-script,flow/write_sdc.tcl,SDC_MODE=$* SDC_DB=$(RELEASE_ODB) SDC_SPEF=$(RELEASE_SPEF) \
	    SDC_GRADE=constraints/grade_900mhz.sdc SDC_IN=constraints/$*.sdc SDC_OUT=$(abspath $@) \
	    SDC_TABLE=$(abspath $(HANDOFF_WORK))/references_$*_900mhz.txt SDC_MACRO_DIR=$(MACRO_DIR)) \
	    > $(HANDOFF_DIR)/logs/sdc_$*_900mhz.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/sdc_$*_900mhz.log; exit 1; }

$(HANDOFF_DIR)/sqf_%.sdc:
	$(call run-layout-script,flow/write_sdc.tcl,SDC_MODE=$* SDC_DB=$(RELEASE_ODB) SDC_SPEF=$(RELEASE_SPEF) \
	    SDC_IN=constraints/$*.sdc SDC_OUT=$(abspath $@) SDC_TABLE=$(abspath $(HANDOFF_WORK))/references_$*.txt \
	    SDC_MACRO_DIR=$(MACRO_DIR)) \
	    > $(HANDOFF_DIR)/logs/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/sdc_$*.log; exit 1; }

$(HANDOFF_WORK)/references.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDCS))
	for file in $(patsubst sqf_%.sdc,%,$(HANDOFF_SDCS)); do \
	    echo "Reference registers of sqf_$$file.sdc, clock arrivals in ps"; \
	    cat $(HANDOFF_WORK)/references_$$file.txt; \
	done > $@

# Each written file is read on the hand-off netlist and parasitics in a
# fresh session of the layout tool and of OpenSTA. A warning or an error
# while the constraints are read fails the hand-off. Each session then
# counts the endpoints that it leaves untimed, and gives the cause.
sdc-check-env = CHECK_NETLIST=$(HANDOFF_DIR)/sqf.v CHECK_SPEF=$(HANDOFF_DIR)/sqf.spef CHECK_SDC=$(1) \
                CHECK_CORNER=slow CHECK_MACRO_DIR=$(MACRO_DIR)

# $(1) constraints, $(2) log
define read-sdc-layout
	$(call run-layout-script,scripts/check_sdc.tcl,$(call sdc-check-env,$(1))) > $(2) 2>&1
endef
define read-sdc-sta
	env $(call sdc-check-env,$(1)) sta -exit -no_init scripts/check_sdc.tcl > $(2) 2>&1
endef

# $(1) log. True when the constraints were read to the end without a
# warning or an error.
define sdc-read-clean
{ sed -n '/^check_sdc: reading/,/^check_sdc: read$$/p' $(1) > $(1).section; \
  grep -q '^check_sdc: read$$' $(1).section && ! grep -q -i -E 'warning|error' $(1).section; }
endef

$(HANDOFF_WORK)/read_%.log: $(HANDOFF_DIR)/sqf_%.sdc $(HANDOFF_DIR)/sqf.v $(HANDOFF_DIR)/sqf.spef
	$(call read-sdc-layout,$<,$(HANDOFF_DIR)/logs/read_$*_layout.log)
	$(call sdc-read-clean,$(HANDOFF_DIR)/logs/read_$*_layout.log) \
	    || { cat $(HANDOFF_DIR)/logs/read_$*_layout.log.section; echo "handoff: sqf_$*.sdc not read clean"; exit 1; }
	$(call read-sdc-sta,$<,$(HANDOFF_DIR)/logs/read_$*_sta.log)
	$(call sdc-read-clean,$(HANDOFF_DIR)/logs/read_$*_sta.log) \
	    || { cat $(HANDOFF_DIR)/logs/read_$*_sta.log.section; echo "handoff: sqf_$*.sdc not read clean"; exit 1; }
	sed -n -e 's/^worst slack /layout tool: worst slack /p' -e 's/^check_sdc: untimed /layout tool: untimed /p' \
	    $(HANDOFF_DIR)/logs/read_$*_layout.log > $@
	sed -n -e 's/^worst slack /OpenSTA: worst slack /p' -e 's/^check_sdc: untimed /OpenSTA: untimed /p' \
	    $(HANDOFF_DIR)/logs/read_$*_sta.log >> $@
	test "$$(grep -c ': untimed endpoints ' $@)" = 2 || { echo "handoff: sqf_$*.sdc has no count of untimed endpoints"; exit 1; }
	echo "$(notdir $<) read clean in both sessions"

$(HANDOFF_WORK)/reads.txt: $(patsubst sqf_%.sdc,$(HANDOFF_WORK)/read_%.log,$(HANDOFF_SDCS))
	for file in $(patsubst sqf_%.sdc,%,$(HANDOFF_SDCS)); do \
	    echo "Read of sqf_$$file.sdc on sqf.v and sqf.spef at SS, slack in ps"; \
	    cat $(HANDOFF_WORK)/read_$$file.log; \
	done > $@

# Timing views, one session a mode and corner, from the written constraints
# without their driving cells. The func session at SS writes the abstract.
.SECONDEXPANSION:
$(HANDOFF_DIR)/sqf_%.lib: $(HANDOFF_DIR)/sqf_$$(word 1,$$(subst _, ,$$*)).sdc
	grep -v "^set_driving_cell" $< > $(HANDOFF_WORK)/views_$*.sdc
	$(call run-layout-script,flow/write_views.tcl,VIEWS_DB=$(RELEASE_ODB) VIEWS_SPEF=$(RELEASE_SPEF) \
	    VIEWS_SDC=$(HANDOFF_WORK)/views_$*.sdc VIEWS_MODE=$(word 1,$(subst _, ,$*)) \
	    VIEWS_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_DIR=$(abspath $(HANDOFF_DIR)) \
	    VIEWS_MACRO_DIR=$(MACRO_DIR)) > $(HANDOFF_DIR)/logs/views_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/views_$*.log; exit 1; }
	$(call stamp-view,$@,/* sqf timing view of the $(word 1,$(subst _, ,$*)) mode at $(call corner-name,$(word 2,$(subst _, ,$*))). Generated by make handoff and committed by make views. Do not edit. */)

$(HANDOFF_DIR)/sqf.lef: $(HANDOFF_DIR)/sqf_func_slow.lib
	test -s $@
	$(call stamp-view,$@,# sqf abstract. Generated by make handoff and committed by make views. Do not edit.)

$(HANDOFF_WORK)/abstract.txt: $(HANDOFF_DIR)/sqf.lef
	tclsh scripts/check_abstract.tcl $< > $@ || { cat $@; exit 1; }

# Macro map and pin list
$(HANDOFF_DIR)/sqf_macro_map.txt:
	$(call run-layout-script,scripts/macro_map.tcl,MAP_DB=$(RELEASE_ODB) MAP_SPEC=doc/spec.rst MAP_OUT=$@) > $(HANDOFF_DIR)/logs/macro_map.log 2>&1

$(HANDOFF_DIR)/sqf_pin_list.txt:
	$(call run-layout-script,scripts/pin_list.tcl,PINS_DB=$(RELEASE_ODB) PINS_OUT=$@) > $(HANDOFF_DIR)/logs/pin_list.log 2>&1

# Committed copies of the abstract and timing views, which the sign-off holds
# to the ones that make handoff has just written
.PHONY: views
views:
	for file in $(VIEW_FILES); do \
	    test -s $(HANDOFF_DIR)/$$file || { echo "views: $$file is missing, run make handoff"; exit 1; }; \
	done
	mkdir -p views && cp $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES)) views/

# The abstract check on the hand-off LEF, and on a copy with M9 obstructed
.PHONY: abstract-check abstract-check-bad
abstract-check:
	tclsh scripts/check_abstract.tcl $(HANDOFF_DIR)/sqf.lef

abstract-check-bad:
	@mkdir -p $(CHECK_DIR)
	tclsh tests/cases/bad_abstract_m9_obstruction.tcl $(HANDOFF_DIR)/sqf.lef $(CHECK_DIR)/m9_obstructed.lef
	if tclsh scripts/check_abstract.tcl $(CHECK_DIR)/m9_obstructed.lef > $(CHECK_DIR)/abstract_bad.log; then \
	    echo "abstract-check-bad: the obstructed M9 passed"; exit 1; \
	else \
	    grep "^FAIL" $(CHECK_DIR)/abstract_bad.log; echo "abstract-check-bad: rejected as expected"; \
	fi

# The read of the hand-off constraints, on a copy with one port renamed,
# which must fail in both sessions
.PHONY: sdc-read-bad
sdc-read-bad:
	@mkdir -p $(CHECK_DIR)
	tclsh tests/cases/bad_sdc_renamed_port.tcl $(HANDOFF_DIR)/sqf_func.sdc $(CHECK_DIR)/renamed_port.sdc
	$(call read-sdc-layout,$(CHECK_DIR)/renamed_port.sdc,$(CHECK_DIR)/renamed_port_layout.log) || true
	if $(call sdc-read-clean,$(CHECK_DIR)/renamed_port_layout.log); then \
	    echo "sdc-read-bad: the renamed port passed in the layout tool"; exit 1; \
	fi
	$(call read-sdc-sta,$(CHECK_DIR)/renamed_port.sdc,$(CHECK_DIR)/renamed_port_sta.log) || true
	if $(call sdc-read-clean,$(CHECK_DIR)/renamed_port_sta.log); then \
	    echo "sdc-read-bad: the renamed port passed in OpenSTA"; exit 1; \
	fi
	grep -h -i -E 'warning|error' $(CHECK_DIR)/renamed_port_layout.log.section $(CHECK_DIR)/renamed_port_sta.log.section | head -4
	echo "sdc-read-bad: rejected as expected in both sessions"

# The AXI ready and valid outputs at a small top in OpenSTA, which reads the
# func timing view at SS and the hand-off's top-level lines. They must be
# captured two core cycles after launch. The bad case leaves the lines out,
# and the outputs must then fail at one cycle.
top-axi-env = TOP_VIEW=$(HANDOFF_DIR)/sqf_func_slow.lib TOP_HANDOFF=$(HANDOFF_DIR) TOP_SDC=$(1)

.PHONY: top-axi-check top-axi-check-bad
top-axi-check:
	@mkdir -p $(CHECK_DIR)
	test -s $(HANDOFF_DIR)/sqf_top_axi.sdc || { echo "top-axi-check: run make handoff first"; exit 1; }
	env $(call top-axi-env,tests/top_axi.sdc) sta -exit -no_init scripts/check_top_axi.tcl > $(CHECK_DIR)/top_axi.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)|^check_top_axi" $(CHECK_DIR)/top_axi.log; exit $$status

top-axi-check-bad:
	@mkdir -p $(CHECK_DIR)
	test -s $(HANDOFF_DIR)/sqf_top_axi.sdc || { echo "top-axi-check-bad: run make handoff first"; exit 1; }
	tclsh tests/cases/bad_top_axi_lines_left_out.tcl tests/top_axi.sdc $(CHECK_DIR)/top_axi_without_lines.sdc
	if env $(call top-axi-env,$(CHECK_DIR)/top_axi_without_lines.sdc) sta -exit -no_init scripts/check_top_axi.tcl \
	    > $(CHECK_DIR)/top_axi_bad.log 2>&1; then \
	    echo "top-axi-check-bad: the top without the lines passed"; exit 1; \
	fi
	grep -E "^FAIL  axi_[a-z]+ setup .* 1 of 2 cycles" $(CHECK_DIR)/top_axi_bad.log \
	    || { tail -5 $(CHECK_DIR)/top_axi_bad.log; echo "top-axi-check-bad: failed for another reason"; exit 1; }
	echo "top-axi-check-bad: rejected as expected"

# ============================================================================
# Sign-off command, early checks
# ============================================================================

.PHONY: early early-global
early: $(PLACE_DEF)
	signoff run $(RELEASE_CONFIG) --early $(PLACE_DEF)

early-global: $(GLOBAL_DEF)
	signoff run $(RELEASE_CONFIG) --early $(GLOBAL_DEF)

# ============================================================================
# Equivalence of the placed and routed netlists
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

# The routed netlist is compared with scan and test mode both held off.
.PHONY: equivalence-routed equivalence-routed-bad
equivalence-routed: $(RELEASE_NETLIST)
	$(call run-equivalence,$(EQUIV_DIR)/routed,$(abspath $(RTL_FILES)),$(abspath $<),$(abspath $(EQUIV_LIBS)),$(abspath $(SYNTH_DIR)/stages),scan_en test_mode)

# The same proof must reject a copy with one gate's function changed.
equivalence-routed-bad: $(RELEASE_NETLIST)
	@mkdir -p $(CHECK_DIR)
	tclsh tests/cases/bad_equivalence_changed_cell.tcl $< $(CHECK_DIR)/changed_cell.v
	$(call run-equivalence-bad,$(EQUIV_DIR)/routed_bad,$(abspath $(RTL_FILES)),$(abspath $(CHECK_DIR)/changed_cell.v),$(abspath $(EQUIV_LIBS)),$(abspath $(SYNTH_DIR)/stages),scan_en test_mode)
	echo "equivalence-routed-bad: rejected as expected"

$(RESULTS)/%.v: $(RESULTS)/%.def
	$(call run-layout-script,flow/write_netlist.tcl,NETLIST_IN=$(RESULTS)/$*.odb NETLIST_OUT=$@)

# ============================================================================
# Equivalence of the RTL with release 2.0.1
# ============================================================================

# The RTL of release 2.0.1 is read from its commit, so no tag is needed. The
# proof runs in both directions, since each direction only shows that every
# power-up of one design behaves as some power-up of the other. It holds for
# the clock-gated RTL of commit 83de713 and is run at that commit: the later
# repairs change the function, so these targets are outside CI and make
# signoff.
RELEASE_BASE       := 4163c66
RELEASE_BASE_DIR   := $(BUILD)/release_base/$(RELEASE_BASE)
RELEASE_BASE_FILES  = $(addprefix $(abspath $(RELEASE_BASE_DIR))/,$(file < $(RELEASE_BASE_DIR)/files.txt))
RELEASE_EQUIV_DIR   = $(realpath $(BUILD))/equivalence/release
RELEASE_CASE_DIR   := $(CHECK_DIR)/release_cases

# Outputs compared only while their valid is high, as OUTPUT:VALID pairs
RELEASE_MASK ?=

$(RELEASE_BASE_DIR)/files.txt:
	rm -rf $(RELEASE_BASE_DIR) && mkdir -p $(RELEASE_BASE_DIR)
	git cat-file -e $(RELEASE_BASE)^{commit}
	git show $(RELEASE_BASE):design.json \
	    | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))' > $@.new
	while read -r path; do \
	    mkdir -p $(RELEASE_BASE_DIR)/$$(dirname $$path) && \
	    git show $(RELEASE_BASE):$$path > $(RELEASE_BASE_DIR)/$$path || exit 1; \
	done < $@.new
	mv $@.new $@

.PHONY: equivalence-release equivalence-release-bad equivalence-release-mask
equivalence-release: $(RELEASE_BASE_DIR)/files.txt $(MACRO_SET)
	$(call run-rtl-equivalence,$(RELEASE_EQUIV_DIR)/forward,$(RELEASE_BASE_FILES),$(abspath $(RTL_FILES)),$(abspath $(EQUIV_LIBS)),$(RELEASE_MASK))
	$(call run-rtl-equivalence,$(RELEASE_EQUIV_DIR)/reverse,$(abspath $(RTL_FILES)),$(RELEASE_BASE_FILES),$(abspath $(EQUIV_LIBS)),$(RELEASE_MASK))
	echo "equivalence-release: the RTL equals release $(RELEASE_BASE) in both directions"

# A copy with a clock gate that misses one load must be refuted.
equivalence-release-bad: $(RELEASE_BASE_DIR)/files.txt $(MACRO_SET)
	rm -rf $(RELEASE_CASE_DIR)/gate_lane && mkdir -p $(RELEASE_CASE_DIR)/gate_lane
	cp -r rtl $(RELEASE_CASE_DIR)/gate_lane/
	patch -s -p1 -F0 -N -d $(RELEASE_CASE_DIR)/gate_lane < tests/cases/bad_release_gate_lane.patch
	$(call run-rtl-equivalence-bad,$(RELEASE_EQUIV_DIR)/gate_lane,$(RELEASE_BASE_FILES),$(abspath $(addprefix $(RELEASE_CASE_DIR)/gate_lane/,$(RTL_FILES))),$(abspath $(EQUIV_LIBS)),)
	echo "equivalence-release-bad: rejected as expected"

# Copies whose be_cmd_data differs from the RTL only while be_cmd_valid is
# low must be refuted as they are and proved once that output is masked. The
# port case changes the port alone, the register case the register behind it.
equivalence-release-mask: equivalence-release-mask-port

equivalence-release-mask-%: $(MACRO_SET) FORCE
	rm -rf $(RELEASE_CASE_DIR)/idle_$* && mkdir -p $(RELEASE_CASE_DIR)/idle_$*
	cp -r rtl $(RELEASE_CASE_DIR)/idle_$*/
	patch -s -p1 -F0 -N -d $(RELEASE_CASE_DIR)/idle_$* < tests/cases/mask_idle_$*.patch
	$(call run-rtl-equivalence-bad,$(RELEASE_EQUIV_DIR)/idle_$*,$(abspath $(RTL_FILES)),$(abspath $(addprefix $(RELEASE_CASE_DIR)/idle_$*/,$(RTL_FILES))),$(abspath $(EQUIV_LIBS)),)
	$(call run-rtl-equivalence,$(RELEASE_EQUIV_DIR)/idle_$*_masked,$(abspath $(RTL_FILES)),$(abspath $(addprefix $(RELEASE_CASE_DIR)/idle_$*/,$(RTL_FILES))),$(abspath $(EQUIV_LIBS)),be_cmd_data:be_cmd_valid)
	echo "$@: refuted as it is and proved with be_cmd_data masked"

# ============================================================================
# Repair tests on the RTL before the repairs
# ============================================================================

# Each run below was written against a fault of the RTL of an earlier
# commit: the first four against commit 83de713, fairness_phase against
# commit 401d5d0, slow_tags against commit 84f0c2e, urgent_turns against
# commit 9c8a400. It runs on that commit's RTL with today's bench and must
# fail there with its own message.
REPAIRS_DIR   := $(BUILD)/repairs_bad
REPAIRS_CASES := fairness purge_room abort_waiting reset_pulse fairness_phase slow_tags urgent_turns

fairness_BASE          := 83de713
fairness_RUN           := +test=fairness
fairness_MESSAGE       := ready 1 in 2 at phase 0: SQ 1 took 0 of 100 fetch handshakes
purge_room_BASE        := 83de713
purge_room_RUN         := +test=purge_room
purge_room_MESSAGE     := cpl_ready high 1 cycle in 3: scan not done 570 cycles after the purge start
abort_waiting_BASE     := 83de713
abort_waiting_RUN      := +test=abort_waiting
abort_waiting_MESSAGE  := done read 522 cycles after the PURGE_CONTROL write while first half
reset_pulse_BASE       := 83de713
reset_pulse_RUN        := +test=reset_pulse
reset_pulse_MESSAGE    := SQ 0 asks for 4 SQEs beyond its doorbelled tail
fairness_phase_BASE    := 401d5d0
fairness_phase_RUN     := +test=fairness
fairness_phase_MESSAGE := ready 1 in 3 at phase 0: SQ 2 took 61 of 200 fetch handshakes
slow_tags_BASE         := 84f0c2e
slow_tags_RUN          := +test=slow_tags
slow_tags_MESSAGE      := 108 retires one every 40 cycles: SQ 4 took 0 of 107 fetch handshakes
urgent_turns_BASE      := 9c8a400
urgent_turns_RUN       := +test=urgent_turns
urgent_turns_MESSAGE   := ready 1 in 5 at phase 0: SQ 60 took 27 of 246 turns

.PHONY: repairs-bad
repairs-bad:
	status=0; \
	for case in $(REPAIRS_CASES); do \
	    $(MAKE) --no-print-directory repairs-bad-$$case || { echo "$@: $$case failed"; status=1; }; \
	done; \
	exit $$status

$(REPAIRS_DIR)/rtl_%/files.txt:
	rm -rf $(REPAIRS_DIR)/rtl_$* && mkdir -p $(REPAIRS_DIR)/rtl_$*
	git cat-file -e $*^{commit}
	git archive $* rtl | tar -x -C $(REPAIRS_DIR)/rtl_$*
	ls $(REPAIRS_DIR)/rtl_$*/rtl > $@

repairs-bad-%: $(REPAIRS_DIR)/rtl_$$($$*_BASE)/files.txt FORCE
	test -n "$($*_BASE)" || { echo "repairs-bad-$*: no such case"; exit 1; }
	rm -rf $(REPAIRS_DIR)/$* && mkdir -p $(REPAIRS_DIR)/$*
	sed 's|^rtl/|$(abspath $(REPAIRS_DIR))/rtl_$($*_BASE)/rtl/|' tb/sqf_tb.f > $(REPAIRS_DIR)/$*/sqf_tb.f
	if $(call run-simulation,$(REPAIRS_DIR)/$*/sqf_tb.f,sqf_tb,$($*_RUN),$(REPAIRS_DIR)/$*/bench.log,BENCH PASS); then \
	    echo "repairs-bad-$*: the RTL of $($*_BASE) passed"; exit 1; \
	fi
	grep -q "$($*_MESSAGE)" $(REPAIRS_DIR)/$*/bench.log \
	    || { echo "repairs-bad-$*: failed without the run's message"; exit 1; }
	echo "repairs-bad-$*: the RTL of $($*_BASE) failed as expected"

# ============================================================================
# Protocol models, bench and sign-off
# ============================================================================

.PHONY: model bench bench-sim signoff
model:
	bash formal/run_models.sh

bench:
	signoff run $(RELEASE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# The runs of design.json in the team simulator, one log a run
BENCH_RUNS    := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_SIM_DIR := $(BUILD)/sim/bench

bench-sim:
	mkdir -p $(BENCH_SIM_DIR)
	result=0; \
	for run in $(BENCH_RUNS); do \
	    name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	    args=$$(echo $$run | tr ',' ' '); \
	    $(call run-simulation,tb/sqf_tb.f,sqf_tb,$$args,$(BENCH_SIM_DIR)/$$name.log,BENCH PASS) || result=1; \
	    grep -E "core cycles|^BENCH" $(BENCH_SIM_DIR)/$$name.log || echo "$$name: no result line"; \
	done; \
	exit $$result

# ============================================================================
# RTL assertions on broken copies
# ============================================================================

# Each case writes a copy of rtl/ with one line changed. One bench run in the
# team simulator must then fail with the message of the assertion that the
# case breaks.
ASSERT_DIR   := $(BUILD)/assertions
ASSERT_CASES := skid_tag_state skid_purge_flag completion_skid_watch axi_copy_every_edge

skid_tag_state_RUN            := +test=random +seed=7
skid_tag_state_MESSAGE        := command skid tag is not STAGED
skid_purge_flag_RUN           := +test=abort
skid_purge_flag_MESSAGE       := skid entry matched by a purge lane is not DISPATCH_PURGE
completion_skid_watch_RUN     := +test=random +seed=7
completion_skid_watch_MESSAGE := completion in the skid entry not counted for its SQ
axi_copy_every_edge_RUN       := +test=axi
axi_copy_every_edge_MESSAGE   := AXI output changed on a core edge without a clk_cfg rise

.PHONY: assertions-bad
assertions-bad:
	status=0; \
	for case in $(ASSERT_CASES); do \
	    $(MAKE) --no-print-directory assertion-bad-$$case || { echo "$@: $$case failed"; status=1; }; \
	done; \
	exit $$status

assertion-bad-%: FORCE
	rm -rf $(ASSERT_DIR)/$* && mkdir -p $(ASSERT_DIR)/$*
	tclsh tests/cases/bad_$*.tcl rtl $(ASSERT_DIR)/$*/rtl
	sed 's|^rtl/|$(ASSERT_DIR)/$*/rtl/|' tb/sqf_tb.f > $(ASSERT_DIR)/$*/sqf_tb.f
	if $(call run-simulation,$(ASSERT_DIR)/$*/sqf_tb.f,sqf_tb,$($*_RUN),$(ASSERT_DIR)/$*/bench.log,BENCH PASS); then \
	    echo "assertion-bad-$*: the broken copy passed"; exit 1; \
	fi
	grep -q "$($*_MESSAGE)" $(ASSERT_DIR)/$*/bench.log \
	    || { echo "assertion-bad-$*: failed without its assertion"; exit 1; }
	echo "assertion-bad-$*: stopped by its assertion as expected"

# ============================================================================
# Bench phases of the ring walker, fused holder and staging unit on broken copies
# ============================================================================

# Each case writes a copy of rtl/ with one line of the ring walker, the
# fused holder or the staging unit changed. The bench run that holds the phase written against
# that fault must then fail with the bench's own message.
WALKER_DIR   := $(BUILD)/walker_cases
WALKER_CASES := walker_busy_member walker_urgent_group walker_tail_carry walker_partner_slot walker_fetch_slot \
                holder_request_charge

walker_busy_member_RUN      := +test=doorbell
walker_busy_member_MESSAGE  := times in a row while SQs 5 and 10 both held entries
walker_urgent_group_RUN     := +test=holder
walker_urgent_group_MESSAGE := fetch issued with 511 commands in the block
walker_tail_carry_RUN       := +test=holder
walker_tail_carry_MESSAGE   := fetch issued with 300 commands in the block, 255 SQEs in flight
walker_partner_slot_RUN     := +test=fused
walker_partner_slot_MESSAGE := BENCH FAIL be_cmd_
walker_fetch_slot_RUN       := +test=slow_tags
walker_fetch_slot_MESSAGE   := fetch handshakes in 400 cycles, fewer than 200
holder_request_charge_RUN     := +test=holder
holder_request_charge_MESSAGE := SQ 62 took 4 fetch handshakes up to edge

.PHONY: walker-bad
walker-bad:
	status=0; \
	for case in $(WALKER_CASES); do \
	    $(MAKE) --no-print-directory walker-bad-$$case || { echo "$@: $$case failed"; status=1; }; \
	done; \
	exit $$status

walker-bad-%: FORCE
	rm -rf $(WALKER_DIR)/$* && mkdir -p $(WALKER_DIR)/$*
	tclsh tests/cases/bad_$*.tcl rtl $(WALKER_DIR)/$*/rtl
	sed 's|^rtl/|$(WALKER_DIR)/$*/rtl/|' tb/sqf_tb.f > $(WALKER_DIR)/$*/sqf_tb.f
	if $(call run-simulation,$(WALKER_DIR)/$*/sqf_tb.f,sqf_tb,$($*_RUN),$(WALKER_DIR)/$*/bench.log,BENCH PASS); then \
	    echo "walker-bad-$*: the broken copy passed"; exit 1; \
	fi
	grep -q "$($*_MESSAGE)" $(WALKER_DIR)/$*/bench.log \
	    || { echo "walker-bad-$*: failed without the phase's message"; exit 1; }
	echo "walker-bad-$*: stopped by its phase as expected"

# ============================================================================
# Reservation phase on broken copies
# ============================================================================

# Each case writes a copy of rtl/ without the RTL assertions and with one
# reservation conflict lost. The reservation run must then fail with the
# bench's own message.
RESV_DIR   := $(BUILD)/resv_cases
RESV_CASES := resv_type4_read resv_type5_write

resv_type4_read_MESSAGE  := sq 46 cid [0-9a-f]* op 02 fuse 0 ns 28) dispatched, expected completion status
resv_type5_write_MESSAGE := sq 43 cid [0-9a-f]* op 01 fuse 0 ns 8) dispatched, expected completion status

.PHONY: resv-bad
resv-bad:
	status=0; \
	for case in $(RESV_CASES); do \
	    $(MAKE) --no-print-directory resv-bad-$$case || { echo "$@: $$case failed"; status=1; }; \
	done; \
	exit $$status

resv-bad-%: FORCE
	rm -rf $(RESV_DIR)/$* && mkdir -p $(RESV_DIR)/$*
	tclsh tests/cases/bad_$*.tcl rtl $(RESV_DIR)/$*/rtl
	sed 's|^rtl/|$(RESV_DIR)/$*/rtl/|' tb/sqf_tb.f > $(RESV_DIR)/$*/sqf_tb.f
	if $(call run-simulation,$(RESV_DIR)/$*/sqf_tb.f,sqf_tb,+test=reservation,$(RESV_DIR)/$*/bench.log,BENCH PASS); then \
	    echo "resv-bad-$*: the broken copy passed"; exit 1; \
	fi
	grep -q "$($*_MESSAGE)" $(RESV_DIR)/$*/bench.log \
	    || { echo "resv-bad-$*: failed without the phase's message"; exit 1; }
	echo "resv-bad-$*: stopped by its phase as expected"

# The bench's own checks on a broken copy without the RTL assertions: the
# abort run must fail with the check's message.
BENCH_BAD_DIR := $(BUILD)/bench-bad

.PHONY: bench-check-bad
bench-check-bad:
	rm -rf $(BENCH_BAD_DIR) && mkdir -p $(BENCH_BAD_DIR)
	tclsh tests/cases/bad_skid_main_lane.tcl rtl $(BENCH_BAD_DIR)/rtl
	sed 's|^rtl/|$(BENCH_BAD_DIR)/rtl/|' tb/sqf_tb.f > $(BENCH_BAD_DIR)/sqf_tb.f
	if $(call run-simulation,$(BENCH_BAD_DIR)/sqf_tb.f,sqf_tb,+test=abort,$(BENCH_BAD_DIR)/bench.log,BENCH PASS); then \
	    echo "bench-check-bad: the broken copy passed"; exit 1; \
	fi
	grep -q "matched by the purge left on be_cmd_.*was never purged" $(BENCH_BAD_DIR)/bench.log \
	    || { echo "bench-check-bad: failed without the purge check"; exit 1; }
	echo "bench-check-bad: stopped by the purge check as expected"

# ============================================================================
# Purge partner-lane phase on broken copies
# ============================================================================

# Each case breaks the partner lookup of one lock entry or waiting pair, or
# the lock grant, or the load of completion queue entry 30, or bit 15 of the
# CID on a purge lane, with the RTL assertions removed. The purge run must
# then fail with the message of its partner-lane phase, of its queue entry
# phase, of its CID bits phase or of the model.
PARTNER_DIR   := $(BUILD)/partner_cases
PARTNER_CASES := partner_lock_second partner_lock_first partner_lock_entry7 \
                 partner_holder_second partner_grant_entry7 survivor_queue_entry30 \
                 purge_cid_bank0 purge_cid_bank1 purge_cid_lock_partner purge_cid_holder_partner

partner_lock_second_MESSAGE   := partner lane, first half in lock entry 5
partner_lock_first_MESSAGE    := that is not outstanding
partner_lock_entry7_MESSAGE   := partner lane, first half in lock entry 7
partner_holder_second_MESSAGE := partner lane, first half of a waiting pair
partner_grant_entry7_MESSAGE  := dispatched before its release
survivor_queue_entry30_MESSAGE := where the partner-lane drop of .* was due with 09
purge_cid_bank0_MESSAGE          := purge CID bits: cpl_ shows sq 20 cid 7ffe status 07
purge_cid_bank1_MESSAGE          := completion for sq 10 cid 6e27 that is not outstanding
purge_cid_lock_partner_MESSAGE   := completion for sq 10 cid 6e35 that is not outstanding
purge_cid_holder_partner_MESSAGE := purge CID bits: cpl_ shows sq 21 cid 0000 status 09

.PHONY: partner-bad
partner-bad:
	status=0; \
	for case in $(PARTNER_CASES); do \
	    $(MAKE) --no-print-directory partner-bad-$$case || { echo "$@: $$case failed"; status=1; }; \
	done; \
	exit $$status

partner-bad-%: FORCE
	rm -rf $(PARTNER_DIR)/$* && mkdir -p $(PARTNER_DIR)/$*
	tclsh tests/cases/bad_$*.tcl rtl $(PARTNER_DIR)/$*/rtl
	sed 's|^rtl/|$(PARTNER_DIR)/$*/rtl/|' tb/sqf_tb.f > $(PARTNER_DIR)/$*/sqf_tb.f
	if $(call run-simulation,$(PARTNER_DIR)/$*/sqf_tb.f,sqf_tb,+test=purge,$(PARTNER_DIR)/$*/bench.log,BENCH PASS); then \
	    echo "partner-bad-$*: the broken copy passed"; exit 1; \
	fi
	grep -q "$($*_MESSAGE)" $(PARTNER_DIR)/$*/bench.log \
	    || { echo "partner-bad-$*: failed without the phase's message"; exit 1; }
	echo "partner-bad-$*: stopped by its phase as expected"

# The block is rebuilt to GDS from the checked-out files and signed off in
# both speed grades, one configuration after the other, since each run takes
# most of the memory. Every own check runs on the same layout, and the target
# fails at the end if any of them failed.
# The 900 MHz grade's design description: design.json with the core clock at
# 1.111 ns, which signoff/sqf.toml names.
GRADE_900_DESIGN := $(BUILD)/grade_900mhz/design.json

$(GRADE_900_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py design.json 1.111 $@

# The whole run applies the release bars, which compare the figures with
# runs/signoff.csv. The sign-off command renews that file only in a run of
# its own (signoff run CONFIG --record).
SIGNOFF_ARGS ?= --release

signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory gds handoff picture $(GRADE_900_DESIGN)
	status=0; \
	for config in $(GRADE_CONFIGS); do \
	    signoff run $$config $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) --no-print-directory power-breakdown POWER_OUT=$(BUILD)/signoff/$$(basename $$config .toml) || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-bad || status=1; \
	$(MAKE) --no-print-directory bench-sim || status=1; \
	$(MAKE) --no-print-directory hold-report || status=1; \
	$(MAKE) --no-print-directory equivalence-routed || status=1; \
	exit $$status

# ============================================================================
# Continuous integration: synthesis to global placement
# ============================================================================

.PHONY: ci ci-flow
ci:
	mkdir -p $(BUILD)
	status=0; \
	signoff run $(RELEASE_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci \
	    > $(BUILD)/ci_signoff.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory bench-sim || status=1; \
	$(MAKE) --no-print-directory assertions-bad || status=1; \
	$(MAKE) --no-print-directory walker-bad || status=1; \
	$(MAKE) --no-print-directory resv-bad || status=1; \
	$(MAKE) --no-print-directory partner-bad || status=1; \
	$(MAKE) --no-print-directory bench-check-bad || status=1; \
	$(MAKE) --no-print-directory power-breakdown-bad || status=1; \
	$(MAKE) --no-print-directory repairs-bad || status=1; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	wait $$first || status=1; \
	cat $(BUILD)/ci_signoff.log; \
	exit $$status

ci-flow: $(GLOBAL_DEF)
	$(MAKE) --no-print-directory check-floorplan-global check-floorplan-bad equivalence-global early-global

# ============================================================================
# Housekeeping
# ============================================================================

.PHONY: clean-flow
clean-flow:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(CHECK_DIR) $(EQUIV_DIR) $(STAMPS) $(MACRO_DIR) \
	       $(BUILD)/sim $(PICTURE_DIR) $(HANDOFF_DIR) $(HANDOFF_WORK)

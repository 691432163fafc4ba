# ============================================================================
# tools.mk                    tool commands for the block build
# ============================================================================
#
# The top Makefile calls only the recipes defined here, so a change of tools
# stays inside this folder.

TOOLS_DIR     := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
SYNTHESIS_EXE ?= gatesyn
LAYOUT_EXE    ?= /usr/local/bin/laypnr
EQUIV_EXE     ?= eqcheck
SIMULATOR_EXE ?= poppy

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

ASAP7_DIR       = $(FLOW_HOME)/platforms/asap7
SYNTH_CELL_LIBS = $(foreach flavour,LVT RVT,\
                      $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz)) \
                      $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
SYNTH_LEFS      = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
# RVT serves only the cells that the RTL instantiates.
SYNTH_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R
SYNTH_EFFORT   ?= 2

# $(1) output folder, $(2) sources, $(3) constraints, $(4) macro Liberty, $(5) macro LEF
define run-synthesis
	mkdir -p $(1)
	SYNTH_OUT_DIR=$(1) SYNTH_TOP=sqf NUM_CORES=$(NUM_CORES) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(4)" \
	SYNTH_LEFS="$(SYNTH_LEFS) $(5)" SYNTH_WIRE_RC=$(ASAP7_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTHESIS_EXE) $(TOOLS_DIR)synth.tcl > $(1)/synth.log 2>&1 \
	    || { tail -40 $(1)/synth.log; exit 1; }
	grep -E "FLOW-040|SDC-002" $(1)/synth.log || true
	! grep -q "SDC-002" $(1)/synth.log
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(1) flow folder, $(2) netlist, $(3) macro folder, $(4) flow targets
define run-layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(1)) \
	    SYNTH_NETLIST_FILES=$(abspath $(2)) MACRO_DIR=$(abspath $(3)) \
	    OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) CTS_TOOL_TCL=$(TOOLS_DIR)cts_options.tcl \
	    REPAIR_TOOL_TCL=$(TOOLS_DIR)repair_options.tcl $(4)
endef

# $(1) script, then NAME=value words for its environment
define run-layout-script
	env $(2) $(LAYOUT_EXE) -exit -no_init $(1)
endef

# Warnings of the layout tool's timer for a constraint that matches nothing
LAYOUT_UNMATCHED = \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# $(1) log files
define check-layout-logs
	! grep -E "$(LAYOUT_UNMATCHED)" $(1)
endef

# Global routing overflow. Edges over the adjusted capacity that still have
# free tracks (GRT-9010) are no overflow; any other report of it is.
# $(1) log file
define check-overflow
	grep -E "GRT-9010|GRT-0096" $(1) | tail -2
	! grep -E "GRT-9010" $(1) | grep -v "all have free tracks"
	! grep -E "GRT-0116" $(1)
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Four-state run without specify blocks. It passes only on exit 0 with the
# bench's pass line in the log.
# $(1) file list, $(2) top, $(3) plusargs, $(4) log, $(5) pass line
define run-simulation
{ $(SIMULATOR_EXE) sim -f $(1) --top $(2) -nospecify --threads $(NUM_CORES) $(3) > $(4) 2>&1; status=$$?; \
  grep -E "^(PASS|FAIL)|ERROR" $(4); test $$status -eq 0 && grep -q "$(5)" $(4); }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_THREADS := 4

# $(1) work folder (no symbolic links), $(2) sources, $(3) netlist,
# $(4) Liberty files, $(5) synthesis stages folder, $(6) inputs held at 0
# (scan_en if none)
define prepare-equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS_EXE) ref --top sqf $(foreach lib,$(4),--lib $(lib)) \
	    --remove-port scan_out -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; exit 1; }
	tclsh $(TOOLS_DIR)drop_ports.tcl $(3) $(1)/in/net.v scan_out
	cp -r $(5) $(1)/in/stages
	tclsh $(TOOLS_DIR)equivalence_job.tcl $(1)/job.yaml "$(4)" $(EQUIV_THREADS) "$(6)"
endef

# Only exit 0 is a proof. A difference (1), no answer within the budget (2)
# and a refused or unread input (3 to 5) all fail.
define run-equivalence
	$(call prepare-equivalence,$(1),$(2),$(3),$(4),$(5),$(6))
	cd $(1) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -5 eqcheck.log; exit $$status
endef

# For a netlist with a known fault: passes only where the checker reports a
# difference (exit 1), so no answer or a refused input is no rejection.
define run-equivalence-bad
	$(call prepare-equivalence,$(1),$(2),$(3),$(4),$(5),$(6))
	cd $(1) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -5 eqcheck.log; echo "equivalence exit status $$status"; test $$status -eq 1
endef

# ----------------------------------------------------------------------------
# Equivalence of two RTL versions
# ----------------------------------------------------------------------------

# eqcheck reads word-level cells in the golden alone, so the candidate is
# taken to Yosys's one-bit gates by gatesyn stopped after bit-blasting, before
# any gate is optimised. A proof under mode replace runs one way (each
# power-up of the candidate acts as one of the golden), so two versions are
# proved equal by running the recipe in both directions.

# $(1) mask list, empty for none
RTL_EQUIV_TOP = $(if $(strip $(1)),sqf_masked,sqf)

# $(1) file stem, $(2) sources, $(3) OUTPUT:VALID pairs
define write-mask-top
	$(SYNTHESIS_EXE) ports --top sqf -o $(1).json $(2) > $(1).log 2>&1 \
	    || { tail -20 $(1).log; exit 1; }
	tclsh $(TOOLS_DIR)mask_outputs.tcl $(1).json sqf "$(3)" $(1).v
endef

# $(1) work folder (no symbolic links), $(2) golden sources, $(3) candidate
# sources, $(4) Liberty files, $(5) OUTPUT:VALID pairs whose output is
# compared only while its valid is high (none if empty)
define prepare-rtl-equivalence
	rm -rf $(1) && mkdir -p $(1)/in $(1)/mask
	$(if $(strip $(5)),$(call write-mask-top,$(1)/mask/golden,$(2),$(5)))
	$(if $(strip $(5)),$(call write-mask-top,$(1)/mask/candidate,$(3),$(5)))
	$(SYNTHESIS_EXE) ref --top $(call RTL_EQUIV_TOP,$(5)) $(foreach lib,$(4),--lib $(lib)) \
	    -o $(1)/in/golden.v $(2) $(if $(strip $(5)),$(1)/mask/golden.v) > $(1)/golden.log 2>&1 \
	    || { tail -20 $(1)/golden.log; exit 1; }
	$(SYNTHESIS_EXE) --top $(call RTL_EQUIV_TOP,$(5)) $(foreach lib,$(4),--lib $(lib)) \
	    --threads $(EQUIV_THREADS) --dump blast=$(1)/in/candidate.gates.v --stop-after blast \
	    $(3) $(if $(strip $(5)),$(1)/mask/candidate.v) > $(1)/candidate.log 2>&1 \
	    || { tail -20 $(1)/candidate.log; exit 1; }
	test -s $(1)/in/candidate.gates.v
	tclsh $(TOOLS_DIR)rtl_equivalence_job.tcl $(1)/job.yaml $(call RTL_EQUIV_TOP,$(5)) "$(4)" $(EQUIV_THREADS)
endef

# Only exit 0 is a proof, as for the netlist.
define run-rtl-equivalence
	$(call prepare-rtl-equivalence,$(1),$(2),$(3),$(4),$(5))
	cd $(1) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    grep -E "Found difference for|Verdict" eqcheck.log; exit $$status
endef

# For a candidate with a known fault: passes only on exit 1.
define run-rtl-equivalence-bad
	$(call prepare-rtl-equivalence,$(1),$(2),$(3),$(4),$(5))
	cd $(1) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    grep -E "Found difference for|Verdict" eqcheck.log; \
	    echo "equivalence exit status $$status"; test $$status -eq 1
endef

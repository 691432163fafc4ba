# ============================================================================
# eco_repair.tcl              timing repair of the ECO in three modes
# ============================================================================

# Environment: ECO_IN_ODB, ECO_OUT_ODB, ECO_MACRO_DIR, ECO_THREADS,
# ECO_SETUP_MARGIN, ROUTED_HOLD_MARGIN, FLOW_HOME, REPO_DIR.

foreach name {ECO_IN_ODB ECO_OUT_ODB ECO_MACRO_DIR ECO_THREADS ECO_SETUP_MARGIN ROUTED_HOLD_MARGIN FLOW_HOME REPO_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_repair.tcl: $name is not set"
    }
}
set_thread_count $::env(ECO_THREADS)

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavour {LVT SLVT RVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    foreach shape {fakeram_256x64 fakeram7_64x256} {
        read_liberty -corner $corner $::env(ECO_MACRO_DIR)/lib/$shape.lib
    }
}
read_db $::env(ECO_IN_ODB)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R}
source $platform/setRC.tcl
set rules $platform/rcx_patterns.rules

proc report_mode {mode} {
    puts "eco_repair: $mode"
    report_worst_slack -max
    report_worst_slack -min
}

# ----------------------------------------------------------------------------
# Func, then shift
# ----------------------------------------------------------------------------

# The ECO changes core-domain logic alone. The shift constraints replace the
# func ones for the second pass (the first set_mode drops the default mode),
# and that pass covers capture too, because the scan flop's checks do not
# depend on scan_en, so both test modes time the same paths.
source $::env(REPO_DIR)/tools/eco_options.tcl
set ::clock_tree_built 1
read_sdc $::env(REPO_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rules
report_mode func
repair_eco_layout $rules $::env(ECO_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN)
report_mode func

set_mode shift
read_sdc $::env(REPO_DIR)/constraints/shift.sdc
set_propagated_clock [all_clocks]
report_mode shift
repair_eco_layout $rules $::env(ECO_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN)
report_mode shift

write_db $::env(ECO_OUT_ODB)

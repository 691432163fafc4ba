# ============================================================================
# write_views.tcl             abstract and timing view of the routed block
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(VIEWS_CORNER)
set tag      [dict get {slow SS fast FF} $corner]

# ----------------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------------

# With both corners loaded, the fast view would take the slow clock-to-output
# delays and hide hold misses at the top level.
foreach flavour {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
foreach shape {fakeram_256x64 fakeram7_64x256} {
    read_liberty $::env(VIEWS_MACRO_DIR)/lib/$shape.lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The constraints carry no driving cell, whose delay would otherwise be
# counted into every arc of the model. They are read on the extracted wires,
# as in the sign-off, so that the port budgets take the same reference
# register.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name sqf_$corner $::env(VIEWS_DIR)/sqf_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/sqf.lef
}

# ============================================================================
# place_timing.tcl            setup slack of the placed block
# ============================================================================

# Ideal clocks and placement parasitics at the slow corner, with the block's
# own constraints: the judgement of a placement before the clock tree.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${date}.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
foreach shape {fakeram_256x64 fakeram7_64x256} {
    read_liberty $::env(TIMING_MACRO_DIR)/lib/$shape.lib
}

read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Results
puts "Placed timing at SS, ideal clocks, placement parasitics"
report_wns
report_tns
report_checks -path_delay max -format end -group_path_count 5

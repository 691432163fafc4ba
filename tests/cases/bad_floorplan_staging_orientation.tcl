# ============================================================================
# bad_floorplan_staging_orientation.tcl    staging half turned to face its twin
# ============================================================================
#
# Writes CHECK_OUT from CHECK_DEF with the high half of staging bank 0 turned
# from MY to R0, so that its pin edge faces the low half across no channel.
# The floorplan check must reject the result.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach shape {fakeram_256x64 fakeram7_64x256} {
    read_lef $::env(CHECK_MACRO_DIR)/lef/$shape.lef
}
read_def $::env(CHECK_DEF)

set turned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_staging*u_bank0_hi* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
        incr turned
    }
}
if {$turned != 1} {
    error "bad case: staging bank 0 high half not found"
}
write_def $::env(CHECK_OUT)

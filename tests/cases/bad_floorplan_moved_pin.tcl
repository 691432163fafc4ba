# ============================================================================
# bad_floorplan_moved_pin.tcl  one back-end pin moved along its edge
# ============================================================================
#
# Writes CHECK_OUT from CHECK_DEF with the pin of be_cmd_valid moved 0.288 um
# north along the east edge, one pin pitch of its layer. The floorplan check
# must reject the result, because the pins of release 1.2 stay where they are.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach shape {fakeram_256x64 fakeram7_64x256} {
    read_lef $::env(CHECK_MACRO_DIR)/lef/$shape.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set bterm [$block findBTerm be_cmd_valid]
if {$bterm eq "NULL"} {
    error "bad case: port be_cmd_valid not found"
}
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [ord::microns_to_dbu 0.288]
set x0 [$box xMin]
set y0 [expr {[$box yMin] + $shift}]
set x1 [$box xMax]
set y1 [expr {[$box yMax] + $shift}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
write_def $::env(CHECK_OUT)

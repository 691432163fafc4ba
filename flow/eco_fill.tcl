# ============================================================================
# eco_fill.tcl                fill of the ECO layout
# ============================================================================

# Environment: ECO_IN_ODB, ECO_OUT_ODB. The fill cells are those of the
# release 1.0 flow, in its three flavours.
foreach name {ECO_IN_ODB ECO_OUT_ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_fill.tcl: $name is not set"
    }
}
read_db $::env(ECO_IN_ODB)

set fill_cells {}
foreach flavour {L SL R} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(ECO_OUT_ODB)

# ============================================================================
# write_netlist.tcl           netlist of a saved layout stage
# ============================================================================

read_db $::env(NETLIST_IN)

# Taps, fill and decap have no function and no timing view, so only the
# netlist for LVS keeps them, together with the supply connections.
if {[info exists ::env(NETLIST_LVS)] && $::env(NETLIST_LVS)} {
    write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
} else {
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
}

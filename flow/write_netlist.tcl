# ============================================================================
# write_netlist.tcl           netlist of a saved layout stage
# ============================================================================

read_db $::env(NETLIST_IN)

# Taps and fill have no function and no timing view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)

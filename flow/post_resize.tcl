# ============================================================================
# post_resize.tcl             buffer trees on the test mode nets
# ============================================================================

source $::env(REPAIR_TOOL_TCL)
repair_case_port_nets

foreach port_name {test_mode scan_en} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    puts "Port $port_name: [llength [$net getITerms]] loads on the port net"
}

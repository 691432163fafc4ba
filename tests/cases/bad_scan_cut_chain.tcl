# ============================================================================
# bad_scan_cut_chain.tcl      netlist with one scan chain cut
# ============================================================================
#
# tclsh tests/cases/bad_scan_cut_chain.tcl NETLIST_IN NETLIST_OUT
#
# Ties the scan input of one flop deep inside a chain low, so that every flop
# behind it loses the shifted pattern. The scan shift simulation must fail on
# the result.

lassign $argv netlist_in netlist_out
set handle [open $netlist_in]
set text [read $handle]
close $handle

set pins [regexp -all -indices -inline {\.SI\(([^)]+)\)} $text]
if {[llength $pins] < 4000} {
    error "bad case: only [expr {[llength $pins] / 2}] scan inputs in $netlist_in"
}
lassign [lindex $pins [expr {2 * 1000 + 1}]] first last
set net [string range $text $first $last]
set text [string replace $text $first $last "1'b0"]

set handle [open $netlist_out w]
puts -nonewline $handle $text
close $handle
puts "bad case: scan input on net $net tied low"

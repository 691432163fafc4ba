# ============================================================================
# bad_release_withdrawn_shape.tcl   netlist with a withdrawn SRAM shape
# ============================================================================
#
# tclsh tests/cases/bad_release_withdrawn_shape.tcl NETLIST_IN NETLIST_OUT
#
# One context macro becomes the withdrawn 256 x 128 shape. The release check
# must fail on the result.

lassign $argv netlist_in netlist_out
set handle [open $netlist_in]
set text [read $handle]
close $handle

if {![regsub {fakeram_256x64(\s+\\?u_context_table)} $text {fakeram_256x128\1} text]} {
    error "bad case: no context macro in $netlist_in"
}

set handle [open $netlist_out w]
puts -nonewline $handle $text
close $handle
puts "bad case: one context macro on fakeram_256x128"

# ============================================================================
# bad_reset_x_loose_valid.tcl netlist with be_cmd_valid left undriven
# ============================================================================
#
# tclsh tests/cases/bad_reset_x_loose_valid.tcl NETLIST_IN NETLIST_OUT
#
# The cell that drives be_cmd_valid drives a new net instead, so the port
# floats after reset. The reset check must fail on the result.

lassign $argv netlist_in netlist_out
set handle [open $netlist_in]
set text [read $handle]
close $handle

set count [regsub -all {\.(Y|QN)\(be_cmd_valid\)} $text {.\1(be_cmd_valid_loose)} text]
if {$count != 1} {
    error "bad case: $count drivers of be_cmd_valid in $netlist_in"
}
regsub {(\n\s*wire )} $text "\n wire be_cmd_valid_loose;\\1" text

set handle [open $netlist_out w]
puts -nonewline $handle $text
close $handle
puts "bad case: be_cmd_valid left undriven"

# ============================================================================
# bad_equivalence_changed_cell.tcl  netlist with one gate's function changed
# ============================================================================
#
# tclsh tests/cases/bad_equivalence_changed_cell.tcl NETLIST_IN NETLIST_OUT
#
# Follows the output dma_fetch_valid back through buffers to the first logic
# gate and gives that gate its dual function (OR for AND, OR-AND for AND-OR,
# a buffer for an inverter). On the routed layout of release 2.0 this is the
# AND of the pending fetch with the inverted core reset, so the output is
# then high whenever the core is out of reset. On that of release 2.1 it is
# an inverter, and the output is then inverted. On that of release 2.3 it is
# a two-input NOR, which becomes a NAND. The equivalence proof of the routed
# netlist must fail on the result.

lassign $argv netlist_in netlist_out
set handle [open $netlist_in]
set text [read $handle]
close $handle

# Drivers by net
set drivers [dict create]
foreach {match cell name pins} [regexp -all -inline {\n (\S+) (\S+)\s+\(([^;]*)\);} $text] {
    foreach {pin net} [regexp -all -inline {\.(?:Y|QN?)\(([^)]+)\)} $pins] {
        dict set drivers $net [list $cell $name $pins]
    }
}

set net dma_fetch_valid

# Back through buffers
while 1 {
    if {![dict exists $drivers $net]} {
        error "bad case: net $net has no driver"
    }
    lassign [dict get $drivers $net] cell name pins
    if {![regexp {^BUFx} $cell]} {
        break
    }
    regexp {\.A\(([^)]+)\)} $pins match net
}

set duals {
    AO21x1 OA21x2   AO21x2 OA21x2   OA21x2 AO21x2
    AND2x2 OR2x2    OR2x2 AND2x2    NAND2x1 NOR2x1   NOR2x1 NAND2x1
    NAND2x1p5 NOR2x1p5   NOR2x1p5 NAND2x1p5   NAND2x2 NOR2x2   NOR2x2 NAND2x2
    NAND2xp33 NOR2xp33   NOR2xp33 NAND2xp33   NAND2xp67 NOR2xp67   NOR2xp67 NAND2xp67
    AO22x1 OA22x2   AO22x2 OA22x2   OA22x2 AO22x2
    INVx1 BUFx2     INVx2 BUFx2     INVx3 BUFx3
}
if {![regexp {^([A-Za-z0-9]+)(_ASAP7_\S+)$} $cell match base suffix] || ![dict exists $duals $base]} {
    error "bad case: gate $name of type $cell has no dual in the list"
}
set changed [dict get $duals $base]$suffix

set header "\n $cell $name "
set at [string first $header $text]
set text [string replace $text $at [expr {$at + [string length $header] - 1}] "\n $changed $name "]

set handle [open $netlist_out w]
puts -nonewline $handle $text
close $handle
puts "bad case: $name before dma_fetch_valid changed from $cell to $changed"

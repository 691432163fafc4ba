# ============================================================================
# drop_in_reference.tcl       pin and M9 strap lists of a released layout
# ============================================================================
#
# Run in the layout tool with DROP_DB (a routed database), DROP_NOTE (one line
# naming the release), DROP_PINS and DROP_STRAPS in the environment. The two
# files are what the floorplan check holds a later layout of the same outline
# to.

foreach name {DROP_DB DROP_NOTE DROP_PINS DROP_STRAPS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "drop_in_reference: $name is not set"
    }
}

read_db $::env(DROP_DB)
source [file join [file dirname [info script]] pin_table.tcl]
set block [ord::get_db_block]
set die   [$block getDieArea]

set out [open $::env(DROP_PINS) w]
puts $out "# Written by scripts/drop_in_reference.tcl from $::env(DROP_NOTE)"
puts $out "# Die [pin_um [$die dx]] x [pin_um [$die dy]] um. x and y are pin centres in um from the die origin."
puts $out [format "%-6s %5s  %-22s %-9s %-5s %9s %9s" edge order port direction layer x y]
foreach row [pin_table $block] {
    puts $out [format "%-6s %5s  %-22s %-9s %-5s %9s %9s" {*}$row]
}
close $out

set out [open $::env(DROP_STRAPS) w]
puts $out "# Written by scripts/drop_in_reference.tcl from $::env(DROP_NOTE)"
puts $out "# Supply wires on M9, by their lower x, in um from the die origin."
puts $out [format "%-4s %9s %9s %9s %9s" net xmin ymin xmax ymax]
set straps [strap_table $block]
foreach row $straps {
    puts $out [format "%-4s %9s %9s %9s %9s" {*}$row]
}
close $out
puts "drop_in_reference: [llength [pin_table $block]] pins and [llength $straps] M9 straps written"

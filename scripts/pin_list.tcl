# ============================================================================
# pin_list.tcl                ports of the routed block by edge
# ============================================================================
#
# Run in the layout tool with PINS_DB (a routed database) and PINS_OUT in the
# environment.

foreach name {PINS_DB PINS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "pin_list: $name is not set"
    }
}

read_db $::env(PINS_DB)
source [file join [file dirname [info script]] pin_table.tcl]
set block [ord::get_db_block]
set die   [$block getDieArea]
set rows  [pin_table $block]

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

set format "%-6s %5s  %-22s %-9s %-5s %9s %9s"
set out [open $::env(PINS_OUT) w]
puts $out "# Written by scripts/pin_list.tcl from $::env(PINS_DB)"
puts $out "# Die [pin_um [$die dx]] x [pin_um [$die dy]] um. x and y are pin centres in um from the die origin."
puts $out "# North and south run west to east, east and west run south to north."
puts $out "# Supply pins are straps over the whole block, one line each at its centre."
puts $out [format $format edge order port direction layer x y]
set count 0
set straps 0
foreach row $rows {
    puts $out [format $format {*}$row]
    if {[lindex $row 0] eq "supply"} {
        incr straps
    } else {
        incr count
    }
}
close $out
puts "pin_list: $count signal pins and $straps supply straps written to $::env(PINS_OUT)"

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
set block [ord::get_db_block]
set die   [$block getDieArea]

proc um {value} {
    format %.3f [ord::dbu_to_microns $value]
}

proc direction {bterm} {
    string tolower [$bterm getIoType]
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# A pin's edge is the die edge that its shape touches. Positions are shape
# centres, and each edge is listed from its lower coordinate up.
set signals [dict create north {} east {} south {} west {}]
set supplies {}
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
        error "pin_list: port [$bterm getName] has no pin shape"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend supplies [list $x [$bterm getName] [direction $bterm] \
                                  [[$box getTechLayer] getName] [um $x] [um $y]]
        }
        continue
    }
    if {[llength $boxes] != 1} {
        error "pin_list: port [$bterm getName] has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
    } else {
        error "pin_list: port [$bterm getName] lies on no die edge"
    }
    dict lappend signals $edge [list $along [$bterm getName] [direction $bterm] \
                                    [[$box getTechLayer] getName] [um $x] [um $y]]
}

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

set format "%-6s %5s  %-22s %-9s %-5s %9s %9s"
set out [open $::env(PINS_OUT) w]
puts $out "# Written by scripts/pin_list.tcl from $::env(PINS_DB)"
puts $out "# Die [um [$die dx]] x [um [$die dy]] um. x and y are pin centres in um from the die origin."
puts $out "# North and south run west to east, east and west run south to north."
puts $out "# Supply pins are straps over the whole block, one line each at its centre."
puts $out [format $format edge order port direction layer x y]
set count 0
foreach edge {north east south west} {
    set order 0
    foreach pin [lsort -integer -index 0 [dict get $signals $edge]] {
        puts $out [format $format $edge [incr order] {*}[lrange $pin 1 end]]
        incr count
    }
}
set order 0
foreach strap [lsort -integer -index 0 $supplies] {
    puts $out [format $format supply [incr order] {*}[lrange $strap 1 end]]
}
close $out
puts "pin_list: $count signal pins and [llength $supplies] supply straps written to $::env(PINS_OUT)"

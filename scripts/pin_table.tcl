# ============================================================================
# pin_table.tcl               ports and M9 supply straps of a block
# ============================================================================

proc pin_um {value} {
    format %.3f [ord::dbu_to_microns $value]
}

# Signal pins by edge in order along it, then the supply pins by x. A pin's
# edge is the die edge that its shape touches, and positions are shape
# centres. Each row is {edge order port direction layer x y}.
proc pin_table {block} {
    set die [$block getDieArea]
    set signals [dict create north {} east {} south {} west {}]
    set supplies {}
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] == 0} {
            error "pin_table: port [$bterm getName] has no pin shape"
        }
        set direction [string tolower [$bterm getIoType]]
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach box $boxes {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend supplies [list $x [$bterm getName] $direction \
                                      [[$box getTechLayer] getName] [pin_um $x] [pin_um $y]]
            }
            continue
        }
        if {[llength $boxes] != 1} {
            error "pin_table: port [$bterm getName] has [llength $boxes] pin shapes"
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
            error "pin_table: port [$bterm getName] lies on no die edge"
        }
        dict lappend signals $edge [list $along [$bterm getName] $direction \
                                        [[$box getTechLayer] getName] [pin_um $x] [pin_um $y]]
    }

    set rows {}
    foreach edge {north east south west} {
        set order 0
        foreach pin [lsort -integer -index 0 [dict get $signals $edge]] {
            lappend rows [list $edge [incr order] {*}[lrange $pin 1 end]]
        }
    }
    set order 0
    foreach strap [lsort -integer -index 0 $supplies] {
        lappend rows [list supply [incr order] {*}[lrange $strap 1 end]]
    }
    return $rows
}

# Supply wires on M9, by x. Each row is {net xmin ymin xmax ymax} in um.
proc strap_table {block} {
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
                    continue
                }
                lappend straps [list [$sbox xMin] [$net getName] [pin_um [$sbox xMin]] [pin_um [$sbox yMin]] \
                                    [pin_um [$sbox xMax]] [pin_um [$sbox yMax]]]
            }
        }
    }
    set rows {}
    foreach strap [lsort -integer -index 0 $straps] {
        lappend rows [lrange $strap 1 end]
    }
    return $rows
}

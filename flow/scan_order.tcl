# ============================================================================
# scan_order.tcl              scan chains reordered by clock leaf
# ============================================================================

set block [ord::get_db_block]
set first_stages {*first_stage* *stage1_q*}
set early_flops  {*divider*}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc order_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# The flop or scan port ahead of a scan input, through repair buffers
proc chain_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [order_driver $net]
        if {$driver eq "NULL"} {
            error "scan_order.tcl: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return [list flop $inst]
        }
        if {![is_repeater $inst]} {
            error "scan_order.tcl: [$inst getName] sits on a scan link"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan_order.tcl: scan link through more than 64 repeaters"
}

proc matches_any {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Position one unit in from a chain end, stepping past the first stage of a
# synchronizer so that the two stages stay together
proc inside_position {order from step first_stages} {
    set position [expr {$from + $step}]
    while {[matches_any [lindex $order [expr {$position - 1}]] $first_stages]} {
        incr position $step
    }
    return $position
}

proc unit_centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Each flop keeps the net that its scan output leaves on, so that buffers
# placed before the tree (the divider's data buffer among them) stay in use.
set next_of    [dict create]
set scan_net   [dict create]
set heads      [dict create]
set head_nets  [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set si_net [[$inst findITerm SI] getNet]
    lassign [chain_source $si_net] kind source
    if {$kind eq "port"} {
        regexp {\[([0-9]+)\]} $source -> chain
        dict set heads $chain $inst
        dict set head_nets $chain $si_net
    } else {
        dict set next_of [$source getName] $inst
        dict set scan_net [$source getName] $si_net
    }
}

set chains [dict create]
dict for {chain head} $heads {
    set order {}
    set inst  $head
    while {1} {
        lappend order $inst
        if {![dict exists $next_of [$inst getName]]} {
            break
        }
        set inst [dict get $next_of [$inst getName]]
    }
    set out_buffer [$block findInst scan_out_${chain}_port_buffer]
    if {$out_buffer eq "NULL"} {
        error "scan_order.tcl: chain $chain has no port buffer"
    }
    set tail_net [[$out_buffer findITerm A] getNet]
    lassign [chain_source $tail_net] kind tail
    if {$kind ne "flop" || $tail ne $inst} {
        error "scan_order.tcl: chain $chain does not end at its port buffer"
    }
    dict set scan_net [$inst getName] $tail_net
    dict set chains $chain $order
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------

# Units keep a synchronizer's stages together. Units on one leaf net follow
# each other, and leaves follow the stitched order by their mean place in it.
# Links then rarely cross between leaves, where the skew cost hold buffers.
proc leaf_changes {order} {
    set changes 0
    set previous ""
    foreach inst $order {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

set before 0
set after  0
dict for {chain order} $chains {
    set units {}
    for {set index 0} {$index < [llength $order]} {incr index} {
        set inst  [lindex $order $index]
        set first 0
        foreach pattern $first_stages {
            if {[string match $pattern [$inst getName]]} {
                set first 1
            }
        }
        if {$first} {
            incr index
            lappend units [list $index [list $inst [lindex $order $index]]]
        } else {
            lappend units [list $index [list $inst]]
        }
    }

    set groups [dict create]
    foreach unit $units {
        lassign $unit index members
        set leaf [[[lindex $members 0] findITerm CLK] getNet]
        dict lappend groups $leaf $unit
    }
    set ranked {}
    dict for {leaf members} $groups {
        set sum 0
        foreach unit $members {
            incr sum [lindex $unit 0]
        }
        lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
    }

    # Within a leaf, each next unit is the nearest of those remaining, from
    # where the previous leaf ended.
    set new_order {}
    lassign [unit_centre [lindex [lindex [lindex $units 0] 1] 0]] last_x last_y
    foreach entry [lsort -real -index 0 $ranked] {
        set left {}
        foreach unit [lindex $entry 1] {
            lassign [unit_centre [lindex [lindex $unit 1] end]] x y
            lappend left [list $x $y [lindex $unit 1]]
        }
        while {[llength $left] > 0} {
            set best 0
            set best_distance 1e9
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [lindex $left $index] x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lassign [lindex $left $best] last_x last_y members
            lappend new_order {*}$members
            set left [lreplace $left $best $best]
        }
    }

    # The clk_cfg divider is clocked well ahead of the other core registers,
    # as a sink group of its own. A chain's first and last flops sit on port
    # paths, where the sign-off holds every register near its domain's mean
    # arrival, so an early flop at a chain end moves one unit inwards.
    set head [lindex $new_order 0]
    if {[matches_any $head $early_flops]} {
        set new_order [lrange $new_order 1 end]
        set position  [inside_position $new_order 0 1 $first_stages]
        set new_order [linsert $new_order $position $head]
    }
    set tail [lindex $new_order end]
    if {[matches_any $tail $early_flops]} {
        set new_order [lrange $new_order 0 end-1]
        set position  [inside_position $new_order [llength $new_order] -1 $first_stages]
        set new_order [linsert $new_order $position $tail]
    }

    if {[llength $new_order] != [llength $order]} {
        error "scan_order.tcl: chain $chain has [llength $new_order] flops after ordering, [llength $order] before"
    }
    incr before [leaf_changes $order]
    incr after  [leaf_changes $new_order]
    dict set chains $chain $new_order
}

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------

dict for {chain order} $chains {
    set previous [dict get $head_nets $chain]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [dict get $scan_net [$inst getName]]
    }

    # The port buffer is dont_touch, which also bars new connections.
    set out_buffer [$block findInst scan_out_${chain}_port_buffer]
    set out_input  [$out_buffer findITerm A]
    $out_buffer setDoNotTouch 0
    $out_input disconnect
    $out_input connect $previous
    $out_buffer setDoNotTouch 1
}

puts "Scan order: [dict size $chains] chains, leaf changes along them $before before and $after after"

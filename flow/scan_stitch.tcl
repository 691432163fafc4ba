# ============================================================================
# scan_stitch.tcl             scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]

set core_chains  15
set db_chain     15
set ::scan_clocks {clk_core clk_db}
set ::scan_port_cell BUFx2_ASAP7_75t_L
set ::scan_port_buffers {}
set first_stages {*first_stage* *stage1_q*}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Clock ports behind a net, through buffers, gates and the test multiplexer.
# Registers and clock gates are followed through their clock pin alone.
proc clock_ports {net depth} {
    set key [$net getName]
    if {[dict exists $::scan_clock_memo $key]} {
        return [dict get $::scan_clock_memo $key]
    }
    set ports {}
    foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && $depth < 40} {
        set inst   [$driver getInst]
        set master [$inst getMaster]
        set clock_only [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            if {$clock_only && [[$input getMTerm] getName] ne "CLK"} {
                continue
            }
            lappend ports {*}[clock_ports [$input getNet] [expr {$depth + 1}]]
        }
    }
    set ports [lsort -unique $ports]
    dict set ::scan_clock_memo $key $ports
    return $ports
}

proc flop_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan_stitch.tcl: [$inst getName] has no clock"
    }
    set found {}
    foreach port [clock_ports $net 0] {
        if {$port in $::scan_clocks} {
            lappend found $port
        }
    }
    if {[llength $found] != 1} {
        error "scan_stitch.tcl: [$inst getName] is clocked from {$found}"
    }
    return [lindex $found 0]
}

# The flop that a synchronizer's first stage feeds, through buffers and
# inverters, by its D pin.
proc second_stage {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$load eq $inst || ![$iterm isInputSignal]} {
                continue
            }
            if {[string match SDF* [[$load getMaster] getName]] && $pin eq "D"} {
                return $load
            }
            if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                set next [[$load findITerm Y] getNet]
            }
        }
        set net $next
    }
    error "scan_stitch.tcl: first stage [$inst getName] feeds no second stage"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer of its own beside a scan port, held later by dont_touch so that
# repair neither removes it nor hangs other loads on the port side. Inputs
# buffer the port net and return the buffered net, outputs drive the port.
proc port_buffer {port_name net direction} {
    set block  [ord::get_db_block]
    set bterm  [$block findBTerm $port_name]
    set box    [[lindex [$bterm getBPins] 0] getBBox]
    set core   [$block getCoreArea]
    set x      [expr {([$box xMin] + [$box xMax]) / 2}]
    set y      [expr {[$core yMin] + [ord::microns_to_dbu 1.0]}]
    set suffix [string map {[ _ ] {}} $port_name]

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_cell] ${suffix}_port_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${suffix}_port_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    if {$direction eq "input"} {
        $net setDoNotTouch 1
    } else {
        $bterm connect $new_net
        $new_net setDoNotTouch 1
    }
    lappend ::scan_port_buffers $buffer
    return $new_net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch.tcl: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A synchronizer's two stages form one unit, first stage ahead, so that a
# first stage feeds nothing but its own second stage and never ends a chain.
set ::scan_clock_memo [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set paired [dict create]
set units  {}
foreach inst $flops {
    set name [$inst getName]
    set first 0
    foreach pattern $first_stages {
        if {[string match $pattern $name]} {
            set first 1
        }
    }
    if {$first} {
        set second [second_stage $inst]
        dict set paired [$second getName] 1
        lappend units [list $inst $second]
    }
}
foreach inst $flops {
    set name [$inst getName]
    if {![dict exists $paired $name]} {
        set first 0
        foreach unit $units {
            if {[lindex $unit 0] eq $inst} {
                set first 1
                break
            }
        }
        if {!$first} {
            lappend units [list $inst]
        }
    }
}

set core_units {}
set db_units   {}
foreach unit $units {
    set domains [lsort -unique [lmap inst $unit {flop_domain $inst}]]
    if {[llength $domains] != 1} {
        error "scan_stitch.tcl: synchronizer [[lindex $unit 0] getName] spans {$domains}"
    }
    lassign [centre [lindex $unit end]] x y
    set entry [list $x $y $unit]
    if {$domains eq [lindex $::scan_clocks 0]} {
        lappend core_units $entry
    } else {
        lappend db_units $entry
    }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Core chains take equal shares of a west-to-east sweep. Each chain runs north
# up the west half of its strip and back south down the east half, so both
# ends lie near the scan pins on the south edge.
proc strip_order {entries} {
    set entries [lsort -real -index 0 $entries]
    set half    [expr {[llength $entries] / 2}]
    set west    [lsort -real -increasing -index 1 [lrange $entries 0 [expr {$half - 1}]]]
    set east    [lsort -real -decreasing -index 1 [lrange $entries $half end]]
    set order {}
    foreach entry [concat $west $east] {
        lappend order {*}[lindex $entry 2]
    }
    return $order
}

set core_flops 0
foreach entry $core_units {
    incr core_flops [llength [lindex $entry 2]]
}
set share [expr {double($core_flops) / $core_chains}]

set chains [dict create]
set strip  {}
set count  0
set chain  0
foreach entry [lsort -real -index 0 $core_units] {
    lappend strip $entry
    incr count [llength [lindex $entry 2]]
    if {$chain < $core_chains - 1 && $count >= ($chain + 1) * $share} {
        dict set chains $chain [strip_order $strip]
        set strip {}
        incr chain
    }
}
dict set chains $chain [strip_order $strip]
if {$chain != $core_chains - 1} {
    error "scan_stitch.tcl: [expr {$chain + 1}] core chains, $core_chains planned"
}
dict set chains $db_chain [strip_order $db_units]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Every scan flop has only QN, so each link inverts. scan_out of a chain of n
# flops shows the bit shifted in n clocks earlier, inverted when n is odd.
foreach chain [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $chain]
    if {[llength $order] == 0} {
        error "scan_stitch.tcl: chain $chain is empty"
    }

    set previous [port_buffer "scan_in\[$chain\]" [port_net "scan_in\[$chain\]"] input]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[string map {/ _ \\ {} [ _ ] _ $ _} [$inst getName]]"]
            $qn connect $previous
        }
    }

    # The RTL ties the scan outputs low, and the tie cell goes once it drives
    # nothing else. The last flop often feeds logic too, so the port always
    # gets a buffer of its own.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net  [$out_port getNet]
    $out_port disconnect
    port_buffer "scan_out\[$chain\]" $previous output
    if {$out_net ne "NULL"} {
        set driver [net_driver $out_net]
        if {[llength [$out_net getITerms]] <= 1 && [llength [$out_net getBTerms]] == 0} {
            if {$driver ne "NULL"} {
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $out_net
        }
    }

    lassign [centre [lindex $order 0]] head_x head_y
    lassign [centre [lindex $order end]] tail_x tail_y
    set inversions [expr {[llength $order] % 2 ? "inverted" : "true"}]
    puts [format "Scan chain %2d: %5d flops, head %6.1f %6.1f, tail %6.1f %6.1f, scan_out %s" \
              $chain [llength $order] $head_x $head_y $tail_x $tail_y $inversions]
}

# dont_touch also bars the supply connections, so it comes last.
global_connect
foreach buffer $::scan_port_buffers {
    $buffer setDoNotTouch 1
}

# The chain lengths go beside the results for the scan shift simulation.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    puts $report "$chain [llength [dict get $chains $chain]]"
}
close $report
puts "Scan stitch: [llength $flops] flops in [dict size $chains] chains, [llength [lmap u $units {expr {[llength $u] > 1 ? 1 : [continue]}}]] synchronizers kept in order"

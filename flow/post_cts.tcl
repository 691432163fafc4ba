# ============================================================================
# post_cts.tcl                SRAM clocks, port budgets and timing repair
# ============================================================================

set block [ord::get_db_block]

proc microns {value} {
    ord::dbu_to_microns $value
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# ----------------------------------------------------------------------------
# Register tree of clk_core
# ----------------------------------------------------------------------------

# Walk the tree down from the tap net through its buffers. A leaf net drives
# register clock pins, and its parent is the net one buffer above it.
set tap_net [$block findNet $::clock_tap_net]
if {$tap_net eq "NULL"} {
    error "post_cts.tcl: no clock tap net"
}

set parent_of [dict create]
set parents   [dict create]
set queue     [list $tap_net]
while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf  0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                dict set parent_of [$out getName] [$net getName]
                lappend queue $out
            }
        } elseif {[string match SDF* $master]} {
            set leaf 1
        }
    }
    if {$leaf && [dict exists $parent_of [$net getName]]} {
        set parent [$block findNet [dict get $parent_of [$net getName]]]
        set box [[[net_driver $parent] getInst] getBBox]
        dict set parents [$parent getName] [list [microns [$box xMin]] [microns [$box yMin]]]
    }
}
if {[dict size $parents] == 0} {
    error "post_cts.tcl: the clk_core tree has no buffered leaf nets"
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins the nearest net that drives leaf buffers, so the
# SRAM is clocked about one leaf buffer ahead of the registers around it.
# That lead stays inside the 40 ps that the SRAM pins may have, and it eases
# hold on their inputs.
foreach entry $::sram_clock_pins {
    lassign $entry inst_name net_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm clk]
    set box   [$iterm getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best ""
    set best_distance 1e9
    dict for {parent place} $parents {
        lassign $place x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $parent
            set best_distance $distance
        }
    }
    $iterm connect [$block findNet $best]
    puts [format "Clock tree: %-40s on %-24s %.1f um from its driver" $inst_name $best $best_distance]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min

write_def $::env(RESULTS_DIR)/4_cts.def

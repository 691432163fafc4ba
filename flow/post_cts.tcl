# ============================================================================
# post_cts.tcl                SRAM clocks, port budgets and timing repair
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc microns {value} {
    ord::dbu_to_microns $value
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rising-edge clock latency at a pin in one corner, midway between early and late
proc clock_latency {pin_name corner} {
    with_output_to_variable report {report_arrival -scene $corner -digits 3 [get_pins $pin_name]}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "post_cts.tcl: no rising clock edge at $pin_name"
    }
    expr {($early + $late) / 2.0}
}

proc timing_on_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Register tree of clk_core
# ----------------------------------------------------------------------------

# Every net of the tree below the tap, through its buffers and inverters
set tap_net [$block findNet $::clock_tap_net]
if {$tap_net eq "NULL"} {
    error "post_cts.tcl: no clock tap net"
}

set tree_nets {}
set queue     [list $tap_net]
while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend queue $out
            }
        }
    }
}
puts "Clock tree: [llength $tree_nets] nets below $::clock_tap_net"

timing_on_tree
set corner [lindex $::env(CORNERS) 0]

# Mean of the register clock pins, without macros and clock gates
set latencies {}
foreach pin [all_registers -clock_pins -rise_clock clk_core -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    lappend latencies [clock_latency [get_full_name $pin] $corner]
}
set register_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "Clock tree: clk_core register mean %.1f ps at the %s corner over %d pins" \
          $register_mean $corner [llength $latencies]]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own beside the macro, so that its
# 25 fF pin and wire load no tree net. The buffer is hung on the nearby tree
# net that brings the pin closest to sram_lead ahead of the register mean.
# The lead stays inside the 40 ps that the SRAM pins may have, and it eases
# hold on the SRAM inputs, which need 50 ps.
set sram_lead        25.0
set sram_buffer_cell [$db findMaster BUFx8_ASAP7_75t_SL]
set sram_reach       150.0
set sram_tries       6
set target [expr {$register_mean - $sram_lead}]

set arrival_of [dict create]
foreach net $tree_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            dict set arrival_of [$net getName] \
                [clock_latency [$driver getName]/[[$iterm getMTerm] getName] $corner]
        }
    }
}

set index 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name net_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm clk]
    lassign [pin_centre $iterm] pin_x pin_y

    # Buffer just outside the macro edge that carries the pin
    set box [$inst getBBox]
    if {$pin_x - [microns [$box xMin]] < [microns [$box xMax]] - $pin_x} {
        set buffer_x [expr {[microns [$box xMin]] - 3.0}]
    } else {
        set buffer_x [expr {[microns [$box xMax]] + 3.0}]
    }
    set buffer [odb::dbInst_create $block $sram_buffer_cell clk_sram_buffer_$index]
    $buffer setLocation [ord::microns_to_dbu $buffer_x] [ord::microns_to_dbu $pin_y]
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block clk_sram_net_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    set buffer_input [$buffer findITerm A]

    # Tree nets within reach, ranked by a first guess of the SRAM arrival. The
    # buffer and its input wire add about 40 ps and 0.2 ps a micron at SS.
    set candidates {}
    foreach net $tree_nets {
        set nearest 1e9
        foreach other [$net getITerms] {
            lassign [pin_centre $other] x y
            set nearest [expr {min($nearest, abs($x - $buffer_x) + abs($y - $pin_y))}]
        }
        if {$nearest <= $sram_reach && [dict exists $arrival_of [$net getName]]} {
            set guess [expr {[dict get $arrival_of [$net getName]] + 40.0 + 0.2 * $nearest}]
            lappend candidates [list [expr {abs($guess - $target)}] $net $nearest]
        }
    }
    if {[llength $candidates] == 0} {
        error "post_cts.tcl: no clk_core tree net within $sram_reach um of $inst_name"
    }

    # The best few are timed on the layout, and the nearest to the target stays
    set best     ""
    set best_gap 1e9
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$sram_tries - 1}]] {
        set net [lindex $candidate 1]
        $buffer_input connect $net
        estimate_parasitics -placement
        set latency [clock_latency $inst_name/clk $corner]
        if {abs($latency - $target) < $best_gap} {
            set best     $net
            set best_gap [expr {abs($latency - $target)}]
            set best_latency $latency
        }
        $buffer_input disconnect
    }
    $buffer_input connect $best
    set_dont_touch [get_cells clk_sram_buffer_$index]
    puts [format "Clock tree: %-36s on %-34s %.1f ps, target %.1f" \
              $inst_name [$best getName] $best_latency $target]
    incr index
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR_SQF)/scan_order.tcl

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which the SRAM buffers
# have moved a little, so the constraints are read again.
timing_on_tree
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

# ============================================================================
# flow_checks.tcl             stop the flow on open ends
# ============================================================================

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every endpoint is timed, every input has a delay, every register one clock.
set report [with_output_to_variable setup_report { check_setup -verbose }]
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    lappend failures "check_setup is not clean"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend failures "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
            incr open_supply
            if {$open_supply <= 10} {
                puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supply > 0} {
    lappend failures "$open_supply supply pins are unconnected"
}
# Before legalization the cells are off their rows, so the grid is then checked
# as at the floorplan and the cells by their pins alone.
set grid_args [expr {$::flow_checks_legal ? {} : {-floorplanning}}]
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name {*}$grid_args} message]} {
        lappend failures "supply grid $net_name: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "Flow check failed: $failure"
}
if {[llength $failures] > 0} {
    error "flow checks: [llength $failures] failures"
}
puts "Flow checks passed: constraints, [llength $macros] macros, supply"

# ============================================================================
# eco_options.tcl             laypnr commands of the netlist ECO
# ============================================================================

# Sourced by flow/eco_netlist.tcl.

# ----------------------------------------------------------------------------
# New netlist into the routed layout
# ----------------------------------------------------------------------------

# update_netlist keeps every cell whose signal the new netlist keeps, and
# brings in the gates of the changed cones near their loads. It refuses a
# change on a dont_touch net (ECO-0017) and names the divider's clock net
# although that net keeps its pins, so the net is freed for the call and
# held to its pins after it.
proc take_netlist {netlist} {
    set block [ord::get_db_block]
    set held {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] && [$net getSigType] eq "CLOCK"} {
            set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
            lappend held [list $net $pins]
            $net setDoNotTouch 0
        }
    }
    set changed [update_netlist $netlist]
    foreach entry $held {
        lassign $entry net pins
        set now [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
        if {$now ne $pins} {
            error "eco_options.tcl: the netlist changed the pins of clock net [$net getName]"
        }
        $net setDoNotTouch 1
    }
    return $changed
}

# ----------------------------------------------------------------------------
# Repair of the ECO on the routed layout
# ----------------------------------------------------------------------------

# The changed cones come in unbuffered and unsized, so the repair gets more
# rounds than the flow's and a setup margin for the sign-off's extraction.
proc repair_eco_layout {rules setup_margin hold_margin} {
    repair_routed_timing \
        -rounds        4 \
        -setup_margin  $setup_margin \
        -hold_margin   $hold_margin \
        -extract_args  [list -ext_model_file $rules] \
        -skip_antennas
}

# ============================================================================
# clock_gates.tcl             clock pins below the gates a mode holds open
# ============================================================================

# Returns the clock gates that have an enable held at 1 by the case analysis
# of the session, and a dict of the full names of the clock pins below them,
# reached through the buffers and inverters of the tree.
proc open_gate_clock_pins {} {
    set held {}
    foreach gate [get_cells * -filter "is_clock_gate == 1"] {
        foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
            if {![sta::is_clock $pin] && [sta::pin_sim_logic_value $pin] eq "1"} {
                lappend held $gate
                break
            }
        }
    }

    set below [dict create]
    set drivers [get_pins -quiet -of_objects $held -filter "direction == output"]
    while {[llength $drivers] > 0} {
        set next {}
        foreach driver $drivers {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                } else {
                    dict set below [get_full_name $load] 1
                }
            }
        }
        set drivers $next
    }
    list $held $below
}

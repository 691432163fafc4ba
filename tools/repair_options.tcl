# ============================================================================
# repair_options.tcl          laypnr options of the extra repair steps
# ============================================================================

# Sourced by flow/post_resize.tcl and flow/post_detail_route.tcl.

# ----------------------------------------------------------------------------
# Nets of ports under case analysis
# ----------------------------------------------------------------------------

# test_mode and scan_en are constant in the functional mode, so the stock
# repair leaves their nets unbuffered (RSZ-9702), yet they reach every clock
# gate and every scan flop.
proc repair_case_port_nets {} {
    repair_design -case_ports
}

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------

proc repair_on_routed_layout {rules hold_margin} {
    repair_routed_timing \
        -rounds        2 \
        -hold_margin   $hold_margin \
        -extract_args  [list -ext_model_file $rules] \
        -skip_antennas
}

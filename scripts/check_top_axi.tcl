# ============================================================================
# check_top_axi.tcl           AXI outputs of sqf timed at a small top
# ============================================================================
#
# Run in OpenSTA with TOP_VIEW (the block's timing view), TOP_SDC (the top's
# constraints) and TOP_HANDOFF (the hand-off folder, which TOP_SDC reads its
# lines from) in the environment. The top of tests/top_axi.v captures the
# five AXI ready and valid outputs and cpl_valid in registers on clk_core.

set failures 0
set passes   0

proc verdict {name ok detail} {
    if {$ok} {
        incr ::passes
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        incr ::failures
        puts [format "FAIL  %-22s %s" $name $detail]
    }
}

# Launch and capture edges, required time and slack of the one path to a pin
proc path_to {pin delay} {
    with_output_to_variable text [list report_checks -to [get_pins $pin] -path_delay $delay \
        -format full_clock -digits 2]
    puts $text
    set edges [regexp -all -inline -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock clk_core \(rise edge\)$} $text]
    if {[llength $edges] != 4
        || ![regexp -line {^\s+([-0-9.]+)\s+data required time$} $text -> required]
        || ![regexp -line {^\s+([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)$} $text -> slack]} {
        error "no single clk_core path to $pin ($delay)"
    }
    list [lindex $edges 1] [lindex $edges 3] $required $slack
}

proc check_all {} {
    foreach name {TOP_VIEW TOP_SDC TOP_HANDOFF FLOW_HOME} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    read_liberty $::env(TOP_VIEW)
    read_verilog [file join [file dirname [info script]] .. tests top_axi.v]
    link_design top_axi

    set ::sqf_handoff_dir $::env(TOP_HANDOFF)
    read_sdc $::env(TOP_SDC)
    set period [get_property [get_clocks clk_core] period]

    # The master captures the handshake outputs two core cycles after their
    # launch and cpl_valid one cycle after. Hold stays at the launching edge.
    foreach {output cycles} {axi_awready 2 axi_wready 2 axi_bvalid 2 axi_arready 2 axi_rvalid 2 cpl_valid 1} {
        set pin u_[string map {axi_ {}} $output]_q/D
        lassign [path_to $pin max] launch capture required slack
        set found [expr {round(($capture - $launch) / $period)}]
        verdict "$output setup" [expr {$found == $cycles}] \
            "capture at $capture ps after launch at $launch ps, $found of $cycles cycles, required $required ps, slack $slack ps"
        lassign [path_to $pin min] launch capture required slack
        verdict "$output hold" [expr {$capture == $launch}] \
            "checked at $capture ps against launch at $launch ps, required $required ps, slack $slack ps"
    }
}

if {[catch check_all message]} {
    puts "FAIL  check_top_axi could not run: $message"
    exit 1
}
puts "check_top_axi: $passes passed, $failures failed"
exit [expr {$failures > 0}]

# ============================================================================
# bad_top_axi_lines_left_out.tcl  small top without the hand-off AXI lines
# ============================================================================
#
# tclsh tests/cases/bad_top_axi_lines_left_out.tcl SDC_IN SDC_OUT
#
# The top's constraints lose the line that reads sqf_top_axi.sdc. The AXI
# ready and valid outputs must then be timed at one core cycle.

lassign $argv sdc_in sdc_out
set handle [open $sdc_in]
set lines [split [read $handle] \n]
close $handle

set kept [lsearch -all -inline -not -regexp $lines {sqf_top_axi\.sdc}]
if {[llength $kept] == [llength $lines]} {
    error "bad case: $sdc_in does not read sqf_top_axi.sdc"
}

set handle [open $sdc_out w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "bad case: the line that reads sqf_top_axi.sdc left out of [file tail $sdc_out]"

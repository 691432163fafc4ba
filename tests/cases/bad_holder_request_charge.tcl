# ============================================================================
# bad_holder_request_charge.tcl  RTL whose holder asks during a charge
# ============================================================================
#
# tclsh tests/cases/bad_holder_request_charge.tcl RTL_DIR OUT_DIR
#
# The fused holder asks for a second half while a fetch of the same SQ is
# loaded or charged, as release 2.3 did. The urgent bit then outlives the
# fetch that carried the second half, and the SQ's next fetch is urgent. In
# the holder run's urgent turns phase the SQ of pairs then takes four fetches
# while another SQ waits.

lassign $argv rtl_dir out_dir
file mkdir $out_dir
foreach source [glob -directory $rtl_dir *.sv] {
    file copy -force $source $out_dir
}

set path [file join $out_dir sqf_fused_holder.sv]
set handle [open $path]
set text [read $handle]
close $handle

set count [regsub -all { \&\& !query_hit\[i\] \&\& !issue_hit\[i\];} $text {;} text]
if {$count != 1} {
    error "bad case: $count second-half requests in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: the second-half request ignores a fetch being loaded or charged"

# ============================================================================
# bad_completion_skid_watch.tcl  RTL that hides completion skid from SQ watch
# ============================================================================
#
# tclsh tests/cases/bad_completion_skid_watch.tcl RTL_DIR OUT_DIR
#
# A completion in the completion skid entry no longer counts for its SQ, so
# an SQ delete could end while it waits for cpl_ready. The assertion on the
# watched SQ must stop the bench.

lassign $argv rtl_dir out_dir
file mkdir $out_dir
foreach source [glob -directory $rtl_dir *.sv] {
    file copy -force $source $out_dir
}

set path [file join $out_dir sqf_completion.sv]
set handle [open $path]
set text [read $handle]
close $handle

set count [regsub -all {\|\| \(skid_valid_q && skid_sq_q == watch_sq\)\n} $text "|| 1'b0\n" text]
if {$count != 1} {
    error "bad case: $count skid terms of the watched SQ in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: completion skid entry not counted for its SQ"

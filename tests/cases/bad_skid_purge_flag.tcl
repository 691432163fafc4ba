# ============================================================================
# bad_skid_purge_flag.tcl     RTL whose skid entry ignores purge matches
# ============================================================================
#
# tclsh tests/cases/bad_skid_purge_flag.tcl RTL_DIR OUT_DIR
#
# A purge lane that names the command in the dispatch skid entry no longer
# sets its DISPATCH_PURGE flag. The assertion on the skid entry's flag must
# stop the bench.

lassign $argv rtl_dir out_dir
file mkdir $out_dir
foreach source [glob -directory $rtl_dir *.sv] {
    file copy -force $source $out_dir
}

set path [file join $out_dir sqf_dispatch.sv]
set handle [open $path]
set text [read $handle]
close $handle

set count [regsub -all {(assign skid_purge\s+= skid_purge_q\n\s+\|\| )lane_hit\([^;]*\);} $text {\11'b0;} text]
if {$count != 1} {
    error "bad case: $count skid purge flags in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: skid entry keeps no purge match"

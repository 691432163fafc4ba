# ============================================================================
# bad_partner_lock_entry7.tcl   RTL whose lock entry 7 misses second-half queries
# ============================================================================
#
# tclsh tests/cases/bad_partner_lock_entry7.tcl RTL_DIR OUT_DIR
#
# The second-half partner query reads lock entry 7 as invalid, so an abort
# naming the second half in that entry leaves its first half off the partner
# lane. The RTL assertions are removed, so the purge run must stop on its
# own check that the first half ends with status 0x09.

lassign $argv rtl_dir out_dir
file mkdir $out_dir
foreach source [glob -directory $rtl_dir *.sv] {
    set handle [open $source]
    set text [read $handle]
    close $handle
    regsub -all {assert\s*\(.*?\$error\([^;]*\);} $text {} text
    set handle [open [file join $out_dir [file tail $source]] w]
    puts -nonewline $handle $text
    close $handle
}

set path [file join $out_dir sqf_range_locks.sv]
set handle [open $path]
set text [read $handle]
close $handle

set count [regsub -all {if \(valid_q\[i\] && !done_second_q\[i\] && tag_second_q\[i\] == partner_query_tag\)} $text \
    {if ((valid_q[i] \&\& i != 7) \&\& !done_second_q[i] \&\& tag_second_q[i] == partner_query_tag)} text]
if {$count != 1} {
    error "bad case: $count matches in $path"
}
if {[regexp {assert\s*\(} $text]} {
    error "bad case: assertions left in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: lock entry 7 misses second-half queries, assertions removed"

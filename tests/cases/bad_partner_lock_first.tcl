# ============================================================================
# bad_partner_lock_first.tcl    RTL whose lock entry 5 inverts first-half queries
# ============================================================================
#
# tclsh tests/cases/bad_partner_lock_first.tcl RTL_DIR OUT_DIR
#
# Lock entry 5 answers every partner query except one for its own first
# half, so an abort of an unrelated command puts the second half of pair 5
# on the partner lane. The RTL assertions are removed, so the purge run must
# stop on its own check of that second half.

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

set count [regsub -all {if \(valid_q\[i\] && !done_first_q\[i\] && tag_first_q\[i\] == partner_query_tag\)} $text \
    {if (valid_q[i] \&\& !done_first_q[i] \&\& ((tag_first_q[i] == partner_query_tag) ^ (i == 5)))} text]
if {$count != 1} {
    error "bad case: $count matches in $path"
}
if {[regexp {assert\s*\(} $text]} {
    error "bad case: assertions left in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: lock entry 5 inverts first-half queries, assertions removed"

# ============================================================================
# bad_partner_holder_second.tcl  RTL whose waiting pair 1 inverts second-half queries
# ============================================================================
#
# tclsh tests/cases/bad_partner_holder_second.tcl RTL_DIR OUT_DIR
#
# Waiting pair 1 of the fused holder answers every partner query except
# one for its own second half. An abort naming that half leaves the first
# half waiting with no second half, and any other abort drops it. The RTL
# assertions are removed, so the purge run must stop on its own checks.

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

set path [file join $out_dir sqf_fused_holder.sv]
set handle [open $path]
set text [read $handle]
close $handle

set count [regsub -all {if \(w_valid_q\[i\] && w_second_tag_q\[i\] == partner_query_tag\)} $text \
    {if (w_valid_q[i] \&\& ((w_second_tag_q[i] == partner_query_tag) ^ (i == 1)))} text]
if {$count != 1} {
    error "bad case: $count matches in $path"
}
if {[regexp {assert\s*\(} $text]} {
    error "bad case: assertions left in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: waiting pair 1 inverts second-half queries, assertions removed"

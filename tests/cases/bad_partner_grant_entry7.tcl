# ============================================================================
# bad_partner_grant_entry7.tcl  RTL whose lock grant never picks entry 7
# ============================================================================
#
# tclsh tests/cases/bad_partner_grant_entry7.tcl RTL_DIR OUT_DIR
#
# The free-entry search reads the valid flag of entry 7 inverted, so with
# entries 0 to 6 taken a new lock overwrites entry 0 instead of filling
# entry 7. The RTL assertions are removed, so the purge run must stop on its
# own check of a write on the range that lock 0 held.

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

set count [regsub -all {if \(!valid_q\[i\]\) begin(\n\s+grant_index = IDX_W'\(i\);)} $text \
    {if (i == 7 ? valid_q[i] : !valid_q[i]) begin\1} text]
if {$count != 1} {
    error "bad case: $count matches in $path"
}
if {[regexp {assert\s*\(} $text]} {
    error "bad case: assertions left in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: lock grant reads the valid flag of entry 7 inverted, assertions removed"

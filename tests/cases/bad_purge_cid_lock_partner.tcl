# ============================================================================
# bad_purge_cid_lock_partner.tcl   RTL losing CID bit 15 from the lock table
# ============================================================================
#
# tclsh tests/cases/bad_purge_cid_lock_partner.tcl RTL_DIR OUT_DIR
#
# The partner lane takes the CID of a half found in the lock table without
# bit 15, so that half ends on cpl_ with bit 15 of its CID at 0.
# The RTL assertions are removed, so the purge run must fail on the wrong
# CID. It does so at the staged pair of SQ 10 on tags 276 and 21 (CIDs from
# 0xEE27, bit 15 set), whose first half ends on the partner lane, before its
# CID bits phase and with the model's message.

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

set path [file join $out_dir sqf_purge.sv]
set handle [open $path]
set text [read $handle]
close $handle

set count [regsub -all {partner_cid_q <= lock_partner_cid;} $text {partner_cid_q <= lock_partner_cid[14:0];} text]
if {$count != 1} {
    error "bad case: $count matches in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: partner lane CID bit 15 lost from the lock table, assertions removed"

# ============================================================================
# bad_purge_cid_holder_partner.tcl RTL losing CID bit 15 from the holder
# ============================================================================
#
# tclsh tests/cases/bad_purge_cid_holder_partner.tcl RTL_DIR OUT_DIR
#
# The partner lane takes the CID of a half found among the fused holder's
# waiting pairs without bit 15, so that half ends on cpl_ with bit 15 of
# its CID at 0.
# The RTL assertions are removed, so the purge run must stop on its CID bits
# phase, which judges each completion of its SQs before the model does.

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

set count [regsub -all {partner_cid_q <= holder_partner_cid;} $text {partner_cid_q <= holder_partner_cid[14:0];} text]
if {$count != 1} {
    error "bad case: $count matches in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: partner lane CID bit 15 lost from the holder, assertions removed"

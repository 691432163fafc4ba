# ============================================================================
# bad_purge_cid_bank1.tcl       RTL whose bank 1 main lane drops CID bit 15
# ============================================================================
#
# tclsh tests/cases/bad_purge_cid_bank1.tcl RTL_DIR OUT_DIR
#
# The bank 1 stage of the main lane keeps its CID without bit 15, so a
# staged command dropped from bank 1 ends on cpl_ with bit 15 of its CID at 0.
# The RTL assertions are removed, so the purge run must fail on the wrong
# CID. It does so at its first namespace reset, which drops the commands
# held on SQ 10 (CIDs from 0xEE27, bit 15 set) from bank 1, before its CID
# bits phase and with the model's message.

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

set count [regsub -all {bank1_cid_q   <= context_bank1\[23:8\];} $text {bank1_cid_q   <= context_bank1[22:8];} text]
if {$count != 1} {
    error "bad case: $count matches in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: main lane CID bit 15 lost on bank 1, assertions removed"

# ============================================================================
# bad_resv_type4_read.tcl RTL with a lost type 4 read conflict
# ============================================================================
#
# tclsh tests/cases/bad_resv_type4_read.tcl RTL_DIR OUT_DIR
#
# Under Exclusive Access, Registrants Only, host 6 of namespace index 27 loses
# its read conflict, so its reads are dispatched. The reservation run must
# fail on such a read. Assertions are removed because the bench has to
# stop the fault by its own check.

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

set path [file join $out_dir sqf_reservation.sv]
set handle [open $path]
set text [read $handle]
close $handle

set count [regsub -all {(3'd4:\s+\{write_conflict\[ns\*HOSTS \+ id\], read_conflict\[ns\*HOSTS \+ id\]\}) = \{2\{!is_holder && !is_registrant\}\};} $text \
    {\1 = {!is_holder \&\& !is_registrant, (ns == 27 \&\& id == 6) ? 1'b0 : !is_holder \&\& !is_registrant};} text]
if {$count != 1} {
    error "bad case: $count type 4 lines in $path"
}
if {[regexp {assert\s*\(} $text]} {
    error "bad case: assertions left in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: type 4 read conflict lost for host 6 of namespace index 27, assertions removed"

# ============================================================================
# bad_resv_type5_write.tcl RTL with a lost type 5 write conflict
# ============================================================================
#
# tclsh tests/cases/bad_resv_type5_write.tcl RTL_DIR OUT_DIR
#
# Under Write Exclusive, All Registrants, host 3 of namespace index 7 never
# sees type 5, so its writes are dispatched while it is not a registrant.
# The reservation run must fail on such a write. Assertions are removed
# because the bench has to stop the fault by its own check.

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

set count [regsub -all {(3'd5:\s+\{write_conflict\[ns\*HOSTS \+ id\], read_conflict\[ns\*HOSTS \+ id\]\}) = \{!is_registrant, 1'b0\};} $text \
    {\1 = {(ns == 7 \&\& id == 3) ? 1'b0 : !is_registrant, 1'b0};} text]
if {$count != 1} {
    error "bad case: $count type 5 lines in $path"
}
if {[regexp {assert\s*\(} $text]} {
    error "bad case: assertions left in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: type 5 write conflict lost for host 3 of namespace index 7, assertions removed"

# ============================================================================
# bad_walker_tail_carry.tcl   RTL whose tail bound ignores one propagate bit
# ============================================================================
#
# tclsh tests/cases/bad_walker_tail_carry.tcl RTL_DIR OUT_DIR
#
# The tail bound of the fetch gate gets its own copy of the carry tree, in
# which the first level passes the carry of sum bit 13 over bit 14 without
# its propagate term. A head of 0x1000 and a tail of 0x4000 then look
# covered by any free tag count, and the holder run's 255-SQE fetch with
# 212 tags free must fail the bench's tag count.

lassign $argv rtl_dir out_dir
file mkdir $out_dir
foreach source [glob -directory $rtl_dir *.sv] {
    file copy -force $source $out_dir
}

set path [file join $out_dir sqf_ring_walker.sv]
set handle [open $path]
set text [read $handle]
close $handle

if {![regexp {function automatic logic reaches\(.*?endfunction\n} $text function]} {
    error "bad case: no carry tree function in $path"
}
set broken [string map [list \
    "function automatic logic reaches(" "function automatic logic reaches_broken(" \
    "(propagate_bits\[2*i + 1\] & generate_bits\[2*i\])" \
    "(((width == 16 && i == 7) || propagate_bits\[2*i + 1\]) & generate_bits\[2*i\])"] $function]
if {$broken eq $function || [string first "reaches_broken" $broken] < 0 || [string first "i == 7" $broken] < 0} {
    error "bad case: carry tree of $path not changed"
}
set start [string first $function $text]
set text [string replace $text $start [expr {$start + [string length $function] - 1}] "$function\n  $broken"]

set count [regsub -all {assign tags_cover_tail   = reaches\(} $text {assign tags_cover_tail   = reaches_broken(} text]
if {$count != 1} {
    error "bad case: $count tail bounds in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: tail bound without the propagate term of sum bit 14"

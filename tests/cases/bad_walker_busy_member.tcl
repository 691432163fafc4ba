# ============================================================================
# bad_walker_busy_member.tcl  RTL whose busy map holds SQ 10 by member alone
# ============================================================================
#
# tclsh tests/cases/bad_walker_busy_member.tcl RTL_DIR OUT_DIR
#
# The group search of the ring walker takes SQ 10 as busy whenever the op
# register's member is 10, whatever its group and even while it is empty.
# The doorbell run's flood of doorbells for SQ 26 must then show SQ 5
# fetched many times in a row while SQ 10 holds entries.

lassign $argv rtl_dir out_dir
file mkdir $out_dir
foreach source [glob -directory $rtl_dir *.sv] {
    file copy -force $source $out_dir
}

set path [file join $out_dir sqf_ring_walker.sv]
set handle [open $path]
set text [read $handle]
close $handle

set count [regsub -all {\(op_group\[group\] & op_member\[member\]\)} $text \
    {((op_group[group] | (group == 0 \&\& member == 10)) \& op_member[member])} text]
if {$count != 1} {
    error "bad case: $count busy map terms in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: SQ 10 busy by the op register's member alone"

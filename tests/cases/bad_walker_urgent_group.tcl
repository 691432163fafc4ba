# ============================================================================
# bad_walker_urgent_group.tcl RTL whose urgent search drops a group bit
# ============================================================================
#
# tclsh tests/cases/bad_walker_urgent_group.tcl RTL_DIR OUT_DIR
#
# The urgent search of the ring walker clears bit 0 of the pointer's group
# when it picks a member above the pointer, so an urgent SQ in an odd group
# sends a fetch to the SQ of the same member one group lower. In the holder
# run that SQ waits for tags, and the fetch must fail the bench's tag count.

lassign $argv rtl_dir out_dir
file mkdir $out_dir
foreach source [glob -directory $rtl_dir *.sv] {
    file copy -force $source $out_dir
}

set path [file join $out_dir sqf_ring_walker.sv]
set handle [open $path]
set text [read $handle]
close $handle

set count [regsub -all {pointer_group_above \? pointer_group : next_group;} $text \
    {pointer_group_above ? {pointer_group[3:1], pointer_group[0] \& (mode == 0)} : next_group;} text]
if {$count != 1} {
    error "bad case: $count group selections in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: urgent pick in an odd group drops bit 0 of the group"

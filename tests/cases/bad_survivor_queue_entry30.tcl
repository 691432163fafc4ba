# ============================================================================
# bad_survivor_queue_entry30.tcl  RTL whose queue entry 30 misses the partner lane
# ============================================================================
#
# tclsh tests/cases/bad_survivor_queue_entry30.tcl RTL_DIR OUT_DIR
#
# The load condition of completion queue entry 30 for the partner lane is
# inverted. The entry then keeps its old completion when a partner-lane drop
# arrives at tail 30, and takes the drop at any other tail only where a later
# lane overwrites it in the same cycle. The RTL assertions are removed, so the
# purge run must stop on its queue entry 30 phase.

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

set path [file join $out_dir sqf_completion.sv]
set handle [open $path]
set text [read $handle]
close $handle

set count [regsub -all {if \(lane_valid\[k\] && tail_q \+ PTR_W'\(lane_position\[k\]\) == PTR_W'\(i\)\)} $text \
    {if (lane_valid[k] \&\& ((tail_q + PTR_W'(lane_position[k]) == PTR_W'(i)) ^ (i == 30 \&\& k == 0)))} text]
if {$count != 1} {
    error "bad case: $count entry load conditions in $path"
}
if {[regexp {assert\s*\(} $text]} {
    error "bad case: assertions left in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: partner-lane load of queue entry 30 inverted, assertions removed"

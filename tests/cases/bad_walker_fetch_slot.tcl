# ============================================================================
# bad_walker_fetch_slot.tcl RTL whose walker skips every other fetch slot
# ============================================================================
#
# tclsh tests/cases/bad_walker_fetch_slot.tcl RTL_DIR OUT_DIR
#
# The ring walker takes no fetch while the op register holds an operation,
# so weight-1 SQs get one fetch every four cycles instead of two. The slow
# tags phase ends with four weight-1 SQs, tags to spare and dma_fetch_ready
# high, which must then fail its count of 200 fetches in 400 cycles.

lassign $argv rtl_dir out_dir
file mkdir $out_dir
foreach source [glob -directory $rtl_dir *.sv] {
    file copy -force $source $out_dir
}

set path [file join $out_dir sqf_ring_walker.sv]
set handle [open $path]
set text [read $handle]
close $handle

set count [regsub -all {assign pick_ready    = pick_valid & ~hold_now & ~cancel_now;} $text \
    {assign pick_ready    = pick_valid \& ~hold_now \& ~cancel_now \& ~op_valid;} text]
if {$count != 1} {
    error "bad case: $count fetch slot rules in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: no fetch taken while the op register is full"

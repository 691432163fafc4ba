# ============================================================================
# bad_skid_main_lane.tcl      RTL whose skid entry ignores main-lane matches
# ============================================================================
#
# tclsh tests/cases/bad_skid_main_lane.tcl RTL_DIR OUT_DIR
#
# A main-lane match on the command in the dispatch skid entry no longer sets
# its DISPATCH_PURGE flag, while a partner-lane match still does. The RTL
# assertions are removed, so the bench must stop the abort run on its own
# check that every matched command is purged after its handshake.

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

set path [file join $out_dir sqf_dispatch.sv]
set handle [open $path]
set text [read $handle]
close $handle

set count [regsub -all {(assign skid_purge\s+= skid_purge_q\n\s+\|\| lane_hit\(skid_tag_q, )purge_main_valid,} $text {\11'b0,} text]
if {$count != 1} {
    error "bad case: $count skid purge flags in $path"
}
if {[regexp {assert\s*\(} $text]} {
    error "bad case: assertions left in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: skid entry ignores main-lane matches, assertions removed"

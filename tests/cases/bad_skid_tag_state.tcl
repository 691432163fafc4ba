# ============================================================================
# bad_skid_tag_state.tcl      RTL whose skid entry takes a stale tag
# ============================================================================
#
# tclsh tests/cases/bad_skid_tag_state.tcl RTL_DIR OUT_DIR
#
# The dispatch skid entry takes the tag of the last command handshaken on
# be_cmd_ instead of the staging read's tag. The assertion on the skid tag's
# state must stop the bench before the wrong tag reaches the port.

lassign $argv rtl_dir out_dir
file mkdir $out_dir
foreach source [glob -directory $rtl_dir *.sv] {
    file copy -force $source $out_dir
}

set path [file join $out_dir sqf_dispatch.sv]
set handle [open $path]
set text [read $handle]
close $handle

set count [regsub -all {skid_tag_q  <= s_tag_q;} $text {skid_tag_q  <= handshake_tag;} text]
if {$count != 1} {
    error "bad case: $count skid tag loads in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: skid entry takes the last handshaken tag"

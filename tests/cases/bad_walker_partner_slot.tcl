# ============================================================================
# bad_walker_partner_slot.tcl RTL whose partner drop frees staging slot 42
# ============================================================================
#
# tclsh tests/cases/bad_walker_partner_slot.tcl RTL_DIR OUT_DIR
#
# A drop on the partner lane frees staging slot 42 as well as the partner's
# own. The fused run's last phase fills bank 0 past slot 42 before a drop,
# so a later SQE overwrites a waiting one and the bench must see a payload
# at be_cmd_ that differs from the one fetched.

lassign $argv rtl_dir out_dir
file mkdir $out_dir
foreach source [glob -directory $rtl_dir *.sv] {
    file copy -force $source $out_dir
}

set path [file join $out_dir sqf_staging.sv]
set handle [open $path]
set text [read $handle]
close $handle

set count [regsub -all {released\[drop_partner_slot\] = 1'b1;} $text \
    {released[drop_partner_slot] = 1'b1;
      released[42] = 1'b1;} text]
if {$count != 1} {
    error "bad case: $count partner releases in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: partner drop also frees slot 42"

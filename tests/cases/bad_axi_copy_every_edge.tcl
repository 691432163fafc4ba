# ============================================================================
# bad_axi_copy_every_edge.tcl RTL whose AXI copies load at every core edge
# ============================================================================
#
# tclsh tests/cases/bad_axi_copy_every_edge.tcl RTL_DIR OUT_DIR
#
# The AXI ready and valid copies load on every core edge instead of only
# where clk_cfg rises. The assertion on their load edges must stop the bench.

lassign $argv rtl_dir out_dir
file mkdir $out_dir
foreach source [glob -directory $rtl_dir *.sv] {
    file copy -force $source $out_dir
}

set path [file join $out_dir sqf_config.sv]
set handle [open $path]
set text [read $handle]
close $handle

set count [regsub -all {if \(cfg_phase \| test_mode \| rst\) begin} $text {if (1'b1) begin} text]
if {$count != 1} {
    error "bad case: $count loads of the AXI copies in $path"
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "bad case: AXI copies load at every core edge"

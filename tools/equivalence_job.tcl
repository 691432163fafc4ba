# ============================================================================
# equivalence_job.tcl         job file for the netlist proof
# ============================================================================
#
# Usage: tclsh equivalence_job.tcl JOB.yaml "LIBERTY..." THREADS ["INPUT..."]
#
# The reference, its box list, the netlist and the synthesis stages lie in
# the folder in/ beside the job, as the checker wants its inputs one level down.

lassign $argv job libraries threads held
if {$held eq ""} {
    set held scan_en
}

set quoted [lmap library $libraries { format '%s' $library }]

set channel [open $job w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: 'sqf'"
puts $channel "verilog_design2_top: 'sqf'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \[clk_core, clk_db\]"
# Two clocks, so pulses and crossings are left to the timing and crossing checks.
puts $channel "control_rule: off"
# Shift is off, and test mode too where it is held: the scan flops then act
# as the plain flops of the RTL.
puts $channel "constants: {[join [lmap input $held { format {%s: 0} $input }] {, }]}"
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 3600"
puts $channel "report_json: 'report.json'"
close $channel

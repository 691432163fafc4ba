# ============================================================================
# rtl_equivalence_job.tcl     job file for a proof between two RTL versions
# ============================================================================
#
# Usage: tclsh rtl_equivalence_job.tcl JOB.yaml TOP "LIBERTY..." THREADS
#
# The golden reference and the candidate in generic gates lie in the folder
# in/ beside the job. Scan shift and test mode are both held off.

lassign $argv job top libraries threads

set quoted [lmap library $libraries { format '%s' $library }]

set channel [open $job w]
puts $channel "input_paths:"
puts $channel "  - \['in/golden.v', 'in/golden.v.boxes'\]"
puts $channel "  - \['in/candidate.gates.v', 'in/golden.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
# The candidate holds the one-bit gates of synthesis before mapping.
puts $channel "fine_cells: both"
puts $channel "clock: \[clk_core, clk_db\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0, test_mode: 0}"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 1800"
puts $channel "report_json: 'report.json'"
close $channel

# ============================================================================
# sim_cells.tcl               cell models for netlist simulation
# ============================================================================
#
# tclsh scripts/sim_cells.tcl PLATFORM_DIR OUT_FILE

if {[llength $argv] != 2} {
    puts stderr "usage: sim_cells.tcl PLATFORM_DIR OUT_FILE"
    exit 1
}
lassign $argv platform out_file

set flavours {R L SL}
set source_dir $platform/verilog/stdcell

# ----------------------------------------------------------------------------
# Combinational cells from the kit
# ----------------------------------------------------------------------------

# The kit models only the RVT cells. LVT and SLVT cells have the same
# function, so each module is renamed for every flavour.
set out [open $out_file w]
puts $out "// Cell models for netlist simulation, written by scripts/sim_cells.tcl\n"
set modules 0
foreach group {AO INVBUF OA SIMPLE} {
    set files [glob -nocomplain $source_dir/asap7sc7p5t_${group}_RVT_TT_*.v]
    if {[llength $files] != 1} {
        puts stderr "sim_cells: no single $group model in $source_dir"
        exit 1
    }
    set handle [open [lindex $files 0]]
    set text [read $handle]
    close $handle
    foreach flavour $flavours {
        puts $out [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $text]
    }
    incr modules [regexp -all {\nmodule } $text]
}

# ----------------------------------------------------------------------------
# Sequential cells
# ----------------------------------------------------------------------------

# The kit's registers and clock gates take their inputs through the delayed
# signals of timing checks, which a run without specify blocks leaves
# undriven. They are modelled here with non-blocking updates, so that a zero
# delay clock tree cannot race the data.
foreach flavour $flavours {
    set suffix _ASAP7_75t_$flavour
    foreach drive {1 2 3 4} {
        puts $out "module SDFHx$drive$suffix (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
module SDFLx$drive$suffix (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule"
    }
    foreach drive {1 2 3} {
        puts $out "module DFFHQNx$drive$suffix (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
module DFFLQNx$drive$suffix (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(negedge CLK) QN <= ~D;
endmodule
module DHLx$drive$suffix (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(CLK or D) if (CLK) Q <= D;
endmodule
module DLLx$drive$suffix (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(CLK or D) if (!CLK) Q <= D;
endmodule"
    }
    foreach drive {x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC} {
        puts $out "module ICG$drive$suffix (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule"
    }
}
close $out
puts "sim_cells: [expr {$modules * [llength $flavours]}] combinational models and own registers in $out_file"

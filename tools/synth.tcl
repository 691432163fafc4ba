# ============================================================================
# synth.tcl                   gatesyn synthesis of the sqf block
# ============================================================================
#
# Run by tools.mk as: gatesyn tools/synth.tcl
# Every input comes from the environment that tools.mk exports.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set out_dir [need SYNTH_OUT_DIR]
set_thread_count [need NUM_CORES]

# ----------------------------------------------------------------------------
# Libraries and technology
# ----------------------------------------------------------------------------

# The first Liberty file sets the units, so the standard cells go ahead of the macros.
foreach lib [need SYNTH_CELL_LIBS] {
    read_liberty $lib
}
foreach lib [need SYNTH_MACRO_LIBS] {
    read_liberty $lib
}
foreach lef [need SYNTH_LEFS] {
    read_lef $lef
}
flow_source [need SYNTH_WIRE_RC]

set_dont_use [need SYNTH_DONT_USE]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A slash joins flattened names, so the constraints name leaf pins as
# hierarchical paths (u_clocks/u_cfg_clock_buf/u_cell/Y).
set_flatten_separator /

# Registers keep their source names and none are merged, so the sign-off
# comparison against the RTL pairs every register.
set_register_policy keep
set_keep_registers

read_rtl -top [need SYNTH_TOP] {*}[need SYNTH_SOURCES]
read_sdc -read_dir [need SYNTH_SDC_DIR] [need SYNTH_SDC]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort [need SYNTH_EFFORT] -stages $out_dir/stages

write_netlist -flat $out_dir/[need SYNTH_TOP].v

report_cell_usage
report_design_area
report_results
report_checks -path_count 5

# ============================================================================
# hold_classes.tcl            worst hold at FF by class of path
# ============================================================================
#
# Run in the layout tool with HOLD_DB (the routed database), HOLD_SDC,
# HOLD_SPEF and HOLD_MACRO_DIR (the SRAM release) in the environment.

foreach name {HOLD_DB HOLD_SDC HOLD_SPEF HOLD_MACRO_DIR FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_classes: $name is not set"
    }
}

# ----------------------------------------------------------------------------
# Design at the fast corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib
}
foreach shape {fakeram_256x64 fakeram7_64x256} {
    read_liberty $::env(HOLD_MACRO_DIR)/lib/$shape.lib
}
read_db $::env(HOLD_DB)

# The parasitics are read before the constraints, so that the port budgets
# take their reference register on the extracted wires, and again after them,
# because the timer keeps the wire models that it reduced before the
# constraints set the port loads.
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(HOLD_SPEF)

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Scan inputs and enables are timed in every mode, so the functional data
# inputs get a class of their own, which is what capture cycles use.
set register_pins {}
set data_pins     {}
set scan_pins     {}
set sram_pins     {}
foreach pin [all_registers -data_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend sram_pins $pin
        continue
    }
    lappend register_pins $pin
    if {[get_property $pin lib_pin_name] in {SI SE}} {
        lappend scan_pins $pin
    } else {
        lappend data_pins $pin
    }
}
foreach {kind pins} [list register $register_pins data $data_pins scan $scan_pins SRAM $sram_pins] {
    if {![llength $pins]} {
        error "hold_classes: no $kind data pins"
    }
}

# ----------------------------------------------------------------------------
# Worst hold of each class
# ----------------------------------------------------------------------------

set classes [list \
    input_to_register    [list -from [all_inputs -no_clocks] -to $register_pins] \
    register_to_output   [list -from [all_registers -clock_pins] -to [all_outputs]] \
    into_sram            [list -to $sram_pins] \
    register_to_register [list -from [all_registers -clock_pins] -to $register_pins] \
    register_to_data     [list -from [all_registers -clock_pins] -to $data_pins] \
    register_to_scan     [list -from [all_registers -clock_pins] -to $scan_pins]]

puts "Hold at the fast corner, [file tail $::env(HOLD_SDC)], extracted parasitics"
puts [format "%-22s %9s  %-8s  %s" class "slack ps" clock "startpoint -> endpoint"]
set failures 0
foreach {class options} $classes {
    set worst {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1 {*}$options] {
        if {$worst eq {} || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst eq {}} {
        puts [format "%-22s %9s" $class "no path"]
        incr failures
        continue
    }
    puts [format "%-22s %9.1f  %-8s  %s -> %s" $class [get_property $worst slack] \
              [get_name [get_property $worst endpoint_clock]] \
              [get_full_name [get_property $worst startpoint]] \
              [get_full_name [get_property $worst endpoint]]]
}

report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 2
exit [expr {$failures > 0}]

# ============================================================================
# timing_groups.tcl           failing setup endpoints by unit and class
# ============================================================================
#
# Run in the layout tool with GROUPS_DB (a placed database), GROUPS_SDC and
# GROUPS_MACRO_DIR (the SRAM release) in the environment. GROUPS_LIMIT caps
# the endpoints read, GROUPS_PATHS the worst paths printed in full. With
# GROUPS_PROPAGATED=1 the clock tree of a later database is timed.

foreach name {GROUPS_DB GROUPS_SDC GROUPS_MACRO_DIR FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_groups: $name is not set"
    }
}
set limit 20000
if {[info exists ::env(GROUPS_LIMIT)]} {
    set limit $::env(GROUPS_LIMIT)
}
set full_paths 6
if {[info exists ::env(GROUPS_PATHS)]} {
    set full_paths $::env(GROUPS_PATHS)
}

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach shape {fakeram_256x64 fakeram7_64x256} {
    read_liberty $::env(GROUPS_MACRO_DIR)/lib/$shape.lib
}
read_db $::env(GROUPS_DB)
set clock_note "ideal clocks"
if {[info exists ::env(GROUPS_PROPAGATED)] && $::env(GROUPS_PROPAGATED)} {
    set ::clock_tree_built 1
    set clock_note "propagated clocks"
}
read_sdc $::env(GROUPS_SDC)
if {$clock_note eq "propagated clocks"} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

proc is_macro {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# Unit of a register or macro pin: the first level of its instance name
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^\\?(u_[A-Za-z0-9_]+)[/.]} $name -> unit]} {
        return $unit
    }
    return top
}

proc path_class {start end} {
    if {[get_property $start is_port]} {
        return port_input
    }
    if {[get_property $end is_port]} {
        return port_output
    }
    if {[is_macro $start]} {
        return sram_read
    }
    if {[is_macro $end]} {
        return sram_write
    }
    return register
}

# Combinational cells between start and end, counted by their output pins
proc logic_depth {path_end} {
    set depth 0
    set points [get_property $path_end points]
    foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    return $depth
}

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0]
puts "timing_groups: [llength $ends] failing endpoints at SS, $clock_note, placement parasitics"
if {[llength $ends] >= $limit} {
    puts "timing_groups: FAIL the endpoint limit of $limit was reached, so the groups are incomplete"
}

array set count {}
array set worst {}
array set deepest {}
array set depth_sum {}
array set worst_path {}
array set worst_pins {}
foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    set class     [path_class $start_pin $end_pin]
    if {$class eq "port_output" || [get_property $end_pin is_port]} {
        set unit [unit_of $start_pin]
    } else {
        set unit [unit_of $end_pin]
    }
    set key   "$unit $class"
    set slack [get_property $end slack]
    set depth [logic_depth $end]
    if {![info exists count($key)]} {
        set count($key)     0
        set worst($key)     $slack
        set deepest($key)   $depth
        set depth_sum($key) 0
        set worst_path($key) "[get_full_name $start_pin] -> [get_full_name $end_pin]"
        set worst_pins($key) [list $start_pin $end_pin]
    }
    incr count($key)
    incr depth_sum($key) $depth
    if {$slack < $worst($key)} {
        set worst($key)      $slack
        set worst_path($key) "[get_full_name $start_pin] -> [get_full_name $end_pin]"
        set worst_pins($key) [list $start_pin $end_pin]
    }
    if {$depth > $deepest($key)} {
        set deepest($key) $depth
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rows {}
foreach key [array names count] {
    lappend rows [list $key $worst($key)]
}
set rows [lsort -real -index 1 $rows]

puts ""
puts [format "%-22s %-12s %6s %9s %6s %6s  %s" unit class count "worst ps" "depth" "mean" "worst path"]
foreach row $rows {
    set key [lindex $row 0]
    lassign $key unit class
    puts [format "%-22s %-12s %6d %9.1f %6d %6.1f  %s" $unit $class $count($key) $worst($key) \
              $deepest($key) [expr {double($depth_sum($key)) / $count($key)}] $worst_path($key)]
}
puts ""
report_wns
report_tns

puts ""
puts "Worst path of the worst groups"
foreach row [lrange $rows 0 [expr {$full_paths - 1}]] {
    lassign $worst_pins([lindex $row 0]) start_pin end_pin
    report_checks -path_delay max -from $start_pin -to $end_pin -format full -digits 1
}

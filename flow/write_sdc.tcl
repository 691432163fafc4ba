# ============================================================================
# write_sdc.tcl               stand-alone constraints of one mode
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set mode     $::env(SDC_MODE)

# ----------------------------------------------------------------------------
# Routed block at SS, TT and FF
# ----------------------------------------------------------------------------

# All three corners are loaded, so that each port budget takes the one
# reference register that lies nearest its clock's mean arrival at all of
# them, and a single file serves every corner.
define_corners slow typ fast
foreach {corner tag} {slow SS typ TT fast FF} {
    foreach flavour {LVT SLVT RVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    foreach shape {fakeram_256x64 fakeram7_64x256} {
        read_liberty -corner $corner $::env(SDC_MACRO_DIR)/lib/$shape.lib
    }
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

# A grade file read first sets the core period of that speed grade.
set ::clock_tree_built 1
if {[info exists ::env(SDC_GRADE)] && $::env(SDC_GRADE) ne ""} {
    read_sdc $::env(SDC_GRADE)
}
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

# The writer picks each clock's reference register once, here, and both the
# written file and the table name it. A register behind a clock gate that the
# mode holds open, with an enable at 1, is never picked. OpenSTA passes no
# rising edge through the kit's clock gate in that state, so every port delay
# that counted from such a register would be left untimed there.

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival_at {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

source [file join [file dirname [info script]] .. scripts clock_gates.tcl]
lassign [open_gate_clock_pins] held gated
puts "write_sdc: [dict size $gated] clock pins below [llength $held] clock gates held open"

set clocks [lsort [lmap object [all_clocks] {get_name $object}]]
set corners {slow typ fast}
set chosen [dict create]
foreach clock $clocks {
    foreach corner $corners {
        dict set means $clock $corner [mean_clock_arrival $clock $corner]
    }
    set best ""
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        if {[dict exists $gated $name] || [get_property $cell is_macro]} {
            continue
        }
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
            continue
        }
        set offset 0.0
        foreach corner $corners {
            set arrival [clock_arrival_at $pin $clock $corner]
            if {$arrival eq ""} {
                set offset ""
                break
            }
            set offset [expr {max($offset, abs($arrival - [dict get $means $clock $corner]))}]
        }
        if {$offset eq ""} {
            continue
        }
        if {$best eq "" || $offset < [lindex $best 0] || ($offset == [lindex $best 0] && $name < [lindex $best 1])} {
            set best [list $offset $name $pin]
        }
    }
    if {$best eq ""} {
        error "write_sdc: $clock reaches no register outside the clock gates"
    }
    dict set chosen $clock [lindex $best 2]
}

# Offset of each reference register from its clock's mean arrival, for the
# datasheet
set table [list [format "%-10s %-8s %8s %8s %8s  %s" clock corner mean pin offset "reference register"]]
dict for {clock pin} $chosen {
    foreach corner $corners {
        set mean    [dict get $means $clock $corner]
        set arrival [clock_arrival_at $pin $clock $corner]
        lappend table [format "%-10s %-8s %8.1f %8.1f %8.2f  %s" $clock $corner $mean $arrival \
            [expr {$arrival - $mean}] [get_full_name $pin]]
    }
}
set handle [open $::env(SDC_TABLE) w]
puts $handle [join $table \n]
close $handle
puts [join $table \n]

# The file names a pin as the writer does, with the hierarchy separators
# inside the flat instance name escaped.
dict for {clock pin} $chosen {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set written "[string map {/ \\/} $cell]/[lindex [split [get_full_name $pin] /] end]"
    if {[get_full_name [get_pins $written]] ne [get_full_name $pin]} {
        error "write_sdc: $written does not name [get_full_name $pin]"
    }
    dict set references $clock $written
}

# ----------------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------------

set raw $::env(SDC_OUT).raw
write_sdc -digits 4 $raw

# The writer's stamp lines go, so does the library that a driving cell names,
# because that library belongs to one corner. Repeated derates, one for each
# corner, are written once.
set handle [open $raw]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
file delete $raw

set handle [open $::env(SDC_OUT) w]
puts $handle "# [string repeat = 76]"
puts $handle [format "# %-27s %s" [file tail $::env(SDC_OUT)] "$mode mode constraints, stand-alone"]
puts $handle "# [string repeat = 76]"
puts $handle "#"
puts $handle "# Generated by make handoff from constraints/$mode.sdc on the routed layout."
puts $handle "# Do not edit. The reasons for the exceptions are given in that file. Port"
puts $handle "# delays count from the named reference register, the one nearest the mean"
puts $handle "# clock arrival of its clock at SS, TT and FF among the registers behind"
puts $handle "# no clock gate that the mode holds open. Times are in ps, loads in fF."
puts $handle ""
set seen [dict create]
set replaced [dict create]
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} {
        continue
    }
    if {[string match "*-reference_pin*" $line]} {
        set pattern {-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]}
        if {![regexp -- $pattern $line -> clock picked] || ![dict exists $references $clock]} {
            error "write_sdc: unexpected port delay: $line"
        }
        dict set replaced $clock $picked 1
        set line [string map [list "-reference_pin \[get_pins {$picked}\]" \
            "-reference_pin \[get_pins {[dict get $references $clock]}\]"] $line]
    }
    if {[string match "set_driving_cell *" $line]} {
        regsub {\s-library\s+\S+} $line {} line
    }
    if {[string match "set_timing_derate *" $line]} {
        if {[dict exists $seen $line]} {
            continue
        }
        dict set seen $line 1
    }
    puts $handle $line
}
close $handle

dict for {clock picks} $replaced {
    if {[dict size $picks] != 1} {
        error "write_sdc: the port delays of $clock name [dict size $picks] reference registers"
    }
    puts "write_sdc: $clock counts from [dict get $references $clock], where the constraints\
        picked [dict keys $picks]"
}

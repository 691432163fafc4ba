# ============================================================================
# check_sdc.tcl               hand-off constraints read on the hand-off views
# ============================================================================
#
# Run in a timer with CHECK_NETLIST, CHECK_SPEF, CHECK_SDC, CHECK_CORNER and
# CHECK_MACRO_DIR in the environment. The lines between the two markers are
# the timer's messages on the constraints, and any warning or error there
# fails the check.

foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_CORNER CHECK_MACRO_DIR FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_sdc: $name is not set"
    }
}

# ----------------------------------------------------------------------------
# Hand-off netlist and parasitics at one corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set tag      [dict get {slow SS typ TT fast FF} $::env(CHECK_CORNER)]

foreach flavour {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
foreach shape {fakeram_256x64 fakeram7_64x256} {
    read_liberty $::env(CHECK_MACRO_DIR)/lib/$shape.lib
}

# A layout tool builds its database from the netlist and needs the cells'
# abstracts for that. A plain timer has no such command and needs none.
if {[info commands read_lef] ne ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach shape {fakeram_256x64 fakeram7_64x256} {
        read_lef $::env(CHECK_MACRO_DIR)/lef/$shape.lef
    }
}
read_verilog $::env(CHECK_NETLIST)
link_design sqf
read_spef $::env(CHECK_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

puts "check_sdc: reading $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "check_sdc: error: $message"
}
puts "check_sdc: read"

# ----------------------------------------------------------------------------
# Slack as a reading of the constraints
# ----------------------------------------------------------------------------

set clocks [all_clocks]
if {[llength $clocks] == 0} {
    puts "check_sdc: error: no clock defined"
}
puts "check_sdc: [llength $clocks] clocks at $::env(CHECK_CORNER)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Untimed endpoints
# ----------------------------------------------------------------------------

# Every line of the timer's list is read, so that a changed message fails
# the check instead of giving a wrong count.
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set announced 0
set untimed {}
foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> announced]} {
        continue
    }
    if {[regexp {^  (\S+)$} $line -> name]} {
        lappend untimed $name
    } elseif {[string trim $line] ne ""} {
        error "check_sdc: unexpected line in the list of unconstrained endpoints: $line"
    }
}
if {$announced != [llength $untimed]} {
    error "check_sdc: $announced unconstrained endpoints announced, [llength $untimed] listed"
}

# Each one is put down to the clock gates that the mode holds open, or to an
# input that drives nothing, where it can, and named otherwise.
source [file join [file dirname [info script]] clock_gates.tcl]
lassign [open_gate_clock_pins] held below

# The timer's list leaves out some data pins of a register that no rising
# clock edge reaches, so those pins are added to it.
set edgeless 0
set listed [dict create]
foreach name $untimed {
    dict set listed $name 1
}
dict for {name flag} $below {
    set clock [get_pins $name]
    with_output_to_variable arrivals [list report_arrival $clock]
    if {[regexp {\^\) r [-0-9.]+:} $arrivals]} {
        continue
    }
    incr edgeless
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock] -filter "direction == input"] {
        set data [get_full_name $pin]
        if {$data ne $name && [sta::pin_sim_logic_value $pin] eq "X" && ![dict exists $listed $data]} {
            dict set listed $data 1
            lappend untimed $data
        }
    }
}

# An output whose delay counts from a pin without a rising edge has no path
# either, and the list leaves it out too.
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $listed $name] && [llength [find_timing_paths -to $port -path_delay max]] == 0} {
        dict set listed $name 1
        lappend untimed $name
    }
}

set captured 0
set launched 0
set unused   0
set other    {}
foreach name $untimed {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports $name]
        if {[get_property $pin direction] eq "input"
            && [llength [get_fanout -from $pin -flat -endpoints_only]] == 0} {
            incr unused
            continue
        }
    } else {
        set clocked 0
        foreach sibling [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
            if {[dict exists $below [get_full_name $sibling]]} {
                set clocked 1
            }
        }
        if {$clocked} {
            incr captured
            continue
        }
    }
    set starts [get_fanin -to $pin -startpoints_only -flat]
    set gated [llength $starts]
    foreach start $starts {
        if {![dict exists $below [get_full_name $start]]} {
            set gated 0
            break
        }
    }
    if {$gated} {
        incr launched
    } else {
        lappend other $name
    }
}

puts "check_sdc: untimed endpoints [llength $untimed], of which the timer lists $announced"
puts "check_sdc: untimed below [llength $held] open clock gates: $captured data pins of their registers,\
    $launched endpoints fed only from those registers"
puts "check_sdc: untimed inputs that drive nothing: $unused"
puts "check_sdc: untimed for another cause: [string trim "[llength $other] [lrange $other 0 9]"]"
puts "check_sdc: untimed registers below open clock gates, without a rising clock edge: $edgeless of [dict size $below]"

# ============================================================================
# check_clocks.tcl            clock skew, insertion delay and SLVT share
# ============================================================================
#
# Run in OpenROAD with CHECK_DB (a database of the flow), CHECK_SDC, CHECK_CORNER (slow or fast), CHECK_MACRO_DIR
# (the SRAM release) and, for a routed layout, CHECK_SPEF in the environment.
# CHECK_SDC is the block's own constraint file, read on the built tree.

set failures 0
set passes   0

proc verdict {name ok detail} {
    if {$ok} {
        incr ::passes
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        incr ::failures
        puts [format "FAIL  %-28s %s" $name $detail]
    }
}

# ----------------------------------------------------------------------------
# Limits of the specification, in ps
# ----------------------------------------------------------------------------

set max_skew      80.0
set max_sram_lead 40.0
set max_insertion {clk_core 350.0 clk_cfg 420.0}
set max_slvt      0.32

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# The register behind the clk_cfg source buffer is the divider, a sink group
# of its own ahead of the clk_core tree, so it is reported apart.
proc divider_register {} {
    set buffer ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *u_cfg_clock_buf*u_cell [string map {\\ {}} [$inst getName]]]} {
            set buffer $inst
        }
    }
    if {$buffer eq ""} {
        error "no clk_cfg source buffer"
    }
    set net [[$buffer findITerm A] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[string match SDF* [[$driver getMaster] getName]]} {
            return [string map {\\ {}} [$driver getName]]
        }
        set net [[$driver findITerm A] getNet]
    }
    error "no register drives the clk_cfg source buffer"
}

# Clock and latency of the rising edge at a pin, midway between early and late.
proc pin_latency {pin} {
    with_output_to_variable report {report_arrival -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
        return {}
    }
    list $clock [expr {($early + $late) / 2.0}]
}

proc check_all {} {
    global max_skew max_sram_lead max_insertion max_slvt
    foreach name {CHECK_DB CHECK_SDC CHECK_CORNER CHECK_MACRO_DIR FLOW_HOME} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    set corner $::env(CHECK_CORNER)
    switch $corner {
        slow    { set tag SS }
        fast    { set tag FF }
        default { error "CHECK_CORNER must be slow or fast" }
    }

    # ------------------------------------------------------------------------
    # Design at one corner
    # ------------------------------------------------------------------------

    # One corner a session, because a generated clock's latency mixes corners
    # when several are loaded.
    set platform $::env(FLOW_HOME)/platforms/asap7
    set libraries {}
    foreach flavour {LVT SLVT RVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib.gz]
        }
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib]
    }
    if {[llength $libraries] != 15} {
        error "[llength $libraries] cell libraries found for $corner, 15 expected"
    }
    foreach library $libraries {
        read_liberty $library
    }
    foreach shape {fakeram_256x64 fakeram7_64x256} {
        read_liberty $::env(CHECK_MACRO_DIR)/lib/$shape.lib
    }
    read_db $::env(CHECK_DB)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        read_spef $::env(CHECK_SPEF)
        set parasitics "extracted"
    } else {
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
    puts "Clocks at the $corner corner, $parasitics parasitics"

    # ------------------------------------------------------------------------
    # Latency of every clock pin
    # ------------------------------------------------------------------------

    set divider [divider_register]

    # Trunk end, against the segment budget of the tree
    set trunk_end {}
    foreach pin [get_pins -quiet clk_core_trunk_*/Y] {
        set found [pin_latency $pin]
        if {[llength $found] == 2 && ($trunk_end eq {} || [lindex $found 1] > [lindex $trunk_end 1])} {
            set trunk_end [list [get_full_name $pin] [lindex $found 1]]
        }
    }
    if {$trunk_end eq {}} {
        error "no clk_core trunk buffer output has a clock arrival"
    }
    puts [format "NOTE  %-28s %s at %.1f ps, the tree below it takes the rest" trunk_clk_core {*}$trunk_end]
    set registers [dict create]
    set srams     [dict create]
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set inst [string map {\\ {}} [get_full_name [$pin instance]]]
        set found [pin_latency $pin]
        if {[llength $found] == 0} {
            lappend unclocked $name
            continue
        }
        lassign $found clock latency
        if {$inst eq $divider} {
            puts [format "NOTE  %-28s %s at %.1f ps, its own early sink group" divider $inst $latency]
            continue
        }
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
            dict lappend srams $clock [list $name $latency]
        } else {
            dict lappend registers $clock [list $name $latency]
        }
    }
    verdict clocked_pins [expr {[llength $unclocked] == 0 && [dict size $registers] > 0}] \
        "[llength $unclocked] clock pins without a rising clock edge [lrange $unclocked 0 3]"

    # ------------------------------------------------------------------------
    # Skew and insertion delay per domain
    # ------------------------------------------------------------------------

    foreach clock [lsort [dict keys $registers]] {
        set register_times [lmap entry [dict get $registers $clock] {lindex $entry 1}]
        set sram_entries   [expr {[dict exists $srams $clock] ? [dict get $srams $clock] : {}}]
        set sram_times     [lmap entry $sram_entries {lindex $entry 1}]
        set all_times      [concat $register_times $sram_times]

        set low   [tcl::mathfunc::min {*}$all_times]
        set high  [tcl::mathfunc::max {*}$all_times]
        set mean  [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
        set skew  [expr {$high - $low}]

        verdict skew_$clock [expr {$skew <= $max_skew}] \
            [format "%.1f ps over %d registers and %d SRAMs (%.1f to %.1f), limit %.0f" \
                 $skew [llength $register_times] [llength $sram_times] $low $high $max_skew]

        if {[dict exists $max_insertion $clock]} {
            set limit [dict get $max_insertion $clock]
            verdict insertion_$clock [expr {$high <= $limit}] \
                [format "%.1f ps at the latest pin, mean %.1f, limit %.0f" $high $mean $limit]
        } else {
            puts [format "NOTE  %-28s %.1f ps at the latest pin, mean %.1f, no limit" insertion_$clock $high $mean]
        }

        if {[llength $sram_times] > 0} {
            set lead [expr {$mean - [tcl::mathfunc::min {*}$sram_times]}]
            set lag  [expr {[tcl::mathfunc::max {*}$sram_times] - $mean}]
            verdict sram_lead_$clock [expr {$lead <= $max_sram_lead}] \
                [format "SRAM clock pins %.1f ps ahead of the register mean at most (%.1f ps behind at most), limit %.0f" \
                     $lead $lag $max_sram_lead]
        }
    }

    # ------------------------------------------------------------------------
    # SLVT share
    # ------------------------------------------------------------------------

    set cells 0
    set slvt  0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {$cells > 0 ? double($slvt) / $cells : 1.0}]
    verdict slvt_share [expr {$cells > 0 && $share <= $max_slvt}] \
        [format "%d of %d cells SLVT (%.1f%%), limit %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $max_slvt}]]
}

if {[catch check_all message]} {
    puts "FAIL  check_clocks could not run: $message"
    exit 1
}
puts "check_clocks $::env(CHECK_CORNER): $passes passed, $failures failed"
exit [expr {$failures > 0}]

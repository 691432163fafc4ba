# ============================================================================
# check_floorplan.tcl         floorplan, pin and scan targets of a layout
# ============================================================================
#
# Run in OpenROAD with CHECK_DEF (a DEF of the flow), CHECK_STAGE (floorplan
# or placed) and CHECK_MACRO_DIR (the SRAM release) in the environment.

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

proc um {value} {
    ord::dbu_to_microns $value
}

# Settings of the flow, read from its configuration so that both are held to
# the same targets.
proc flow_setting {name} {
    set config [open [file join [file dirname [info script]] .. flow config.mk]]
    set text [read $config]
    close $config
    if {![regexp -line "^(?:override +)?(?:export +)?$name +\[:?\]?= *(\\S+)" $text -> value]} {
        error "check_floorplan: flow/config.mk does not set $name"
    }
    return $value
}

# A reference list without its comments and heading
proc read_reference {path} {
    set file [open $path]
    set lines {}
    foreach line [split [read $file] \n] {
        if {[string match #* $line] || [string trim $line] eq "" || [regexp {^(edge|net) } $line]} {
            continue
        }
        lappend lines $line
    }
    close $file
    if {[llength $lines] == 0} {
        error "check_floorplan: $path holds no rows"
    }
    return [join $lines \n]
}

proc check_all {} {
    foreach name {CHECK_DEF CHECK_STAGE CHECK_MACRO_DIR FLOW_HOME} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "check_floorplan: $name is not set"
        }
    }
    set stage $::env(CHECK_STAGE)
    if {$stage ni {floorplan global placed}} {
        error "check_floorplan: CHECK_STAGE must be floorplan, global or placed"
    }

    # ------------------------------------------------------------------------
    # Layout
    # ------------------------------------------------------------------------

    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach shape {fakeram_256x64 fakeram7_64x256} {
        read_lef $::env(CHECK_MACRO_DIR)/lef/$shape.lef
    }
    read_def $::env(CHECK_DEF)

    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set core_lx [um [$core xMin]]
    set core_ly [um [$core yMin]]
    set core_ux [um [$core xMax]]
    set core_uy [um [$core yMax]]
    set core_width  [expr {$core_ux - $core_lx}]
    set core_height [expr {$core_uy - $core_ly}]

    # ------------------------------------------------------------------------
    # Core size and utilization
    # ------------------------------------------------------------------------

    set aspect [expr {$core_width / $core_height}]
    verdict aspect_ratio [expr {$aspect >= 1.4 && $aspect <= 1.6}] \
        [format "core %.2f x %.2f um, %.3f wide per high, target 1.5" $core_width $core_height $aspect]

    set cell_area  0.0
    set tap_area   0.0
    set macro_area 0.0
    set cells      0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
    set target [flow_setting CORE_TARGET_UTILIZATION]
    set detail [format "%.1f%% of the core, %d cells %.0f um2, macros %.0f um2, taps %.0f um2" \
                    [expr {100 * $utilization}] $cells $cell_area $macro_area $tap_area]
    if {$stage eq "floorplan"} {
        # The figure derived from the synthesis of release 2.1, within half a point
        verdict utilization [expr {abs($utilization - $target) <= 0.005}] \
            "$detail, [format %.1f [expr {100 * $target}]]% derived for the RTL of release 2.1 in the fixed outline"
    } else {
        verdict utilization [expr {$utilization >= $target && $utilization <= $target + 0.15}] \
            "$detail, [format %.1f [expr {100 * $target}]]% at the floorplan plus scan, taps and repair"
    }

    # ------------------------------------------------------------------------
    # Drop-in for release 1.2
    # ------------------------------------------------------------------------

    # Pins and M9 straps are held to the lists of the release 1.2 layout, to
    # the nanometre, because the top level lands on them unchanged.
    source [file join [file dirname [info script]] pin_table.tcl]
    set cases [file join [file dirname [info script]] .. tests cases]
    set reference {}
    foreach line [split [read_reference [file join $cases release_1_2_pins.txt]] \n] {
        lappend reference [string trim [regsub -all { +} $line " "]]
    }
    set current {}
    foreach row [pin_table $block] {
        if {$stage eq "floorplan" && [lindex $row 0] eq "supply"} {
            continue
        }
        lappend current [join $row " "]
    }
    if {$stage eq "floorplan"} {
        set reference [lsearch -all -inline -not $reference "supply *"]
    }
    set moved {}
    foreach line $current {
        if {$line ni $reference} {
            lappend moved [lindex $line 2]
        }
    }
    foreach line $reference {
        if {$line ni $current} {
            lappend moved "[lindex $line 2] (release 1.2)"
        }
    }
    verdict drop_in_pins [expr {[llength $moved] == 0 && [llength $current] == [llength $reference]}] \
        "[llength $current] pins against [llength $reference] of release 1.2, [llength $moved] differ [lrange [lsort -unique $moved] 0 3]"

    if {$stage ne "floorplan"} {
        set reference {}
        foreach line [split [read_reference [file join $cases release_1_2_m9_straps.txt]] \n] {
            lappend reference [string trim [regsub -all { +} $line " "]]
        }
        set current {}
        foreach row [strap_table $block] {
            lappend current [join $row " "]
        }
        set differ 0
        foreach line $current {
            if {$line ni $reference} {
                incr differ
            }
        }
        verdict drop_in_straps [expr {$differ == 0 && [llength $current] == [llength $reference]}] \
            "[llength $current] M9 supply straps against [llength $reference] of release 1.2, $differ differ"
    }

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------

    set top_signal [flow_setting MAX_ROUTING_LAYER]
    verdict signal_layers [expr {$top_signal eq "M7"}] "the router's top signal layer is $top_signal"

    set high_signal {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level < 1 || $level > 7} {
                    lappend high_signal [$bterm getName]
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        foreach shape [[$net getWire] getShapes] {
            if {[$shape isVia]} {
                continue
            }
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > 7} {
                lappend high_signal [$net getName]
            }
        }
    }
    verdict signal_shapes [expr {[llength $high_signal] == 0}] \
        "signal pins and wires on M1 to M7 ([llength $high_signal] above)"

    # ------------------------------------------------------------------------
    # Pins by side
    # ------------------------------------------------------------------------

    set die_ux [um [$die xMax]]
    set die_uy [um [$die yMax]]
    set misplaced {}
    set side_layers [dict create west {} east {} south {}]
    set pins 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch -glob $name {
            dma_*                          { set want west }
            be_*                           { set want east }
            clk_* - rst_*                  { set want corner }
            db_* - cpl_* - axi_* - scan_* -
            test_mode - cfg_phase          { set want south }
            default                        { set want none }
        }
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} {
            lappend misplaced "$name (no single pin)"
            continue
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set layer [[$box getTechLayer] getName]
        if {$x < 0.5} {
            set side west
        } elseif {$x > $die_ux - 0.5} {
            set side east
        } elseif {$y < 0.5} {
            set side south
        } else {
            set side north
        }
        if {$want eq "corner"} {
            set ok [expr {$side eq "south" && $x <= 15.0 || $side eq "west" && $y <= 15.0}]
        } else {
            set ok [expr {$side eq $want}]
        }
        if {!$ok} {
            lappend misplaced "$name ($side, wanted $want)"
        }
        if {[dict exists $side_layers $side] && $layer ni [dict get $side_layers $side]} {
            dict lappend side_layers $side $layer
        }
        incr pins
    }
    verdict pin_sides [expr {[llength $misplaced] == 0}] \
        "$pins ports, [llength $misplaced] off their side [lrange $misplaced 0 4]"

    set layer_faults {}
    foreach side {west east} {
        set layers [lsort [dict get $side_layers $side]]
        foreach layer $layers {
            if {[[$tech findLayer $layer] getDirection] ne "HORIZONTAL"} {
                lappend layer_faults "$side on $layer"
            }
        }
        if {[llength $layers] != 2} {
            lappend layer_faults "$side on [llength $layers] layers"
        }
    }
    verdict pin_layers [expr {[llength $layer_faults] == 0}] \
        "west [dict get $side_layers west], east [dict get $side_layers east], south [dict get $side_layers south] $layer_faults"

    if {$stage eq "floorplan"} {
        return
    }

    # ------------------------------------------------------------------------
    # Supply pins and straps
    # ------------------------------------------------------------------------

    set supply_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
    set supply_layers [lsort -unique $supply_layers]
    verdict supply_pins [expr {$supply_layers eq "M9"}] "block supply pins on $supply_layers"

    set strap_layers {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend strap_layers "$net_name:[[$box getTechLayer] getName]"
                }
            }
        }
    }
    set missing {}
    foreach net_name {VDD VSS} {
        foreach layer {M1 M5 M6 M7 M8 M9} {
            if {"$net_name:$layer" ni $strap_layers} {
                lappend missing $net_name:$layer
            }
        }
    }
    verdict supply_straps [expr {[llength $missing] == 0}] "rails and straps M1 to M9, missing: $missing"

    # ------------------------------------------------------------------------
    # Macro groups
    # ------------------------------------------------------------------------

    set groups {
        staging fakeram7_64x256 {u_staging/u_bank0_lo u_staging/u_bank0_hi
                                 u_staging/u_bank1_lo u_staging/u_bank1_hi}
        context fakeram_256x64  {u_context_table/u_bank0_lo u_context_table/u_bank0_hi
                                 u_context_table/u_bank1_lo u_context_table/u_bank1_hi}
        sq      fakeram_256x64  {u_ring_walker/u_sq_word_a u_ring_walker/u_sq_word_b}
    }

    # Macros are keyed by their wrapper's path, one macro in each wrapper.
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set wrapper [file dirname [string map {\\ {}} [$inst getName]]]
            if {[dict exists $macros $wrapper]} {
                error "check_floorplan: two macros in $wrapper"
            }
            dict set macros $wrapper $inst
        }
    }
    verdict macro_count [expr {[dict size $macros] == 10}] "[dict size $macros] macros, 10 planned"

    set box_of {}
    foreach {group shape paths} $groups {
        set group_faults {}
        set lx 1e9
        set ly 1e9
        set ux -1e9
        set uy -1e9
        foreach path $paths {
            if {![dict exists $macros $path]} {
                lappend group_faults "$path missing"
                continue
            }
            set inst [dict get $macros $path]
            if {[[$inst getMaster] getName] ne $shape} {
                lappend group_faults "$path is [[$inst getMaster] getName]"
            }
            set box [$inst getBBox]
            set box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            dict set box_of $path $box
            lassign $box mlx mly mux muy
            set lx [expr {min($lx, $mlx)}]
            set ly [expr {min($ly, $mly)}]
            set ux [expr {max($ux, $mux)}]
            set uy [expr {max($uy, $muy)}]

            # Low halves and word A face west (R0), high halves and word B east (MY).
            set want [expr {[string match *_lo $path] || [string match *word_a $path] ? "R0" : "MY"}]
            if {[$inst getOrient] ne $want} {
                lappend group_faults "$path [$inst getOrient], wanted $want"
            }
        }
        if {[llength $group_faults] == 0} {
            set center_x [expr {($core_lx + $core_ux) / 2}]
            switch $group {
                staging {
                    set ok [expr {abs($uy - $core_uy) < 0.1 && $lx > $center_x && $core_ux - $ux >= 14.0}]
                    set place "north-east, flush north, east of the middle"
                }
                context {
                    set ok [expr {abs($uy - $core_uy) < 0.1 && $ux < $center_x && $lx - $core_lx >= 14.0}]
                    set place "north-west, flush north"
                }
                sq {
                    set ok [expr {$ux < $center_x && $ly - $core_ly < 0.1 && $lx - $core_lx >= 14.0}]
                    set place "south-west, flush south"
                }
            }
            if {!$ok} {
                lappend group_faults "not $place"
            }
        }
        verdict macros_$group [expr {[llength $group_faults] == 0}] \
            [format "%.1f x %.1f um at %.1f %.1f %s" [expr {$ux - $lx}] [expr {$uy - $ly}] $lx $ly $group_faults]
    }

    # ------------------------------------------------------------------------
    # Macro edges and pin channels
    # ------------------------------------------------------------------------

    # Every macro is flush with a core edge or clear of it by 14 um, so that no
    # row beside it goes without taps.
    set edge_faults {}
    dict for {path box} $box_of {
        lassign $box lx ly ux uy
        foreach gap [list [expr {$lx - $core_lx}] [expr {$ly - $core_ly}] [expr {$core_ux - $ux}] [expr {$core_uy - $uy}]] {
            if {$gap > 0.1 && $gap < 14.0} {
                lappend edge_faults [format "%s %.2f um" $path $gap]
            }
        }
    }
    verdict macro_core_edges [expr {[llength $edge_faults] == 0}] "flush or 14 um clear [lrange $edge_faults 0 3]"

    # Pin edges never face each other across less than 30 um, which is the
    # escape of two staging edges at half use.
    set facing {}
    dict for {path box} $box_of {
        lassign $box lx ly ux uy
        set inst [dict get $macros $path]
        if {[$inst getOrient] ne "R0"} {
            continue
        }
        dict for {other obox} $box_of {
            lassign $obox olx oly oux ouy
            if {[[dict get $macros $other] getOrient] ne "MY" || $oux > $lx} {
                continue
            }
            if {$oly < $uy && $ly < $ouy && $lx - $oux < 30.0} {
                lappend facing [format "%s and %s %.1f um" $other $path [expr {$lx - $oux}]]
            }
        }
    }
    verdict macro_pin_edges [expr {[llength $facing] == 0}] "no facing pin edges [lrange $facing 0 2]"

    # ------------------------------------------------------------------------
    # Keep-outs
    # ------------------------------------------------------------------------

    set halo [flow_setting MACRO_ROWS_HALO_X]
    set intruders 0
    set blocked_edges 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict for {path mbox} $box_of {
            lassign $mbox lx ly ux uy
            if {$cx > $lx - $halo && $cx < $ux + $halo && $cy > $ly - $halo && $cy < $uy + $halo} {
                incr intruders
            }
        }
    }
    dict for {path mbox} $box_of {
        lassign $mbox lx ly ux uy
        set pin_x [expr {[[dict get $macros $path] getOrient] eq "R0" ? $lx : $ux}]
        foreach blockage [$block getBlockages] {
            set bbox [$blockage getBBox]
            if {[um [$bbox xMin]] <= $pin_x + 0.01 && [um [$bbox xMax]] >= $pin_x - 0.01 &&
                [um [$bbox yMin]] <= $ly + 0.01 && [um [$bbox yMax]] >= $uy - 0.01 &&
                [um [expr {[$bbox xMax] - [$bbox xMin]}]] >= 4.0} {
                incr blocked_edges
                break
            }
        }
    }
    # Global placement leaves cells off their rows, so cells in a halo are
    # judged only once the placement is legal.
    if {$stage eq "global"} {
        puts [format "NOTE  %-28s %s" macro_halos "$intruders cells within the $halo um halo before legalization, not judged"]
        set intruders 0
    }
    verdict macro_keep_outs [expr {$intruders == 0 && $blocked_edges == [dict size $box_of]}] \
        "$intruders cells within the $halo um halo, $blocked_edges of [dict size $box_of] pin edges kept clear"

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------

    set scan_net [[$block findBTerm scan_en] getNet]
    set flops 0
    set plain {}
    set loose {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            lappend plain "[$inst getName] $master_name"
            continue
        }
        if {![regexp {^SDF} $master_name]} {
            continue
        }
        incr flops
        # The scan enable reaches every flop from the port, through buffers and
        # an even number of inverters at most. Repair may use the kit's clock
        # inverters there too.
        set net [[$inst findITerm SE] getNet]
        set inversions 0
        for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne $scan_net} {incr depth} {
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] kind]} {
                set net "NULL"
                break
            }
            if {$kind in {INV CKINV}} {
                incr inversions
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$net ne $scan_net || $inversions % 2} {
            lappend loose [$inst getName]
        }
    }
    verdict scan_flops [expr {[llength $plain] == 0 && $flops > 0}] \
        "$flops scan flops, [llength $plain] other sequential cells [lrange $plain 0 3]"
    verdict scan_enable [expr {[llength $loose] == 0}] \
        "SE from port scan_en on every scan flop, [llength $loose] not [lrange $loose 0 3]"
}

if {[catch check_all message]} {
    puts "FAIL  check_floorplan could not run: $message"
    exit 1
}
puts "check_floorplan $::env(CHECK_STAGE): $passes passed, $failures failed"
exit [expr {$failures > 0}]

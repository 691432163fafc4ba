# ============================================================================
# eco_netlist.tcl             patched netlist into the routed layout
# ============================================================================

# Environment: ECO_START_ODB (routed layout), ECO_TARGET (target netlist of
# eco_target_netlist.tcl), ECO_SCAN_LIST (scan list of the start layout),
# ECO_CHAINS (chain lengths of the start layout), ECO_OUT_DIR, ECO_MACRO_DIR,
# ECO_THREADS, ECO_SETUP_MARGIN, FLOW_HOME, REPO_DIR.

foreach name {ECO_START_ODB ECO_TARGET ECO_SCAN_LIST ECO_CHAINS ECO_OUT_DIR ECO_MACRO_DIR ECO_THREADS ECO_SETUP_MARGIN FLOW_HOME REPO_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_netlist.tcl: $name is not set"
    }
}
set out_dir $::env(ECO_OUT_DIR)
set_thread_count $::env(ECO_THREADS)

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
    read_liberty $::env(ECO_MACRO_DIR)/lib/$shape.lib
}
read_db $::env(ECO_START_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

# The flow's barred cells stay barred in the ECO.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R}

# A cell counts as kept when its name, cell and place are those of the start
# layout. The new netlist's gate names can repeat old ones.
proc cell_key {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation]
}
proc kept {inst} {
    set name [$inst getName]
    expr {[dict exists $::old_cells $name] && [lrange [dict get $::old_cells $name] 1 end] eq [cell_key $inst]}
}
set old_cells {}
set old_clocks {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [$inst getPlacementStatus] {*}[cell_key $inst]]
    set clock [$inst findITerm CLK]
    if {[string match SDF* [[$inst getMaster] getName]] && [$clock getNet] ne "NULL"} {
        dict set old_clocks [$inst getName] [[$clock getNet] getName]
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

source $::env(REPO_DIR)/tools/eco_options.tcl
set changed [take_netlist $::env(ECO_TARGET)]
puts "eco_netlist: $changed nets with other pins"

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Clock pins of new and moved flops
# ----------------------------------------------------------------------------

# The netlist takes a flop's clock from any net of the same function, and it
# hung new flops and the held masks, which leave their clock gates, on a few
# early leaves in bunches. Each such flop takes instead the leaf of the
# nearest core-clock flop of the start layout, at most four more pins a
# leaf, so that its arrival is that of its neighbours.
set leaf_pattern clknet_leaf_*_clk_core_*
set leaf_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_clocks $name]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[$net getName] eq [dict get $old_clocks $name] && [string match $leaf_pattern [$net getName]]} {
        lappend leaf_flops [list $inst {*}[centre $inst]]
    }
}
set leaf_extra {}
set reclocked 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name  [$inst getName]
    set clock [$inst findITerm CLK]
    set now   [[$clock getNet] getName]
    if {![string match $leaf_pattern $now]} {
        continue
    }
    if {[dict exists $old_clocks $name] && $now eq [dict get $old_clocks $name]} {
        continue
    }
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach entry $leaf_flops {
        lassign $entry candidate cx cy
        set net [[$candidate findITerm CLK] getNet]
        if {[dict exists $leaf_extra [$net getName]] && [dict get $leaf_extra [$net getName]] >= 4} {
            continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_netlist.tcl: no clock leaf for [$inst getName]"
    }
    $clock disconnect
    $clock connect $best
    dict incr leaf_extra [$best getName]
    incr reclocked
}
puts "eco_netlist: $reclocked flops on the leaves of their neighbours, [dict size $leaf_extra] leaves"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# In the start layout every input port feeds buffers alone. Where the
# netlist removed a port's hold buffers and joined gates to the port's own
# net, the gates move behind a buffer of the port, and a port left without
# one gets one again. The repair removes buffers that it finds of no use
# to timing, so such a port buffer is kept under dont_touch.
set port_cell [$db findMaster BUFx2_ASAP7_75t_L]
set port_fixes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set buffer ""
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {$buffer eq "" && [string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
            set buffer [$iterm getInst]
        } else {
            lappend sinks $iterm
        }
    }
    set others {}
    foreach iterm $sinks {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend others $iterm
        }
    }
    if {[llength $others] == 0} {
        continue
    }
    if {$buffer eq ""} {
        set port_name [string map {[ _ ] {}} [$bterm getName]]
        set buffer [odb::dbInst_create $block $port_cell eco_input_$port_name]
        set box [$bterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect [odb::dbNet_create $block eco_input_${port_name}_net]
    }
    set target [[$buffer findITerm Y] getNet]
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $target
    }
    $buffer setDoNotTouch 1
    incr port_fixes
}
puts "eco_netlist: gates of $port_fixes input ports moved behind a port buffer"

set added {}
set removed 0
foreach inst [$block getInsts] {
    if {![kept $inst]} {
        lappend added $inst
    }
}
dict for {name entry} $old_cells {
    if {[string match FILLER* [lindex $entry 1]] || [string match DECAP* [lindex $entry 1]]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![kept $inst]} {
        incr removed
    }
}

# ----------------------------------------------------------------------------
# New scan flops into the nearest chain
# ----------------------------------------------------------------------------

# The scan list gives each flop's scan source, so the flop that a source
# feeds is known. A new flop goes in after the nearest core-clock flop that
# is neither a chain end nor a synchronizer's first stage.
set next_flop {}
set chain_of  {}
set heads     {}
set channel [open $::env(ECO_SCAN_LIST)]
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "flop"} {
        lassign $fields - name master kind source
        if {$kind eq "flop"} {
            dict set next_flop $source $name
        } else {
            regexp {\[([0-9]+)\]} $source -> chain
            dict set heads $chain $name
        }
    }
}
close $channel
dict for {chain head} $heads {
    for {set flop $head} {$flop ne ""} {} {
        dict set chain_of $flop $chain
        set flop [expr {[dict exists $next_flop $flop] ? [dict get $next_flop $flop] : ""}]
    }
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

set chain_lengths {}
set channel [open $::env(ECO_CHAINS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
        dict set chain_lengths {*}$line
    }
}
close $channel

set used {}
set stitched {}
foreach inst $added {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach candidate [$block getInsts] {
        set name [plain_name $candidate]
        if {![dict exists $next_flop $name] || ![dict exists $chain_of $name] || $name in $used} {
            continue
        }
        if {[dict get $chain_of $name] == 15 || [string match *first_stage* $name]} {
            continue
        }
        lassign [centre $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_netlist.tcl: no chain flop for [$inst getName]"
    }
    set before [plain_name $best]
    set after  [$block findInst [string map {/ \\/ [ \\[ ] \\]} [dict get $next_flop $before]]]
    if {$after eq "NULL"} {
        error "eco_netlist.tcl: flop [dict get $next_flop $before] is not in the layout"
    }
    lappend used $before

    # before -> new flop -> after; the old link to after is left to the sweep
    set new_si [$inst findITerm SI]
    $new_si disconnect
    $new_si connect [[$best findITerm QN] getNet]
    set after_si [$after findITerm SI]
    $after_si disconnect
    $after_si connect [[$inst findITerm QN] getNet]
    set chain [dict get $chain_of $before]
    dict incr chain_lengths $chain
    lappend stitched "[plain_name $inst] after $before on chain $chain"
}

# Buffers left driving nothing by the new links
set swept 0
for {set pass 0} {$pass < 64} {incr pass} {
    set dead {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            lappend dead $inst
        }
    }
    if {[llength $dead] == 0} {
        break
    }
    foreach inst $dead {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        incr swept
    }
}
foreach line $stitched {
    puts "eco_netlist: $line"
}
puts "eco_netlist: [llength $added] cells added, $removed removed, $swept dead link buffers swept"

set channel [open $out_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chain_lengths]] {
    puts $channel "$chain [dict get $chain_lengths $chain]"
}
close $channel

# ----------------------------------------------------------------------------
# Placement and repair of the new cells
# ----------------------------------------------------------------------------

# Cells of the start layout are locked, so that only new cells move and the
# clock tree keeps its places. The changed cones come in unsized, so their
# setup is repaired on placement estimates before anything is routed; the
# routed repair closes only near misses. The repair removes no buffer, since
# on estimates it took out some 3,000 hold and port buffers of the start
# layout that the routed layout needs.
#
# Placement estimates read the routed nets of the start layout up to 260 ps
# worse than their extraction, over some 1,100 endpoints that the routed
# layout meets. Left free, the repair resized 10,953 cells of the start
# layout for them, and each resized cell's nets were routed again. So the
# repair on estimates may change only the new cells and the nets that touch
# them: every kept cell, and every net whose pins are all on kept cells, is
# dont_touch for its span. The routed repair, on extracted wires, is free.
proc place_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[kept $inst]} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus [lindex [dict get $::old_cells [$inst getName]] 0]
    }
}

global_connect
place_new_cells

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(REPO_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "eco_netlist: placed, before repair"
report_worst_slack -max
proc hold_start_layout {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[kept $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set all_kept 1
        foreach iterm [$net getITerms] {
            if {![kept [$iterm getInst]]} {
                set all_kept 0
                break
            }
        }
        if {$all_kept} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}
set held [hold_start_layout]
puts "eco_netlist: [llength $held] cells and nets of the start layout held for the repair on estimates"
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_buffer_removal
foreach object $held {
    $object setDoNotTouch 0
}
place_new_cells
estimate_parasitics -placement
puts "eco_netlist: placed, after repair"
report_worst_slack -max
if {[catch {check_placement} message]} {
    set rows [$block getRows]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set aligned 0
        foreach row $rows {
            lassign [$row getOrigin] row_x row_y
            set width [[$row getSite] getWidth]
            if {$row_y == $y && ($x - $row_x) % $width == 0} {
                set aligned 1
                break
            }
        }
        if {!$aligned} {
            puts "eco_netlist: off the site grid: [$inst getName] [[$inst getMaster] getName] at $x $y, [$inst getPlacementStatus]"
        }
    }
    error "eco_netlist.tcl: $message"
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Every net on a new or moved pin is routed again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set touched 0
    foreach iterm [$net getITerms] {
        if {![kept [$iterm getInst]]} {
            set touched 1
            break
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$touched || [$net getWire] eq "NULL"} {
        incr rerouted
    }
}
puts "eco_netlist: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $out_dir/eco_1_route.odb

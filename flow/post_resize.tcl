# ============================================================================
# post_resize.tcl             buffer trees on the test mode nets
# ============================================================================

source $::env(REPAIR_TOOL_TCL)
repair_case_port_nets

# The trees are repaired while their ports are constant, and routed wire then
# takes single-drive stages over the slew limit at the clock gates. Every
# stage of the trees is given at least three times the smallest drive, in
# its own threshold voltage, since the floorplan's timing repair also puts
# SLVT stages into the scan enable tree. The stages are then kept from later
# repair, which sized them down again after the clock tree, where the ports
# are constant and the trees carry no timed path.
set db    [ord::get_db]
set block [ord::get_db_block]
set stronger {
    INVx1_ASAP7_75t_L  INVx3_ASAP7_75t_L
    INVx2_ASAP7_75t_L  INVx3_ASAP7_75t_L
    BUFx2_ASAP7_75t_L  BUFx4_ASAP7_75t_L
    BUFx3_ASAP7_75t_L  BUFx4_ASAP7_75t_L
    INVx1_ASAP7_75t_SL INVx3_ASAP7_75t_SL
    INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
    BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
    BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
}

proc tree_stages {net} {
    set stages {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            continue
        }
        lappend stages $inst
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend stages {*}[tree_stages [$output getNet]]
        }
    }
    return $stages
}

foreach port_name {test_mode scan_en} {
    set net [[$block findBTerm $port_name] getNet]
    set swapped 0
    foreach inst [tree_stages $net] {
        set master [[$inst getMaster] getName]
        if {[dict exists $stronger $master]} {
            $inst swapMaster [$db findMaster [dict get $stronger $master]]
            incr swapped
        }
        $inst setDoNotTouch 1
    }
    puts "Port $port_name: [llength [$net getITerms]] loads on the port net, $swapped tree stages made stronger"
}

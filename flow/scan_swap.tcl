# ============================================================================
# scan_swap.tcl               flip-flops swapped for their scan twins
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL" || $scan_enable eq ""} {
    error "scan_swap.tcl: port scan_en has no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The kit's flops and scan flops differ in their pin lists, so each flop is
# rebuilt under its own name rather than swapped in place. SI takes the flop's
# own output until the chains are stitched, which adds no cells and no long nets.
set swapped 0
set left    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
        continue
    }
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavour]} {
        lappend left "[$inst getName] ($master_name)"
        continue
    }
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
    if {$twin eq "NULL" || $twin eq ""} {
        lappend left "[$inst getName] ($master_name)"
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} {
        [$scan_flop findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
}

if {[llength $left] > 0} {
    error "scan_swap.tcl: [llength $left] flops have no scan twin: [lrange $left 0 9]"
}

global_connect
puts "Scan swap: $swapped flops on scan twins, scan enable on net [$scan_enable getName]"

# ============================================================================
# eco_scan_dump.tcl           scan flops and chain links of a layout
# ============================================================================

# Writes one line per scan flop: name, cell, the flop or port whose output
# reaches its scan input through buffers and inverters, and whether that way
# inverts. Hold repair strings up to some thirty buffers on a link. The
# ECO's target netlist keeps these cells and links, so that only the
# functional logic differs from the layout.
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc scan_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [list port [[lindex [$net getBTerms] 0] getName] $inverted]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "eco_scan_dump.tcl: net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            return [list flop [$inst getName] $inverted]
        }
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master] && ![string match HB* $master]} {
            error "eco_scan_dump.tcl: $master [$inst getName] on a scan link"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "eco_scan_dump.tcl: no scan source within 64 cells"
}

set out [open $::env(ECO_SCAN_LIST) w]
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set source [string map {\\ {}} [scan_source [[$inst findITerm SI] getNet]]]
    puts $out "flop\t$name\t$master\t[join $source \t]"
    incr flops
}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    set port_driver [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set source [string map {\\ {}} [scan_source [[[$port_driver getInst] findITerm A] getNet]]]
    puts $out "scan_out\t$chain\t[join $source \t]"
}
close $out
puts "eco_scan_dump: $flops scan flops, $chain chains"

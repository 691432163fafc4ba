# ============================================================================
# eco_target_netlist.tcl      patched netlist with the layout's scan
# ============================================================================

# tclsh eco_target_netlist.tcl SYNTH.v SCAN.tsv TARGET.v
#
# The synthesized netlist of the patched RTL has plain flops and scan outputs
# tied low. Each flop that the layout has becomes its scan cell there, with
# its scan input on the same source, and each scan output is driven from the
# same last flop, so that the target differs from the layout in function
# alone. A flop that the layout lacks becomes a scan flop whose scan input
# takes its own output, and is stitched into a chain after placement.

lassign $argv synth_file scan_file target_file
if {$target_file eq ""} {
    error "usage: eco_target_netlist.tcl SYNTH.v SCAN.tsv TARGET.v"
}
set new_scan_cell SDFHx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Scan flops and links of the layout
# ----------------------------------------------------------------------------

set layout_flops {}
set chain_ends   {}
set channel [open $scan_file]
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        flop {
            lassign $fields - name master kind source inverted
            dict set layout_flops $name [list $master $kind $source $inverted]
        }
        scan_out {
            lassign $fields - chain kind source inverted
            dict set chain_ends $chain [list $kind $source $inverted]
        }
    }
}
close $channel
if {[dict size $layout_flops] == 0} {
    error "eco_target_netlist.tcl: no scan flops in $scan_file"
}

# Synthesis names a flop after its register and the kind of flop it
# inferred, and a changed enable or reset changes the kind. The register
# part alone pairs a flop with the layout's, which keeps its name.
proc register_name {name} {
    regsub {\$_[A-Z0-9_]+$} $name {} name
    return $name
}
set layout_names {}
foreach name [dict keys $layout_flops] {
    set register [register_name $name]
    if {[dict exists $layout_names $register]} {
        error "eco_target_netlist.tcl: two flops of the layout for $register"
    }
    dict set layout_names $register $name
}

# ----------------------------------------------------------------------------
# Flops of the synthesized netlist
# ----------------------------------------------------------------------------

set channel [open $synth_file]
set lines [split [read $channel] \n]
close $channel

# Each flop is the line of its cell and name, its pin lines and a closing line.
set flops {}
set outputs {}
set new_wires {}
set count [llength $lines]
for {set index 0} {$index < $count} {incr index} {
    if {![regexp {^  (DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+) \\(\S+) +\($} [lindex $lines $index] -> master name]} {
        continue
    }
    set register [register_name $name]
    if {[dict exists $layout_names $register]} {
        set name [dict get $layout_names $register]
    }
    set first $index
    while {[lindex $lines $index] ne "  );"} {
        incr index
        if {$index >= $count} {
            error "eco_target_netlist.tcl: flop $name is not closed"
        }
    }
    set pins [lrange $lines [expr {$first + 1}] [expr {$index - 1}]]
    set net ""
    foreach pin $pins {
        regexp {^    \.QN\((.*)\),?$} $pin -> net
    }
    set net [string trim $net]
    if {$net eq ""} {
        set net "eco_scan_q_[llength $new_wires]"
        lappend new_wires $net
    }
    dict set outputs $name $net
    lappend flops [list $first $index $name $pins]
}
if {[llength $flops] == 0} {
    error "eco_target_netlist.tcl: no flops in $synth_file"
}

proc source_net {kind source inverted} {
    if {$inverted} {
        error "eco_target_netlist.tcl: inverted scan link from $source"
    }
    if {$kind eq "port"} {
        return $source
    }
    if {![dict exists $::outputs $source]} {
        error "eco_target_netlist.tcl: scan source $source is not in the netlist"
    }
    return [dict get $::outputs $source]
}

# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------

set kept  0
set added {}
foreach flop [lreverse $flops] {
    lassign $flop first last name pins
    set body {}
    foreach pin $pins {
        set pin [string trimright $pin ,]
        if {[regexp {^    \.QN\(} $pin]} {
            continue
        }
        lappend body $pin
    }
    lappend body "    .QN([dict get $outputs $name])"
    if {[dict exists $layout_flops $name]} {
        lassign [dict get $layout_flops $name] master kind source inverted
        set scan_input [source_net $kind $source $inverted]
        incr kept
    } else {
        set master $new_scan_cell
        set scan_input [dict get $outputs $name]
        lappend added $name
    }
    lappend body "    .SE(scan_en)" "    .SI($scan_input)"
    set cell [concat [list "  $master \\$name  ("] [list [join $body ",\n"]] [list "  );"]]
    set lines [lreplace $lines $first $last {*}$cell]
}

set missing [expr {[dict size $layout_flops] - $kept}]
if {$missing != 0} {
    error "eco_target_netlist.tcl: $missing scan flops of the layout are not in the netlist"
}
set text [join $lines \n]

# Scan outputs from the last flop of each chain
dict for {chain entry} $chain_ends {
    lassign $entry kind source inverted
    set net [source_net $kind $source $inverted]
    set tie "TIELOx1_ASAP7_75t_L (\[^ \]+) \\(\n +\\.L\\(scan_out\\\[$chain\\\]\\)\n +\\);"
    if {![regexp -indices $tie $text range]} {
        error "eco_target_netlist.tcl: scan_out\[$chain\] is not tied low in $synth_file"
    }
    set buffer "BUFx2_ASAP7_75t_L eco_scan_out_$chain (\n    .A($net),\n    .Y(scan_out\[$chain\])\n  );"
    set text [string replace $text {*}$range $buffer]
}

# Declarations of the new wires
if {[llength $new_wires] > 0} {
    set declarations [join [lmap wire $new_wires { string cat "  wire $wire;" }] \n]
    if {![regexp -indices {\n  input clk_core;\n} $text range]} {
        error "eco_target_netlist.tcl: no declaration of clk_core"
    }
    set text [string replace $text [lindex $range 1] [lindex $range 1] "\n$declarations\n"]
}

set channel [open $target_file w]
puts -nonewline $channel $text
close $channel
puts "eco_target_netlist: $kept scan flops kept, [llength $added] added: [join $added { }]"

# ============================================================================
# check_release.tcl           routed netlist against the SRAM release
# ============================================================================
#
# tclsh scripts/check_release.tcl NETLIST MACRO_DIR

set failures 0

proc verdict {name ok detail} {
    if {!$ok} {
        incr ::failures
    }
    puts [format "%s  %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc check_all {netlist macro_dir} {
    set handle [open $macro_dir/release.txt]
    set release [split [string trim [read $handle]] \n]
    close $handle
    if {[llength $release] == 0} {
        error "$macro_dir/release.txt lists no shapes"
    }
    verdict withdrawn_shape [expr {"fakeram_256x128" ni $release}] \
        "the release lists [llength $release] shapes, fakeram_256x128 [expr {"fakeram_256x128" in $release ? "among them" : "withdrawn"}]"

    # Every cell that is not a standard cell of the kit is a macro.
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    set macros [dict create]
    set cells 0
    foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(} $text] {
        if {$master in {module input output inout wire assign}} {
            continue
        }
        incr cells
        if {![string match *_ASAP7_75t_* $master]} {
            dict incr macros $master
        }
    }
    if {$cells == 0} {
        error "no cell instances in $netlist"
    }

    set foreign {}
    dict for {master count} $macros {
        set views [expr {[file exists $macro_dir/lef/$master.lef] && [file exists $macro_dir/lib/$master.lib]}]
        if {$master ni $release || !$views} {
            lappend foreign "$master ($count)"
        }
    }
    set listing [join [lmap {master count} $macros {format "%s x %d" $master $count}] ", "]
    verdict release_shapes [expr {[llength $foreign] == 0 && [dict size $macros] > 0}] \
        "$cells cells, macros $listing; outside the release: $foreign"
}

if {[llength $argv] != 2} {
    puts "FAIL  check_release could not run: usage check_release.tcl NETLIST MACRO_DIR"
    exit 1
}
if {[catch {check_all {*}$argv} message]} {
    puts "FAIL  check_release could not run: $message"
    exit 1
}
exit [expr {$failures > 0}]

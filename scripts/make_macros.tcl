#!/usr/bin/env tclsh
# ============================================================================
# make_macros.tcl             SRAM release macro set from the kit
# ============================================================================
#
# Usage: tclsh scripts/make_macros.tcl OUTPUT_DIR
#
# The release withdraws shapes and adds none, so every view is copied from
# the installed platform unchanged and a withdrawn shape is simply left out.

set withdrawn {fakeram_256x128}
set required  {fakeram_256x64 fakeram7_64x256}

if {[llength $argv] != 1} {
    puts stderr "usage: make_macros.tcl OUTPUT_DIR"
    exit 2
}
set output [file normalize [lindex $argv 0]]

if {![info exists env(FLOW_HOME)]} {
    puts stderr "make_macros: FLOW_HOME is not set"
    exit 1
}
set platform [file join $env(FLOW_HOME) platforms asap7]

# ----------------------------------------------------------------------------
# Shapes in the kit
# ----------------------------------------------------------------------------

set shapes {}
foreach lef [lsort [glob -nocomplain -directory [file join $platform lef] fakeram*.lef]] {
    lappend shapes [file rootname [file tail $lef]]
}
if {[llength $shapes] == 0} {
    puts stderr "make_macros: no fakeram views under $platform/lef"
    exit 1
}

# ----------------------------------------------------------------------------
# Copy the release
# ----------------------------------------------------------------------------

file delete -force $output
file mkdir [file join $output lef] [file join $output lib]

set released {}
foreach shape $shapes {
    if {$shape in $withdrawn} {
        continue
    }
    set lef [file join $platform lef $shape.lef]
    set lib [file join $platform lib NLDM $shape.lib]
    if {![file exists $lib]} {
        puts stderr "make_macros: $shape has a LEF but no Liberty view"
        exit 1
    }
    file copy $lef [file join $output lef $shape.lef]
    file copy $lib [file join $output lib $shape.lib]
    lappend released $shape
}

# ----------------------------------------------------------------------------
# Release checks
# ----------------------------------------------------------------------------

foreach shape $required {
    if {$shape ni $released} {
        puts stderr "make_macros: $shape is used by the design but missing from the release"
        exit 1
    }
}
foreach shape $withdrawn {
    if {[glob -nocomplain -directory $output -tails */$shape.*] ne ""} {
        puts stderr "make_macros: withdrawn shape $shape is in the release"
        exit 1
    }
}

set manifest [open [file join $output release.txt] w]
foreach shape $released {
    puts $manifest $shape
}
close $manifest

puts "make_macros: [llength $released] shapes in $output, withdrawn: $withdrawn"

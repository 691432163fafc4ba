# ============================================================================
# macro_map.tcl               SRAM instances of the routed block
# ============================================================================
#
# Run in the layout tool with MAP_DB (a routed database), MAP_SPEC (the
# specification) and MAP_OUT in the environment.

foreach name {MAP_DB MAP_SPEC MAP_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "macro_map: $name is not set"
    }
}

# ----------------------------------------------------------------------------
# Memories of the specification
# ----------------------------------------------------------------------------

# The SRAM mapping table gives each memory, its size and its instances. Its
# columns are cut at the ruler, and a memory is keyed by the unit that its
# first instance path starts with.
set handle [open $::env(MAP_SPEC)]
set lines [split [read $handle] \n]
close $handle

set start [lsearch -regexp $lines {^[0-9.]+ +SRAM mapping$}]
if {$start < 0} {
    error "macro_map: $::env(MAP_SPEC) has no SRAM mapping section"
}
set rulers {}
set rows {}
foreach line [lrange $lines $start end] {
    if {[regexp {^=+( +=+)+$} $line]} {
        lappend rulers $line
        if {[llength $rulers] == 3} {
            break
        }
    } elseif {[llength $rulers] == 2} {
        lappend rows $line
    }
}
if {[llength $rulers] != 3} {
    error "macro_map: the SRAM mapping table of $::env(MAP_SPEC) has no end"
}

set columns [lmap span [regexp -all -indices -inline {=+} [lindex $rulers 0]] {lindex $span 0}]
set memories [dict create]
foreach line $rows {
    set cells [lmap from $columns to [lrange [concat $columns 10000] 1 end] {
        string trim [string range $line $from [expr {$to - 1}]]
    }]
    lassign $cells memory size
    if {[regexp {``([A-Za-z0-9_]+)/} [lindex $cells 3] -> unit]} {
        dict set memories $unit [list $memory [string map {" " ""} $size]]
    }
}
if {[dict size $memories] == 0} {
    error "macro_map: no memory in the SRAM mapping table of $::env(MAP_SPEC)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

read_db $::env(MAP_DB)
set block [ord::get_db_block]

proc um {value} {
    format %.3f [ord::dbu_to_microns $value]
}

# Words and bits of a shape, from the widths of its address and read buses
proc shape_size {master} {
    set address 0
    set data 0
    foreach term [$master getMTerms] {
        set name [$term getName]
        incr address [string match {addr_in\[*\]} $name]
        incr data    [string match {rd_out\[*\]} $name]
    }
    list [expr {1 << $address}] $data
}

# Bank, half and SQ word follow the instance names of the RTL. A bank takes
# the next block of words, and a high half or word B the next block of bits.
proc logical_part {path} {
    if {[regexp {/u_bank([0-9]+)_(lo|hi)/} $path -> bank half]} {
        return [list "bank $bank $half" $bank [expr {$half eq "hi"}]]
    }
    if {[regexp {/u_sq_word_([ab])/} $path -> word]} {
        return [list "word [string toupper $word]" 0 [expr {$word eq "b"}]]
    }
    error "macro_map: no bank or word in the name $path"
}

set rows {}
set extent [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set path [string map {\\/ /} [$inst getName]]
    set unit [lindex [split $path /] 0]
    if {![dict exists $memories $unit]} {
        error "macro_map: $path lies in $unit, which the SRAM mapping does not list"
    }
    lassign [dict get $memories $unit] memory size
    lassign [shape_size $master] words bits
    lassign [logical_part $path] part word_block bit_block

    set first_word [expr {$word_block * $words}]
    set last_word  [expr {$first_word + $words - 1}]
    set low_bit    [expr {$bit_block * $bits}]
    set high_bit   [expr {$low_bit + $bits - 1}]
    dict lappend extent $unit [list $last_word $high_bit [expr {$words * $bits}]]

    set box [$inst getBBox]
    lappend rows [list $path [$master getName] $memory $part "$first_word-$last_word" "$high_bit:$low_bit" \
                      [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
if {[llength $rows] == 0} {
    error "macro_map: $::env(MAP_DB) holds no macro"
}

# The macros of each memory must cover exactly the size that the
# specification gives it, without overlap.
dict for {unit ends} $extent {
    set depth 0
    set width 0
    set held 0
    foreach end $ends {
        lassign $end last_word high_bit cells
        set depth [expr {max($depth, $last_word + 1)}]
        set width [expr {max($width, $high_bit + 1)}]
        incr held $cells
    }
    set size [lindex [dict get $memories $unit] 1]
    if {"${depth}x$width" ne $size || $held != $depth * $width} {
        error "macro_map: the macros of $unit hold $held bits in $depth x $width, the specification gives $size"
    }
}

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

set format "%-34s %-16s %-9s %-10s %-8s %-8s %9s %9s  %s"
set out [open $::env(MAP_OUT) w]
puts $out "# Written by scripts/macro_map.tcl from $::env(MAP_DB)"
puts $out "# Words and bits are the ranges of the logical memory that the macro holds."
puts $out "# x and y are the lower-left corner of the macro's outline in um from the die origin."
puts $out [format $format instance master memory part words bits x y orientation]
foreach row [lsort -index 0 $rows] {
    puts $out [format $format {*}$row]
}
close $out
puts "macro_map: [llength $rows] macros written to $::env(MAP_OUT)"

# ============================================================================
# macros.tcl                  SRAM group placement and keep-outs
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Every macro pin sits on the left edge on M4 and turns onto M3 or M5 beside
# it, which give 1 / 0.036 + 1 / 0.048 = 48.6 vertical tracks per um. Pin
# escape is sized at half of those tracks.
#
# West channel, beside the context and SQ state pins
#   escape     139 pins / (0.5 * 48.6)        =  5.7 um
#   port flops 610 x 1.35 um2 / 0.54          = 1,525 um2
#   strip      (22 - 5.7) um x 126 um of macro = 2,054 um2
set west_channel 22.0

# East channel, beside the right staging column
#   escape     521 pins / (0.5 * 48.6)         = 21.4 um
#   port flops 553 x 1.35 um2 / 0.54           = 1,383 um2
#   strip      (30 - 21.4) um x 93.6 um + 30 um x 55 um below = 2,455 um2
set east_channel 30.0

# Soft keep-out along every pin edge, kept free by global placement for the
# pin escape worked out above.
set ::escape_depth 6.0

# The two banks of a group are stacked with a gap of ten M4 tracks. Abutted,
# the upper bank's first pin (rd_out[0], 0.048 um above its lower edge) was
# reached with M4 closer than the spacing rule to the lower bank's obstruction.
set bank_gap 0.480

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# A macro is the one instance of its shape below the wrapper's path, whatever
# the wrapper calls it.
proc find_macro {master_name path} {
    set pattern "[string map {/ *} $path]*"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros.tcl: [llength $found] instances of $master_name match $path"
    }
    return [lindex $found 0]
}

# Macro origins sit on the 0.048 um M4 track pitch, so the left-edge pins land
# on tracks. North-flush macros round down to stay inside the core.
proc on_track {value direction} {
    set pitch 0.048
    set steps [expr {$value / $pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [format %.3f [expr {$steps * $pitch}]]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Place one macro with its pin edge to the west (R0) or to the east (MY),
# and keep the strip in front of that edge free of standard cells.
proc place_group_macro {inst x y pins} {
    lassign [macro_size $inst] width height
    set orientation [expr {$pins eq "west" ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM

    set box [$inst getBBox]
    set lx [ord::dbu_to_microns [$box xMin]]
    set ly [ord::dbu_to_microns [$box yMin]]
    set ux [ord::dbu_to_microns [$box xMax]]
    set uy [ord::dbu_to_microns [$box yMax]]
    if {$pins eq "west"} {
        set keep_out [list [expr {$lx - $::escape_depth}] $ly $lx $uy]
    } else {
        set keep_out [list $ux $ly [expr {$ux + $::escape_depth}] $uy]
    }
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
                      {*}[lmap value $keep_out {ord::microns_to_dbu $value}]]
    $blockage setSoft

    # The halo is a hard keep-out, so global placement leaves it empty too,
    # not only the rows that the taps step cuts.
    set halo $::env(MACRO_ROWS_HALO_X)
    odb::dbBlockage_create [ord::get_db_block] \
        {*}[lmap value [list [expr {$lx - $halo}] [expr {$ly - $halo}] [expr {$ux + $halo}] [expr {$uy + $halo}]] \
                {ord::microns_to_dbu $value}]
    puts [format "Macro %-32s %-3s at %8.3f %8.3f" [$inst getName] $orientation $lx $ly]
}

# ----------------------------------------------------------------------------
# Staging, north-east: one bank a row, low half west, high half east
# ----------------------------------------------------------------------------

set stage_b0_lo [find_macro fakeram7_64x256 u_staging/u_bank0_lo]
set stage_b0_hi [find_macro fakeram7_64x256 u_staging/u_bank0_hi]
set stage_b1_lo [find_macro fakeram7_64x256 u_staging/u_bank1_lo]
set stage_b1_hi [find_macro fakeram7_64x256 u_staging/u_bank1_hi]
lassign [macro_size $stage_b0_lo] stage_width stage_height

set stage_x [on_track [expr {$core_ux - $east_channel - 2 * $stage_width}] down]
set stage_y [on_track [expr {$core_uy - 2 * $stage_height - $bank_gap}] down]
set stage_top [expr {$stage_y + $stage_height + $bank_gap}]

place_group_macro $stage_b0_lo $stage_x                           $stage_top west
place_group_macro $stage_b0_hi [expr {$stage_x + $stage_width}]   $stage_top east
place_group_macro $stage_b1_lo $stage_x                           $stage_y                          west
place_group_macro $stage_b1_hi [expr {$stage_x + $stage_width}]   $stage_y                          east

# ----------------------------------------------------------------------------
# Context table, north-west: one bank a row, low half west, high half east
# ----------------------------------------------------------------------------

set context_b0_lo [find_macro fakeram_256x64 u_context_table/u_bank0_lo]
set context_b0_hi [find_macro fakeram_256x64 u_context_table/u_bank0_hi]
set context_b1_lo [find_macro fakeram_256x64 u_context_table/u_bank1_lo]
set context_b1_hi [find_macro fakeram_256x64 u_context_table/u_bank1_hi]
lassign [macro_size $context_b0_lo] context_width context_height

set context_x [on_track [expr {$core_lx + $west_channel}] up]
set context_y [on_track [expr {$core_uy - 2 * $context_height - $bank_gap}] down]
set context_top [expr {$context_y + $context_height + $bank_gap}]

place_group_macro $context_b0_lo $context_x                           $context_top west
place_group_macro $context_b0_hi [expr {$context_x + $context_width}] $context_top east
place_group_macro $context_b1_lo $context_x                           $context_y                            west
place_group_macro $context_b1_hi [expr {$context_x + $context_width}] $context_y                            east

# ----------------------------------------------------------------------------
# SQ state, south-west: word A west, word B east, flush with the south edge
# ----------------------------------------------------------------------------

set sq_word_a [find_macro fakeram_256x64 u_ring_walker/u_sq_word_a]
set sq_word_b [find_macro fakeram_256x64 u_ring_walker/u_sq_word_b]
lassign [macro_size $sq_word_a] sq_width sq_height

set sq_x [on_track [expr {$core_lx + $west_channel}] up]
set sq_y [on_track $core_ly up]

place_group_macro $sq_word_a $sq_x                       $sq_y west
place_group_macro $sq_word_b [expr {$sq_x + $sq_width}]  $sq_y east

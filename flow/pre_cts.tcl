# ============================================================================
# pre_cts.tcl                 clock trunk, early taps and tree settings
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc microns {value} {
    ord::dbu_to_microns $value
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc find_leaf {path} {
    set pattern [string map {/ * \\ *} $path]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "pre_cts.tcl: [llength $found] instances match $path"
    }
    return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins wait off the net and are hung
# on the register tree once it stands (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "pre_cts.tcl: macro [$inst getName] has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Trunk path
# ----------------------------------------------------------------------------

# clk_core enters at the south-west corner. The trunk climbs the west channel,
# clear of the SQ state pair, to the middle height and turns east to the core
# centre, with a buffer every trunk_step microns at most. A repeater halfway
# costs more in cell delay than it saves on the wide M6 and M7 wire, so up to
# about 220 um the trunk has one buffer at each end.
set trunk_cell [$db findMaster BUFx24_ASAP7_75t_SL]
set trunk_step 220.0

set port     [$block findBTerm clk_core]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x   [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set core    [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]

set channel_x [expr {max($port_x, $core_lx) + 6.0}]
set start_y   [expr {$core_ly + 3.0}]
set rise      [expr {$centre_y - $start_y}]
set run       [expr {$centre_x - $channel_x}]
set length    [expr {$rise + $run}]
set stages    [expr {int(ceil($length / $trunk_step)) + 1}]

set points {}
for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / ($stages - 1)}]
    if {$along <= $rise} {
        lappend points [list $channel_x [expr {$start_y + $along}]]
    } else {
        lappend points [list [expr {$channel_x + $along - $rise}] $centre_y]
    }
}

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

# The port's loads move to the last buffer, whose output is the tap net that
# the tree is built on.
set sinks {}
foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
}

set trunk_nets {}
set previous   $port_net
set index      0
foreach point $points {
    set buffer [odb::dbInst_create $block $trunk_cell "clk_core_trunk_$index"]
    lassign $point x y
    $buffer setLocation [ord::microns_to_dbu [expr {$x - 0.5}]] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "clk_core_trunk_net_$index"]
    $previous setSigType CLOCK
    [$buffer findITerm Y] connect $previous
    lappend trunk_nets $previous
    incr index
}
set tap_net $previous
set ::clock_tap_net [$tap_net getName]

foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
}

# ----------------------------------------------------------------------------
# Divider register, an early sink
# ----------------------------------------------------------------------------

# clk_cfg comes out of the divider register, and its own tree hangs below.
# The register is fed from the first trunk net so that clk_cfg reaches its
# registers within its insertion target.
set divider_buffer [find_leaf u_clocks/u_cfg_clock_buf/u_cell]
set clock_load [$divider_buffer findITerm A]
set divider "NULL"
for {set depth 0} {$depth < 4 && $divider eq "NULL"} {incr depth} {
    set driver [[net_driver [$clock_load getNet]] getInst]
    if {[string match SDF* [[$driver getMaster] getName]]} {
        set divider $driver
    } else {
        set clock_load [$driver findITerm A]
    }
}
if {$divider eq "NULL"} {
    error "pre_cts.tcl: no register drives the clk_cfg buffer"
}

# The divider output is also data, for the config reset hold and the scan
# chain. Those loads move behind a buffer of their own, so the tree builder
# takes the clock path alone, and hold on the early data stays repairable.
set divider_net  [$clock_load getNet]
set data_buffer  [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] divider_data_buffer]
set data_net     [odb::dbNet_create $block divider_data]
set divider_box  [$divider getBBox]
$data_buffer setLocation [$divider_box xMin] [$divider_box yMin]
$data_buffer setPlacementStatus PLACED
foreach iterm [$divider_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $clock_load} {
        $iterm disconnect
        $iterm connect $data_net
    }
}
[$data_buffer findITerm A] connect $divider_net
[$data_buffer findITerm Y] connect $data_net

# The register takes the first trunk net through a buffer of its own beside
# it. Hung on the wide trunk wire directly, its clock pin saw the slow slew of
# that long net (68 ps at TT against the limit of 60).
set divider_clock_buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_SL] divider_clock_buffer]
set divider_clock_net    [odb::dbNet_create $block divider_clock]
$divider_clock_net setSigType CLOCK
$divider_clock_buffer setLocation [$divider_box xMax] [$divider_box yMin]
$divider_clock_buffer setPlacementStatus PLACED
[$divider_clock_buffer findITerm A] connect [lindex $trunk_nets 0]
[$divider_clock_buffer findITerm Y] connect $divider_clock_net

set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
$divider_clock connect $divider_clock_net
set_dont_touch [get_cells divider_clock_buffer]
set_dont_touch [get_nets divider_clock]
puts "Clock tree: divider [$divider getName] on [[lindex $trunk_nets 0] getName] through divider_clock_buffer"

# ----------------------------------------------------------------------------
# Trunk wiring
# ----------------------------------------------------------------------------

# The trunk runs on M6 and M7 at 0.16 um, the first wide width in their width
# tables, with the 0.072 um spacing that the tables ask of it. The router
# writes any width outside the tables, twice the minimum included, at the
# minimum width, where the 187 um trunk has over three times the resistance.
# Its layers and the tree builder's limits are options of the router and are
# set in its own hook.
create_ndr -name clock_trunk \
    -width   {M1:M3 0.018 M4:M5 0.024 M6:M7 0.16  M8:M9 0.04} \
    -spacing {M1:M3 0.018 M4:M5 0.024 M6:M7 0.072 M8:M9 0.04}
set ::clock_trunk_nets {}
foreach net [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend ::clock_trunk_nets [$net getName]
}
for {set index 0} {$index < [llength $points]} {incr index} {
    set_dont_touch [get_cells clk_core_trunk_$index]
}

# The tree builder buffers the port net and the first trunk net again unless
# they are dont_touch, which adds two stages to the trunk.
set_dont_touch [get_nets [concat [$port_net getName] $::clock_trunk_nets]]
puts [format "Clock tree: trunk of %d buffers over %.0f um, tap net %s at %.1f %.1f" \
          [llength $points] $length [$tap_net getName] $centre_x $centre_y]

# ----------------------------------------------------------------------------
# Tree settings
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's default of 51 ohm per micron.
set_wire_rc -clock -layer M5

# SLVT buffers keep the tree inside its 260 ps below the trunk.
set ::clock_tree_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set ::clock_tree_root    BUFx16f_ASAP7_75t_SL
set ::clock_tree_skew    40
source $::env(CTS_TOOL_TCL)

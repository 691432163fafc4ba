# ============================================================================
# pins.tcl                    pin order and placement by edge
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]

proc bus {name msb lsb} {
    set bits {}
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spread the pins evenly from the first coordinate to the last, turning
# through the layers so that neighbours sit on different layers.
proc place_edge {edge layers first last pins} {
    set die_x [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
    set count [llength $pins]
    set step  [expr {$count > 1 ? ($last - $first) / ($count - 1.0) : 0.0}]
    set index 0
    foreach pin $pins {
        set along [expr {$first + $index * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0.0 $along] }
            east  { set location [list $die_x $along] }
            south { set location [list $along 0.0] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ----------------------------------------------------------------------------
# West: host DMA, SQE stream to the north and fetch requests to the south
# ----------------------------------------------------------------------------

set west [concat \
    [bus dma_sqe_data 511 0] [bus dma_sqe_sq 7 0] [bus dma_sqe_host 2 0] \
    dma_sqe_valid dma_sqe_ready \
    dma_fetch_valid dma_fetch_ready [bus dma_fetch_host 2 0] [bus dma_fetch_sq 7 0] \
    [bus dma_fetch_count 7 0] [bus dma_fetch_addr 63 0]]

place_edge west {M4 M6} [expr {$die_y - 4.0}] 4.0 $west

# ----------------------------------------------------------------------------
# East: back-end dispatch, purge and retire
# ----------------------------------------------------------------------------

set east [concat \
    [bus be_cmd_data 511 0] [bus be_cmd_tag 8 0] [bus be_cmd_sq 7 0] \
    be_cmd_valid be_cmd_ready \
    be_purge_valid be_purge_ready [bus be_purge_tag 8 0] \
    be_retire_valid be_retire_ready [bus be_retire_tag 8 0]]

place_edge east {M4 M6} [expr {$die_y - 4.0}] 4.0 $east

# ----------------------------------------------------------------------------
# South-west corner: clocks and resets
# ----------------------------------------------------------------------------

place_edge south {M5} 4.0 10.0 {clk_core rst_core_n clk_db rst_db_n}

# ----------------------------------------------------------------------------
# South: doorbells, completions, AXI4-Lite and test
# ----------------------------------------------------------------------------

# The run starts east of the SQ state pair, which is flush with the south edge
# and ends at 2.16 + 22 + 2 x 16.72 = 57.6 um, plus its 6 um keep-out.
set south [concat \
    db_valid db_ready [bus db_sq 7 0] [bus db_tail 15 0] \
    cpl_valid cpl_ready [bus cpl_sq 7 0] [bus cpl_cid 15 0] [bus cpl_status 7 0] cfg_phase \
    axi_awvalid axi_awready [bus axi_awaddr 11 0] \
    axi_wvalid axi_wready [bus axi_wdata 31 0] [bus axi_wstrb 3 0] \
    axi_bvalid axi_bready [bus axi_bresp 1 0] \
    axi_arvalid axi_arready [bus axi_araddr 11 0] \
    axi_rvalid axi_rready [bus axi_rdata 31 0] [bus axi_rresp 1 0] \
    test_mode scan_en [bus scan_in 15 0] [bus scan_out 15 0]]

place_edge south {M5} 64.0 [expr {$die_x - 8.0}] $south

# ----------------------------------------------------------------------------
# Every signal port has a place
# ----------------------------------------------------------------------------

set listed [concat $west $east $south {clk_core rst_core_n clk_db rst_db_n}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $listed} {
        error "pins.tcl: port [$bterm getName] has no place in the pin order"
    }
}

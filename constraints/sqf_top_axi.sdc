# ============================================================================
# sqf_top_axi.sdc             two-cycle AXI outputs of sqf at the top level
# ============================================================================
#
# Read by the top level after its clocks, with sqf_instance set to the
# instance name of the block (set sqf_instance u_sqf). The lines name pins of
# the block, as a cell of its timing view.

if {![info exists sqf_instance]} {
    error "sqf_top_axi.sdc: set sqf_instance to the instance name of sqf first"
}

set sqf_axi_handshake [get_pins [list $sqf_instance/axi_awready $sqf_instance/axi_wready \
                                      $sqf_instance/axi_bvalid $sqf_instance/axi_arready \
                                      $sqf_instance/axi_rvalid]]

# The five outputs change only on the core edges where clk_cfg rises and hold
# for two core cycles, and the master samples them only at those edges. The
# block's RTL assertion stops any bench run in which an output changes on
# another core edge.
set_multicycle_path -setup -start 2 -through $sqf_axi_handshake
set_multicycle_path -hold  -start 1 -through $sqf_axi_handshake

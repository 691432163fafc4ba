# ============================================================================
# shift.sdc                   scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# sqf_core_period is the core clock period in ps. Release 2.0 is the 1 GHz
# grade; the 900 MHz grade reads constraints/grade_900mhz.sdc ahead of this
# file, which sets 1111 and changes nothing else.
if {![info exists sqf_core_period]} {
    set sqf_core_period 1000
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both port clocks shift at 100 MHz. The config domain is clocked from clk_core
# through the test multiplexer, so it has no clock of its own here.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_db   -period 10000 [get_ports clk_db]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode selects clk_core at the test multiplexer and scan enable turns
# every flop to its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_db_n]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_clock [at_mean_arrival clk_core]
set db_clock   [at_mean_arrival clk_db]

# ----------------------------------------------------------------------------
# Doorbell stream and scan chain 15, clk_db
# ----------------------------------------------------------------------------

set db_inputs  [get_ports {db_valid db_sq* db_tail* scan_in[15]}]
set db_outputs [get_ports {db_ready scan_out[15]}]

set_input_delay  {*}$db_clock -max 4000 $db_inputs
set_input_delay  {*}$db_clock -min 0    $db_inputs
set_output_delay {*}$db_clock -max 4000 $db_outputs
set_output_delay {*}$db_clock -min 0    $db_outputs

# ----------------------------------------------------------------------------
# Every other port, clk_core
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {dma_fetch_ready dma_sqe_valid dma_sqe_data* dma_sqe_sq* dma_sqe_host*
                             be_cmd_ready be_retire_valid be_retire_tag* be_purge_ready cpl_ready
                             axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
                             axi_arvalid axi_araddr* axi_rready
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                             scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                             scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {dma_fetch_valid dma_fetch_addr* dma_fetch_count* dma_fetch_sq*
                             dma_fetch_host* dma_sqe_ready be_cmd_valid be_cmd_data* be_cmd_tag*
                             be_cmd_sq* be_retire_ready be_purge_valid be_purge_tag* cpl_valid
                             cpl_sq* cpl_cid* cpl_status* cfg_phase axi_awready axi_wready
                             axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Doorbell clock crossing
# ----------------------------------------------------------------------------

# The clocks stay asynchronous in shift. The Gray pointers keep their bound,
# and hold is not checked between the two clocks.
set_max_delay $sqf_core_period -ignore_clock_latency -from [get_clocks clk_db]   -to [get_clocks clk_core]
set_max_delay $sqf_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_db]
set_false_path -hold -from [get_clocks clk_db]   -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_db]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so they carry
# twice the derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

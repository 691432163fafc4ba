# ============================================================================
# func.sdc                    functional mode constraints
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

create_clock -name clk_core -period $sqf_core_period [get_ports clk_core]
create_clock -name clk_db   -period 2000 [get_ports clk_db]

# The divided clock is defined on the buffer after the divider register,
# because a generated clock on the register output stops the tree builder.
# It stays synchronous to clk_core and is timed against it.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_clocks/u_cfg_clock_buf/u_cell/Y]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off and the config domain runs on the divided clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_clock [at_mean_arrival clk_core]
set db_clock   [at_mean_arrival clk_db]
set cfg_clock  [at_mean_arrival clk_cfg]

# ----------------------------------------------------------------------------
# Host DMA, clk_core
# ----------------------------------------------------------------------------

set dma_inputs  [get_ports {dma_fetch_ready dma_sqe_valid dma_sqe_data* dma_sqe_sq* dma_sqe_host*}]
set dma_outputs [get_ports {dma_fetch_valid dma_fetch_addr* dma_fetch_count* dma_fetch_sq* dma_fetch_host* dma_sqe_ready}]

set_input_delay  {*}$core_clock -max 445 $dma_inputs
set_input_delay  {*}$core_clock -min 0   $dma_inputs
set_output_delay {*}$core_clock -max 445 $dma_outputs
set_output_delay {*}$core_clock -min 0   $dma_outputs

# ----------------------------------------------------------------------------
# Back end, clk_core
# ----------------------------------------------------------------------------

set be_inputs  [get_ports {be_cmd_ready be_retire_valid be_retire_tag* be_purge_ready}]
set be_outputs [get_ports {be_cmd_valid be_cmd_data* be_cmd_tag* be_cmd_sq* be_retire_ready be_purge_valid be_purge_tag*}]

set_input_delay  {*}$core_clock -max 555 $be_inputs
set_input_delay  {*}$core_clock -min 0   $be_inputs
set_output_delay {*}$core_clock -max 555 $be_outputs
set_output_delay {*}$core_clock -min 0   $be_outputs

# ----------------------------------------------------------------------------
# Completion, config phase and test ports, clk_core
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {cpl_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                             scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {cpl_valid cpl_sq* cpl_cid* cpl_status* cfg_phase scan_out[0] scan_out[1]
                             scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                             scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_clock -max 555 $core_inputs
set_input_delay  {*}$core_clock -min 0   $core_inputs
set_output_delay {*}$core_clock -max 555 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

# ----------------------------------------------------------------------------
# Doorbell stream and scan chain 15, clk_db
# ----------------------------------------------------------------------------

set db_inputs  [get_ports {db_valid db_sq* db_tail*}]
set db_outputs [get_ports {db_ready}]

set_input_delay  {*}$db_clock -max 900 $db_inputs
set_input_delay  {*}$db_clock -min 0   $db_inputs
set_output_delay {*}$db_clock -max 900 $db_outputs
set_output_delay {*}$db_clock -min 0   $db_outputs

set_input_delay  {*}$db_clock -max 555 [get_ports {scan_in[15]}]
set_input_delay  {*}$db_clock -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$db_clock -max 555 [get_ports {scan_out[15]}]
set_output_delay {*}$db_clock -min 0   [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# AXI4-Lite, clk_cfg
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
                            axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid
                            axi_rdata* axi_rresp*}]

set_input_delay  {*}$cfg_clock -max 890 $axi_inputs
set_input_delay  {*}$cfg_clock -min 0   $axi_inputs
set_output_delay {*}$cfg_clock -max 890 $axi_outputs
set_output_delay {*}$cfg_clock -min 0   $axi_outputs

# The ready and valid outputs come from clk_core copies that load only on the
# core edges where clk_cfg rises, taking what their config registers take at
# that edge. They hold for two core cycles, so their paths from clk_cfg and to
# the outputs have two core cycles. An RTL assertion, checked in every bench
# run, stops the bench if an output changes on any other core edge.
set axi_copies [get_cells {u_config/axi_awready* u_config/axi_wready* u_config/axi_bvalid*
                           u_config/axi_arready* u_config/axi_rvalid*}]

# A copy captures two core cycles after its clk_cfg launch
set_multicycle_path -setup -end   2 -from [get_clocks clk_cfg] -to $axi_copies
# and holds against the core edge of that launch
set_multicycle_path -hold  -end   1 -from [get_clocks clk_cfg] -to $axi_copies
# An output holds two core cycles for the master's clk_cfg edge
set_multicycle_path -setup -start 2 -from $axi_copies -to $axi_outputs
# and its hold is checked at the edge that launched it
set_multicycle_path -hold  -start 1 -from $axi_copies -to $axi_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core_clock -max 555 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0   [get_ports rst_core_n]
set_input_delay {*}$db_clock   -max 555 [get_ports rst_db_n]
set_input_delay {*}$db_clock   -min 0   [get_ports rst_db_n]

# Both resets are asynchronous at the pins and reach synchronizers in both
# clock domains. The bound keeps the release within one core cycle, and the
# synchronizers make hold meaningless on these paths.
set_max_delay $sqf_core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_db_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_db_n}]

# ----------------------------------------------------------------------------
# Doorbell clock crossing
# ----------------------------------------------------------------------------

# The doorbell FIFO pointers cross in Gray code through two-register
# synchronizers. The bound keeps the pointer bits within one core cycle of
# each other, and hold is not checked between the asynchronous clocks.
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

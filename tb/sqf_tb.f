--timescale 1ns/1ps
+incdir+tb
rtl/sqf_pkg.sv
rtl/sqf_sync2.sv
rtl/sqf_clock_buffer.sv
rtl/sqf_clock_mux.sv
rtl/sqf_clock_gate.sv
rtl/sqf_sram_256x64.sv
rtl/sqf_sram_64x256.sv
rtl/sqf_clocks.sv
rtl/sqf_doorbell_fifo.sv
rtl/sqf_config.sv
rtl/sqf_ring_walker.sv
rtl/sqf_intake.sv
rtl/sqf_reservation.sv
rtl/sqf_range_locks.sv
rtl/sqf_fused_holder.sv
rtl/sqf_context_table.sv
rtl/sqf_staging.sv
rtl/sqf_purge.sv
rtl/sqf_dispatch.sv
rtl/sqf_completion.sv
rtl/sqf.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeram7_64x256.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
model/sqf_model.sv
tb/sqf_tb_pkg.sv
tb/sqf_tb.sv

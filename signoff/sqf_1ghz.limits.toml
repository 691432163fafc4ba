# ============================================================================
# sqf_1ghz.limits.toml            specification limits, 1 GHz grade of sqf
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                        # ceiling: first estimate 50,000 x 2; corrected size about 80,000 placed

[limits]
ir_drop_pct = 1.0                     # the block's share per rail; the top keeps 1.0% of the 2%

[routing]
top_layer        = "M7"               # signals on M1 to M7
top_supply_layer = "M9"               # M8 and M9 carry supply only

[timing]
max_delay_ns = 1.0                    # doorbell Gray pointers and reset inputs, one core period

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0                  # 1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 2.0                  # core clock divided by two
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "clk_db"
modes          = ["func"]
period_ns      = 2.0                  # doorbell clock, asynchronous
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 10.0                 # scan shift and capture at 100 MHz
uncertainty_ns = [0.008, 0.033]

# ----------------------------------------------------------------------------
# Port budgets by mode and interface, the top's delays unchanged in ps
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["dma_*"]                 # host DMA: fetch requests and SQE stream
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["be_*"]                  # back end: dispatch, retire, purge
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = ["db_*"]                  # doorbell stream
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name      = ["axi_*"]                 # AXI4-Lite on the config clock
modes     = ["func"]
input_ns  = [0.0, 0.89]
output_ns = [0.0, 0.89]

[[timing.port]]
name      = "*"                       # completion status and other core-clock ports
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macro power for the supply analysis
# ----------------------------------------------------------------------------

[power]
macro_mw.fakeram_256x64  = 2.0
macro_mw.fakeram7_64x256 = 3.0

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_burst_sqe_per_kcycle"   # one SQE per cycle in a burst
min    = 1000

[[goal]]
figure = "bench_purge_sqe_per_kcycle"   # one SQE per two cycles during a purge
min    = 500

[[goal]]
figure = "bench_purge_scan_cycles"      # full context scan
max    = 600

[[goal]]
figure = "bench_dispatch_latency_cycles" # accepted SQE offered to the back end
max    = 9

[[goal]]
figure = "bench_context_read_cycles"   # context read with its bank mux, as the scan shows it
max    = 1

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                # drop-in: the outline of releases 1.x, die 241.4 x 162.5 um
max    = 39240

# ----------------------------------------------------------------------------
# Forward progress of held commands, from release 1.2
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_held_wait_max_cycles"  # longest wait of a held command under contention
max    = 413

# ============================================================================
# sqf_1ghz.toml          sign-off of release 2.0, 1 GHz grade
# ============================================================================

include = "signoff/sqf_1ghz.limits.toml"
design  = "design.json"

# The constraint audit of the release 2.1 layout took over an hour for each
# mode at SS, twice that of release 2.0.1, so every time-out is doubled.
patience = 6

[files]
synth = "build/flow/results/asap7/sqf/base/1_2_yosys.v"
def   = "build/flow/results/asap7/sqf/base/6_final.def"
gds   = "build/flow/results/asap7/sqf/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros of the release, built from the kit by scripts/make_macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
lef   = "build/macros/lef/fakeram_256x64.lef"
lib   = { slow = "build/macros/lib/fakeram_256x64.lib", typical = "build/macros/lib/fakeram_256x64.lib", fast = "build/macros/lib/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
lef   = "build/macros/lef/fakeram7_64x256.lef"
lib   = { slow = "build/macros/lib/fakeram7_64x256.lib", typical = "build/macros/lib/fakeram7_64x256.lib", fast = "build/macros/lib/fakeram7_64x256.lib" }
model = ["tb/macros/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_doorbell_fifo.read_gray", "u_doorbell_fifo.write_gray"]
reason = "doorbell FIFO pointers in Gray code, one bit changes per update"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_db_n"]
modes  = ["func"]
reason = "reset pins, asynchronous at the pin, released by a two-register synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from   = ["u_doorbell_fifo.g_entry[*].entry"]
reason = "doorbell FIFO words, read only after the synchronized write pointer shows them"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_wstrb"]
reason = "every register write is a full word, so the write strobes are ignored"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Registers, logic and clock network of the block, SRAMs left out: 85% of
# the 21.50 mW of release 2.0.1 at 1 GHz
[[goal]]
figure = "cell_power_mw"
value  = "sequential_power_mw + combinational_power_mw + clock_power_mw"
max    = 18.3

# ----------------------------------------------------------------------------
# Committed hand-off views, copied from make handoff by make views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/sqf.lef"
built     = "build/handoff/sqf.lef"

[[rebuilt]]
committed = "views/sqf_func_slow.lib"
built     = "build/handoff/sqf_func_slow.lib"

[[rebuilt]]
committed = "views/sqf_func_typ.lib"
built     = "build/handoff/sqf_func_typ.lib"

[[rebuilt]]
committed = "views/sqf_func_fast.lib"
built     = "build/handoff/sqf_func_fast.lib"

[[rebuilt]]
committed = "views/sqf_shift_slow.lib"
built     = "build/handoff/sqf_shift_slow.lib"

[[rebuilt]]
committed = "views/sqf_shift_fast.lib"
built     = "build/handoff/sqf_shift_fast.lib"

[[rebuilt]]
committed = "views/sqf_capture_slow.lib"
built     = "build/handoff/sqf_capture_slow.lib"

[[rebuilt]]
committed = "views/sqf_capture_fast.lib"
built     = "build/handoff/sqf_capture_fast.lib"

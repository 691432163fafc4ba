# ============================================================================
# sqf_1_2.toml           sign-off of release 1.2, the held-command ECO
# ============================================================================

include = "signoff/sqf.limits.toml"
design  = "build/eco_held/src/design.json"

# The synthesized netlist is that of the patched RTL, which the ECO put into
# the routed layout of release 1.1.
[files]
synth = "build/eco_held/synth/sqf.v"
def   = "build/flow/results/asap7/sqf/held/6_final.def"
gds   = "build/flow/results/asap7/sqf/held/6_final.gds"

# ----------------------------------------------------------------------------
# ECO on the routed layout of release 1.1
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/sqf/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "functional ECO on the release 1.1 layout: the changed cones are new cells, and 18 new scan flops and 128 held-mask flops that leave their clock gates take leaves of the clock tree"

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
# Goals of the ECO
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_held_wait_max_cycles"   # forward progress of a held command under contention
max    = 413

[[goal]]
figure = "cells_added"
max    = 2000

[[goal]]
figure = "nets_rerouted"
max    = 6000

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

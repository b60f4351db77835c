include = ["signoff/eis_1250.limits.toml", "signoff/eis.power.toml", "signoff/eis.netlist.toml"]
design = "build/eco/copy/design_1250.json"

# FILES
[files]
synth = "build/eco/synth/eis_top.v"
def = "build/eco/metal_eco/metal_eco.def"
gds = "build/eco/metal_eco/metal_eco.gds"

# FROZEN BASE
[frozen]
start = "build/eco/start/eis_top.def"
keep = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.4 is a metal-only fix of the taped-out die: its new masks are M1, V1, M2, V2 and M3 (eco/cut_frame.tcl), so every cell and its place, the clock tree, the pins, the outline and each mask from V3 up stay as in release 1.3.1's routed database"

# No cell may move or change its size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The frozen check counts a cell only while it has a connection, so a tie is added when it starts
# to drive a net and removed when it stops. The version byte moves bits 0 and 1 to their spare
# ties, which gives two of each. base_layers holds every cell itself, fillers included.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 2

# POWER AND MODES
# The figures of level eis_1250 (signoff/eis_1250.toml), whose cells and places the fix keeps.
[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 2.463
macro_mw.fakeram_256x128 = 1.352
macro_mw.fakeram7_256x32 = 2.090

[[mode]]
name = "func"
sdc = ["constraints/eis_func_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eis_shift.sdc"]

# FUNCTION
[[mutants.keep]]
module = "eis_rsmp_out"
reason = "tool: the Yosys netlist of the mutants check writes the beat assembly buf_data[wr_ptr][8 * asm_cnt +: 8] <= o_byte as a part-select of the 8-bit byte at a negative offset, which Verilator reads as zeros, so every output byte but byte 0 was 0 with no mutant on. The module is simulated as written."

# Each fault is planted in rtl/ or tests/cases/top/ and reaches the bench through a new patched copy.
[[fault]]
patch = "tests/faults/isp_gate.patch"
build = "make eco-copy"
fails = "bench:run/test=reset_edges,seed=3"

[[fault]]
patch = "tests/faults/enc_gate.patch"
build = "make eco-copy"
fails = "bench:run/test=reset_edges,seed=3"

[[fault]]
patch = "tests/faults/rready_gate.patch"
build = "make eco-copy"
fails = "bench:run/test=reset_edges,seed=3"

[[fault]]
patch = "tests/faults/ar_gate.patch"
build = "make eco-copy"
fails = "bench:run/test=reset_edges,seed=3"

[[fault]]
patch = "tests/faults/async_gate.patch"
build = "make eco-copy"
fails = "bench:run/test=reset_edges,seed=3"

[[fault]]
patch = "tests/faults/arcache.patch"
build = "make eco-copy"
fails = "bench:run/test=flat"

[[fault]]
patch = "tests/faults/est_expect.patch"
build = "make eco-copy"
fails = "bench:run/test=flat"

[[fault]]
patch = "tests/faults/tile_expect.patch"
build = "make eco-copy"
fails = "bench:run/test=geometry"

[[fault]]
patch = "tests/faults/rsmp_out_byte_order.patch"
build = "make eco-copy"
fails = "bench:run/test=workload"

# The fix itself taken out of the patch: the cut frame is searched again.
[[fault]]
patch = "tests/faults/cut_frame_unforced.patch"
build = "make eco-copy"
fails = "bench:run/test=stall"

# The function checks' settings that both levels share (the same RTL and bench): the module that the
# mutants check simulates as written, and the faults that the top-level bench must catch.

[[mutants.keep]]
module = "eis_rsmp_out"
reason = "tool: the Yosys netlist of the mutants check writes the beat assembly buf_data[wr_ptr][8 * asm_cnt +: 8] <= o_byte as a part-select of the 8-bit byte at a negative offset, which Verilator reads as zeros: with no mutant on, every output byte but byte 0 was 0 (mutants/bench0/test=workload.log). The module is simulated as written."

# Faults the top-level bench must catch, each planted in a copy of the project (tests/faults/).
# The four port gates of the ports and registers specification, section 2.2 (each removed in the unit and at the
# top), a gate on the raw core_rst_n (a change between clock edges), a wrong AR attribute, and
# one expected word of the model changed.
[[fault]]
patch = "tests/faults/isp_gate.patch"
fails = "bench:run/test=reset_edges,seed=3"

[[fault]]
patch = "tests/faults/enc_gate.patch"
fails = "bench:run/test=reset_edges,seed=3"

[[fault]]
patch = "tests/faults/rready_gate.patch"
fails = "bench:run/test=reset_edges,seed=3"

[[fault]]
patch = "tests/faults/ar_gate.patch"
fails = "bench:run/test=reset_edges,seed=3"

[[fault]]
patch = "tests/faults/async_gate.patch"
fails = "bench:run/test=reset_edges,seed=3"

[[fault]]
patch = "tests/faults/arcache.patch"
fails = "bench:run/test=flat"

[[fault]]
patch = "tests/faults/est_expect.patch"
fails = "bench:run/test=flat"

[[fault]]
patch = "tests/faults/tile_expect.patch"
fails = "bench:run/test=geometry"

# The encoder beat assembly of eis_rsmp_out, where the mutants check draws no mutant
# ([[mutants.keep]] above): two bytes of each beat swapped must fail the workload run.
[[fault]]
patch = "tests/faults/rsmp_out_byte_order.patch"
fails = "bench:run/test=workload"

# The cut rule taken out of the frame sequencer: the frame captured at a cutting beat is searched
# against a partly written reference, and the stall run must fail.
[[fault]]
patch = "tests/faults/cut_rule_unforced.patch"
fails = "bench:run/test=stall"

# The clamp's lower bounds taken back to the luma corners alone: a tile's chroma box starts
# before the CbCr plane, and the geometry run must fail.
[[fault]]
patch = "tests/faults/clamp_luma_bounds.patch"
fails = "bench:run/test=geometry"

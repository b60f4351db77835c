# Level eis_1250: the 1.25 GHz speed grade of the same die (core_clk 0.800 ns in func), signed off on the
# same RTL, bench and layout as level eis. The locked limits of the grade, the shared implementation
# part and the shared function settings; this file adds the grade's design file, its modes' constraints
# and its power figures.
include = ["signoff/eis_1250.limits.toml", "signoff/eis.flow.toml", "signoff/eis.function.toml"]
design = "design_1250.json"

# Power and IR drop: the activity of the bench's workload run at the 0.800 ns period. The macro figures
# scale with the clock: 3.33 mW each fakeram_256x64, 4.44 mW the fakeram_256x128, 2.22 mW the
# fakeram7_256x32 (the requirements' 3, 4 and 2 mW at 1.125 GHz, times 1.25 / 1.125). As at level eis,
# macro_mw is the figure less the Liberty power that sign-off measured at the workload, never below 0,
# taken against the instance of each type with the least Liberty power at the 0.800 ns workload: on
# release 1.2's layout (run 20261222-0216-r12-first) 0.867 mW (fakeram_256x64), 3.088 mW (the
# fakeram_256x128, the block queue) and 0.130 mW (fakeram7_256x32): 3.33 - 0.867, 4.44 - 3.088,
# 2.22 - 0.130, each instance within 0.001 mW of its figure. Runs and arithmetic:
# doc/integration.rst, sections 10.5 and 12.
[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 2.463
macro_mw.fakeram_256x128 = 1.352
macro_mw.fakeram7_256x32 = 2.090

# Functional mode first (the main mode) at 800 ps, then scan shift (shared with level eis; its
# crossing and reset bounds are 800 ps).
[[mode]]
name = "func"
sdc = ["constraints/eis_func_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eis_shift.sdc"]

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
# taken against the instance of each type with the least Liberty power at the 0.800 ns workload:
# 0.867 and 0.130 mW on the layout of the grade's RTL (run 20261221-1823-signoff-rtl-try), so that
# each instance counts its figure within 0.002 mW; the fakeram_256x128 (the block queue) 3.081 mW on
# the release 1.1 layout (run 20261221-1909-release-1.1): 4.44 - 3.081. Runs and arithmetic:
# doc/integration.rst, sections 10.5 and 12.
[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 2.464
macro_mw.fakeram_256x128 = 1.359
macro_mw.fakeram7_256x32 = 2.091

# Functional mode first (the main mode) at 800 ps, then scan shift (shared with level eis; its
# crossing and reset bounds are 800 ps).
[[mode]]
name = "func"
sdc = ["constraints/eis_func_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eis_shift.sdc"]

# Level eis: the block at the requirements' 1.125 GHz core clock (0.888 ns). The locked limits, the
# shared implementation part (one layout for both levels) and the shared function settings; this file
# adds what belongs to the level: its design file, its modes' constraints and its power figures.
include = ["signoff/eis.limits.toml", "signoff/eis.flow.toml", "signoff/eis.function.toml"]
design = "design.json"

# Power and IR drop: the activity of the bench's workload run. The requirements' macro figures (3 mW
# each fakeram_256x64, 4 mW the fakeram_256x128, 2 mW the fakeram7_256x32) are each instance's total;
# sign-off adds macro_mw to the Liberty power of each instance, so macro_mw is the figure less the
# Liberty power that sign-off measured at the workload, never below 0, taken against the instance of
# each type with the least Liberty power, so that no instance counts less than its figure (within
# 0.001 mW where a later run's activity differs). On release 1.2's layout (run
# 20261222-0216-r12-first) the least Liberty power of each type is 0.794 mW (fakeram_256x64),
# 2.796 mW (the fakeram_256x128, the block queue) and 0.130 mW (fakeram7_256x32): 3 - 0.794,
# 4 - 2.796, 2 - 0.130 (the last within 0.001 of the figure kept from release 1.1).
# Runs and arithmetic: doc/integration.rst, section 10.5.
[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 2.206
macro_mw.fakeram_256x128 = 1.204
macro_mw.fakeram7_256x32 = 1.871

# Functional mode first (the main mode) at 888 ps, then scan shift (shared with level eis_1250).
[[mode]]
name = "func"
sdc = ["constraints/eis_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eis_shift.sdc"]

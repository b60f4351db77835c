# Revelstoke-EIS, level eis (the whole block, flat): the specification's sign-off limits.
# Times in ns, loads in fF. Each period and port budget names its modes:
# func (functional) and shift (scan shift). For each key the first entry that matches binds.

kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3.0               # static drop on each supply rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry the power grid

[timing]
max_delay_ns = 0.888            # longest bound on a clock-domain crossing or an asynchronous input

# Clocks. Core 1.125 GHz in functional mode; scan shift at 100 MHz on the same pins;
# APB 100 MHz, asynchronous to the core. Uncertainty: hold 10 ps, setup 25 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Ports. Budgets count from the mean clock arrival at the block's registers.
[[timing.port]]                 # clock pins, driven by the SoC clock controller
name = ["core_clk", "apb_pclk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]                 # AXI4 read master, north edge, toward the NoC
name = ["m_axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]                 # ISP scaler stream in, west edge
name = ["s_isp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]                 # encoder stream out, east edge
name = ["m_enc_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]                 # APB3 slave and interrupt, south edge
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]                 # core reset from the SoC reset controller (asynchronous assertion)
name = ["core_rst_n"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]                 # scan ports in shift mode, south edge, from the test controller
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]                 # scan ports in functional mode, where they are timed at all
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# Throughput and latency, from the FIGURE lines of the bench's workload run.
[[goal]]
figure = "bench_out_samples_per_kcycle"   # encoder-stream samples per 1,000 core cycles, 400-cycle read latency
min = 664

[[goal]]
figure = "bench_max_est_to_warp_cycles"   # last motion vector written to new parameters in the resampler,
max = 2000                                # the largest over every run that completes an estimate

# Outline, fixed at RTL freeze: a 1.6:1 rectangle whose core holds the frozen netlist's cells, with
# their scan twins, and the 18 macros at 52% starting utilisation (core about 258.8 x 161.7 um),
# and a pin margin of eight rows on each side (die about 263.1 x 166.1 um, 43,700 um2). The bound
# leaves about 1% for the rounding to rows and sites and for small changes after the freeze.
[[goal]]
figure = "die_area_um2"
max = 44200

# Standard-cell power: the clock tree, the registers and the logic, the macros left out (their
# views charge a fixed energy at each clock edge). Sign-off's power groups over the bench's workload
# run at core_clk 0.888 ns. Release 1.1 measured 34.4 mW (clock tree 7.9, registers 20.2, logic
# 6.3); the bound is 70% of it, rounded down.
[[goal]]
figure = "cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 24.0

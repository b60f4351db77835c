# CLOCKS

# Units of ps and fF
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk apb_pclk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk apb_pclk}]

# MODE

# Functional mode, so the scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# EXTERNAL DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk apb_pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 8 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros take 10% because they have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]

# PORT BUDGETS

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set apb_ref [at_mean_arrival apb_pclk]

# AXI4 read master, 480 ps
set axi_in [get_ports {m_axi_arready m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_out [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arid[*] m_axi_arcache[*] m_axi_arprot[*] m_axi_arvalid m_axi_rready}]
set_input_delay {*}$core_ref -max 480 $axi_in
set_input_delay {*}$core_ref -min 0 $axi_in
set_output_delay {*}$core_ref -max 480 $axi_out
set_output_delay {*}$core_ref -min 0 $axi_out

# ISP stream in, 320 ps
set isp_in [get_ports {s_isp_tdata[*] s_isp_tvalid s_isp_tlast s_isp_tuser}]
set isp_out [get_ports {s_isp_tready}]
set_input_delay {*}$core_ref -max 320 $isp_in
set_input_delay {*}$core_ref -min 0 $isp_in
set_output_delay {*}$core_ref -max 320 $isp_out
set_output_delay {*}$core_ref -min 0 $isp_out

# Encoder stream out, 400 ps
set enc_in [get_ports {m_enc_tready}]
set enc_out [get_ports {m_enc_tdata[*] m_enc_tvalid m_enc_tlast m_enc_tuser}]
set_input_delay {*}$core_ref -max 400 $enc_in
set_input_delay {*}$core_ref -min 0 $enc_in
set_output_delay {*}$core_ref -max 400 $enc_out
set_output_delay {*}$core_ref -min 0 $enc_out

# APB3 and interrupt, 4 ns
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_ref -max 4000 $apb_in
set_input_delay {*}$apb_ref -min 0 $apb_in
set_output_delay {*}$apb_ref -max 4000 $apb_out
set_output_delay {*}$apb_ref -min 0 $apb_out

# Scan ports, 300 ps
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_ref -max 300 $scan_core_in
set_input_delay {*}$core_ref -min 0 $scan_core_in
set_output_delay {*}$core_ref -max 300 $scan_core_out
set_output_delay {*}$core_ref -min 0 $scan_core_out
set_input_delay {*}$apb_ref -max 300 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_ref -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_ref -max 300 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_ref -min 0 [get_ports {scan_out[8]}]

# RESETS AND CLOCK CROSSINGS

# Reset inputs
set_input_delay {*}$core_ref 0 [get_ports core_rst_n]
set_input_delay {*}$apb_ref 0 [get_ports apb_presetn]
# core_rst_n is asynchronous to core_clk; it reaches only the first flop of u_rst_core (2-flop synchroniser).
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold of core_rst_n at the synchroniser is not defined: the input is asynchronous.
set_false_path -hold -from [get_ports core_rst_n]
# apb_presetn is asynchronous to apb_pclk; it reaches only the first flop of u_rst_apb (2-flop synchroniser).
set_max_delay 800 -ignore_clock_latency -from [get_ports apb_presetn]
# Hold of apb_presetn at the synchroniser is not defined: the input is asynchronous.
set_false_path -hold -from [get_ports apb_presetn]
# core_clk to apb_pclk: synchronised four-phase requests and acknowledges, and status held stable under them.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# core_clk to apb_pclk: the clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# apb_pclk to core_clk: synchronised four-phase requests and acknowledges, and the shadow set held stable under them.
set_max_delay 800 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# apb_pclk to core_clk: the clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

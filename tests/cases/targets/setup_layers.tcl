# Set-up excerpt: signal routing allowed up to M8, which carries only the power grid.
set eis_signal_layers M2-M8
set eis_clock_layers M4-M7
set eis_scan_exclude {u_rst_core.* u_rst_apb.* *u_sync*}

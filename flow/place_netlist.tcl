source flow/setup.tcl
source flow/lib/eis.tcl
source flow/lib/backend.tcl
eis::begin place_netlist

set in [eis::env EIS_IN]
set out [eis::env EIS_OUT]
read_db $in

# Logic cells only
write_verilog -remove_cells [backend::physical_cells] $out
eis::msg "place_netlist: $out written from $in"
eis::end

# Arguments
set out [lindex $argv 0]
set sad_cols [lindex $argv 1]
set rtl [lrange $argv 2 end]

source flow/setup.tcl
set_thread_count $::eis_threads

# LIBRARIES

# Read LVT first, because the first library sets the units (ps and fF).
foreach f [eis_corner_libs SS] { read_liberty $f }
foreach f $eis_macro_libs { read_liberty $f }
read_lef $eis_tech_lef
foreach f $eis_cell_lefs { read_lef $f }
foreach f $eis_macro_lefs { read_lef $f }

# CELL RULES

# Registers keep their names and polarity, so that sign-off can pair every RTL register with its
# flop. Scan flops are swapped in after the floorplan, not here.
set_dont_use [get_lib_cells $eis_dont_use_synth]
set_tie_cells -high $eis_tie_high -low $eis_tie_low
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# READ DESIGN

# EIS_KIT_TIES makes rtl/eis_revision.v place one kit tie cell per bit of the version byte, to
# leave the byte open to a metal-only change. Every other reader of the RTL sees plain constants.
if {$sad_cols ne "-"} {
    read_rtl -top $eis_top -define EIS_KIT_TIES=1 -parameter SAD_COLS=$sad_cols $rtl
} else {
    read_rtl -top $eis_top -define EIS_KIT_TIES=1 $rtl
}
read_sdc -read_dir /opt/signoff $eis_func_sdc

# SYNTHESIZE AND REPORT

# The stages folder holds the equivalence check's hints and does not change the netlist.
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 40 -group_path_count 40 > $out/paths.rpt
report_memories > $out/memories.rpt
write_netlist $out/eis_top.v

# gatesyn tools/synth.tcl OUT_DIR SAD_COLS RTL... (SAD_COLS - keeps the RTL's value)
set out [lindex $argv 0]
set sad_cols [lindex $argv 1]
set rtl [lrange $argv 2 end]

source flow/setup.tcl
set_thread_count $::eis_threads

# LVT first (registers and clock buffers), SLVT for the paths that need it, the macros last (the
# first library sets the units, ps and fF).
foreach f [eis_corner_libs SS] { read_liberty $f }
foreach f $eis_macro_libs { read_liberty $f }
read_lef $eis_tech_lef
foreach f $eis_cell_lefs { read_lef $f }
foreach f $eis_macro_lefs { read_lef $f }

# No scan flop (the swap after the floorplan puts them in). Registers kept by name and polarity, so
# that sign-off's rtl check pairs every register of the RTL with a flop holding its value.
set_dont_use [get_lib_cells $eis_dont_use_synth]
set_tie_cells -high $eis_tie_high -low $eis_tie_low
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# EIS_KIT_TIES: the revision wrapper (rtl/eis_revision.v) instantiates the kit's tie cells, one a
# bit of the ID register's version byte, kept by their attribute; every other reader of the RTL
# takes the same constants as assignments.
if {$sad_cols ne "-"} {
    read_rtl -top $eis_top -define EIS_KIT_TIES=1 -parameter SAD_COLS=$sad_cols $rtl
} else {
    read_rtl -top $eis_top -define EIS_KIT_TIES=1 $rtl
}
read_sdc -read_dir /opt/signoff $eis_func_sdc

# The inner stages are the equivalence check's hints (tools/equiv.sh); they do not change the netlist.
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 40 -group_path_count 40 > $out/paths.rpt
report_memories > $out/memories.rpt
write_netlist $out/eis_top.v

# Revelstoke-EIS synthesis (gatesyn script), at the functional clock of 888 ps from the first run.
# Run as: gatesyn tools/synth.tcl OUT_DIR SAD_COLS RTL_FILES... (SYNTH in tools/tools.mk)
# (SAD_COLS "-" keeps the RTL's default.) Writes OUT_DIR/eis_top.v and reports beside it.
#
# - The ASAP7 SS libraries, LVT first (registers and clock buffers), then SLVT for the paths that need
#   it; the macros' Liberty last (the first library sets the units: ps and fF).
# - Registers are kept by name (register policy keep, set_keep_registers), so that sign-off's rtl
#   check can pair every register of the RTL with a flop, and each flop holds its register's value
#   (same polarity).
# - No scan flop here (the swap after the floorplan puts them in); DFFHQx4 is barred, as it has no
#   scan twin.
# - The design at its inner stages goes to OUT_DIR/stages (synthesize -stages): the hints of the
#   equivalence check (tools/equiv.sh). They do not change the netlist.

set out [lindex $argv 0]
set sad_cols [lindex $argv 1]
set rtl [lrange $argv 2 end]

source flow/setup.tcl
set_thread_count 8

foreach f [eis_corner_libs SS] { read_liberty $f }
foreach f $eis_macro_libs { read_liberty $f }
read_lef $eis_tech_lef
foreach f $eis_cell_lefs { read_lef $f }
foreach f $eis_macro_lefs { read_lef $f }

set_dont_use [get_lib_cells $eis_dont_use_synth]
set_tie_cells -high $eis_tie_high -low $eis_tie_low
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$sad_cols ne "-"} {
    read_rtl -top $eis_top -parameter SAD_COLS=$sad_cols $rtl
} else {
    read_rtl -top $eis_top $rtl
}
read_sdc -read_dir /opt/signoff constraints/eis_func.sdc

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 40 -group_path_count 40 > $out/paths.rpt
report_memories > $out/memories.rpt
write_netlist $out/eis_top.v

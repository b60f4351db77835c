# Design names, kit views and settings that synthesis and every layout step share (variables only).

set eis_top eis_top

# Threads of every layout step and of synthesis: EIS_THREADS from the environment (make passes
# THREADS), 8 when unset.
set eis_threads [expr {[info exists ::env(EIS_THREADS)] && $::env(EIS_THREADS) ne "" ? $::env(EIS_THREADS) : 8}]

# The functional-mode constraints that synthesis and the layout are built against: the 1.25 GHz grade's
# (800 ps), so that one layout signs off at both levels (eis_func.sdc, 888 ps, is level eis's).
set eis_func_sdc constraints/eis_func_1250.sdc

# ASAP7 kit views, read where the installed flow keeps them (nothing is copied into the repository).
set eis_platform $::env(FLOW_HOME)/platforms/asap7
set eis_lib_dir $eis_platform/lib/NLDM
set eis_lef_dir $eis_platform/lef

# Threshold flavours: LVT everywhere (the first named gives registers and clock buffers); SLVT where a
# path needs it, at most 28% of cells. Slow corner for synthesis and placement; typical and fast later.
set eis_vts {L SL}
set eis_vt_words {L LVT SL SLVT}
proc eis_corner_libs {corner} {
    global eis_lib_dir eis_vts eis_vt_words
    set files {}
    foreach vt $eis_vts {
        set word [dict get $eis_vt_words $vt]
        lappend files $eis_lib_dir/asap7sc7p5t_INVBUF_${word}_${corner}_nldm_220122.lib.gz
        lappend files $eis_lib_dir/asap7sc7p5t_SIMPLE_${word}_${corner}_nldm_211120.lib.gz
        lappend files $eis_lib_dir/asap7sc7p5t_AO_${word}_${corner}_nldm_211120.lib.gz
        lappend files $eis_lib_dir/asap7sc7p5t_OA_${word}_${corner}_nldm_211120.lib.gz
        lappend files $eis_lib_dir/asap7sc7p5t_SEQ_${word}_${corner}_nldm_220123.lib
    }
    return $files
}

# The 18 SRAM macros: three kit macros with a typical view only (10% derate in the SDC).
set eis_macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
set eis_macro_libs [lmap m $eis_macros { string cat $eis_lib_dir/$m.lib }]
set eis_macro_lefs [lmap m $eis_macros { string cat $eis_lef_dir/$m.lef }]

set eis_tech_lef $eis_lef_dir/asap7_tech_1x_201209.lef
set eis_cell_lefs [list $eis_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $eis_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# Cells that no step may use:
# - DFFHQx4 has no scan twin (scan swaps DFFHQN to SDFH after the floorplan), DFFLQx4 likewise;
# - the x1p and xp sizes (the platform's choice: weak cells that crowd pins);
# - latches, falling-edge and asynchronous set/reset flops (the design has none).
set eis_dont_use_common {
    *DFFHQx4_* *DFFLQx4_* *DFFLQN* *DFFASRHQN* *DHL* *DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
}
# Synthesis also places no scan flop (the swap after the floorplan does) and infers no clock gate
# (the RTL instantiates its own, which stay).
set eis_dont_use_synth [concat $eis_dont_use_common {*SDF*}]
# Layout may size the scan flops and the clock gates that the netlist holds.
set eis_dont_use_layout $eis_dont_use_common

# Tie cells, and the buffer that drives each scan output port (LVT).
set eis_tie_high {TIEHIx1_ASAP7_75t_L H}
set eis_tie_low {TIELOx1_ASAP7_75t_L L}
set eis_port_buffer BUFx4_ASAP7_75t_L

# Layout: the site, taps (30 um rule of the kit), routing layers (signals M1 to M7; M8 and M9 power).
set eis_site asap7sc7p5t
set eis_tap_cell TAPCELL_ASAP7_75t_L
set eis_tap_distance 30
set eis_signal_layers M2-M7
set eis_clock_layers M4-M7

# Registers left out of the scan chains and kept as plain flops (instance name patterns in the flat
# netlist): the two reset synchronisers and the two-flop synchronisers of the clock-domain crossings.
set eis_scan_exclude {u_rst_core.* u_rst_apb.* *u_sync*}

# Spare cells for metal-only fixes (instance and net name pattern), and the revision ties of the ID
# register's version byte (one kept tie cell a bit): the clean-ups of idle cells and the scan checks
# pass over both.
set eis_spare_pattern spare_*
set eis_revision_ties u_regs.u_rev.u_bit*
# The layers of a metal-only fix: the spares' tie nets and the revision ties' nets are routed on
# these alone, and a fix reroutes on them alone, so that the masks above stay as they are.
set eis_fix_layers M2-M3

# Delay cells for hold repair: the kit's hold buffers (HB1xp67 to HB4xp67, LVT), barred with the
# other weak xp sizes everywhere else, are free while hold is repaired (eis::with_delay_cells): one
# of them gives the delay of a string of two to four BUFx2 at the fast corner.
set eis_hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

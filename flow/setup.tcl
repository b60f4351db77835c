set eis_top eis_top

# Thread count
set eis_threads [expr {[info exists ::env(EIS_THREADS)] && $::env(EIS_THREADS) ne "" ? $::env(EIS_THREADS) : 8}]

# Both levels sign off one layout, which is built against the 1.25 GHz grade's constraints.
set eis_func_sdc constraints/eis_func_1250.sdc

# ASAP7 kit views
set eis_platform $::env(FLOW_HOME)/platforms/asap7
set eis_lib_dir $eis_platform/lib/NLDM
set eis_lef_dir $eis_platform/lef

# Threshold flavours. The first one listed gives the registers and the clock buffers.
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

# SRAM macros, typical view only
set eis_macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
set eis_macro_libs [lmap m $eis_macros { string cat $eis_lib_dir/$m.lib }]
set eis_macro_lefs [lmap m $eis_macros { string cat $eis_lef_dir/$m.lef }]

set eis_tech_lef $eis_lef_dir/asap7_tech_1x_201209.lef
set eis_cell_lefs [list $eis_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $eis_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# Barred cells. DFFHQx4 and DFFLQx4 are barred because they have no scan twin for the scan swap.
set eis_dont_use_common {
    *DFFHQx4_* *DFFLQx4_* *DFFLQN* *DFFASRHQN* *DHL* *DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
}
# Synthesis bars scan flops too
set eis_dont_use_synth [concat $eis_dont_use_common {*SDF*}]
set eis_dont_use_layout $eis_dont_use_common

# Tie cells and port buffer
set eis_tie_high {TIEHIx1_ASAP7_75t_L H}
set eis_tie_low {TIELOx1_ASAP7_75t_L L}
set eis_port_buffer BUFx4_ASAP7_75t_L

# Site, taps and routing layers
set eis_site asap7sc7p5t
set eis_tap_cell TAPCELL_ASAP7_75t_L
set eis_tap_distance 30
set eis_signal_layers M2-M7
set eis_clock_layers M4-M7

# Registers outside the scan chains
set eis_scan_exclude {u_rst_core.* u_rst_apb.* *u_sync*}

# Spare cells and revision ties
set eis_spare_pattern spare_*
set eis_revision_ties u_regs.u_rev.u_bit*
# Metal-fix layers
set eis_fix_layers M2-M3

# The hold buffers match the barred xp sizes, so they are freed only while hold is repaired
# (eis::with_delay_cells).
set eis_hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

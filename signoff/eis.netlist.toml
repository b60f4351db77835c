# What the netlist of the one layout holds, shared by both levels and by the metal-only ECO's
# configurations: macros, inserted scan, allowed ports and crossings.

# The kit's macros (typical views only; the SDCs derate them by 10%).
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for their scan twins after the floorplan (flow/scan.tcl) and stitched into nine chains after global placement (flow/scan_stitch.tcl); the RTL ties its scan outputs low"

# Ports that the specification fixes or leaves unread (the structure check's constant outputs and
# unread inputs).
[[allow]]
what = "constant_output"
names = ["m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "fixed AR attributes of the read master (unit interfaces, section 5.5): arsize = 5 (32-byte beats), arburst = 1 (INCR), arcache = 4'b0011, arprot = 3'b000"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB slave decodes word addresses apb_paddr[11:2]; the byte offset apb_paddr[1:0] is ignored (specification, section 14.5.4)"

# ------------------------------------------------------------------------------------------------
# Clock-domain crossings and asynchronous inputs (specification, section 14.5.8: every signal from
# one domain into the other is in u_regs; the resets enter through their own synchronisers).
# core_clk and apb_pclk are asynchronous; each path is bounded by set_max_delay to one core period of
# the level: 0.888 ns in constraints/eis_func.sdc, 0.800 ns in constraints/eis_func_1250.sdc and in the
# shared constraints/eis_shift.sdc. Names are the flat netlist's registers.
# ------------------------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_core.first"]
modes = ["func"]
reason = "core reset from the SoC's reset controller, asynchronous assertion: sampled by the two-flop reset synchroniser u_rst_core (first, second) on core_clk, whose output rst is the synchronous reset of the core domain (unit interfaces, section 2)"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_rst_apb.first"]
modes = ["func"]
reason = "APB reset from the SoC's reset controller, asynchronous assertion: sampled by the two-flop reset synchroniser u_rst_apb (first, second) on apb_pclk, whose output prst is the synchronous reset of the APB side of u_regs"

[[crossing]]
scheme = "reset"
from = ["u_regs.busy_q"]
to = ["u_regs.u_sync_prst.meta"]
reason = "the APB reset level (busy_q: prst, prst_q and prst_q2 registered, on apb_pclk) crosses into the core through the two-flop synchroniser u_regs.u_sync_prst and nothing else; in the core it clears cfg_valid and s_req and blocks the configuration load (specification, sections 14.5.3 and 14.5.5)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xreq", "u_regs.ctrl_stop", "u_regs.c_ack", "u_regs.s_ack"]
reason = "APB-side flops into the core, each bit through its own two-flop synchroniser (u_sync_xreq, u_sync_stop, u_sync_cack, u_sync_sack): the four-phase configuration request, the CTRL.STOP level, and the acknowledges of the seven interrupt-cause levels and of the status snapshot request; each is a level that holds until the other side answers (specification, sections 14.5.5 to 14.5.8)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xack", "u_regs.cfg_need", "u_regs.cfg_valid", "u_frame.frm_idle", "u_regs.c_req", "u_regs.s_req"]
reason = "core-side flops into the APB side, each bit through its own two-flop synchroniser (u_sync_xack, u_sync_need, u_sync_cfgv, u_sync_idle, u_sync_creq, u_sync_sreq): the configuration acknowledge and request, the live CFG_VALID and IDLE levels (frm_idle is a register of u_frame), the seven sticky interrupt-cause levels and the status snapshot request (specification, sections 14.5.5 to 14.5.9)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.sh_*"]
to = ["u_regs.cfg_*"]
reason = "the shadow set (APB side) is held unchanged while the hand-over is pending and is loaded into cfg_* in one core cycle by load = xreq_c & ~xack & ~prst_c, whose terms come from the synchronisers u_sync_xreq and u_sync_prst out of the APB domain (specification, section 14.5.5)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_c"]
to = ["u_regs.snap_p"]
reason = "the 306-bit status snapshot (core side) is held from its load until the core sees the acknowledge; the APB side loads it into snap_p when the request from the synchroniser u_sync_sreq is high and s_ack is still low (specification, section 14.5.6)"

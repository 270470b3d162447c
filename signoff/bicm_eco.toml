include = "signoff/bicm.limits.toml"
design = "eco/design.json"

# the block is large for the checkers, so their time-outs are tripled
patience = 3

# results is the ECO's folder, and stage the judged database in it
[vars]
stage = "6_final"
results = "build/flow/results/ihp-sg13g2/bicm/patch"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# modes
[[mode]]
name = "FUNC8"
sdc = ["constraints/bicm_func8.sdc"]

[[mode]]
name = "FUNC6"
sdc = ["constraints/bicm_func6.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/bicm_shift.sdc"]

# kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the scan outputs are tied low in the RTL"

# scan data ports in the functional modes, against core_clk
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["FUNC8", "FUNC6"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# CFG divider clocked ahead of the CORE root
[[timing.offset]]
name = ["u_clk_rst.cfg_divider*"]
reason = "the CFG divider is clocked from the CORE root ahead of its root delay, so that the CFG tree behind it lands in the CORE window (design review R8); in SHIFT the reset bypass of test_mode makes it a register of the core_rst_n port"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of one clock root for half a cycle where a scan chain passes to the next root"

# register interface constants
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]", "axil_rresp[1]"]
reason = "the slave answers only OKAY (0) or SLVERR (2) on writes and always OKAY on reads"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

# Scan outputs need no crossing entry. Every chain ends on a CORE register,
# u_bb_rx.port_data[24 + k] for scan_out[k], and FUNC8 and FUNC6 time
# scan_out against core_clk.

# resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cell_rst_n"]
modes = ["FUNC8", "FUNC6"]
reason = "asynchronous reset ports, each sampled by a two-flop synchronizer in every domain that it clears; SHIFT bypasses them and times the ports against scan_clk"

# cell FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.wr_gray", "u_fifo_a.rd_gray", "u_fifo_b.wr_gray", "u_fifo_b.rd_gray",
        "u_fifo_a.wr_bin[4]", "u_fifo_a.rd_bin[4]", "u_fifo_b.wr_bin[4]", "u_fifo_b.rd_bin[4]"]
reason = "Gray-coded FIFO pointers, one bit change per push or pop; synthesis merges the top Gray bit with the equal top bit of the binary count"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_a.entry", "u_fifo_b.entry"]
reason = "FIFO words, read only behind the synchronized write pointer"

# NUC loading
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.nuc_req_toggle", "u_intlv_b.nuc_ack_toggle"]
reason = "NUC write request and acknowledge toggles; synthesis merges the two channels' equal acknowledge registers into one, which it names after u_intlv_b"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.nuc_addr", "u_cfg_regs.nuc_data"]
reason = "NUC point held from the request toggle until both acknowledges return"

# CELL configuration
[[crossing]]
scheme = "static"
from = ["u_cfg_regs.cell_mod", "u_cfg_regs.ti_rows"]
reason = "CELL register, written only in STOPPED while the CELL datapath is held in reset"

# rate mux
[[crossing]]
scheme = "synchroniser"
from = ["u_clk_rst.mux_select", "u_clk_rst.enable8", "u_clk_rst.enable6"]
reason = "settled rate select into each sample clock, and each gate enable into the other sample clock and CORE"

# reset status
[[crossing]]
scheme = "synchroniser"
from = ["u_clk_rst.dp_release_a", "u_clk_rst.ld_release", "u_restart_seq.cell_hold"]
reason = "CELL reset releases reported to CORE, and the CORE hold request into CELL"

# late-answer flags
[[crossing]]
scheme = "synchroniser"
from = ["u_intlv_a.late", "u_intlv_b.late"]
to = ["u_cfg_regs.u_late_a.*", "u_cfg_regs.u_late_b.*"]
reason = "each channel's late-answer flag is a CELL register that only rises until the next datapath reset, read by software in STATUS through its own two-flop synchronizer on the CFG clock"

# release 1.2's routed layout, kept under the ECO
# The except list is written by eco/frozen_except.py from the start and the
# final database, so rerun it whenever the ECO's cells change.
[frozen]
start = "$results/0_start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the new registers, the lockup latches and leaf buffers that they need, and the spare flops to the clock tree, hangs the far half of the sinks of each split leaf on the leaf's new buffer, and removes the start cells that the patched logic no longer uses; fill is removed and placed again, which the check does not count"
except = [
    "_79983_",
    "_79984_",
    "_79992_",
    "_79994_",
    "_79995_",
    "_79997_",
    "_79999_",
    "_80193_",
    "_80247_",
    "_93385_",
    "_93386_",
    "_93387_",
    "_94745_",
    "_94746_",
    "_94747_",
    "_94748_",
    "_94749_",
    "_94751_",
    "_94752_",
    "_94753_",
    "_95061_",
    "clkbuf_leaf_24_cell_tree_north_out_eco",
    "clkbuf_leaf_423_core_tree_north_out_eco",
    "clkbuf_leaf_54_cell_tree_south_out_eco",
    "hold41812",
    "hold41900",
    "spare_0_0_flop",
    "spare_0_1_flop",
    "spare_0_2_flop",
    "spare_0_3_flop",
    "spare_0_4_flop",
    "spare_0_5_flop",
    "spare_0_6_flop",
    "spare_0_7_flop",
    "spare_0_8_flop",
    "spare_10_4_flop",
    "spare_10_6_flop",
    "spare_11_4_flop",
    "spare_11_6_flop",
    "spare_12_4_flop",
    "spare_12_6_flop",
    "spare_1_0_flop",
    "spare_1_1_flop",
    "spare_1_4_flop",
    "spare_1_6_flop",
    "spare_1_7_flop",
    "spare_2_0_flop",
    "spare_2_1_flop",
    "spare_2_4_flop",
    "spare_2_6_flop",
    "spare_2_7_flop",
    "spare_3_0_flop",
    "spare_3_1_flop",
    "spare_3_4_flop",
    "spare_3_6_flop",
    "spare_3_7_flop",
    "spare_3_8_flop",
    "spare_4_0_flop",
    "spare_4_1_flop",
    "spare_4_4_flop",
    "spare_4_6_flop",
    "spare_4_7_flop",
    "spare_4_8_flop",
    "spare_5_0_flop",
    "spare_5_1_flop",
    "spare_5_4_flop",
    "spare_5_6_flop",
    "spare_5_7_flop",
    "spare_5_8_flop",
    "spare_6_0_flop",
    "spare_6_1_flop",
    "spare_6_4_flop",
    "spare_6_6_flop",
    "spare_6_7_flop",
    "spare_6_8_flop",
    "spare_7_0_flop",
    "spare_7_1_flop",
    "spare_7_4_flop",
    "spare_7_6_flop",
    "spare_7_7_flop",
    "spare_7_8_flop",
    "spare_8_0_flop",
    "spare_8_1_flop",
    "spare_8_4_flop",
    "spare_8_6_flop",
    "spare_8_7_flop",
    "spare_8_8_flop",
    "spare_9_4_flop",
    "spare_9_6_flop",
    "u_bb_rx.frame_bytes[10]$_DFF_PN0_",
    "u_cfg_regs.u_late_a.q$_DFF_PN0_",
    "u_cfg_regs.u_late_a.stage$_DFF_PN0_",
    "u_cfg_regs.u_late_b.q$_DFF_PN0_",
    "u_cfg_regs.u_late_b.stage$_DFF_PN0_",
    "u_intlv_a.ack$_DFF_PN0_",
    "u_intlv_a.answered$_DFFE_PN0P_",
    "u_intlv_a.i_out[0]$_DFFE_PN0P_",
    "u_intlv_a.i_out[2]$_DFFE_PN0P_",
    "u_intlv_a.late$_DFFE_PN0P_",
    "u_intlv_a.release_seen$_DFF_PN0_",
    "u_intlv_a.released$_DFF_PN0_",
    "u_intlv_a.req_pending$_DFF_PN0_",
    "u_intlv_a.wait_count[0]$_DFFE_PN0P_",
    "u_intlv_a.wait_count[1]$_DFFE_PN0P_",
    "u_intlv_a.wait_count[2]$_DFFE_PN0P_",
    "u_intlv_b.answered$_DFFE_PN0P_",
    "u_intlv_b.i_out[3]$_DFFE_PN0P_",
    "u_intlv_b.i_out[7]$_DFFE_PN0P_",
    "u_intlv_b.late$_DFFE_PN0P_",
    "u_intlv_b.release_seen$_DFF_PN0_",
    "u_intlv_b.released$_DFF_PN0_",
    "u_intlv_b.req_pending$_DFF_PN0_",
    "u_intlv_b.row_base[6]$_DFFE_PN0P_",
    "u_intlv_b.wait_count[0]$_DFFE_PN0P_",
    "u_intlv_b.wait_count[1]$_DFFE_PN0P_",
    "u_intlv_b.wait_count[2]$_DFFE_PN0P_",
    "u_ldpc_ctrl.source_last$_DFFE_PN0P_",
    "u_ldpc_ctrl.taking_groups$_DFFE_PN1P_",
    "u_restart_seq.resume_drain$_DFFE_PN0P_",
    "u_restart_seq.stop_wait$_DFFE_PN0N_",
]

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
min = 23
max = 23

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

include = "signoff/bicm.limits.toml"
design = "design.json"

# the block is large for the checkers, so their time-outs are tripled
patience = 3

# results is the folder of the judged database, the ECO stage's by default
# (-D results=build/flow/results/ihp-sg13g2/bicm/base reads the flow's own),
# and stage its name (-D stage=3_3_place_gp with the flow's folder reads the
# placed one)
[vars]
stage = "6_final"
results = "build/flow/results/ihp-sg13g2/bicm/eco"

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
# u_bb_rx.port_data[24 + k] for scan_out[k], chosen by name in
# flow/scan_stitch.tcl, and FUNC8 and FUNC6 time scan_out against core_clk.

# resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cell_rst_n"]
modes = ["FUNC8", "FUNC6"]
reason = "asynchronous reset ports, each sampled by a two-flop synchronizer in every domain that it clears; SHIFT bypasses them and times the ports against scan_clk"

# cell FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.wr_gray", "u_fifo_a.rd_gray", "u_fifo_a.done_gray", "u_fifo_b.wr_gray", "u_fifo_b.rd_gray", "u_fifo_b.done_gray",
        "u_fifo_a.wr_bin[4]", "u_fifo_a.rd_bin[4]", "u_fifo_a.done_bin[4]", "u_fifo_b.wr_bin[4]", "u_fifo_b.rd_bin[4]", "u_fifo_b.done_bin[4]"]
reason = "Gray-coded FIFO pointers and counts of answered entries, one bit change per push, pop or answer; synthesis merges the top Gray bit with the equal top bit of the binary count"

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

include = ["signoff/demod_snr.limits.toml", "signoff/feed_points.toml", "signoff/demod_snr_frozen.toml"]
design = "designs/demod_snr.json"

# clk_cfg is clk_core divided by two in the chip's clock generator, with
# rising edges aligned, and every path between the two is timed.
related_clocks = [["clk_cfg", "clk_core"]]

# The testbench is release 2.1's with the estimate's steps: the locked one
# with release 1.2's patch (eco/tb.patch), release 2.1's
# (eco/lock_lost_tb.patch), release 2.2's own (eco/snr_tb.patch, then
# eco/snr_tb_survivors.patch), release 3.1's speed/tb_resets.patch, which
# starts a read after a reset release on the next clk_cfg edge when the
# release falls past the control bus's input budget, and
# eco/dummy_flush_tb.patch, which ends test=settings with a pilot frame that a
# single dummy frame closes. They are applied in that order by make
# metal-source and make snr-source.

# Header correlator and decoder at the edges of their arithmetic
[[extra_bench]]
top = "demod_header_tb"
files = ["tests/lp/demod_header_tb.sv"]
plusargs = ["+test=threshold", "+test=reference"]

# Release 2.2 is release 2.1's routed block with the estimate added by a
# functional ECO. The layout is read from its build folder unless -D
# snr=FOLDER names a copy of it. Release 2.2's RTL, synthesized, is the
# function that the routed netlist must match.
[vars]
snr = "build/snr"
metal = "build/metal"

[files]
synth = "$snr/synth/demod.v"
def = "$snr/9_final.def"
gds = "$snr/final.gds"

# Release 2.1's routed layout is the start. The ECO changes only the cells
# that its lists name: except, goals and their derivation stand in the
# generated fragment. The check has no entry for macros on their own, so
# placement holds them with every other start cell, and make snr-macros
# compares their masters, places and orientations.
[frozen]
start = "$metal/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Run the kit's main DRC rules, as a release does for a block of this size
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Unread AXI4-Lite inputs
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "registers are word-aligned 32-bit words, so the two low address bits select nothing, and no writable field lies above bit 17, so byte lane 3 and data bits 18 to 31 are never stored"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.write_gray", "u_in_fifo.read_gray", "u_out_fifo.write_gray", "u_out_fifo.read_gray"]
reason = "FIFO pointers are Gray-coded, so each bit crosses through its own two-flop synchronizer and at most one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.u_write_flush.request", "u_in_fifo.u_write_flush.ack", "u_in_fifo.u_read_flush.request", "u_in_fifo.u_read_flush.ack", "u_out_fifo.u_write_flush.request", "u_out_fifo.u_write_flush.ack", "u_out_fifo.u_read_flush.request", "u_out_fifo.u_read_flush.ack"]
reason = "a flush request is a level held until the other side's acknowledge returns, and both cross through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.read_idle"]
reason = "the framer's idle flag is a level that the write side samples through a two-flop synchronizer before it starts a frame"

[[crossing]]
scheme = "synchroniser"
from = ["u_symbols_dropped.count_gray", "u_symbols_dropped.clear_done", "u_frames_sent.count_gray", "u_frames_sent.clear_done", "u_frames_erased.count_gray", "u_frames_erased.clear_done", "u_csr.clear_request"]
reason = "the clk_adc and clk_fec counters are Gray-coded and synchronized into clk_cfg all the time, and their clear handshakes are levels, so no register read waits on a stopped clock"

[[crossing]]
scheme = "synchroniser"
from = ["adc_toggle"]
reason = "the clk_adc watchdog toggle is synchronized into clk_core, where 32 cycles without a change count as an input restart"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.g_pair*.g_word*.storage_word"]
reason = "an input FIFO word is read in clk_core only once the synchronized write pointer covers it, so it has been stable for two core cycles"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the core reset synchronizer and the copy that clears the registers read by clk_cfg"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the cfg reset synchronizer and the copy that clears the registers read by clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the adc reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fec_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the fec reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rst_adc_n", "rst_fec_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the reset synchronizers, so each reset port drives its flops directly, and the shift constraints time recovery and removal from the port"

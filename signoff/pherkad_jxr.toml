# Pherkad-JXR chip level, flat with its pad ring

include = "signoff/pherkad_jxr.limits.toml"
design = "design.json"
# Time-outs six times the tools' own: Magic's extraction for LVS took 68 and
# 71 minutes in two whole runs and was cut at a printed 60 minutes in a third
patience = 6

[vars]
final = "build/flow/final"
synth = "build/flow/synth/pherkad_jxr.v"

[files]
synth = "$synth"
def = "$final/pherkad_jxr.def"
gds = "$final/pherkad_jxr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

# Power from the halftone at the finest set, both passes busy

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# Where each core supply pad meets its ring segment, as the grid stage writes them
sources.VDD = [["TopMetal1", 2670.72, 1421.00], ["TopMetal2", 804.00, 2666.22], ["TopMetal2", 1946.00, 2666.22], ["TopMetal2", 1019.00, 331.32], ["TopMetal2", 2094.00, 331.32], ["TopMetal1", 333.60, 1355.00]]
sources.VSS = [["TopMetal1", 2655.72, 1339.00], ["TopMetal2", 696.00, 2651.22], ["TopMetal2", 2242.00, 2651.22], ["TopMetal2", 911.00, 346.32], ["TopMetal2", 2201.00, 346.32], ["TopMetal1", 348.60, 1256.00]]

# Scan, added by the layout flow

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the three chains, the lockup latch and the scan_out muxes are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_2"]
reason = "lockup latch where chain 2 passes from hst_clk to ring_clk"

# Board load beyond the output pads' own limit

[[timing.macro_pin]]
name = ["u_pad_n11_hst_credit/pad", "u_pad_e02_code_data0/pad", "u_pad_e03_code_data1/pad", "u_pad_e04_code_data2/pad",
        "u_pad_e05_code_data3/pad", "u_pad_e06_code_inv/pad", "u_pad_e09_code_clk/pad", "u_pad_e10_code_valid/pad",
        "u_pad_e11_code_eos/pad", "u_pad_e13_code_data4/pad", "u_pad_e14_code_data5/pad", "u_pad_e15_code_data6/pad",
        "u_pad_e16_code_data7/pad", "u_pad_s20_scan_out0/pad", "u_pad_s21_scan_out1/pad", "u_pad_s22_scan_out2/pad"]
reason = "the board's 10 pF lies beyond the 16 mA output pad's Liberty limit of 2.1 pF but inside its delay tables (to 15 pF), and gives a 3.75 ns edge at the slow corner, which the integration notes state"

[[timing.macro_pin]]
name = ["u_pad_s05_ring_so/pad"]
reason = "the board's 10 pF lies beyond the 4 mA output pad's Liberty limit of 0.66 pF, at the end of its delay tables (to 10 pF), and gives a 14.2 ns edge at the slow corner inside the 55 ns in which ring_so may change; the integration notes state the edge and what the next device in the ring must accept"

# Bond pads over the pad ring, from the flow platform

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# Corner and filler cells of the pad ring, with the views the layout was made with

[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler10000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

# Pad cells' timing views beside the kit's standard cells

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_code_fifo.rptr_gray", "u_core.u_code_fifo.wptr_gray", "u_core.u_pix_fifo.rptr_gray",
        "u_core.u_pix_fifo.wptr_gray", "u_core.u_ctx.strips_sent_gray", "u_core.u_ctx.first_discarded",
        "u_core.u_hrx.overrun", "u_core.u_mbist.fail", "u_core.u_tac.bist_done", "u_core.u_rc.cfg_ack",
        "u_core.u_rc.cfg_valid", "u_core.u_ring.cfg_req"]
reason = "FIFO pointers and the sent-strip count move in Gray code; first_discarded follows the count only in the first hst_clk cycles after hst_rst_n falls, and rst_n clears it and the count at once, and the interface lets a status load within 4 ring_clk cycles after either reset falls read any value in bits 31 to 0, while at any later load both have been still for more than two ring_clk edges; the rest are single flags from flops"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pix_fifo.g_entry[*].word", "u_core.u_code_fifo.g_entry[*].word"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.pending"]
to = ["u_core.u_rc.current"]
reason = "the pending copy is loaded a ring cycle before cfg_req rises and stays still until the synchronized acknowledge, and rate control takes it on its synchronized cfg_req"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_rst.u_ring_core_sync.sync_stage1", "u_core.u_tac.u_reset_sync.sync_stage1"]
reason = "rst_n reaches the ring clock as a synchronized clear of the pending copy, and the test access controller as the synchronized clear of the BIST enable, which must fall only clk edges after the march's enables"

[[crossing]]
scheme = "reset"
from = ["hst_rst_n"]
to = ["u_core.u_rst.u_hst_level_sync.sync_stage1"]
reason = "hst_rst_n reaches the core clock as a synchronized flush"

# The reset pins' asynchronous clears, by the net of jxr_rst that each reaches. Outside mode 01 each pin passes
# a scan-bypass AND-OR gate, which stays glitch-free when test_mode changes, and its domain is released through a
# synchronizer (make reset-proof). What other domains sample from the cleared registers is judged by
# make reset-crossings.

[[crossing]]
scheme = "other"
from = ["rst_n", "hst_rst_n", "ring_rst_n"]
to = ["u_core.u_rst.*"]
reason = "the reset block's own registers: each pin clears the release synchronizers of its domains, whose first stages take a constant 1, the synchronizers that carry another reset into its domains, and the flush counter, so the pin only takes them to their reset state, and each releases on an edge of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_ascan.*", "u_core.u_cbuf.*", "u_core.u_ccv.*", "u_core.u_mbist.*", "u_core.u_pack.*", "u_core.u_pass1.*",
      "u_core.u_pct.*", "u_core.u_qmap.*", "u_core.u_quant.*", "u_core.u_rc.*", "u_core.u_tac.*", "u_core.u_vlc.*",
      "u_core.u_code_fifo.wptr_bin", "u_core.u_code_fifo.wptr_gray", "u_core.u_code_fifo.rptr_wclk",
      "u_core.u_code_fifo.u_rptr_sync.*", "u_core.u_pix_fifo.rptr_bin", "u_core.u_pix_fifo.rptr_gray",
      "u_core.u_pix_fifo.wptr_rclk", "u_core.u_pix_fifo.u_wptr_sync.*"]
reason = "rst_n clears the clk domain through clk_rst_n, and u_clk_rst_sync releases it on a clk edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "hst_rst_n"]
to = ["u_core.u_hrx.valid_q", "u_core.u_hrx.in_strip", "u_core.u_hrx.pixel_count", "u_core.u_hrx.dropped_full_q",
      "u_core.u_hrx.granted", "u_core.u_hrx.returned", "u_core.u_hrx.hst_credit", "u_core.u_ctx.credit_q",
      "u_core.u_ctx.credits", "u_core.u_ctx.code_*", "u_core.u_pix_fifo.wptr_bin", "u_core.u_pix_fifo.wptr_gray",
      "u_core.u_pix_fifo.rptr_wclk", "u_core.u_pix_fifo.u_rptr_sync.*", "u_core.u_code_fifo.rptr_bin",
      "u_core.u_code_fifo.rptr_gray", "u_core.u_code_fifo.wptr_rclk", "u_core.u_code_fifo.u_wptr_sync.*"]
reason = "either pin clears the host link through hst_rst_n_i, and u_hst_rst_sync releases it on an hst_clk edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_hrx.link_armed", "u_core.u_hrx.overrun", "u_core.u_ctx.strip_sent", "u_core.u_ctx.strips_sent",
      "u_core.u_ctx.strips_sent_gray", "u_core.u_ctx.first_discarded"]
reason = "rst_n alone clears the link's armed flag, overrun and the strip counts through hst_rst_n_cnt, released by u_hst_cnt_sync, so that they outlast hst_rst_n; each takes from the link only a flop or an input that cannot rise during its clear"

[[crossing]]
scheme = "other"
from = ["hst_rst_n"]
to = ["u_core.u_hrx.reset_consumed", "u_core.u_ctx.link_running"]
reason = "hst_rst_n alone clears these two flags through hst_pin_rst_n, released by u_hst_pin_sync, so that they outlast rst_n and record that hst_rst_n was asserted"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_core.u_ring.*"]
reason = "ring_rst_n clears the ring through ring_rst_n_i, released by u_ring_rst_sync on a ring_clk edge; the pending copy and the status copy take no reset"

# The kit's extra DRC rules run on one core for over an hour at this size; a release leaves them out too

[decks]
extra_rules = false

include = "signoff/qam_bank.limits.toml"
design = "design.json"

# axi_clk is core_clk divided by two outside the block, with rising edges
# aligned at the pins, so transfers between the two are timed paths
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/qam_bank/results/ihp-sg13g2/qam_bank/base/1_2_yosys.v"
odb = "build/qam_bank/results/ihp-sg13g2/qam_bank/base/6_final.odb"
gds = "build/qam_bank/results/ihp-sg13g2/qam_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qam_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qam_bank.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The kit's rule TM2.bR (TopMetal2 space beside lines wider than 5.0 um)
# as an own deck: the block's TopMetal2 straps are 6.0 um wide and run the
# die's width, and the sign-off's kit deck does not report this rule
[decks]
own = ["signoff/rules/tm2_wide_space.drc"]

# The quad is hardened once and placed four times
[[macro]]
name = "qam_quad"
lef = "build/qam_quad/qam_quad.lef"
gds = "build/qam_quad/results/ihp-sg13g2/qam_quad/base/6_final.gds"
lib = { slow = "build/qam_quad/qam_quad_slow.lib", typical = "build/qam_quad/qam_quad_typ.lib", fast = "build/qam_quad/qam_quad_fast.lib" }

# Inputs that the register map never reads
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word, so address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
  "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register bit lies above bit 4, so only byte lane 0 is ever written"

# Scan is swapped in after floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# The core reset pin gets the test ports' quarter period. It is released
# through the core reset synchronizer, so only its recovery is timed.
[[timing.port]]
name = ["core_rst_n"]
modes = ["func", "shift"]
input_pct = [0, 25]

# Full-load power comes from the run paced at the 256-QAM load of 0.83
# pairs per cycle, not from the every-cycle throughput run
[power]
workload = "test=load"

# TS ingress crossings into and out of the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_reader.flush_request", "u_fifo_reader.read_gray", "u_ts_ingress.flush_ack",
  "u_ts_ingress.settled", "u_ts_ingress.write_gray"]
reason = "Gray pointers of the TS FIFO and the flush handshake, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ts_ingress.storage"]
to = ["u_fifo_reader.entry", "u_fifo_reader.entry_kind"]
reason = "FIFO words and their decoded marks, read on the core side only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["u_core_reset.stage[1]"]
to = ["u_ts_ingress.link_up", "u_ts_ingress.request_observed", "u_ts_ingress.ts_ready", "u_ts_ingress.u_request_sync.stage"]
reason = "the synchronized core reset also clears the TS link and its flush request synchronizer asynchronously, so ts_ready drops at once and no request of the old session survives a stopped ts_clk; it is released while the core side holds the flush request low for at least two cycles, so every D input of these flops is low around the release"

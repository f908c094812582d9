# NAND channel engine on IHP SG13G2: what every layout of the block shares. Each
# level names its own modes, since their constraints follow its clock and ports,
# and its macros.

# Static IR drop
# The specification's 3% per rail covers the chip's grid and the block's
# together. The block keeps 0.5% for itself, from the chip's TopMetal2
# stripes down to its cells, and leaves 2.5% to the chip down to the
# stripes. The feed points are where those stripes, at most 160 um apart,
# cross the block's straps (each level's feeds file).
[[goal]]
figure = "ir_drop_pct"
max = 0.5

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings, functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack_toggle", "u_apb_bridge.request_toggle", "u_cmd_fifo.rd_gray", "u_cmd_fifo.wr_gray", "u_pg_stage.rd_gray", "u_pg_stage.wr_gray", "u_rd_stage.wr_gray", "u_rsp_fifo.rd_gray", "u_rsp_fifo.wr_gray"]
stages = 3
reason = "Gray pointers of the asynchronous FIFOs and staging buffers, and the APB request and acknowledge toggles, each through a three-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.release_n", "u_core_reset_sync.release_n", "u_phy_reset_sync.release_n"]
reason = "reset views: each domain samples another domain's synchronized reset through a two-flop synchronizer and uses it as a synchronous flush of its half of a crossing"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.capture", "u_core_reset_sync.release_n"]
modes = ["func"]
reason = "raw core reset, asserted asynchronously and released through the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["phy_rst_n"]
to = ["u_phy_reset_sync.capture", "u_phy_reset_sync.release_n"]
modes = ["func"]
reason = "raw PHY reset, asserted asynchronously and released through the PHY domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.capture", "u_apb_reset_sync.release_n"]
modes = ["func"]
reason = "raw APB reset, asserted asynchronously and released through the APB domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.g_entry[*].value", "u_rsp_fifo.g_entry[*].value"]
to = ["u_cmd_fifo.rd_data", "u_rsp_fifo.rd_data"]
reason = "FIFO words, written before the write pointer moves and read only under the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_addr"]
to = ["u_apb_bridge.reg_write", "u_apb_bridge.reg_wdata", "u_apb_bridge.reg_addr"]
reason = "APB access held on the APB side and copied on the core side only when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.answer_error", "u_apb_bridge.answer_rdata"]
to = ["u_apb_bridge.apb_pslverr", "u_apb_bridge.apb_prdata"]
reason = "register answer held on the core side and taken on the APB side only when the synchronized acknowledge toggle changes"

# Bits of the byte address below a word
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "only word accesses exist, so bits 1:0 of the APB byte address are ignored, as the interface document states"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge takes an access in its first cycle with psel and holds pready low until the core answers, so the access phase needs no decoding; an access whose setup phase fell inside an APB reset still completes"

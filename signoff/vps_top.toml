include = "signoff/vps_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/vps_top/synth.v"
odb = "build/vps_top/final.odb"
gds = "build/vps_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vps_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vps_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[macro]]
name = "vps_tile"
lef = "build/vps_tile/views/vps_tile.lef"
gds = "build/vps_tile/final.gds"
lib = { slow = "build/vps_tile/views/vps_tile_slow.lib", typical = "build/vps_tile/views/vps_tile_typical.lib", fast = "build/vps_tile/views/vps_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "g_tile[*].u_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement, which also drives each tile's scan inputs from a lockup latch; a tile reads them only while scan_en is high, and the scan shift simulation covers them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between a tile and the top"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave takes every beat as an independent access and ignores protection and locking; SEQ and NONSEQ are served alike"

[[crossing]]
scheme = "synchroniser"
from = ["u_state.u_bridge.acknowledge_q", "u_state.u_bridge.request_q"]
reason = "request and acknowledge of the AHB bridge's handshake, each into a three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_state.u_main_reset_sync.stage_q", "u_state.u_main_reset_view.stage_q"]
reason = "the asynchronous main reset, synchronized in clk and seen in hclk through a synchronizer of its own"

[[crossing]]
scheme = "reset"
from = ["g_row[0].row_reset", "u_state.ahb_rst_n"]
reason = "each domain's synchronized reset reaches the other domain only through a synchronizer there, so that a reset of one domain clears both sides of the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_state.u_bridge.request_write_q", "u_state.u_bridge.request_data_q", "u_state.u_bridge.request_address_q"]
to = ["u_state.op_write", "u_state.op_data", "u_state.op_address"]
reason = "written one hclk cycle before the request rises and held until the acknowledge; captured in clk when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_state.access_read_data"]
to = ["ahb_hrdata"]
reason = "the answer word is held in clk from before the acknowledge rises until the request falls; the slave takes it when the synchronized acknowledge is seen"

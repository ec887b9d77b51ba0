# Settings shared by the configurations of the flow's layout and of its hold ECO

# macros, with the project's own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ready signals of the two streams: the neighbours' budgets
[[timing.port]]
name = ["out_tready"]
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = ["in_tready"]
modes = ["func"]
output_ns = [0.0, 0.365]

# scan stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"

# drivers and loads at every port
[[timing.port]]
name = ["clk_core", "clk_cfg"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# functional ports during shift keep their functional budgets
[[timing.port]]
name = ["in_*", "out_tready"]
modes = ["shift"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = ["in_tready"]
modes = ["shift"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
reason = "asynchronous reset pins, each sampled only by the two-flop synchroniser of its own domain, whose output resets that domain synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.link_request", "u_cfg_sync.transfer_request", "u_cfg_sync.link_ack", "u_cfg_sync.link_armed", "u_cfg_sync.transfer_ack"]
reason = "link and four-phase request levels; each changes once a handshake step and crosses through a two-flop synchroniser in the receiving domain"

[[crossing]]
scheme = "qualified"
# Synthesis names the request registers after the ports they drive (core_write,
# core_address and core_wdata for write_q, address_q and wdata_q in the RTL).
from = ["u_cfg_port.core_write", "u_cfg_port.core_address", "u_cfg_port.core_wdata", "u_cfg_port.g_slot*.value"]
reason = "request fields and staged slots, held by the register port from before the request level rises until the acknowledge returns; the core takes them when it first sees the synchronised request level"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.response"]
reason = "completion and read data, loaded before the acknowledge level rises and held while it is high; the register port takes it when it first sees the synchronised acknowledge"

# egress-bound batches: three result columns, bound 64 x 3 + 2 cycles, 10% for hand-over
[[goal]]
figure = "bench_egress_batch_cycles"
max = 213

# lockup latch of scan chain 15
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the clk_cfg and clk_core parts of scan chain 15, transparent while clk_cfg is low, added by the scan stage"

# power feed points on the M9 straps under the bump pads, as printed by make feed-points
[power]
# the macros' full-load figures of the plan (Floorplan and power), 42 mW in all
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64 = 3.0
sources.VDD = [
  ["M9", 19.280, 13.120],
  ["M9", 19.280, 19.120],
  ["M9", 19.280, 25.120],
  ["M9", 8.480, 13.120],
  ["M9", 8.480, 19.120],
  ["M9", 8.480, 25.120],
  ["M9", 19.280, 63.120],
  ["M9", 19.280, 69.120],
  ["M9", 19.280, 75.120],
  ["M9", 8.480, 63.120],
  ["M9", 8.480, 69.120],
  ["M9", 8.480, 75.120],
  ["M9", 19.280, 113.120],
  ["M9", 19.280, 119.120],
  ["M9", 19.280, 125.120],
  ["M9", 8.480, 113.120],
  ["M9", 8.480, 119.120],
  ["M9", 8.480, 125.120],
  ["M9", 40.880, 38.120],
  ["M9", 40.880, 44.120],
  ["M9", 40.880, 50.120],
  ["M9", 40.880, 88.120],
  ["M9", 40.880, 94.120],
  ["M9", 40.880, 100.120],
  ["M9", 62.480, 13.120],
  ["M9", 62.480, 19.120],
  ["M9", 62.480, 25.120],
  ["M9", 62.480, 63.120],
  ["M9", 62.480, 69.120],
  ["M9", 62.480, 75.120],
  ["M9", 62.480, 113.120],
  ["M9", 62.480, 119.120],
  ["M9", 62.480, 125.120],
  ["M9", 94.880, 38.120],
  ["M9", 94.880, 44.120],
  ["M9", 94.880, 50.120],
  ["M9", 84.080, 38.120],
  ["M9", 84.080, 44.120],
  ["M9", 84.080, 50.120],
  ["M9", 94.880, 88.120],
  ["M9", 94.880, 94.120],
  ["M9", 94.880, 100.120],
  ["M9", 84.080, 88.120],
  ["M9", 84.080, 94.120],
  ["M9", 84.080, 100.120],
  ["M9", 116.480, 13.120],
  ["M9", 116.480, 19.120],
  ["M9", 116.480, 25.120],
  ["M9", 105.680, 13.120],
  ["M9", 105.680, 19.120],
  ["M9", 105.680, 25.120],
  ["M9", 116.480, 63.120],
  ["M9", 116.480, 69.120],
  ["M9", 116.480, 75.120],
  ["M9", 105.680, 63.120],
  ["M9", 105.680, 69.120],
  ["M9", 105.680, 75.120],
  ["M9", 116.480, 113.120],
  ["M9", 116.480, 119.120],
  ["M9", 116.480, 125.120],
  ["M9", 105.680, 113.120],
  ["M9", 105.680, 119.120],
  ["M9", 105.680, 125.120],
  ["M9", 138.080, 38.120],
  ["M9", 138.080, 44.120],
  ["M9", 138.080, 50.120],
  ["M9", 138.080, 88.120],
  ["M9", 138.080, 94.120],
  ["M9", 138.080, 100.120],
  ["M9", 170.480, 13.120],
  ["M9", 170.480, 19.120],
  ["M9", 170.480, 25.120],
  ["M9", 159.680, 13.120],
  ["M9", 159.680, 19.120],
  ["M9", 159.680, 25.120],
  ["M9", 170.480, 63.120],
  ["M9", 170.480, 69.120],
  ["M9", 170.480, 75.120],
  ["M9", 159.680, 63.120],
  ["M9", 159.680, 69.120],
  ["M9", 159.680, 75.120],
  ["M9", 170.480, 113.120],
  ["M9", 170.480, 119.120],
  ["M9", 170.480, 125.120],
  ["M9", 159.680, 113.120],
  ["M9", 159.680, 119.120],
  ["M9", 159.680, 125.120],
  ["M9", 192.080, 38.120],
  ["M9", 192.080, 44.120],
  ["M9", 192.080, 50.120],
  ["M9", 181.280, 38.120],
  ["M9", 181.280, 44.120],
  ["M9", 181.280, 50.120],
  ["M9", 192.080, 88.120],
  ["M9", 192.080, 94.120],
  ["M9", 192.080, 100.120],
  ["M9", 181.280, 88.120],
  ["M9", 181.280, 94.120],
  ["M9", 181.280, 100.120],
  ["M9", 213.680, 13.120],
  ["M9", 213.680, 19.120],
  ["M9", 213.680, 25.120],
  ["M9", 213.680, 63.120],
  ["M9", 213.680, 69.120],
  ["M9", 213.680, 75.120],
  ["M9", 213.680, 113.120],
  ["M9", 213.680, 119.120],
  ["M9", 213.680, 125.120],
  ["M9", 246.080, 38.120],
  ["M9", 246.080, 44.120],
  ["M9", 246.080, 50.120],
  ["M9", 235.280, 38.120],
  ["M9", 235.280, 44.120],
  ["M9", 235.280, 50.120],
  ["M9", 246.080, 88.120],
  ["M9", 246.080, 94.120],
  ["M9", 246.080, 100.120],
  ["M9", 235.280, 88.120],
  ["M9", 235.280, 94.120],
  ["M9", 235.280, 100.120],
  ["M9", 267.680, 13.120],
  ["M9", 267.680, 19.120],
  ["M9", 267.680, 25.120],
  ["M9", 256.880, 13.120],
  ["M9", 256.880, 19.120],
  ["M9", 256.880, 25.120],
  ["M9", 267.680, 63.120],
  ["M9", 267.680, 69.120],
  ["M9", 267.680, 75.120],
  ["M9", 256.880, 63.120],
  ["M9", 256.880, 69.120],
  ["M9", 256.880, 75.120],
  ["M9", 267.680, 113.120],
  ["M9", 267.680, 119.120],
  ["M9", 267.680, 125.120],
  ["M9", 256.880, 113.120],
  ["M9", 256.880, 119.120],
  ["M9", 256.880, 125.120]
]
sources.VSS = [
  ["M9", 13.880, 38.120],
  ["M9", 13.880, 44.120],
  ["M9", 13.880, 50.120],
  ["M9", 13.880, 88.120],
  ["M9", 13.880, 94.120],
  ["M9", 13.880, 100.120],
  ["M9", 35.480, 13.120],
  ["M9", 35.480, 19.120],
  ["M9", 35.480, 25.120],
  ["M9", 35.480, 63.120],
  ["M9", 35.480, 69.120],
  ["M9", 35.480, 75.120],
  ["M9", 35.480, 113.120],
  ["M9", 35.480, 119.120],
  ["M9", 35.480, 125.120],
  ["M9", 67.880, 38.120],
  ["M9", 67.880, 44.120],
  ["M9", 67.880, 50.120],
  ["M9", 57.080, 38.120],
  ["M9", 57.080, 44.120],
  ["M9", 57.080, 50.120],
  ["M9", 67.880, 88.120],
  ["M9", 67.880, 94.120],
  ["M9", 67.880, 100.120],
  ["M9", 57.080, 88.120],
  ["M9", 57.080, 94.120],
  ["M9", 57.080, 100.120],
  ["M9", 89.480, 13.120],
  ["M9", 89.480, 19.120],
  ["M9", 89.480, 25.120],
  ["M9", 89.480, 63.120],
  ["M9", 89.480, 69.120],
  ["M9", 89.480, 75.120],
  ["M9", 89.480, 113.120],
  ["M9", 89.480, 119.120],
  ["M9", 89.480, 125.120],
  ["M9", 111.080, 38.120],
  ["M9", 111.080, 44.120],
  ["M9", 111.080, 50.120],
  ["M9", 111.080, 88.120],
  ["M9", 111.080, 94.120],
  ["M9", 111.080, 100.120],
  ["M9", 143.480, 13.120],
  ["M9", 143.480, 19.120],
  ["M9", 143.480, 25.120],
  ["M9", 132.680, 13.120],
  ["M9", 132.680, 19.120],
  ["M9", 132.680, 25.120],
  ["M9", 143.480, 63.120],
  ["M9", 143.480, 69.120],
  ["M9", 143.480, 75.120],
  ["M9", 132.680, 63.120],
  ["M9", 132.680, 69.120],
  ["M9", 132.680, 75.120],
  ["M9", 143.480, 113.120],
  ["M9", 143.480, 119.120],
  ["M9", 143.480, 125.120],
  ["M9", 132.680, 113.120],
  ["M9", 132.680, 119.120],
  ["M9", 132.680, 125.120],
  ["M9", 165.080, 38.120],
  ["M9", 165.080, 44.120],
  ["M9", 165.080, 50.120],
  ["M9", 165.080, 88.120],
  ["M9", 165.080, 94.120],
  ["M9", 165.080, 100.120],
  ["M9", 186.680, 13.120],
  ["M9", 186.680, 19.120],
  ["M9", 186.680, 25.120],
  ["M9", 186.680, 63.120],
  ["M9", 186.680, 69.120],
  ["M9", 186.680, 75.120],
  ["M9", 186.680, 113.120],
  ["M9", 186.680, 119.120],
  ["M9", 186.680, 125.120],
  ["M9", 219.080, 38.120],
  ["M9", 219.080, 44.120],
  ["M9", 219.080, 50.120],
  ["M9", 208.280, 38.120],
  ["M9", 208.280, 44.120],
  ["M9", 208.280, 50.120],
  ["M9", 219.080, 88.120],
  ["M9", 219.080, 94.120],
  ["M9", 219.080, 100.120],
  ["M9", 208.280, 88.120],
  ["M9", 208.280, 94.120],
  ["M9", 208.280, 100.120],
  ["M9", 240.680, 13.120],
  ["M9", 240.680, 19.120],
  ["M9", 240.680, 25.120],
  ["M9", 240.680, 63.120],
  ["M9", 240.680, 69.120],
  ["M9", 240.680, 75.120],
  ["M9", 240.680, 113.120],
  ["M9", 240.680, 119.120],
  ["M9", 240.680, 125.120],
  ["M9", 262.280, 38.120],
  ["M9", 262.280, 44.120],
  ["M9", 262.280, 50.120],
  ["M9", 262.280, 88.120],
  ["M9", 262.280, 94.120],
  ["M9", 262.280, 100.120]
]

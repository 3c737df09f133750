# Top level zpr: macros, modes, scan, crossings, ports and power, common to
# the base layout and its metal-only changes

include = "signoff/zpr.limits.toml"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "zpr_group"
lef = "build/zpr_group/views/zpr_group.lef"
gds = "build/zpr_group/layout/final.gds"
lib = { slow = "build/zpr_group/views/zpr_group_slow.lib", typical = "build/zpr_group/views/zpr_group_typical.lib", fast = "build/zpr_group/views/zpr_group_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/zpr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zpr.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added in the layout"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned, and the specification ignores address bits 1 to 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the writable registers hold at most 8 bits, and a write to a counter clears it whatever the data"

[[allow]]
what = "unread_input"
names = ["cpk_data[24]", "cpk_data[25]", "cpk_data[26]", "cpk_data[27]", "cpk_data[28]", "cpk_data[29]", "cpk_data[30]", "cpk_data[31]"]
reason = "descriptor bits 31 to 24 are reserved and ignored by the specification"

# Crossings between pclk and clk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge, each taken through two flip-flops in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_preset_sync.stage1"]
reason = "the APB reset is synchronized in the pclk domain for assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1", "u_apb.u_core_sync.stage1"]
reason = "the core reset is synchronized in the clk domain, and the APB side takes it through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_word", "u_apb.request_write", "u_apb.request_wdata"]
reason = "held from the request's rise until its acknowledge, and taken by the clk side only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_error"]
reason = "held from the acknowledge's rise until the request falls, and taken by the pclk side only on the synchronized acknowledge"

# Scan ports in functional mode, other ports in shift mode, clocks and resets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[power]
# Bump feed points on M9, written by flow/top_sources.py from the power grid stage.
sources.VDD = [["M9", 25.000, 17.000], ["M9", 25.000, 21.000], ["M9", 25.000, 25.000], ["M9", 25.000, 29.000], ["M9", 25.000, 33.000], ["M9", 25.000, 67.000], ["M9", 25.000, 71.000], ["M9", 25.000, 75.000], ["M9", 25.000, 79.000], ["M9", 25.000, 83.000], ["M9", 25.000, 117.000], ["M9", 25.000, 121.000], ["M9", 25.000, 125.000], ["M9", 25.000, 129.000], ["M9", 25.000, 133.000], ["M9", 25.000, 167.000], ["M9", 25.000, 171.000], ["M9", 25.000, 175.000], ["M9", 25.000, 179.000], ["M9", 25.000, 183.000], ["M9", 25.000, 217.000], ["M9", 25.000, 221.000], ["M9", 25.000, 225.000], ["M9", 25.000, 229.000], ["M9", 25.000, 233.000], ["M9", 25.000, 267.000], ["M9", 25.000, 271.000], ["M9", 25.000, 275.000], ["M9", 25.000, 279.000], ["M9", 25.000, 283.000], ["M9", 25.000, 317.000], ["M9", 25.000, 321.000], ["M9", 75.000, 17.000], ["M9", 75.000, 21.000], ["M9", 75.000, 25.000], ["M9", 75.000, 29.000], ["M9", 75.000, 33.000], ["M9", 75.000, 67.000], ["M9", 75.000, 71.000], ["M9", 75.000, 75.000], ["M9", 75.000, 79.000], ["M9", 75.000, 83.000], ["M9", 75.000, 117.000], ["M9", 75.000, 121.000], ["M9", 75.000, 125.000], ["M9", 75.000, 129.000], ["M9", 75.000, 133.000], ["M9", 75.000, 167.000], ["M9", 75.000, 171.000], ["M9", 75.000, 175.000], ["M9", 75.000, 179.000], ["M9", 75.000, 183.000], ["M9", 75.000, 217.000], ["M9", 75.000, 221.000], ["M9", 75.000, 225.000], ["M9", 75.000, 229.000], ["M9", 75.000, 233.000], ["M9", 75.000, 267.000], ["M9", 75.000, 271.000], ["M9", 75.000, 275.000], ["M9", 75.000, 279.000], ["M9", 75.000, 283.000], ["M9", 75.000, 317.000], ["M9", 75.000, 321.000], ["M9", 125.000, 17.000], ["M9", 125.000, 21.000], ["M9", 125.000, 25.000], ["M9", 125.000, 29.000], ["M9", 125.000, 33.000], ["M9", 125.000, 67.000], ["M9", 125.000, 71.000], ["M9", 125.000, 75.000], ["M9", 125.000, 79.000], ["M9", 125.000, 83.000], ["M9", 125.000, 117.000], ["M9", 125.000, 121.000], ["M9", 125.000, 125.000], ["M9", 125.000, 129.000], ["M9", 125.000, 133.000], ["M9", 125.000, 167.000], ["M9", 125.000, 171.000], ["M9", 125.000, 175.000], ["M9", 125.000, 179.000], ["M9", 125.000, 183.000], ["M9", 125.000, 217.000], ["M9", 125.000, 221.000], ["M9", 125.000, 225.000], ["M9", 125.000, 229.000], ["M9", 125.000, 233.000], ["M9", 125.000, 267.000], ["M9", 125.000, 271.000], ["M9", 125.000, 275.000], ["M9", 125.000, 279.000], ["M9", 125.000, 283.000], ["M9", 125.000, 317.000], ["M9", 125.000, 321.000], ["M9", 175.000, 17.000], ["M9", 175.000, 21.000], ["M9", 175.000, 25.000], ["M9", 175.000, 29.000], ["M9", 175.000, 33.000], ["M9", 175.000, 67.000], ["M9", 175.000, 71.000], ["M9", 175.000, 75.000], ["M9", 175.000, 79.000], ["M9", 175.000, 83.000], ["M9", 175.000, 117.000], ["M9", 175.000, 121.000], ["M9", 175.000, 125.000], ["M9", 175.000, 129.000], ["M9", 175.000, 133.000], ["M9", 175.000, 167.000], ["M9", 175.000, 171.000], ["M9", 175.000, 175.000], ["M9", 175.000, 179.000], ["M9", 175.000, 183.000], ["M9", 175.000, 217.000], ["M9", 175.000, 221.000], ["M9", 175.000, 225.000], ["M9", 175.000, 229.000], ["M9", 175.000, 233.000], ["M9", 175.000, 267.000], ["M9", 175.000, 271.000], ["M9", 175.000, 275.000], ["M9", 175.000, 279.000], ["M9", 175.000, 283.000], ["M9", 175.000, 317.000], ["M9", 175.000, 321.000], ["M9", 225.000, 17.000], ["M9", 225.000, 21.000], ["M9", 225.000, 25.000], ["M9", 225.000, 29.000], ["M9", 225.000, 33.000], ["M9", 225.000, 67.000], ["M9", 225.000, 71.000], ["M9", 225.000, 75.000], ["M9", 225.000, 79.000], ["M9", 225.000, 83.000], ["M9", 225.000, 117.000], ["M9", 225.000, 121.000], ["M9", 225.000, 125.000], ["M9", 225.000, 129.000], ["M9", 225.000, 133.000], ["M9", 225.000, 167.000], ["M9", 225.000, 171.000], ["M9", 225.000, 175.000], ["M9", 225.000, 179.000], ["M9", 225.000, 183.000], ["M9", 225.000, 217.000], ["M9", 225.000, 221.000], ["M9", 225.000, 225.000], ["M9", 225.000, 229.000], ["M9", 225.000, 233.000], ["M9", 225.000, 267.000], ["M9", 225.000, 271.000], ["M9", 225.000, 275.000], ["M9", 225.000, 279.000], ["M9", 225.000, 283.000], ["M9", 225.000, 317.000], ["M9", 225.000, 321.000], ["M9", 275.000, 17.000], ["M9", 275.000, 21.000], ["M9", 275.000, 25.000], ["M9", 275.000, 29.000], ["M9", 275.000, 33.000], ["M9", 275.000, 67.000], ["M9", 275.000, 71.000], ["M9", 275.000, 75.000], ["M9", 275.000, 79.000], ["M9", 275.000, 83.000], ["M9", 275.000, 117.000], ["M9", 275.000, 121.000], ["M9", 275.000, 125.000], ["M9", 275.000, 129.000], ["M9", 275.000, 133.000], ["M9", 275.000, 167.000], ["M9", 275.000, 171.000], ["M9", 275.000, 175.000], ["M9", 275.000, 179.000], ["M9", 275.000, 183.000], ["M9", 275.000, 217.000], ["M9", 275.000, 221.000], ["M9", 275.000, 225.000], ["M9", 275.000, 229.000], ["M9", 275.000, 233.000], ["M9", 275.000, 267.000], ["M9", 275.000, 271.000], ["M9", 275.000, 275.000], ["M9", 275.000, 279.000], ["M9", 275.000, 283.000], ["M9", 275.000, 317.000], ["M9", 275.000, 321.000], ["M9", 325.000, 17.000], ["M9", 325.000, 21.000], ["M9", 325.000, 25.000], ["M9", 325.000, 29.000], ["M9", 325.000, 33.000], ["M9", 325.000, 67.000], ["M9", 325.000, 71.000], ["M9", 325.000, 75.000], ["M9", 325.000, 79.000], ["M9", 325.000, 83.000], ["M9", 325.000, 117.000], ["M9", 325.000, 121.000], ["M9", 325.000, 125.000], ["M9", 325.000, 129.000], ["M9", 325.000, 133.000], ["M9", 325.000, 167.000], ["M9", 325.000, 171.000], ["M9", 325.000, 175.000], ["M9", 325.000, 179.000], ["M9", 325.000, 183.000], ["M9", 325.000, 217.000], ["M9", 325.000, 221.000], ["M9", 325.000, 225.000], ["M9", 325.000, 229.000], ["M9", 325.000, 233.000], ["M9", 325.000, 267.000], ["M9", 325.000, 271.000], ["M9", 325.000, 275.000], ["M9", 325.000, 279.000], ["M9", 325.000, 283.000], ["M9", 325.000, 317.000], ["M9", 325.000, 321.000]]
sources.VSS = [["M9", 50.000, 42.000], ["M9", 50.000, 46.000], ["M9", 50.000, 50.000], ["M9", 50.000, 54.000], ["M9", 50.000, 58.000], ["M9", 50.000, 92.000], ["M9", 50.000, 96.000], ["M9", 50.000, 100.000], ["M9", 50.000, 104.000], ["M9", 50.000, 108.000], ["M9", 50.000, 142.000], ["M9", 50.000, 146.000], ["M9", 50.000, 150.000], ["M9", 50.000, 154.000], ["M9", 50.000, 158.000], ["M9", 50.000, 192.000], ["M9", 50.000, 196.000], ["M9", 50.000, 200.000], ["M9", 50.000, 204.000], ["M9", 50.000, 208.000], ["M9", 50.000, 242.000], ["M9", 50.000, 246.000], ["M9", 50.000, 250.000], ["M9", 50.000, 254.000], ["M9", 50.000, 258.000], ["M9", 50.000, 292.000], ["M9", 50.000, 296.000], ["M9", 50.000, 300.000], ["M9", 50.000, 304.000], ["M9", 50.000, 308.000], ["M9", 100.000, 42.000], ["M9", 100.000, 46.000], ["M9", 100.000, 50.000], ["M9", 100.000, 54.000], ["M9", 100.000, 58.000], ["M9", 100.000, 92.000], ["M9", 100.000, 96.000], ["M9", 100.000, 100.000], ["M9", 100.000, 104.000], ["M9", 100.000, 108.000], ["M9", 100.000, 142.000], ["M9", 100.000, 146.000], ["M9", 100.000, 150.000], ["M9", 100.000, 154.000], ["M9", 100.000, 158.000], ["M9", 100.000, 192.000], ["M9", 100.000, 196.000], ["M9", 100.000, 200.000], ["M9", 100.000, 204.000], ["M9", 100.000, 208.000], ["M9", 100.000, 242.000], ["M9", 100.000, 246.000], ["M9", 100.000, 250.000], ["M9", 100.000, 254.000], ["M9", 100.000, 258.000], ["M9", 100.000, 292.000], ["M9", 100.000, 296.000], ["M9", 100.000, 300.000], ["M9", 100.000, 304.000], ["M9", 100.000, 308.000], ["M9", 150.000, 42.000], ["M9", 150.000, 46.000], ["M9", 150.000, 50.000], ["M9", 150.000, 54.000], ["M9", 150.000, 58.000], ["M9", 150.000, 92.000], ["M9", 150.000, 96.000], ["M9", 150.000, 100.000], ["M9", 150.000, 104.000], ["M9", 150.000, 108.000], ["M9", 150.000, 142.000], ["M9", 150.000, 146.000], ["M9", 150.000, 150.000], ["M9", 150.000, 154.000], ["M9", 150.000, 158.000], ["M9", 150.000, 192.000], ["M9", 150.000, 196.000], ["M9", 150.000, 200.000], ["M9", 150.000, 204.000], ["M9", 150.000, 208.000], ["M9", 150.000, 242.000], ["M9", 150.000, 246.000], ["M9", 150.000, 250.000], ["M9", 150.000, 254.000], ["M9", 150.000, 258.000], ["M9", 150.000, 292.000], ["M9", 150.000, 296.000], ["M9", 150.000, 300.000], ["M9", 150.000, 304.000], ["M9", 150.000, 308.000], ["M9", 200.000, 42.000], ["M9", 200.000, 46.000], ["M9", 200.000, 50.000], ["M9", 200.000, 54.000], ["M9", 200.000, 58.000], ["M9", 200.000, 92.000], ["M9", 200.000, 96.000], ["M9", 200.000, 100.000], ["M9", 200.000, 104.000], ["M9", 200.000, 108.000], ["M9", 200.000, 142.000], ["M9", 200.000, 146.000], ["M9", 200.000, 150.000], ["M9", 200.000, 154.000], ["M9", 200.000, 158.000], ["M9", 200.000, 192.000], ["M9", 200.000, 196.000], ["M9", 200.000, 200.000], ["M9", 200.000, 204.000], ["M9", 200.000, 208.000], ["M9", 200.000, 242.000], ["M9", 200.000, 246.000], ["M9", 200.000, 250.000], ["M9", 200.000, 254.000], ["M9", 200.000, 258.000], ["M9", 200.000, 292.000], ["M9", 200.000, 296.000], ["M9", 200.000, 300.000], ["M9", 200.000, 304.000], ["M9", 200.000, 308.000], ["M9", 250.000, 42.000], ["M9", 250.000, 46.000], ["M9", 250.000, 50.000], ["M9", 250.000, 54.000], ["M9", 250.000, 58.000], ["M9", 250.000, 92.000], ["M9", 250.000, 96.000], ["M9", 250.000, 100.000], ["M9", 250.000, 104.000], ["M9", 250.000, 108.000], ["M9", 250.000, 142.000], ["M9", 250.000, 146.000], ["M9", 250.000, 150.000], ["M9", 250.000, 154.000], ["M9", 250.000, 158.000], ["M9", 250.000, 192.000], ["M9", 250.000, 196.000], ["M9", 250.000, 200.000], ["M9", 250.000, 204.000], ["M9", 250.000, 208.000], ["M9", 250.000, 242.000], ["M9", 250.000, 246.000], ["M9", 250.000, 250.000], ["M9", 250.000, 254.000], ["M9", 250.000, 258.000], ["M9", 250.000, 292.000], ["M9", 250.000, 296.000], ["M9", 250.000, 300.000], ["M9", 250.000, 304.000], ["M9", 250.000, 308.000], ["M9", 300.000, 42.000], ["M9", 300.000, 46.000], ["M9", 300.000, 50.000], ["M9", 300.000, 54.000], ["M9", 300.000, 58.000], ["M9", 300.000, 92.000], ["M9", 300.000, 96.000], ["M9", 300.000, 100.000], ["M9", 300.000, 104.000], ["M9", 300.000, 108.000], ["M9", 300.000, 142.000], ["M9", 300.000, 146.000], ["M9", 300.000, 150.000], ["M9", 300.000, 154.000], ["M9", 300.000, 158.000], ["M9", 300.000, 192.000], ["M9", 300.000, 196.000], ["M9", 300.000, 200.000], ["M9", 300.000, 204.000], ["M9", 300.000, 208.000], ["M9", 300.000, 242.000], ["M9", 300.000, 246.000], ["M9", 300.000, 250.000], ["M9", 300.000, 254.000], ["M9", 300.000, 258.000], ["M9", 300.000, 292.000], ["M9", 300.000, 296.000], ["M9", 300.000, 300.000], ["M9", 300.000, 304.000], ["M9", 300.000, 308.000], ["M9", 350.000, 42.000], ["M9", 350.000, 46.000], ["M9", 350.000, 50.000], ["M9", 350.000, 54.000], ["M9", 350.000, 58.000], ["M9", 350.000, 92.000], ["M9", 350.000, 96.000], ["M9", 350.000, 100.000], ["M9", 350.000, 104.000], ["M9", 350.000, 108.000], ["M9", 350.000, 142.000], ["M9", 350.000, 146.000], ["M9", 350.000, 150.000], ["M9", 350.000, 154.000], ["M9", 350.000, 158.000], ["M9", 350.000, 192.000], ["M9", 350.000, 196.000], ["M9", 350.000, 200.000], ["M9", 350.000, 204.000], ["M9", 350.000, 208.000], ["M9", 350.000, 242.000], ["M9", 350.000, 246.000], ["M9", 350.000, 250.000], ["M9", 350.000, 254.000], ["M9", 350.000, 258.000], ["M9", 350.000, 292.000], ["M9", 350.000, 296.000], ["M9", 350.000, 300.000], ["M9", 350.000, 304.000], ["M9", 350.000, 308.000]]

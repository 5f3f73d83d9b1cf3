# Forwarder top level: implementation files, modes, crossings and scan
include = "signoff/gwf_top.limits.toml"
design = "designs/gwf_top.json"
patience = 3

[vars]
slice_views = "build/gwf_slice/abstract"

[files]
synth = "build/gwf_top/synth.v"
odb = "build/gwf_top/final.odb"
gds = "build/gwf_top/final.gds"

# Supply at the flip-chip bumps, fed at points on the M9 straps under each
# pad. The table is written by scripts/top_bump_points.py.
[power.sources]
VDD = [
  ["M9", 18.08, 19.00], ["M9", 18.08, 23.00], ["M9", 18.08, 27.00], ["M9", 18.08, 31.00],
  ["M9", 30.08, 19.00], ["M9", 30.08, 23.00], ["M9", 30.08, 27.00], ["M9", 30.08, 31.00],
  ["M9", 78.08, 19.00], ["M9", 78.08, 23.00], ["M9", 78.08, 27.00], ["M9", 78.08, 31.00],
  ["M9", 126.08, 19.00], ["M9", 126.08, 23.00], ["M9", 126.08, 27.00], ["M9", 126.08, 31.00],
  ["M9", 174.08, 19.00], ["M9", 174.08, 23.00], ["M9", 174.08, 27.00], ["M9", 174.08, 31.00],
  ["M9", 222.08, 19.00], ["M9", 222.08, 23.00], ["M9", 222.08, 27.00], ["M9", 222.08, 31.00],
  ["M9", 270.08, 19.00], ["M9", 270.08, 23.00], ["M9", 270.08, 27.00], ["M9", 270.08, 31.00],
  ["M9", 282.08, 19.00], ["M9", 282.08, 23.00], ["M9", 282.08, 27.00], ["M9", 282.08, 31.00],
  ["M9", 318.08, 19.00], ["M9", 318.08, 23.00], ["M9", 318.08, 27.00], ["M9", 318.08, 31.00],
  ["M9", 330.08, 19.00], ["M9", 330.08, 23.00], ["M9", 330.08, 27.00], ["M9", 330.08, 31.00],
  ["M9", 378.08, 19.00], ["M9", 378.08, 23.00], ["M9", 378.08, 27.00], ["M9", 378.08, 31.00],
  ["M9", 426.08, 19.00], ["M9", 426.08, 23.00], ["M9", 426.08, 27.00], ["M9", 426.08, 31.00],
  ["M9", 18.08, 69.00], ["M9", 18.08, 73.00], ["M9", 18.08, 77.00], ["M9", 18.08, 81.00],
  ["M9", 30.08, 69.00], ["M9", 30.08, 73.00], ["M9", 30.08, 77.00], ["M9", 30.08, 81.00],
  ["M9", 78.08, 69.00], ["M9", 78.08, 73.00], ["M9", 78.08, 77.00], ["M9", 78.08, 81.00],
  ["M9", 126.08, 69.00], ["M9", 126.08, 73.00], ["M9", 126.08, 77.00], ["M9", 126.08, 81.00],
  ["M9", 174.08, 69.00], ["M9", 174.08, 73.00], ["M9", 174.08, 77.00], ["M9", 174.08, 81.00],
  ["M9", 222.08, 69.00], ["M9", 222.08, 73.00], ["M9", 222.08, 77.00], ["M9", 222.08, 81.00],
  ["M9", 270.08, 69.00], ["M9", 270.08, 73.00], ["M9", 270.08, 77.00], ["M9", 270.08, 81.00],
  ["M9", 282.08, 69.00], ["M9", 282.08, 73.00], ["M9", 282.08, 77.00], ["M9", 282.08, 81.00],
  ["M9", 318.08, 69.00], ["M9", 318.08, 73.00], ["M9", 318.08, 77.00], ["M9", 318.08, 81.00],
  ["M9", 330.08, 69.00], ["M9", 330.08, 73.00], ["M9", 330.08, 77.00], ["M9", 330.08, 81.00],
  ["M9", 378.08, 69.00], ["M9", 378.08, 73.00], ["M9", 378.08, 77.00], ["M9", 378.08, 81.00],
  ["M9", 426.08, 69.00], ["M9", 426.08, 73.00], ["M9", 426.08, 77.00], ["M9", 426.08, 81.00],
  ["M9", 18.08, 119.00], ["M9", 18.08, 123.00], ["M9", 18.08, 127.00], ["M9", 18.08, 131.00],
  ["M9", 30.08, 119.00], ["M9", 30.08, 123.00], ["M9", 30.08, 127.00], ["M9", 30.08, 131.00],
  ["M9", 78.08, 119.00], ["M9", 78.08, 123.00], ["M9", 78.08, 127.00], ["M9", 78.08, 131.00],
  ["M9", 126.08, 119.00], ["M9", 126.08, 123.00], ["M9", 126.08, 127.00], ["M9", 126.08, 131.00],
  ["M9", 174.08, 119.00], ["M9", 174.08, 123.00], ["M9", 174.08, 127.00], ["M9", 174.08, 131.00],
  ["M9", 222.08, 119.00], ["M9", 222.08, 123.00], ["M9", 222.08, 127.00], ["M9", 222.08, 131.00],
  ["M9", 270.08, 119.00], ["M9", 270.08, 123.00], ["M9", 270.08, 127.00], ["M9", 270.08, 131.00],
  ["M9", 282.08, 119.00], ["M9", 282.08, 123.00], ["M9", 282.08, 127.00], ["M9", 282.08, 131.00],
  ["M9", 318.08, 119.00], ["M9", 318.08, 123.00], ["M9", 318.08, 127.00], ["M9", 318.08, 131.00],
  ["M9", 330.08, 119.00], ["M9", 330.08, 123.00], ["M9", 330.08, 127.00], ["M9", 330.08, 131.00],
  ["M9", 378.08, 119.00], ["M9", 378.08, 123.00], ["M9", 378.08, 127.00], ["M9", 378.08, 131.00],
  ["M9", 426.08, 119.00], ["M9", 426.08, 123.00], ["M9", 426.08, 127.00], ["M9", 426.08, 131.00],
  ["M9", 18.08, 169.00], ["M9", 18.08, 173.00], ["M9", 18.08, 177.00], ["M9", 18.08, 181.00],
  ["M9", 30.08, 169.00], ["M9", 30.08, 173.00], ["M9", 30.08, 177.00], ["M9", 30.08, 181.00],
  ["M9", 78.08, 169.00], ["M9", 78.08, 173.00], ["M9", 78.08, 177.00], ["M9", 78.08, 181.00],
  ["M9", 126.08, 169.00], ["M9", 126.08, 173.00], ["M9", 126.08, 177.00], ["M9", 126.08, 181.00],
  ["M9", 174.08, 169.00], ["M9", 174.08, 173.00], ["M9", 174.08, 177.00], ["M9", 174.08, 181.00],
  ["M9", 222.08, 169.00], ["M9", 222.08, 173.00], ["M9", 222.08, 177.00], ["M9", 222.08, 181.00],
  ["M9", 270.08, 169.00], ["M9", 270.08, 173.00], ["M9", 270.08, 177.00], ["M9", 270.08, 181.00],
  ["M9", 282.08, 169.00], ["M9", 282.08, 173.00], ["M9", 282.08, 177.00], ["M9", 282.08, 181.00],
  ["M9", 318.08, 169.00], ["M9", 318.08, 173.00], ["M9", 318.08, 177.00], ["M9", 318.08, 181.00],
  ["M9", 330.08, 169.00], ["M9", 330.08, 173.00], ["M9", 330.08, 177.00], ["M9", 330.08, 181.00],
  ["M9", 378.08, 169.00], ["M9", 378.08, 173.00], ["M9", 378.08, 177.00], ["M9", 378.08, 181.00],
  ["M9", 426.08, 169.00], ["M9", 426.08, 173.00], ["M9", 426.08, 177.00], ["M9", 426.08, 181.00],
]
VSS = [
  ["M9", 52.08, 44.00], ["M9", 52.08, 48.00], ["M9", 52.08, 52.00], ["M9", 52.08, 56.00],
  ["M9", 100.08, 44.00], ["M9", 100.08, 48.00], ["M9", 100.08, 52.00], ["M9", 100.08, 56.00],
  ["M9", 148.08, 44.00], ["M9", 148.08, 48.00], ["M9", 148.08, 52.00], ["M9", 148.08, 56.00],
  ["M9", 196.08, 44.00], ["M9", 196.08, 48.00], ["M9", 196.08, 52.00], ["M9", 196.08, 56.00],
  ["M9", 244.08, 44.00], ["M9", 244.08, 48.00], ["M9", 244.08, 52.00], ["M9", 244.08, 56.00],
  ["M9", 256.08, 44.00], ["M9", 256.08, 48.00], ["M9", 256.08, 52.00], ["M9", 256.08, 56.00],
  ["M9", 292.08, 44.00], ["M9", 292.08, 48.00], ["M9", 292.08, 52.00], ["M9", 292.08, 56.00],
  ["M9", 304.08, 44.00], ["M9", 304.08, 48.00], ["M9", 304.08, 52.00], ["M9", 304.08, 56.00],
  ["M9", 352.08, 44.00], ["M9", 352.08, 48.00], ["M9", 352.08, 52.00], ["M9", 352.08, 56.00],
  ["M9", 400.08, 44.00], ["M9", 400.08, 48.00], ["M9", 400.08, 52.00], ["M9", 400.08, 56.00],
  ["M9", 52.08, 94.00], ["M9", 52.08, 98.00], ["M9", 52.08, 102.00], ["M9", 52.08, 106.00],
  ["M9", 100.08, 94.00], ["M9", 100.08, 98.00], ["M9", 100.08, 102.00], ["M9", 100.08, 106.00],
  ["M9", 148.08, 94.00], ["M9", 148.08, 98.00], ["M9", 148.08, 102.00], ["M9", 148.08, 106.00],
  ["M9", 196.08, 94.00], ["M9", 196.08, 98.00], ["M9", 196.08, 102.00], ["M9", 196.08, 106.00],
  ["M9", 244.08, 94.00], ["M9", 244.08, 98.00], ["M9", 244.08, 102.00], ["M9", 244.08, 106.00],
  ["M9", 256.08, 94.00], ["M9", 256.08, 98.00], ["M9", 256.08, 102.00], ["M9", 256.08, 106.00],
  ["M9", 292.08, 94.00], ["M9", 292.08, 98.00], ["M9", 292.08, 102.00], ["M9", 292.08, 106.00],
  ["M9", 304.08, 94.00], ["M9", 304.08, 98.00], ["M9", 304.08, 102.00], ["M9", 304.08, 106.00],
  ["M9", 352.08, 94.00], ["M9", 352.08, 98.00], ["M9", 352.08, 102.00], ["M9", 352.08, 106.00],
  ["M9", 400.08, 94.00], ["M9", 400.08, 98.00], ["M9", 400.08, 102.00], ["M9", 400.08, 106.00],
  ["M9", 52.08, 144.00], ["M9", 52.08, 148.00], ["M9", 52.08, 152.00], ["M9", 52.08, 156.00],
  ["M9", 100.08, 144.00], ["M9", 100.08, 148.00], ["M9", 100.08, 152.00], ["M9", 100.08, 156.00],
  ["M9", 148.08, 144.00], ["M9", 148.08, 148.00], ["M9", 148.08, 152.00], ["M9", 148.08, 156.00],
  ["M9", 196.08, 144.00], ["M9", 196.08, 148.00], ["M9", 196.08, 152.00], ["M9", 196.08, 156.00],
  ["M9", 244.08, 144.00], ["M9", 244.08, 148.00], ["M9", 244.08, 152.00], ["M9", 244.08, 156.00],
  ["M9", 256.08, 144.00], ["M9", 256.08, 148.00], ["M9", 256.08, 152.00], ["M9", 256.08, 156.00],
  ["M9", 292.08, 144.00], ["M9", 292.08, 148.00], ["M9", 292.08, 152.00], ["M9", 292.08, 156.00],
  ["M9", 304.08, 144.00], ["M9", 304.08, 148.00], ["M9", 304.08, 152.00], ["M9", 304.08, 156.00],
  ["M9", 352.08, 144.00], ["M9", 352.08, 148.00], ["M9", 352.08, 152.00], ["M9", 352.08, 156.00],
  ["M9", 400.08, 144.00], ["M9", 400.08, 148.00], ["M9", 400.08, 152.00], ["M9", 400.08, 156.00],
  ["M9", 52.08, 194.00], ["M9", 52.08, 198.00], ["M9", 52.08, 202.00], ["M9", 52.08, 206.00],
  ["M9", 100.08, 194.00], ["M9", 100.08, 198.00], ["M9", 100.08, 202.00], ["M9", 100.08, 206.00],
  ["M9", 148.08, 194.00], ["M9", 148.08, 198.00], ["M9", 148.08, 202.00], ["M9", 148.08, 206.00],
  ["M9", 196.08, 194.00], ["M9", 196.08, 198.00], ["M9", 196.08, 202.00], ["M9", 196.08, 206.00],
  ["M9", 244.08, 194.00], ["M9", 244.08, 198.00], ["M9", 244.08, 202.00], ["M9", 244.08, 206.00],
  ["M9", 256.08, 194.00], ["M9", 256.08, 198.00], ["M9", 256.08, 202.00], ["M9", 256.08, 206.00],
  ["M9", 292.08, 194.00], ["M9", 292.08, 198.00], ["M9", 292.08, 202.00], ["M9", 292.08, 206.00],
  ["M9", 304.08, 194.00], ["M9", 304.08, 198.00], ["M9", 304.08, 202.00], ["M9", 304.08, 206.00],
  ["M9", 352.08, 194.00], ["M9", 352.08, 198.00], ["M9", 352.08, 202.00], ["M9", 352.08, 206.00],
  ["M9", 400.08, 194.00], ["M9", 400.08, 198.00], ["M9", 400.08, 202.00], ["M9", 400.08, 206.00],
]

# Hardened slice, from the slice flow
[[macro]]
name = "gwf_slice"
lef = "$slice_views/gwf_slice.lef"
gds = "build/gwf_slice/final.gds"
lib = { slow = "$slice_views/gwf_slice_slow.lib", typical = "$slice_views/gwf_slice_typical.lib", fast = "$slice_views/gwf_slice_fast.lib" }
report = "build/signoff_slice/report.json"

# SRAMs inside the slice
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[mode]]
name = "func"
sdc = ["constraints/gwf_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/gwf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gwf_top.sdc"]

# Test ports: half the clk period outside, in every mode (5 ns in shift)
# scan_out is sampled only in shift; in func and bist it keeps the pin's share
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bist_mode"
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Clocks and asynchronous resets: drivers only
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hresetn"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The functional budgets hold in shift too
[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [0.0, 0.384]
output_ns = [0.0, 0.384]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.528]
output_ns = [0.0, 0.528]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# AHB clock crossing. In shift the synchronizers and the held words are
# the same flops, so the same schemes stand.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.request_toggle_reg", "u_control.acknowledge_toggle_reg"]
modes = ["func", "bist", "shift"]
reason = "request and acknowledge toggles of the AHB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_control.request_target*", "u_control.request_addr*", "u_control.request_write_reg", "u_control.request_wdata*"]
modes = ["func", "bist", "shift"]
reason = "request words, held while the request toggle crosses"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_error_reg", "u_control.response_rdata*"]
modes = ["func", "bist", "shift"]
reason = "response words, held while the acknowledge toggle crosses"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.core_reset_synced_reg"]
modes = ["func", "bist", "shift"]
reason = "core reset state, copied to the AHB side"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, each into its two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode holds the synchronized resets inactive, and the synchronizer flops are scan flops"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and chains are stitched after placement, which rewires the slices' scan inputs; with scan_en at 0 the slices never read them"

# Unread AHB inputs
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are 32-bit words, so the byte offset is never used, and only htrans[1] tells an active transfer from IDLE and BUSY"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan segment passes from the hclk tree to the clk tree"

# State registers that synthesis changes
[[retimed]]
registers = ["u_control.u_ahb_slave.phase*", "u_control.u_bist_controller.phase*", "u_control.u_bist_controller.element*", "slice_rst_n*"]
reason = "synthesis re-encodes the AHB slave's and the BIST controller's state machines one-hot, and merges the six equal slice reset registers into one"

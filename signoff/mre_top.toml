include = "signoff/mre_top.limits.toml"
design = "designs/mre_top.json"
patience = 4

# the build folder; a run on another build passes -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/mre_top/synth.v"
odb = "$build/mre_top/final.odb"
gds = "$build/mre_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_top_shift.sdc"]

[[macro]]
name = "mre_slice"
lef = "$build/mre_slice/views/mre_slice.lef"
gds = "$build/mre_slice/final.gds"
lib = { slow = "$build/mre_slice/views/mre_slice_SS.lib", typical = "$build/mre_slice/views/mre_slice_TT.lib", fast = "$build/mre_slice/views/mre_slice_FF.lib" }

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ports that the locked budgets leave out in one mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]

[[timing.port]]
name = "intake*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "enq*"
modes = ["shift"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are whole words, so the byte address bits are ignored"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, synchronized on both edges in their own domains"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "outside resets, synchronized on both edges in their own domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_ctl_master.busy", "u_ctl_master.ack", "u_reset_ctrl.core_up"]
reason = "request and acknowledge levels of the APB handshake, the core's busy level and CORE_UP"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.command_*", "u_ctl_master.response_*"]
reason = "command and response words are held stable while the request or acknowledge that qualifies them crosses"

# bump feed points
# Each bump of the 50 um array feeds its rail at the four crossings of the rail's M8 and M9
# straps under its 16 um pad, one bump a line. The power grid script writes the same points
# to power_sources.toml in the build, and they are copied here whenever the floorplan moves.
[power]
sources.VDD = [
  ["M9", 27.452, 34.540], ["M9", 27.452, 24.540], ["M9", 17.452, 34.540], ["M9", 17.452, 24.540],
  ["M9", 77.452, 34.540], ["M9", 77.452, 24.540], ["M9", 67.452, 34.540], ["M9", 67.452, 24.540],
  ["M9", 127.452, 34.540], ["M9", 127.452, 24.540], ["M9", 117.452, 34.540], ["M9", 117.452, 24.540],
  ["M9", 177.452, 34.540], ["M9", 177.452, 24.540], ["M9", 167.452, 34.540], ["M9", 167.452, 24.540],
  ["M9", 227.452, 34.540], ["M9", 227.452, 24.540], ["M9", 217.452, 34.540], ["M9", 217.452, 24.540],
  ["M9", 277.452, 34.540], ["M9", 277.452, 24.540], ["M9", 267.452, 34.540], ["M9", 267.452, 24.540],
  ["M9", 327.452, 34.540], ["M9", 327.452, 24.540], ["M9", 317.452, 34.540], ["M9", 317.452, 24.540],
  ["M9", 377.452, 34.540], ["M9", 377.452, 24.540], ["M9", 367.452, 34.540], ["M9", 367.452, 24.540],
  ["M9", 427.452, 34.540], ["M9", 427.452, 24.540], ["M9", 417.452, 34.540], ["M9", 417.452, 24.540],
  ["M9", 27.452, 84.540], ["M9", 27.452, 74.540], ["M9", 17.452, 84.540], ["M9", 17.452, 74.540],
  ["M9", 77.452, 84.540], ["M9", 77.452, 74.540], ["M9", 67.452, 84.540], ["M9", 67.452, 74.540],
  ["M9", 127.452, 84.540], ["M9", 127.452, 74.540], ["M9", 117.452, 84.540], ["M9", 117.452, 74.540],
  ["M9", 177.452, 84.540], ["M9", 177.452, 74.540], ["M9", 167.452, 84.540], ["M9", 167.452, 74.540],
  ["M9", 227.452, 84.540], ["M9", 227.452, 74.540], ["M9", 217.452, 84.540], ["M9", 217.452, 74.540],
  ["M9", 277.452, 84.540], ["M9", 277.452, 74.540], ["M9", 267.452, 84.540], ["M9", 267.452, 74.540],
  ["M9", 327.452, 84.540], ["M9", 327.452, 74.540], ["M9", 317.452, 84.540], ["M9", 317.452, 74.540],
  ["M9", 377.452, 84.540], ["M9", 377.452, 74.540], ["M9", 367.452, 84.540], ["M9", 367.452, 74.540],
  ["M9", 427.452, 84.540], ["M9", 427.452, 74.540], ["M9", 417.452, 84.540], ["M9", 417.452, 74.540],
  ["M9", 27.452, 134.540], ["M9", 27.452, 124.540], ["M9", 17.452, 134.540], ["M9", 17.452, 124.540],
  ["M9", 77.452, 134.540], ["M9", 77.452, 124.540], ["M9", 67.452, 134.540], ["M9", 67.452, 124.540],
  ["M9", 127.452, 134.540], ["M9", 127.452, 124.540], ["M9", 117.452, 134.540], ["M9", 117.452, 124.540],
  ["M9", 177.452, 134.540], ["M9", 177.452, 124.540], ["M9", 167.452, 134.540], ["M9", 167.452, 124.540],
  ["M9", 227.452, 134.540], ["M9", 227.452, 124.540], ["M9", 217.452, 134.540], ["M9", 217.452, 124.540],
  ["M9", 277.452, 134.540], ["M9", 277.452, 124.540], ["M9", 267.452, 134.540], ["M9", 267.452, 124.540],
  ["M9", 327.452, 134.540], ["M9", 327.452, 124.540], ["M9", 317.452, 134.540], ["M9", 317.452, 124.540],
  ["M9", 377.452, 134.540], ["M9", 377.452, 124.540], ["M9", 367.452, 134.540], ["M9", 367.452, 124.540],
  ["M9", 427.452, 134.540], ["M9", 427.452, 124.540], ["M9", 417.452, 134.540], ["M9", 417.452, 124.540],
  ["M9", 27.452, 184.540], ["M9", 27.452, 174.540], ["M9", 17.452, 184.540], ["M9", 17.452, 174.540],
  ["M9", 77.452, 184.540], ["M9", 77.452, 174.540], ["M9", 67.452, 184.540], ["M9", 67.452, 174.540],
  ["M9", 127.452, 184.540], ["M9", 127.452, 174.540], ["M9", 117.452, 184.540], ["M9", 117.452, 174.540],
  ["M9", 177.452, 184.540], ["M9", 177.452, 174.540], ["M9", 167.452, 184.540], ["M9", 167.452, 174.540],
  ["M9", 227.452, 184.540], ["M9", 227.452, 174.540], ["M9", 217.452, 184.540], ["M9", 217.452, 174.540],
  ["M9", 277.452, 184.540], ["M9", 277.452, 174.540], ["M9", 267.452, 184.540], ["M9", 267.452, 174.540],
  ["M9", 327.452, 184.540], ["M9", 327.452, 174.540], ["M9", 317.452, 184.540], ["M9", 317.452, 174.540],
  ["M9", 377.452, 184.540], ["M9", 377.452, 174.540], ["M9", 367.452, 184.540], ["M9", 367.452, 174.540],
  ["M9", 427.452, 184.540], ["M9", 427.452, 174.540], ["M9", 417.452, 184.540], ["M9", 417.452, 174.540],
  ["M9", 27.452, 234.540], ["M9", 27.452, 224.540], ["M9", 17.452, 234.540], ["M9", 17.452, 224.540],
  ["M9", 77.452, 234.540], ["M9", 77.452, 224.540], ["M9", 67.452, 234.540], ["M9", 67.452, 224.540],
  ["M9", 127.452, 234.540], ["M9", 127.452, 224.540], ["M9", 117.452, 234.540], ["M9", 117.452, 224.540],
  ["M9", 177.452, 234.540], ["M9", 177.452, 224.540], ["M9", 167.452, 234.540], ["M9", 167.452, 224.540],
  ["M9", 227.452, 234.540], ["M9", 227.452, 224.540], ["M9", 217.452, 234.540], ["M9", 217.452, 224.540],
  ["M9", 277.452, 234.540], ["M9", 277.452, 224.540], ["M9", 267.452, 234.540], ["M9", 267.452, 224.540],
  ["M9", 327.452, 234.540], ["M9", 327.452, 224.540], ["M9", 317.452, 234.540], ["M9", 317.452, 224.540],
  ["M9", 377.452, 234.540], ["M9", 377.452, 224.540], ["M9", 367.452, 234.540], ["M9", 367.452, 224.540],
  ["M9", 427.452, 234.540], ["M9", 427.452, 224.540], ["M9", 417.452, 234.540], ["M9", 417.452, 224.540],
  ["M9", 27.452, 284.540], ["M9", 27.452, 274.540], ["M9", 17.452, 284.540], ["M9", 17.452, 274.540],
  ["M9", 77.452, 284.540], ["M9", 77.452, 274.540], ["M9", 67.452, 284.540], ["M9", 67.452, 274.540],
  ["M9", 127.452, 284.540], ["M9", 127.452, 274.540], ["M9", 117.452, 284.540], ["M9", 117.452, 274.540],
  ["M9", 177.452, 284.540], ["M9", 177.452, 274.540], ["M9", 167.452, 284.540], ["M9", 167.452, 274.540],
  ["M9", 227.452, 284.540], ["M9", 227.452, 274.540], ["M9", 217.452, 284.540], ["M9", 217.452, 274.540],
  ["M9", 277.452, 284.540], ["M9", 277.452, 274.540], ["M9", 267.452, 284.540], ["M9", 267.452, 274.540],
  ["M9", 327.452, 284.540], ["M9", 327.452, 274.540], ["M9", 317.452, 284.540], ["M9", 317.452, 274.540],
  ["M9", 377.452, 284.540], ["M9", 377.452, 274.540], ["M9", 367.452, 284.540], ["M9", 367.452, 274.540],
  ["M9", 427.452, 284.540], ["M9", 427.452, 274.540], ["M9", 417.452, 284.540], ["M9", 417.452, 274.540]
]
sources.VSS = [
  ["M9", 52.452, 59.540], ["M9", 52.452, 49.540], ["M9", 42.452, 59.540], ["M9", 42.452, 49.540],
  ["M9", 102.452, 59.540], ["M9", 102.452, 49.540], ["M9", 92.452, 59.540], ["M9", 92.452, 49.540],
  ["M9", 152.452, 59.540], ["M9", 152.452, 49.540], ["M9", 142.452, 59.540], ["M9", 142.452, 49.540],
  ["M9", 202.452, 59.540], ["M9", 202.452, 49.540], ["M9", 192.452, 59.540], ["M9", 192.452, 49.540],
  ["M9", 252.452, 59.540], ["M9", 252.452, 49.540], ["M9", 242.452, 59.540], ["M9", 242.452, 49.540],
  ["M9", 302.452, 59.540], ["M9", 302.452, 49.540], ["M9", 292.452, 59.540], ["M9", 292.452, 49.540],
  ["M9", 352.452, 59.540], ["M9", 352.452, 49.540], ["M9", 342.452, 59.540], ["M9", 342.452, 49.540],
  ["M9", 402.452, 59.540], ["M9", 402.452, 49.540], ["M9", 392.452, 59.540], ["M9", 392.452, 49.540],
  ["M9", 452.452, 59.540], ["M9", 452.452, 49.540], ["M9", 442.452, 59.540], ["M9", 442.452, 49.540],
  ["M9", 52.452, 109.540], ["M9", 52.452, 99.540], ["M9", 42.452, 109.540], ["M9", 42.452, 99.540],
  ["M9", 102.452, 109.540], ["M9", 102.452, 99.540], ["M9", 92.452, 109.540], ["M9", 92.452, 99.540],
  ["M9", 152.452, 109.540], ["M9", 152.452, 99.540], ["M9", 142.452, 109.540], ["M9", 142.452, 99.540],
  ["M9", 202.452, 109.540], ["M9", 202.452, 99.540], ["M9", 192.452, 109.540], ["M9", 192.452, 99.540],
  ["M9", 252.452, 109.540], ["M9", 252.452, 99.540], ["M9", 242.452, 109.540], ["M9", 242.452, 99.540],
  ["M9", 302.452, 109.540], ["M9", 302.452, 99.540], ["M9", 292.452, 109.540], ["M9", 292.452, 99.540],
  ["M9", 352.452, 109.540], ["M9", 352.452, 99.540], ["M9", 342.452, 109.540], ["M9", 342.452, 99.540],
  ["M9", 402.452, 109.540], ["M9", 402.452, 99.540], ["M9", 392.452, 109.540], ["M9", 392.452, 99.540],
  ["M9", 452.452, 109.540], ["M9", 452.452, 99.540], ["M9", 442.452, 109.540], ["M9", 442.452, 99.540],
  ["M9", 52.452, 159.540], ["M9", 52.452, 149.540], ["M9", 42.452, 159.540], ["M9", 42.452, 149.540],
  ["M9", 102.452, 159.540], ["M9", 102.452, 149.540], ["M9", 92.452, 159.540], ["M9", 92.452, 149.540],
  ["M9", 152.452, 159.540], ["M9", 152.452, 149.540], ["M9", 142.452, 159.540], ["M9", 142.452, 149.540],
  ["M9", 202.452, 159.540], ["M9", 202.452, 149.540], ["M9", 192.452, 159.540], ["M9", 192.452, 149.540],
  ["M9", 252.452, 159.540], ["M9", 252.452, 149.540], ["M9", 242.452, 159.540], ["M9", 242.452, 149.540],
  ["M9", 302.452, 159.540], ["M9", 302.452, 149.540], ["M9", 292.452, 159.540], ["M9", 292.452, 149.540],
  ["M9", 352.452, 159.540], ["M9", 352.452, 149.540], ["M9", 342.452, 159.540], ["M9", 342.452, 149.540],
  ["M9", 402.452, 159.540], ["M9", 402.452, 149.540], ["M9", 392.452, 159.540], ["M9", 392.452, 149.540],
  ["M9", 452.452, 159.540], ["M9", 452.452, 149.540], ["M9", 442.452, 159.540], ["M9", 442.452, 149.540],
  ["M9", 52.452, 209.540], ["M9", 52.452, 199.540], ["M9", 42.452, 209.540], ["M9", 42.452, 199.540],
  ["M9", 102.452, 209.540], ["M9", 102.452, 199.540], ["M9", 92.452, 209.540], ["M9", 92.452, 199.540],
  ["M9", 152.452, 209.540], ["M9", 152.452, 199.540], ["M9", 142.452, 209.540], ["M9", 142.452, 199.540],
  ["M9", 202.452, 209.540], ["M9", 202.452, 199.540], ["M9", 192.452, 209.540], ["M9", 192.452, 199.540],
  ["M9", 252.452, 209.540], ["M9", 252.452, 199.540], ["M9", 242.452, 209.540], ["M9", 242.452, 199.540],
  ["M9", 302.452, 209.540], ["M9", 302.452, 199.540], ["M9", 292.452, 209.540], ["M9", 292.452, 199.540],
  ["M9", 352.452, 209.540], ["M9", 352.452, 199.540], ["M9", 342.452, 209.540], ["M9", 342.452, 199.540],
  ["M9", 402.452, 209.540], ["M9", 402.452, 199.540], ["M9", 392.452, 209.540], ["M9", 392.452, 199.540],
  ["M9", 452.452, 209.540], ["M9", 452.452, 199.540], ["M9", 442.452, 209.540], ["M9", 442.452, 199.540],
  ["M9", 52.452, 259.540], ["M9", 52.452, 249.540], ["M9", 42.452, 259.540], ["M9", 42.452, 249.540],
  ["M9", 102.452, 259.540], ["M9", 102.452, 249.540], ["M9", 92.452, 259.540], ["M9", 92.452, 249.540],
  ["M9", 152.452, 259.540], ["M9", 152.452, 249.540], ["M9", 142.452, 259.540], ["M9", 142.452, 249.540],
  ["M9", 202.452, 259.540], ["M9", 202.452, 249.540], ["M9", 192.452, 259.540], ["M9", 192.452, 249.540],
  ["M9", 252.452, 259.540], ["M9", 252.452, 249.540], ["M9", 242.452, 259.540], ["M9", 242.452, 249.540],
  ["M9", 302.452, 259.540], ["M9", 302.452, 249.540], ["M9", 292.452, 259.540], ["M9", 292.452, 249.540],
  ["M9", 352.452, 259.540], ["M9", 352.452, 249.540], ["M9", 342.452, 259.540], ["M9", 342.452, 249.540],
  ["M9", 402.452, 259.540], ["M9", 402.452, 249.540], ["M9", 392.452, 259.540], ["M9", 392.452, 249.540],
  ["M9", 452.452, 259.540], ["M9", 452.452, 249.540], ["M9", 442.452, 259.540], ["M9", 442.452, 249.540]
]

include = "signoff/mre_slice.limits.toml"
design = "designs/mre_slice.json"

# the build folder; a run on another build passes -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/mre_slice/synth.v"
odb = "$build/mre_slice/final.odb"
gds = "$build/mre_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# the slice's own ports, which the top's bench cannot see
[[extra_bench]]
top = "mre_slice_tb"
files = ["tb/mre_tb_pkg.sv", "tb/mre_slice_tb.sv"]
plusargs = ["+test=control +seed=1", "+test=control +seed=2"]
timescale = "1ns/1ps"

# partition budgets, derived in the specification (Partition port budgets)
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "desc_in_valid"
input_ns = [0.05, 0.560]

[[timing.port]]
name = "desc_in_data"
input_ns = [0.05, 0.560]

[[timing.port]]
name = "desc_in_ready"
output_ns = [0.0, 0.650]

[[timing.port]]
name = "copy_out_*"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "copy_out_credit"
input_ns = [0.05, 0.400]

[[timing.port]]
name = "ctl_valid"
input_ns = [0.05, 0.450]

[[timing.port]]
name = "ctl_write"
input_ns = [0.05, 0.450]

[[timing.port]]
name = "ctl_addr"
input_ns = [0.05, 0.450]

[[timing.port]]
name = "ctl_wdata"
input_ns = [0.05, 0.450]

[[timing.port]]
name = "ctl_done"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ctl_rdata"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ctl_error"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "credit_*_in"
input_ns = [0.05, 0.520]

[[timing.port]]
name = "credit_*_out"
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rst_n"
input_ns = [0.05, 0.400]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.05, 0.400]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.05, 4.0]
output_ns = [0.0, 4.0]

[[allow]]
what = "unread_input"
names = ["desc_in_data[19]", "desc_in_data[20]", "desc_in_data[21]", "desc_in_data[22]", "desc_in_data[23]", "desc_in_data[24]", "desc_in_data[25]", "desc_in_data[26]", "desc_in_data[27]", "desc_in_data[28]", "desc_in_data[29]", "desc_in_data[30]", "desc_in_data[31]", "desc_in_data[32]", "desc_in_data[33]", "desc_in_data[34]", "desc_in_data[35]", "desc_in_data[36]", "desc_in_data[37]", "desc_in_data[38]", "desc_in_data[39]", "desc_in_data[40]"]
reason = "the egress port and rewrite ID fields of a descriptor are replaced by the node's in every copy, so the slice never reads them"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after placement"

include = "signoff/mcr_slice.limits.toml"
design = "designs/mcr_slice.json"

# The flow's work folder; another run is judged with -D work=FOLDER
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/mcr_slice/base/1_2_yosys.v"
odb = "$work/results/asap7/mcr_slice/base/6_final.odb"
gds = "$work/results/asap7/mcr_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/mcr_slice/mcr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mcr_slice/mcr_slice.sdc"]

# Port budgets of the slice, derived in the top's specification
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chained after global placement; scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["in_cmd[56]", "in_cmd[57]", "in_cmd[58]", "in_cmd[59]", "in_cmd[60]", "in_cmd[61]", "in_cmd[62]", "in_cmd[63]"]
reason = "reserved bits of the store command"

[[allow]]
what = "unread_input"
names = ["ack_data[6]", "ack_data[7]", "ack_data[8]", "ack_data[18]", "ack_data[19]", "ack_data[20]", "ack_data[21]", "ack_data[22]", "ack_data[23]", "ack_data[24]", "ack_data[25]", "ack_data[26]", "ack_data[27]", "ack_data[28]", "ack_data[29]", "ack_data[30]", "ack_data[31]"]
reason = "reserved bits of the acknowledgment, and the slice number, which the top has already decoded"

[[allow]]
what = "constant_output"
names = ["cpl_data[14]", "cpl_data[15]", "out_flit[30]", "out_flit[31]"]
reason = "reserved bits of the completion and of the copy flit header, driven 0"

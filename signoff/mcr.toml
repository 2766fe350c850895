include = ["signoff/mcr.limits.toml", "signoff/mcr_power.toml"]
design = "designs/mcr.json"

# The top's and the slice's work folders; other runs are judged with -D NAME=FOLDER
[vars]
work = "build/mcr"
slice_work = "build/flow"
slice_views = "build/views/mcr_slice"
slice_signoff = "build/signoff/mcr_slice"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["flow/mcr/mcr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mcr/mcr.sdc"]

[files]
synth = "$work/results/asap7/mcr/base/1_2_yosys.v"
odb = "$work/results/asap7/mcr/base/6_final.odb"
gds = "$work/results/asap7/mcr/base/6_final.gds"

# Shift mode budgets every port at half the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chained after global placement; scan_out is tied low in the RTL"

[[macro]]
name = "mcr_slice"
lef = "$slice_views/mcr_slice.lef"
gds = "$slice_work/results/asap7/mcr_slice/base/6_final.gds"
lib = { slow = "$slice_views/mcr_slice_slow.lib", fast = "$slice_views/mcr_slice_fast.lib", typical = "$slice_views/mcr_slice_typical.lib" }
report = "$slice_signoff/report.json"

[[allow]]
what = "constant_output"
names = ["core_cpl_data[14]", "core_cpl_data[15]"]
reason = "reserved bits of the completion, driven 0"

[[allow]]
what = "constant_output"
names = ["rtr_n_flit[30]", "rtr_n_flit[31]", "rtr_e_flit[30]", "rtr_e_flit[31]",
         "rtr_s_flit[30]", "rtr_s_flit[31]", "rtr_w_flit[30]", "rtr_w_flit[31]"]
reason = "reserved bits of the flit header, driven 0"

[[allow]]
what = "latch"
names = ["lockup_latch_*"]
reason = "lock-up latches on scan hops whose capturing register is clocked over 40 ps after the launching one (flow/mcr/lockup.tcl); open while the launching clock is low, in the scan path only"

# CLOCK-DOMAIN CROSSINGS
# The register ring's handshake and the core reset state that the ring node watches
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_registers.ring_acknowledge", "u_core_reset.sync_rst_n"]
to = ["u_registers.u_request_sync.stage1", "u_ring_node.u_acknowledge_sync.stage1", "u_ring_node.u_core_reset_sync.stage1"]
reason = "request, acknowledge and core reset state of the ring access, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "address and write data, held while the request is raised and taken once the core domain's request synchronizer shows it"

[[crossing]]
scheme = "qualified"
from = ["u_registers.ring_response", "u_registers.ring_error"]
reason = "read data and error bit, held while the acknowledge is raised and taken once the ring domain's acknowledge synchronizer shows it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
modes = ["func"]
reason = "scan data, shifted only with scan_en at 1, in shift mode, where it is timed against core_clk"

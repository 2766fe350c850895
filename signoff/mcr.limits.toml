kind = "block"
kit = "asap7"
cells = 34000                         # twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 1.5                     # top share of the 2% per-rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943                     # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0                      # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                      # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["core_st_*", "core_cpl_*"]    # core store and completion ports
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["rtr_*", "ack_*"]             # router channels and acknowledgments
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]    # register ring
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_copy_flits_per_kcycle"   # peak issue, eight slices busy on four channels
min = 3800

[[goal]]
figure = "bench_first_copy_latency_cycles"   # acceptance to first copy, no contention
max = 12

[[goal]]
figure = "die_area_um2"               # 3:2 outline of two rows of four slices, 168,679 um2 at RTL freeze
max = 169000

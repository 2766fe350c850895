kind = "block"
kit = "asap7"
cells = 44000                         # twice the slice estimate of 22,000

[limits]
ir_drop_pct = 0.5                     # slice share of the 2% per-rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0        # payload macro
macro_mw.fakeram7_256x34 = 3.0        # payload macro
macro_mw.fakeregfile_64x64 = 2.0      # acknowledgment macro

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943                     # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                      # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"               # outline at the 53% starting utilization, 11,044 um2 at RTL freeze
max = 11100

# Carnotite-QSA slice partition (placed eight times in the top).
# Specification figures only; paths and lists that follow the implementation
# stay in signoff/qsa_slice.toml.

kind = "block"
kit = "asap7"

# Twice the planned 25,000 cells of one slice.
cells = 50000

[limits]
# 3.0 % at 1.25 x full-load power is 2.4 % at full load, shared as
# 2.0 % for the top and 0.4 % for the slice.
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM power for IR analysis: every bank is enabled at full load.
macro_mw = { fakeram_256x64 = 3.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline frozen at RTL freeze: 54% starting utilization gives a die of
# 91.206 x 109.620 um.
[[goal]]
figure = "die_area_um2"
max = 10000

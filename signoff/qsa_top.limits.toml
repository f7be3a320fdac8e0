# Carnotite-QSA top level: shared logic and the eight slices.
# Specification figures only; paths and lists that follow the implementation
# stay in signoff/qsa_top.toml.

kind = "block"
kit = "asap7"

# Planned cells of the top's own logic, corrected at the first synthesis
# (51,651 at INGRESS_DEPTH 16): the merge pool that orders entries across
# cycles and the three-place router queues take the top well above the
# first estimate of 16,000.
cells = 52000

[limits]
# 3.0 % at 1.25 x full-load power is 2.4 % at full load, shared as
# 2.0 % for the top and 0.4 % for the slice.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Ingress ports: the packet-decode block is adjacent.
[[timing.port]]
name = "ing*"
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Verdict port: the matching-engine interface is across the die.
[[timing.port]]
name = "vrd_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# Register port, on reg_clk.
[[timing.port]]
name = "csr_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Sustained rate of the full-load run: four entries per cycle.
[[goal]]
figure = "bench_entries_per_cycle"
min = 3.96

# Ingress to verdict port, without contention, from an idle block.
[[goal]]
figure = "bench_idle_latency_cycles"
max = 16

# Outline frozen at RTL freeze: the L's bounding box, 602 x 302 um.
[[goal]]
figure = "die_area_um2"
max = 182000

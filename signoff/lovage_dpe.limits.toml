# LOVAGE-DPE top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.0625 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# configuration ring, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# sample stream, west edge
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# result stream, east edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# beamformer write bus pass-through
[[timing.port]]
name = ["pt_in*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["pt_out*"]
modes = ["func"]
output_ns = [0.0, 0.425]

# configuration ring
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# neighbor drive and load on every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload: core cycles per finished gate, 8 to 12 cycles a sample
[[goal]]
figure = "bench_gate_cycles"
max = 96

# Decoded-instruction cache: the specification's limits
kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000 instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Data macros hold decoded slots (slot banks, BTB packets); the tag banks count as other macros.
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_64x256 = 3.0
fakeram7_256x32 = 1.5
fakeram7_64x28 = 1.5

[timing]
max_delay_ns = 1.16257             # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.16257                # 860.16 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                    # 400 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.035]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = "redir_*"
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT AND LATENCY, FROM THE WORKLOAD'S FIGURE LINES
[[goal]]
figure = "bench_delivery_per_kcycle"   # packets per 1000 core cycles on hits
min = 1000

[[goal]]
figure = "bench_fill_per_kcycle"       # requested bundles expanded and written per 1000 core cycles, on a run of absent bundles
min = 1000

[[goal]]
figure = "bench_max_redirect_cycles"   # worst redirect-to-packet latency on a hit, over every run
max = 5

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"                # 292.68 x 146.34 um: 2:1, long edge south, 46 % starting utilization
max = 42900

# Nepheline-RDV top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 26000                  # ceiling: twice the trial-synthesis estimate of 13,000

[[corner]]
name = "SS"                    # 0.63 V, 100 C
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.035]
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.222              # 450 MHz, clk divided by two
uncertainty_ns = [0.008, 0.035]
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# Ports in functional mode
[[timing.port]]
name = "evt_*"                 # west event interface
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "sts_*"                 # east status interface
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "rtx_*"                 # east retransmit interface
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "axi_*"                 # AXI4-Lite, timed against clk_axi
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "scan_*"                # scan ports outside shift
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2.0              # top share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput, latency and sweep, from the testbench's FIGURE lines
[[goal]]
figure = "bench_event_rate_permille"    # events accepted per 1,000 cycles, spread workload
min = 1000
[[goal]]
figure = "bench_hot_rate_permille"      # events accepted per 1,000 cycles, one hot transfer
min = 1000
[[goal]]
figure = "bench_latency_cycles"         # west port to east port, every event
max = 10
[[goal]]
figure = "bench_sweep_ns"               # longest full timeout sweep under load
max = 2000
[[goal]]
figure = "bench_hot_sweep_ns"           # longest full timeout sweep, one hot transfer every cycle
max = 2000

# Outline, added at RTL freeze: eight slices at 54% utilization, channels of
# at most 12 um and strips sized to the top's own logic and pins, at 2.4:1
[[goal]]
figure = "die_area_um2"
max = 100000

# Power at TT on the workload run, slices included, added for release 1.5:
# 10% below release 1.4's 160.23 mW
[[goal]]
figure = "power_mw"
max = 144.2

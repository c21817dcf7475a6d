# ----------------------------------------------------------------------
# lucknow_ilv.limits.toml
# Sign-off limits of the interleaver slice
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000

[limits]
ir_drop_pct = 2                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7

[power]
macro_mw.fakeram_256x64 = 1.5      # each macro while it is accessed

# ----------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_half"
modes          = ["func"]
period_ns      = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_quarter"
modes          = ["func"]
period_ns      = 3.5556
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------
# Port budgets against clk_core
# ----------------------------------------------------------------------

[[timing.port]]
name     = "enc_*"
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "enc_ready"
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "map_*"
modes     = ["func"]
output_ns = [0.0, 0.356]

[[timing.port]]
name      = "rsp_*"
modes     = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "rsp_ready"
modes     = ["func"]
input_ns  = [0.0, 0.445]

# ----------------------------------------------------------------------
# Throughput and latency from the workload bench
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_symbols_per_cycle"
min    = 16.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 24

# ----------------------------------------------------------------------
# Outline at RTL freeze: 54% starting utilization, 1.2 wide to 1 high
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 38435                     # 214.704 x 179.010 um

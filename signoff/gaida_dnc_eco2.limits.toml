# ---------------------------------------------------------------------------
# gaida_dnc_eco2.limits.toml  Sign-off limits of Gaida-DNC release 2.1, the
# metal-only ECO 2 on the release 2.0 layout; the same limits as the block
# ---------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling for the size check, twice the planned 85,000 cells, because
# synthesis settings alone move the count by about half.
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------------------
# Power for the drop analysis
# ---------------------------------------------------------------------------

# SRAM power is assumed by the specification, so drop figures are estimates.
[power]
corner = "SS"

[power.macro_mw]
fakeram_256x64     = 1.5
fakeram_256x128    = 2.5
fakeram7_256x32    = 1.0
fakeregfile_64x64  = 1.2

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
period_ns      = 0.8333
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------------------
# Ports, functional mode
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["mesh_*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["mc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# ---------------------------------------------------------------------------
# Ports, scan shift
# ---------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# ---------------------------------------------------------------------------
# Throughput of the sustained workload, cycles between accepted requests
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_request_interval"
max    = 2.0

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ---------------------------------------------------------------------------

# Die 215.95 x 257.31 um (core 211.63 x 252.99 um, aspect 1.195) from the
# 62% starting utilization; the bound leaves room for grid rounding only.
[[goal]]
figure = "die_area_um2"
max    = 55570

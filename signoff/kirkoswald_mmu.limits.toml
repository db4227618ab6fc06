# ==============================================================================
# kirkoswald_mmu.limits.toml    Specification limits for Kirkoswald-MMU
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Planned size is about 50,000 placed cells; the bar is twice that estimate.
cells = 100000

[limits]
# 3% at 1.25 times the power-virus power. Static drop is linear in current,
# so the bar at the virus power itself is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[timing]
# Crossings between core_clk and cfg_clk, and the asynchronous resets
max_delay_ns = 1.111

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "mbist"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["miss_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["l2_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["inv_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Register port, against cfg_clk
[[timing.port]]
name      = ["reg_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan ports, and every port in scan shift: half the period of its clock
[[timing.port]]
name      = ["*"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Power and IR drop
# ------------------------------------------------------------------------------

[power]
mode   = "func"
corner = "SS"

# Macro power for IR analysis, per instance
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64  = 2.0
fakeram7_256x34 = 2.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signals on M1 to M7; M8 and M9 carry power from the bumps
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# One translation every 9 cycles with the lookup port saturated
[[goal]]
figure = "bench_sustained_interval_cycles"
max    = 9.0

# Host-group hit to real page number, without contention
[[goal]]
figure = "bench_host_hit_latency_cycles"
max    = 7

# Outline fixed at RTL freeze: 258.0 x 161.25 um = 41,602.5 um2, 1.6:1, 52%
# utilization. The bounds are half a square micron either side.
[[goal]]
figure = "die_area_um2"
min    = 41602.0
max    = 41603.0

# ------------------------------------------------------------------
# lusaka_crs_1g.limits.toml - sign-off limits of the 1 GHz speed grade
# ------------------------------------------------------------------

# The 1 GHz grade is the same block, re-implemented on the updated kit
# in the outline of release 1.1. Every limit but the core clock's period
# and the macro power, which follows it, is the one of lusaka_crs.

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 50,000 placed instances
cells = 100000

# ------------------------------------------------------------------
# Corners: setup at SS (0.63 V, 100 C), hold also at FF
# ------------------------------------------------------------------

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Core clock, 1 GHz in functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.000
uncertainty_ns = [0.008, 0.035]

# Core clock as scan shift clock, 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Register clock, 100 MHz, asynchronous to the core
[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------
# Port budgets: the neighbours' delays do not change with the grade
# ------------------------------------------------------------------

# Hits from the adjacent link aggregator
[[timing.port]]
name      = "hit_*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ROIs from the trigger interface, across the die
[[timing.port]]
name      = "roi_*"
modes     = ["func"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Records to the concentrator
[[timing.port]]
name      = "rec_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Register port on reg_clk, 5 ns each way
[[timing.port]]
name      = "reg_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clock, reset and test ports: half the period of their clock
[[timing.port]]
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ------------------------------------------------------------------
# Layers and power
# ------------------------------------------------------------------

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for static IR drop: the specification's 1.5 and 0.5 mW
# at 850 MHz, scaled to 1 GHz
[power.macro_mw]
fakeram_256x128 = 1.765
fakeram7_256x32 = 0.588

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Sustained workload with four engines: at most 12 cycles per cluster
[[goal]]
figure = "bench_cycles_per_cluster"
max    = 12.0

# The outline of release 1.1: a die of 334.80 x 211.68 um
[[goal]]
figure = "die_area_um2"
max    = 70871.0

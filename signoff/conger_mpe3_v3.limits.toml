# ----------------------------------------------------------------------------
# conger_mpe3_v3.limits.toml : specified limits of conger_mpe3, version 3 of the function
# ----------------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling of twice the 142,000 cells estimated at three engines
cells = 284000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core clock, 130 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.692
uncertainty_ns = [0.05, 0.23]

# AHB-Lite fabric clock, 100 MHz, asynchronous to the core
[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

# Scan shift, 25 MHz on both clocks
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.30]

# Scan capture at the shift rate
[[timing.clock]]
name           = "clk"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.23]
optional       = true

[[timing.clock]]
name           = "hclk"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.30]
optional       = true

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Samples in, west
[[timing.port]]
name      = "smp_*"
modes     = ["func"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]

# Residual out, west
[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]

# Soft symbols out, east
[[timing.port]]
name      = "sym_*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

# AHB-Lite slave and interrupt, north
[[timing.port]]
name      = ["ahb_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Clock drivers
[[timing.port]]
name   = ["clk", "hclk"]
driver = "sg13g2_buf_8"

# Drivers and loads of every other port, in every mode
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 30

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Slot processing time from the workload run, at most one slot period
[[goal]]
figure = "bench_slot_cycles"
max    = 5120

# Outline fixed at the first full pass, 4,367.52 x 1,092.42 um
[[goal]]
figure = "die_area_um2"
max    = 4771200

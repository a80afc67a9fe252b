# ----------------------------------------------------------------------------
# conger_mpe_v3.toml : sign-off configuration of conger_mpe, version 3
# ----------------------------------------------------------------------------

include = ["signoff/conger_mpe_v3.limits.toml"]
design  = "designs/conger_mpe_v3/design.json"
patience = 4

# The settings of release 1.0 hold, but for the unread AHB-Lite inputs and
# the coverage exclusions, which follow version 3's RTL. The common
# settings are therefore not included, since an included entry cannot be
# replaced.

# A new layout of release 1.0's outline, built by make v3_final
[files]
synth = "build/conger_mpe_v3/synth/conger_mpe.v"
def   = "build/conger_mpe_v3/flow/results/ihp-sg13g2/conger_mpe/base/6_final.def"
gds   = "build/conger_mpe_v3/flow/results/ihp-sg13g2/conger_mpe/base/6_final.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run alone (make v3_extra_rules)
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Version 3 must fit release 1.0's outline: cells and SRAMs over the core
# area at most the placed limit of the flow settings
[[goal]]
figure = "utilisation_pct"
max    = 75

# Bursts that converge in the testbench's convergence run, from its FIGURE
# lines: every burst of a slot alone, and 90% of the bursts of two-burst
# slots 6 and 10 dB apart
[[goal]]
figure = "single_burst_convergence"
value  = "bench_converged_single_bursts / bench_single_burst_count"
min    = 0.99

[[goal]]
figure = "pair_burst_convergence"
value  = "bench_converged_pair_bursts / bench_pair_burst_count"
min    = 0.90

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Written by make v3_handoff, with parasitics from the extraction that
# sign-off uses, and copied to views/conger_mpe_v3/ by make v3_views
[[rebuilt]]
committed = "views/conger_mpe_v3/conger_mpe.lef"
built     = "build/conger_mpe_v3/handoff/conger_mpe.lef"

[[rebuilt]]
committed = "views/conger_mpe_v3/conger_mpe_slow_1p08V_125C.lib"
built     = "build/conger_mpe_v3/handoff/conger_mpe_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/conger_mpe_v3/conger_mpe_fast_1p32V_m40C.lib"
built     = "build/conger_mpe_v3/handoff/conger_mpe_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/conger_mpe_v3/conger_mpe_func.sdc"
built     = "build/conger_mpe_v3/handoff/conger_mpe_func.sdc"

[[rebuilt]]
committed = "views/conger_mpe_v3/conger_mpe_shift.sdc"
built     = "build/conger_mpe_v3/handoff/conger_mpe_shift.sdc"

[[rebuilt]]
committed = "views/conger_mpe_v3/conger_mpe_capture.sdc"
built     = "build/conger_mpe_v3/handoff/conger_mpe_capture.sdc"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/conger_mpe.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/conger_mpe.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/conger_mpe.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets in the scan modes
# ----------------------------------------------------------------------------

# Functional ports keep their budgets in shift and capture, where both
# clocks run at 25 MHz
[[timing.port]]
name      = ["smp_*", "res_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name      = "sym_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["ahb_*", "irq"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan data, north edge, a quarter of the period of the chain's clock in
# every mode
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 25]
output_pct = [0, 25]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after the first placement; scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Core reset, asserted asynchronously and released in clk through
# u_reset_synchronizer
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is released through u_reset_synchronizer in clk"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode hands rst_n straight to every reset pin, so that scan controls them"

# Four-phase handshake of the register bridge
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_registers.bridge_request"]
reason = "bridge request from hclk into clk, through u_register_bridge.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_bridge.bridge_acknowledge"]
reason = "bridge acknowledge from clk into hclk, through u_ahb_registers.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_registers.bridge_address", "u_ahb_registers.bridge_write", "u_ahb_registers.bridge_write_data"]
reason = "held in hclk while the request is high; clk captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_bridge.bridge_read_data"]
reason = "held in clk while the acknowledge is high; hclk captures it on the synchronized acknowledge"

# Core reset state and interrupt into hclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_synchronizer.second_stage"]
reason = "core reset state from clk into hclk, through u_ahb_registers.u_core_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_file.irq_request"]
reason = "interrupt request from clk into hclk, through u_ahb_registers.u_irq_sync"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word accesses are decoded (byte lanes ignored), NONSEQ and SEQ are served alike, and no writable field lies above bit 23 (QUALITY.CLEAN_LEVEL)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The grid is fed where the chip's TopMetal2 straps (each net every 100 um,
# east-west, VDD from y = 50 um and VSS from y = 100 um, as the integration
# notes state) cross the block's TopMetal1 straps.

# BEGIN power sources, written by scripts/power_sources.py
[power]
sources.VDD = [
    ["TopMetal1", 61.48, 50.00],
    ["TopMetal1", 61.48, 150.00],
    ["TopMetal1", 61.48, 250.00],
    ["TopMetal1", 61.48, 350.00],
    ["TopMetal1", 61.48, 450.00],
    ["TopMetal1", 61.48, 550.00],
    ["TopMetal1", 61.48, 650.00],
    ["TopMetal1", 61.48, 750.00],
    ["TopMetal1", 61.48, 850.00],
    ["TopMetal1", 137.08, 50.00],
    ["TopMetal1", 137.08, 150.00],
    ["TopMetal1", 137.08, 250.00],
    ["TopMetal1", 137.08, 350.00],
    ["TopMetal1", 137.08, 450.00],
    ["TopMetal1", 137.08, 550.00],
    ["TopMetal1", 137.08, 650.00],
    ["TopMetal1", 137.08, 750.00],
    ["TopMetal1", 137.08, 850.00],
    ["TopMetal1", 212.68, 50.00],
    ["TopMetal1", 212.68, 150.00],
    ["TopMetal1", 212.68, 250.00],
    ["TopMetal1", 212.68, 350.00],
    ["TopMetal1", 212.68, 450.00],
    ["TopMetal1", 212.68, 550.00],
    ["TopMetal1", 212.68, 650.00],
    ["TopMetal1", 212.68, 750.00],
    ["TopMetal1", 212.68, 850.00],
    ["TopMetal1", 288.28, 50.00],
    ["TopMetal1", 288.28, 150.00],
    ["TopMetal1", 288.28, 250.00],
    ["TopMetal1", 288.28, 350.00],
    ["TopMetal1", 288.28, 450.00],
    ["TopMetal1", 288.28, 550.00],
    ["TopMetal1", 288.28, 650.00],
    ["TopMetal1", 288.28, 750.00],
    ["TopMetal1", 288.28, 850.00],
    ["TopMetal1", 363.88, 50.00],
    ["TopMetal1", 363.88, 150.00],
    ["TopMetal1", 363.88, 250.00],
    ["TopMetal1", 363.88, 350.00],
    ["TopMetal1", 363.88, 450.00],
    ["TopMetal1", 363.88, 550.00],
    ["TopMetal1", 363.88, 650.00],
    ["TopMetal1", 363.88, 750.00],
    ["TopMetal1", 363.88, 850.00],
    ["TopMetal1", 439.48, 50.00],
    ["TopMetal1", 439.48, 150.00],
    ["TopMetal1", 439.48, 250.00],
    ["TopMetal1", 439.48, 350.00],
    ["TopMetal1", 439.48, 450.00],
    ["TopMetal1", 439.48, 550.00],
    ["TopMetal1", 439.48, 650.00],
    ["TopMetal1", 439.48, 750.00],
    ["TopMetal1", 439.48, 850.00],
    ["TopMetal1", 515.08, 50.00],
    ["TopMetal1", 515.08, 150.00],
    ["TopMetal1", 515.08, 250.00],
    ["TopMetal1", 515.08, 350.00],
    ["TopMetal1", 515.08, 450.00],
    ["TopMetal1", 515.08, 550.00],
    ["TopMetal1", 515.08, 650.00],
    ["TopMetal1", 515.08, 750.00],
    ["TopMetal1", 515.08, 850.00],
    ["TopMetal1", 590.68, 50.00],
    ["TopMetal1", 590.68, 150.00],
    ["TopMetal1", 590.68, 250.00],
    ["TopMetal1", 590.68, 350.00],
    ["TopMetal1", 590.68, 450.00],
    ["TopMetal1", 590.68, 550.00],
    ["TopMetal1", 590.68, 650.00],
    ["TopMetal1", 590.68, 750.00],
    ["TopMetal1", 590.68, 850.00],
    ["TopMetal1", 666.28, 50.00],
    ["TopMetal1", 666.28, 150.00],
    ["TopMetal1", 666.28, 250.00],
    ["TopMetal1", 666.28, 350.00],
    ["TopMetal1", 666.28, 450.00],
    ["TopMetal1", 666.28, 550.00],
    ["TopMetal1", 666.28, 650.00],
    ["TopMetal1", 666.28, 750.00],
    ["TopMetal1", 666.28, 850.00],
    ["TopMetal1", 741.88, 50.00],
    ["TopMetal1", 741.88, 150.00],
    ["TopMetal1", 741.88, 250.00],
    ["TopMetal1", 741.88, 350.00],
    ["TopMetal1", 741.88, 450.00],
    ["TopMetal1", 741.88, 550.00],
    ["TopMetal1", 741.88, 650.00],
    ["TopMetal1", 741.88, 750.00],
    ["TopMetal1", 741.88, 850.00],
    ["TopMetal1", 817.48, 50.00],
    ["TopMetal1", 817.48, 150.00],
    ["TopMetal1", 817.48, 250.00],
    ["TopMetal1", 817.48, 350.00],
    ["TopMetal1", 817.48, 450.00],
    ["TopMetal1", 817.48, 550.00],
    ["TopMetal1", 817.48, 650.00],
    ["TopMetal1", 817.48, 750.00],
    ["TopMetal1", 817.48, 850.00],
    ["TopMetal1", 893.08, 50.00],
    ["TopMetal1", 893.08, 150.00],
    ["TopMetal1", 893.08, 250.00],
    ["TopMetal1", 893.08, 350.00],
    ["TopMetal1", 893.08, 450.00],
    ["TopMetal1", 893.08, 550.00],
    ["TopMetal1", 893.08, 650.00],
    ["TopMetal1", 893.08, 750.00],
    ["TopMetal1", 893.08, 850.00],
    ["TopMetal1", 968.68, 50.00],
    ["TopMetal1", 968.68, 150.00],
    ["TopMetal1", 968.68, 250.00],
    ["TopMetal1", 968.68, 350.00],
    ["TopMetal1", 968.68, 450.00],
    ["TopMetal1", 968.68, 550.00],
    ["TopMetal1", 968.68, 650.00],
    ["TopMetal1", 968.68, 750.00],
    ["TopMetal1", 968.68, 850.00],
    ["TopMetal1", 1044.28, 50.00],
    ["TopMetal1", 1044.28, 150.00],
    ["TopMetal1", 1044.28, 250.00],
    ["TopMetal1", 1044.28, 350.00],
    ["TopMetal1", 1044.28, 450.00],
    ["TopMetal1", 1044.28, 550.00],
    ["TopMetal1", 1044.28, 650.00],
    ["TopMetal1", 1044.28, 750.00],
    ["TopMetal1", 1044.28, 850.00],
    ["TopMetal1", 1119.88, 50.00],
    ["TopMetal1", 1119.88, 150.00],
    ["TopMetal1", 1119.88, 250.00],
    ["TopMetal1", 1119.88, 350.00],
    ["TopMetal1", 1119.88, 450.00],
    ["TopMetal1", 1119.88, 550.00],
    ["TopMetal1", 1119.88, 650.00],
    ["TopMetal1", 1119.88, 750.00],
    ["TopMetal1", 1119.88, 850.00],
    ["TopMetal1", 1195.48, 50.00],
    ["TopMetal1", 1195.48, 150.00],
    ["TopMetal1", 1195.48, 250.00],
    ["TopMetal1", 1195.48, 350.00],
    ["TopMetal1", 1195.48, 450.00],
    ["TopMetal1", 1195.48, 550.00],
    ["TopMetal1", 1195.48, 650.00],
    ["TopMetal1", 1195.48, 750.00],
    ["TopMetal1", 1195.48, 850.00],
    ["TopMetal1", 1271.08, 50.00],
    ["TopMetal1", 1271.08, 150.00],
    ["TopMetal1", 1271.08, 250.00],
    ["TopMetal1", 1271.08, 350.00],
    ["TopMetal1", 1271.08, 450.00],
    ["TopMetal1", 1271.08, 550.00],
    ["TopMetal1", 1271.08, 650.00],
    ["TopMetal1", 1271.08, 750.00],
    ["TopMetal1", 1271.08, 850.00],
    ["TopMetal1", 1346.68, 50.00],
    ["TopMetal1", 1346.68, 150.00],
    ["TopMetal1", 1346.68, 250.00],
    ["TopMetal1", 1346.68, 350.00],
    ["TopMetal1", 1346.68, 450.00],
    ["TopMetal1", 1346.68, 550.00],
    ["TopMetal1", 1346.68, 650.00],
    ["TopMetal1", 1346.68, 750.00],
    ["TopMetal1", 1346.68, 850.00],
    ["TopMetal1", 1422.28, 50.00],
    ["TopMetal1", 1422.28, 150.00],
    ["TopMetal1", 1422.28, 250.00],
    ["TopMetal1", 1422.28, 350.00],
    ["TopMetal1", 1422.28, 450.00],
    ["TopMetal1", 1422.28, 550.00],
    ["TopMetal1", 1422.28, 650.00],
    ["TopMetal1", 1422.28, 750.00],
    ["TopMetal1", 1422.28, 850.00],
    ["TopMetal1", 1497.88, 50.00],
    ["TopMetal1", 1497.88, 150.00],
    ["TopMetal1", 1497.88, 250.00],
    ["TopMetal1", 1497.88, 350.00],
    ["TopMetal1", 1497.88, 450.00],
    ["TopMetal1", 1497.88, 550.00],
    ["TopMetal1", 1497.88, 650.00],
    ["TopMetal1", 1497.88, 750.00],
    ["TopMetal1", 1497.88, 850.00],
    ["TopMetal1", 1573.48, 50.00],
    ["TopMetal1", 1573.48, 150.00],
    ["TopMetal1", 1573.48, 250.00],
    ["TopMetal1", 1573.48, 350.00],
    ["TopMetal1", 1573.48, 450.00],
    ["TopMetal1", 1573.48, 550.00],
    ["TopMetal1", 1573.48, 650.00],
    ["TopMetal1", 1573.48, 750.00],
    ["TopMetal1", 1573.48, 850.00],
    ["TopMetal1", 1649.08, 50.00],
    ["TopMetal1", 1649.08, 150.00],
    ["TopMetal1", 1649.08, 250.00],
    ["TopMetal1", 1649.08, 350.00],
    ["TopMetal1", 1649.08, 450.00],
    ["TopMetal1", 1649.08, 550.00],
    ["TopMetal1", 1649.08, 650.00],
    ["TopMetal1", 1649.08, 750.00],
    ["TopMetal1", 1649.08, 850.00],
    ["TopMetal1", 1724.68, 50.00],
    ["TopMetal1", 1724.68, 150.00],
    ["TopMetal1", 1724.68, 250.00],
    ["TopMetal1", 1724.68, 350.00],
    ["TopMetal1", 1724.68, 450.00],
    ["TopMetal1", 1724.68, 550.00],
    ["TopMetal1", 1724.68, 650.00],
    ["TopMetal1", 1724.68, 750.00],
    ["TopMetal1", 1724.68, 850.00],
    ["TopMetal1", 1800.28, 50.00],
    ["TopMetal1", 1800.28, 150.00],
    ["TopMetal1", 1800.28, 250.00],
    ["TopMetal1", 1800.28, 350.00],
    ["TopMetal1", 1800.28, 450.00],
    ["TopMetal1", 1800.28, 550.00],
    ["TopMetal1", 1800.28, 650.00],
    ["TopMetal1", 1800.28, 750.00],
    ["TopMetal1", 1800.28, 850.00],
    ["TopMetal1", 1875.88, 50.00],
    ["TopMetal1", 1875.88, 150.00],
    ["TopMetal1", 1875.88, 250.00],
    ["TopMetal1", 1875.88, 350.00],
    ["TopMetal1", 1875.88, 450.00],
    ["TopMetal1", 1875.88, 550.00],
    ["TopMetal1", 1875.88, 650.00],
    ["TopMetal1", 1875.88, 750.00],
    ["TopMetal1", 1875.88, 850.00],
    ["TopMetal1", 1951.48, 50.00],
    ["TopMetal1", 1951.48, 150.00],
    ["TopMetal1", 1951.48, 250.00],
    ["TopMetal1", 1951.48, 350.00],
    ["TopMetal1", 1951.48, 450.00],
    ["TopMetal1", 1951.48, 550.00],
    ["TopMetal1", 1951.48, 650.00],
    ["TopMetal1", 1951.48, 750.00],
    ["TopMetal1", 1951.48, 850.00],
    ["TopMetal1", 2027.08, 50.00],
    ["TopMetal1", 2027.08, 150.00],
    ["TopMetal1", 2027.08, 250.00],
    ["TopMetal1", 2027.08, 350.00],
    ["TopMetal1", 2027.08, 450.00],
    ["TopMetal1", 2027.08, 550.00],
    ["TopMetal1", 2027.08, 650.00],
    ["TopMetal1", 2027.08, 750.00],
    ["TopMetal1", 2027.08, 850.00],
    ["TopMetal1", 2102.68, 50.00],
    ["TopMetal1", 2102.68, 150.00],
    ["TopMetal1", 2102.68, 250.00],
    ["TopMetal1", 2102.68, 350.00],
    ["TopMetal1", 2102.68, 450.00],
    ["TopMetal1", 2102.68, 550.00],
    ["TopMetal1", 2102.68, 650.00],
    ["TopMetal1", 2102.68, 750.00],
    ["TopMetal1", 2102.68, 850.00],
    ["TopMetal1", 2178.28, 50.00],
    ["TopMetal1", 2178.28, 150.00],
    ["TopMetal1", 2178.28, 250.00],
    ["TopMetal1", 2178.28, 350.00],
    ["TopMetal1", 2178.28, 450.00],
    ["TopMetal1", 2178.28, 550.00],
    ["TopMetal1", 2178.28, 650.00],
    ["TopMetal1", 2178.28, 750.00],
    ["TopMetal1", 2178.28, 850.00],
    ["TopMetal1", 2253.88, 50.00],
    ["TopMetal1", 2253.88, 150.00],
    ["TopMetal1", 2253.88, 250.00],
    ["TopMetal1", 2253.88, 350.00],
    ["TopMetal1", 2253.88, 450.00],
    ["TopMetal1", 2253.88, 550.00],
    ["TopMetal1", 2253.88, 650.00],
    ["TopMetal1", 2253.88, 750.00],
    ["TopMetal1", 2253.88, 850.00],
    ["TopMetal1", 2329.48, 50.00],
    ["TopMetal1", 2329.48, 150.00],
    ["TopMetal1", 2329.48, 250.00],
    ["TopMetal1", 2329.48, 350.00],
    ["TopMetal1", 2329.48, 450.00],
    ["TopMetal1", 2329.48, 550.00],
    ["TopMetal1", 2329.48, 650.00],
    ["TopMetal1", 2329.48, 750.00],
    ["TopMetal1", 2329.48, 850.00],
    ["TopMetal1", 2405.08, 50.00],
    ["TopMetal1", 2405.08, 150.00],
    ["TopMetal1", 2405.08, 250.00],
    ["TopMetal1", 2405.08, 350.00],
    ["TopMetal1", 2405.08, 450.00],
    ["TopMetal1", 2405.08, 550.00],
    ["TopMetal1", 2405.08, 650.00],
    ["TopMetal1", 2405.08, 750.00],
    ["TopMetal1", 2405.08, 850.00],
    ["TopMetal1", 2480.68, 50.00],
    ["TopMetal1", 2480.68, 150.00],
    ["TopMetal1", 2480.68, 250.00],
    ["TopMetal1", 2480.68, 350.00],
    ["TopMetal1", 2480.68, 450.00],
    ["TopMetal1", 2480.68, 550.00],
    ["TopMetal1", 2480.68, 650.00],
    ["TopMetal1", 2480.68, 750.00],
    ["TopMetal1", 2480.68, 850.00],
    ["TopMetal1", 2556.28, 50.00],
    ["TopMetal1", 2556.28, 150.00],
    ["TopMetal1", 2556.28, 250.00],
    ["TopMetal1", 2556.28, 350.00],
    ["TopMetal1", 2556.28, 450.00],
    ["TopMetal1", 2556.28, 550.00],
    ["TopMetal1", 2556.28, 650.00],
    ["TopMetal1", 2556.28, 750.00],
    ["TopMetal1", 2556.28, 850.00],
    ["TopMetal1", 2631.88, 50.00],
    ["TopMetal1", 2631.88, 150.00],
    ["TopMetal1", 2631.88, 250.00],
    ["TopMetal1", 2631.88, 350.00],
    ["TopMetal1", 2631.88, 450.00],
    ["TopMetal1", 2631.88, 550.00],
    ["TopMetal1", 2631.88, 650.00],
    ["TopMetal1", 2631.88, 750.00],
    ["TopMetal1", 2631.88, 850.00],
    ["TopMetal1", 2707.48, 50.00],
    ["TopMetal1", 2707.48, 150.00],
    ["TopMetal1", 2707.48, 250.00],
    ["TopMetal1", 2707.48, 350.00],
    ["TopMetal1", 2707.48, 450.00],
    ["TopMetal1", 2707.48, 550.00],
    ["TopMetal1", 2707.48, 650.00],
    ["TopMetal1", 2707.48, 750.00],
    ["TopMetal1", 2707.48, 850.00],
    ["TopMetal1", 2783.08, 50.00],
    ["TopMetal1", 2783.08, 150.00],
    ["TopMetal1", 2783.08, 250.00],
    ["TopMetal1", 2783.08, 350.00],
    ["TopMetal1", 2783.08, 450.00],
    ["TopMetal1", 2783.08, 550.00],
    ["TopMetal1", 2783.08, 650.00],
    ["TopMetal1", 2783.08, 750.00],
    ["TopMetal1", 2783.08, 850.00],
    ["TopMetal1", 2858.68, 50.00],
    ["TopMetal1", 2858.68, 150.00],
    ["TopMetal1", 2858.68, 250.00],
    ["TopMetal1", 2858.68, 350.00],
    ["TopMetal1", 2858.68, 450.00],
    ["TopMetal1", 2858.68, 550.00],
    ["TopMetal1", 2858.68, 650.00],
    ["TopMetal1", 2858.68, 750.00],
    ["TopMetal1", 2858.68, 850.00],
    ["TopMetal1", 2934.28, 50.00],
    ["TopMetal1", 2934.28, 150.00],
    ["TopMetal1", 2934.28, 250.00],
    ["TopMetal1", 2934.28, 350.00],
    ["TopMetal1", 2934.28, 450.00],
    ["TopMetal1", 2934.28, 550.00],
    ["TopMetal1", 2934.28, 650.00],
    ["TopMetal1", 2934.28, 750.00],
    ["TopMetal1", 2934.28, 850.00],
    ["TopMetal1", 3009.88, 50.00],
    ["TopMetal1", 3009.88, 150.00],
    ["TopMetal1", 3009.88, 250.00],
    ["TopMetal1", 3009.88, 350.00],
    ["TopMetal1", 3009.88, 450.00],
    ["TopMetal1", 3009.88, 550.00],
    ["TopMetal1", 3009.88, 650.00],
    ["TopMetal1", 3009.88, 750.00],
    ["TopMetal1", 3009.88, 850.00],
    ["TopMetal1", 3085.48, 50.00],
    ["TopMetal1", 3085.48, 150.00],
    ["TopMetal1", 3085.48, 250.00],
    ["TopMetal1", 3085.48, 350.00],
    ["TopMetal1", 3085.48, 450.00],
    ["TopMetal1", 3085.48, 550.00],
    ["TopMetal1", 3085.48, 650.00],
    ["TopMetal1", 3085.48, 750.00],
    ["TopMetal1", 3085.48, 850.00],
    ["TopMetal1", 3161.08, 50.00],
    ["TopMetal1", 3161.08, 150.00],
    ["TopMetal1", 3161.08, 250.00],
    ["TopMetal1", 3161.08, 350.00],
    ["TopMetal1", 3161.08, 450.00],
    ["TopMetal1", 3161.08, 550.00],
    ["TopMetal1", 3161.08, 650.00],
    ["TopMetal1", 3161.08, 750.00],
    ["TopMetal1", 3161.08, 850.00],
    ["TopMetal1", 3236.68, 50.00],
    ["TopMetal1", 3236.68, 150.00],
    ["TopMetal1", 3236.68, 250.00],
    ["TopMetal1", 3236.68, 350.00],
    ["TopMetal1", 3236.68, 450.00],
    ["TopMetal1", 3236.68, 550.00],
    ["TopMetal1", 3236.68, 650.00],
    ["TopMetal1", 3236.68, 750.00],
    ["TopMetal1", 3236.68, 850.00],
    ["TopMetal1", 3312.28, 50.00],
    ["TopMetal1", 3312.28, 150.00],
    ["TopMetal1", 3312.28, 250.00],
    ["TopMetal1", 3312.28, 350.00],
    ["TopMetal1", 3312.28, 450.00],
    ["TopMetal1", 3312.28, 550.00],
    ["TopMetal1", 3312.28, 650.00],
    ["TopMetal1", 3312.28, 750.00],
    ["TopMetal1", 3312.28, 850.00],
    ["TopMetal1", 3387.88, 50.00],
    ["TopMetal1", 3387.88, 150.00],
    ["TopMetal1", 3387.88, 250.00],
    ["TopMetal1", 3387.88, 350.00],
    ["TopMetal1", 3387.88, 450.00],
    ["TopMetal1", 3387.88, 550.00],
    ["TopMetal1", 3387.88, 650.00],
    ["TopMetal1", 3387.88, 750.00],
    ["TopMetal1", 3387.88, 850.00],
    ["TopMetal1", 3463.48, 50.00],
    ["TopMetal1", 3463.48, 150.00],
    ["TopMetal1", 3463.48, 250.00],
    ["TopMetal1", 3463.48, 350.00],
    ["TopMetal1", 3463.48, 450.00],
    ["TopMetal1", 3463.48, 550.00],
    ["TopMetal1", 3463.48, 650.00],
    ["TopMetal1", 3463.48, 750.00],
    ["TopMetal1", 3463.48, 850.00],
    ["TopMetal1", 3539.08, 50.00],
    ["TopMetal1", 3539.08, 150.00],
    ["TopMetal1", 3539.08, 250.00],
    ["TopMetal1", 3539.08, 350.00],
    ["TopMetal1", 3539.08, 450.00],
    ["TopMetal1", 3539.08, 550.00],
    ["TopMetal1", 3539.08, 650.00],
    ["TopMetal1", 3539.08, 750.00],
    ["TopMetal1", 3539.08, 850.00],
    ["TopMetal1", 3614.68, 50.00],
    ["TopMetal1", 3614.68, 150.00],
    ["TopMetal1", 3614.68, 250.00],
    ["TopMetal1", 3614.68, 350.00],
    ["TopMetal1", 3614.68, 450.00],
    ["TopMetal1", 3614.68, 550.00],
    ["TopMetal1", 3614.68, 650.00],
    ["TopMetal1", 3614.68, 750.00],
    ["TopMetal1", 3614.68, 850.00],
    ["TopMetal1", 3690.28, 50.00],
    ["TopMetal1", 3690.28, 150.00],
    ["TopMetal1", 3690.28, 250.00],
    ["TopMetal1", 3690.28, 350.00],
    ["TopMetal1", 3690.28, 450.00],
    ["TopMetal1", 3690.28, 550.00],
    ["TopMetal1", 3690.28, 650.00],
    ["TopMetal1", 3690.28, 750.00],
    ["TopMetal1", 3690.28, 850.00],
    ["TopMetal1", 3765.88, 50.00],
    ["TopMetal1", 3765.88, 150.00],
    ["TopMetal1", 3765.88, 250.00],
    ["TopMetal1", 3765.88, 350.00],
    ["TopMetal1", 3765.88, 450.00],
    ["TopMetal1", 3765.88, 550.00],
    ["TopMetal1", 3765.88, 650.00],
    ["TopMetal1", 3765.88, 750.00],
    ["TopMetal1", 3765.88, 850.00],
]
sources.VSS = [
    ["TopMetal1", 23.68, 100.00],
    ["TopMetal1", 23.68, 200.00],
    ["TopMetal1", 23.68, 300.00],
    ["TopMetal1", 23.68, 400.00],
    ["TopMetal1", 23.68, 500.00],
    ["TopMetal1", 23.68, 600.00],
    ["TopMetal1", 23.68, 700.00],
    ["TopMetal1", 23.68, 800.00],
    ["TopMetal1", 23.68, 900.00],
    ["TopMetal1", 99.28, 100.00],
    ["TopMetal1", 99.28, 200.00],
    ["TopMetal1", 99.28, 300.00],
    ["TopMetal1", 99.28, 400.00],
    ["TopMetal1", 99.28, 500.00],
    ["TopMetal1", 99.28, 600.00],
    ["TopMetal1", 99.28, 700.00],
    ["TopMetal1", 99.28, 800.00],
    ["TopMetal1", 99.28, 900.00],
    ["TopMetal1", 174.88, 100.00],
    ["TopMetal1", 174.88, 200.00],
    ["TopMetal1", 174.88, 300.00],
    ["TopMetal1", 174.88, 400.00],
    ["TopMetal1", 174.88, 500.00],
    ["TopMetal1", 174.88, 600.00],
    ["TopMetal1", 174.88, 700.00],
    ["TopMetal1", 174.88, 800.00],
    ["TopMetal1", 174.88, 900.00],
    ["TopMetal1", 250.48, 100.00],
    ["TopMetal1", 250.48, 200.00],
    ["TopMetal1", 250.48, 300.00],
    ["TopMetal1", 250.48, 400.00],
    ["TopMetal1", 250.48, 500.00],
    ["TopMetal1", 250.48, 600.00],
    ["TopMetal1", 250.48, 700.00],
    ["TopMetal1", 250.48, 800.00],
    ["TopMetal1", 250.48, 900.00],
    ["TopMetal1", 326.08, 100.00],
    ["TopMetal1", 326.08, 200.00],
    ["TopMetal1", 326.08, 300.00],
    ["TopMetal1", 326.08, 400.00],
    ["TopMetal1", 326.08, 500.00],
    ["TopMetal1", 326.08, 600.00],
    ["TopMetal1", 326.08, 700.00],
    ["TopMetal1", 326.08, 800.00],
    ["TopMetal1", 326.08, 900.00],
    ["TopMetal1", 401.68, 100.00],
    ["TopMetal1", 401.68, 200.00],
    ["TopMetal1", 401.68, 300.00],
    ["TopMetal1", 401.68, 400.00],
    ["TopMetal1", 401.68, 500.00],
    ["TopMetal1", 401.68, 600.00],
    ["TopMetal1", 401.68, 700.00],
    ["TopMetal1", 401.68, 800.00],
    ["TopMetal1", 401.68, 900.00],
    ["TopMetal1", 477.28, 100.00],
    ["TopMetal1", 477.28, 200.00],
    ["TopMetal1", 477.28, 300.00],
    ["TopMetal1", 477.28, 400.00],
    ["TopMetal1", 477.28, 500.00],
    ["TopMetal1", 477.28, 600.00],
    ["TopMetal1", 477.28, 700.00],
    ["TopMetal1", 477.28, 800.00],
    ["TopMetal1", 477.28, 900.00],
    ["TopMetal1", 552.88, 100.00],
    ["TopMetal1", 552.88, 200.00],
    ["TopMetal1", 552.88, 300.00],
    ["TopMetal1", 552.88, 400.00],
    ["TopMetal1", 552.88, 500.00],
    ["TopMetal1", 552.88, 600.00],
    ["TopMetal1", 552.88, 700.00],
    ["TopMetal1", 552.88, 800.00],
    ["TopMetal1", 552.88, 900.00],
    ["TopMetal1", 628.48, 100.00],
    ["TopMetal1", 628.48, 200.00],
    ["TopMetal1", 628.48, 300.00],
    ["TopMetal1", 628.48, 400.00],
    ["TopMetal1", 628.48, 500.00],
    ["TopMetal1", 628.48, 600.00],
    ["TopMetal1", 628.48, 700.00],
    ["TopMetal1", 628.48, 800.00],
    ["TopMetal1", 628.48, 900.00],
    ["TopMetal1", 704.08, 100.00],
    ["TopMetal1", 704.08, 200.00],
    ["TopMetal1", 704.08, 300.00],
    ["TopMetal1", 704.08, 400.00],
    ["TopMetal1", 704.08, 500.00],
    ["TopMetal1", 704.08, 600.00],
    ["TopMetal1", 704.08, 700.00],
    ["TopMetal1", 704.08, 800.00],
    ["TopMetal1", 704.08, 900.00],
    ["TopMetal1", 779.68, 100.00],
    ["TopMetal1", 779.68, 200.00],
    ["TopMetal1", 779.68, 300.00],
    ["TopMetal1", 779.68, 400.00],
    ["TopMetal1", 779.68, 500.00],
    ["TopMetal1", 779.68, 600.00],
    ["TopMetal1", 779.68, 700.00],
    ["TopMetal1", 779.68, 800.00],
    ["TopMetal1", 779.68, 900.00],
    ["TopMetal1", 855.28, 100.00],
    ["TopMetal1", 855.28, 200.00],
    ["TopMetal1", 855.28, 300.00],
    ["TopMetal1", 855.28, 400.00],
    ["TopMetal1", 855.28, 500.00],
    ["TopMetal1", 855.28, 600.00],
    ["TopMetal1", 855.28, 700.00],
    ["TopMetal1", 855.28, 800.00],
    ["TopMetal1", 855.28, 900.00],
    ["TopMetal1", 930.88, 100.00],
    ["TopMetal1", 930.88, 200.00],
    ["TopMetal1", 930.88, 300.00],
    ["TopMetal1", 930.88, 400.00],
    ["TopMetal1", 930.88, 500.00],
    ["TopMetal1", 930.88, 600.00],
    ["TopMetal1", 930.88, 700.00],
    ["TopMetal1", 930.88, 800.00],
    ["TopMetal1", 930.88, 900.00],
    ["TopMetal1", 1006.48, 100.00],
    ["TopMetal1", 1006.48, 200.00],
    ["TopMetal1", 1006.48, 300.00],
    ["TopMetal1", 1006.48, 400.00],
    ["TopMetal1", 1006.48, 500.00],
    ["TopMetal1", 1006.48, 600.00],
    ["TopMetal1", 1006.48, 700.00],
    ["TopMetal1", 1006.48, 800.00],
    ["TopMetal1", 1006.48, 900.00],
    ["TopMetal1", 1082.08, 100.00],
    ["TopMetal1", 1082.08, 200.00],
    ["TopMetal1", 1082.08, 300.00],
    ["TopMetal1", 1082.08, 400.00],
    ["TopMetal1", 1082.08, 500.00],
    ["TopMetal1", 1082.08, 600.00],
    ["TopMetal1", 1082.08, 700.00],
    ["TopMetal1", 1082.08, 800.00],
    ["TopMetal1", 1082.08, 900.00],
    ["TopMetal1", 1157.68, 100.00],
    ["TopMetal1", 1157.68, 200.00],
    ["TopMetal1", 1157.68, 300.00],
    ["TopMetal1", 1157.68, 400.00],
    ["TopMetal1", 1157.68, 500.00],
    ["TopMetal1", 1157.68, 600.00],
    ["TopMetal1", 1157.68, 700.00],
    ["TopMetal1", 1157.68, 800.00],
    ["TopMetal1", 1157.68, 900.00],
    ["TopMetal1", 1233.28, 100.00],
    ["TopMetal1", 1233.28, 200.00],
    ["TopMetal1", 1233.28, 300.00],
    ["TopMetal1", 1233.28, 400.00],
    ["TopMetal1", 1233.28, 500.00],
    ["TopMetal1", 1233.28, 600.00],
    ["TopMetal1", 1233.28, 700.00],
    ["TopMetal1", 1233.28, 800.00],
    ["TopMetal1", 1233.28, 900.00],
    ["TopMetal1", 1308.88, 100.00],
    ["TopMetal1", 1308.88, 200.00],
    ["TopMetal1", 1308.88, 300.00],
    ["TopMetal1", 1308.88, 400.00],
    ["TopMetal1", 1308.88, 500.00],
    ["TopMetal1", 1308.88, 600.00],
    ["TopMetal1", 1308.88, 700.00],
    ["TopMetal1", 1308.88, 800.00],
    ["TopMetal1", 1308.88, 900.00],
    ["TopMetal1", 1384.48, 100.00],
    ["TopMetal1", 1384.48, 200.00],
    ["TopMetal1", 1384.48, 300.00],
    ["TopMetal1", 1384.48, 400.00],
    ["TopMetal1", 1384.48, 500.00],
    ["TopMetal1", 1384.48, 600.00],
    ["TopMetal1", 1384.48, 700.00],
    ["TopMetal1", 1384.48, 800.00],
    ["TopMetal1", 1384.48, 900.00],
    ["TopMetal1", 1460.08, 100.00],
    ["TopMetal1", 1460.08, 200.00],
    ["TopMetal1", 1460.08, 300.00],
    ["TopMetal1", 1460.08, 400.00],
    ["TopMetal1", 1460.08, 500.00],
    ["TopMetal1", 1460.08, 600.00],
    ["TopMetal1", 1460.08, 700.00],
    ["TopMetal1", 1460.08, 800.00],
    ["TopMetal1", 1460.08, 900.00],
    ["TopMetal1", 1535.68, 100.00],
    ["TopMetal1", 1535.68, 200.00],
    ["TopMetal1", 1535.68, 300.00],
    ["TopMetal1", 1535.68, 400.00],
    ["TopMetal1", 1535.68, 500.00],
    ["TopMetal1", 1535.68, 600.00],
    ["TopMetal1", 1535.68, 700.00],
    ["TopMetal1", 1535.68, 800.00],
    ["TopMetal1", 1535.68, 900.00],
    ["TopMetal1", 1611.28, 100.00],
    ["TopMetal1", 1611.28, 200.00],
    ["TopMetal1", 1611.28, 300.00],
    ["TopMetal1", 1611.28, 400.00],
    ["TopMetal1", 1611.28, 500.00],
    ["TopMetal1", 1611.28, 600.00],
    ["TopMetal1", 1611.28, 700.00],
    ["TopMetal1", 1611.28, 800.00],
    ["TopMetal1", 1611.28, 900.00],
    ["TopMetal1", 1686.88, 100.00],
    ["TopMetal1", 1686.88, 200.00],
    ["TopMetal1", 1686.88, 300.00],
    ["TopMetal1", 1686.88, 400.00],
    ["TopMetal1", 1686.88, 500.00],
    ["TopMetal1", 1686.88, 600.00],
    ["TopMetal1", 1686.88, 700.00],
    ["TopMetal1", 1686.88, 800.00],
    ["TopMetal1", 1686.88, 900.00],
    ["TopMetal1", 1762.48, 100.00],
    ["TopMetal1", 1762.48, 200.00],
    ["TopMetal1", 1762.48, 300.00],
    ["TopMetal1", 1762.48, 400.00],
    ["TopMetal1", 1762.48, 500.00],
    ["TopMetal1", 1762.48, 600.00],
    ["TopMetal1", 1762.48, 700.00],
    ["TopMetal1", 1762.48, 800.00],
    ["TopMetal1", 1762.48, 900.00],
    ["TopMetal1", 1838.08, 100.00],
    ["TopMetal1", 1838.08, 200.00],
    ["TopMetal1", 1838.08, 300.00],
    ["TopMetal1", 1838.08, 400.00],
    ["TopMetal1", 1838.08, 500.00],
    ["TopMetal1", 1838.08, 600.00],
    ["TopMetal1", 1838.08, 700.00],
    ["TopMetal1", 1838.08, 800.00],
    ["TopMetal1", 1838.08, 900.00],
    ["TopMetal1", 1913.68, 100.00],
    ["TopMetal1", 1913.68, 200.00],
    ["TopMetal1", 1913.68, 300.00],
    ["TopMetal1", 1913.68, 400.00],
    ["TopMetal1", 1913.68, 500.00],
    ["TopMetal1", 1913.68, 600.00],
    ["TopMetal1", 1913.68, 700.00],
    ["TopMetal1", 1913.68, 800.00],
    ["TopMetal1", 1913.68, 900.00],
    ["TopMetal1", 1989.28, 100.00],
    ["TopMetal1", 1989.28, 200.00],
    ["TopMetal1", 1989.28, 300.00],
    ["TopMetal1", 1989.28, 400.00],
    ["TopMetal1", 1989.28, 500.00],
    ["TopMetal1", 1989.28, 600.00],
    ["TopMetal1", 1989.28, 700.00],
    ["TopMetal1", 1989.28, 800.00],
    ["TopMetal1", 1989.28, 900.00],
    ["TopMetal1", 2064.88, 100.00],
    ["TopMetal1", 2064.88, 200.00],
    ["TopMetal1", 2064.88, 300.00],
    ["TopMetal1", 2064.88, 400.00],
    ["TopMetal1", 2064.88, 500.00],
    ["TopMetal1", 2064.88, 600.00],
    ["TopMetal1", 2064.88, 700.00],
    ["TopMetal1", 2064.88, 800.00],
    ["TopMetal1", 2064.88, 900.00],
    ["TopMetal1", 2140.48, 100.00],
    ["TopMetal1", 2140.48, 200.00],
    ["TopMetal1", 2140.48, 300.00],
    ["TopMetal1", 2140.48, 400.00],
    ["TopMetal1", 2140.48, 500.00],
    ["TopMetal1", 2140.48, 600.00],
    ["TopMetal1", 2140.48, 700.00],
    ["TopMetal1", 2140.48, 800.00],
    ["TopMetal1", 2140.48, 900.00],
    ["TopMetal1", 2216.08, 100.00],
    ["TopMetal1", 2216.08, 200.00],
    ["TopMetal1", 2216.08, 300.00],
    ["TopMetal1", 2216.08, 400.00],
    ["TopMetal1", 2216.08, 500.00],
    ["TopMetal1", 2216.08, 600.00],
    ["TopMetal1", 2216.08, 700.00],
    ["TopMetal1", 2216.08, 800.00],
    ["TopMetal1", 2216.08, 900.00],
    ["TopMetal1", 2291.68, 100.00],
    ["TopMetal1", 2291.68, 200.00],
    ["TopMetal1", 2291.68, 300.00],
    ["TopMetal1", 2291.68, 400.00],
    ["TopMetal1", 2291.68, 500.00],
    ["TopMetal1", 2291.68, 600.00],
    ["TopMetal1", 2291.68, 700.00],
    ["TopMetal1", 2291.68, 800.00],
    ["TopMetal1", 2291.68, 900.00],
    ["TopMetal1", 2367.28, 100.00],
    ["TopMetal1", 2367.28, 200.00],
    ["TopMetal1", 2367.28, 300.00],
    ["TopMetal1", 2367.28, 400.00],
    ["TopMetal1", 2367.28, 500.00],
    ["TopMetal1", 2367.28, 600.00],
    ["TopMetal1", 2367.28, 700.00],
    ["TopMetal1", 2367.28, 800.00],
    ["TopMetal1", 2367.28, 900.00],
    ["TopMetal1", 2442.88, 100.00],
    ["TopMetal1", 2442.88, 200.00],
    ["TopMetal1", 2442.88, 300.00],
    ["TopMetal1", 2442.88, 400.00],
    ["TopMetal1", 2442.88, 500.00],
    ["TopMetal1", 2442.88, 600.00],
    ["TopMetal1", 2442.88, 700.00],
    ["TopMetal1", 2442.88, 800.00],
    ["TopMetal1", 2442.88, 900.00],
    ["TopMetal1", 2518.48, 100.00],
    ["TopMetal1", 2518.48, 200.00],
    ["TopMetal1", 2518.48, 300.00],
    ["TopMetal1", 2518.48, 400.00],
    ["TopMetal1", 2518.48, 500.00],
    ["TopMetal1", 2518.48, 600.00],
    ["TopMetal1", 2518.48, 700.00],
    ["TopMetal1", 2518.48, 800.00],
    ["TopMetal1", 2518.48, 900.00],
    ["TopMetal1", 2594.08, 100.00],
    ["TopMetal1", 2594.08, 200.00],
    ["TopMetal1", 2594.08, 300.00],
    ["TopMetal1", 2594.08, 400.00],
    ["TopMetal1", 2594.08, 500.00],
    ["TopMetal1", 2594.08, 600.00],
    ["TopMetal1", 2594.08, 700.00],
    ["TopMetal1", 2594.08, 800.00],
    ["TopMetal1", 2594.08, 900.00],
    ["TopMetal1", 2669.68, 100.00],
    ["TopMetal1", 2669.68, 200.00],
    ["TopMetal1", 2669.68, 300.00],
    ["TopMetal1", 2669.68, 400.00],
    ["TopMetal1", 2669.68, 500.00],
    ["TopMetal1", 2669.68, 600.00],
    ["TopMetal1", 2669.68, 700.00],
    ["TopMetal1", 2669.68, 800.00],
    ["TopMetal1", 2669.68, 900.00],
    ["TopMetal1", 2745.28, 100.00],
    ["TopMetal1", 2745.28, 200.00],
    ["TopMetal1", 2745.28, 300.00],
    ["TopMetal1", 2745.28, 400.00],
    ["TopMetal1", 2745.28, 500.00],
    ["TopMetal1", 2745.28, 600.00],
    ["TopMetal1", 2745.28, 700.00],
    ["TopMetal1", 2745.28, 800.00],
    ["TopMetal1", 2745.28, 900.00],
    ["TopMetal1", 2820.88, 100.00],
    ["TopMetal1", 2820.88, 200.00],
    ["TopMetal1", 2820.88, 300.00],
    ["TopMetal1", 2820.88, 400.00],
    ["TopMetal1", 2820.88, 500.00],
    ["TopMetal1", 2820.88, 600.00],
    ["TopMetal1", 2820.88, 700.00],
    ["TopMetal1", 2820.88, 800.00],
    ["TopMetal1", 2820.88, 900.00],
    ["TopMetal1", 2896.48, 100.00],
    ["TopMetal1", 2896.48, 200.00],
    ["TopMetal1", 2896.48, 300.00],
    ["TopMetal1", 2896.48, 400.00],
    ["TopMetal1", 2896.48, 500.00],
    ["TopMetal1", 2896.48, 600.00],
    ["TopMetal1", 2896.48, 700.00],
    ["TopMetal1", 2896.48, 800.00],
    ["TopMetal1", 2896.48, 900.00],
    ["TopMetal1", 2972.08, 100.00],
    ["TopMetal1", 2972.08, 200.00],
    ["TopMetal1", 2972.08, 300.00],
    ["TopMetal1", 2972.08, 400.00],
    ["TopMetal1", 2972.08, 500.00],
    ["TopMetal1", 2972.08, 600.00],
    ["TopMetal1", 2972.08, 700.00],
    ["TopMetal1", 2972.08, 800.00],
    ["TopMetal1", 2972.08, 900.00],
    ["TopMetal1", 3047.68, 100.00],
    ["TopMetal1", 3047.68, 200.00],
    ["TopMetal1", 3047.68, 300.00],
    ["TopMetal1", 3047.68, 400.00],
    ["TopMetal1", 3047.68, 500.00],
    ["TopMetal1", 3047.68, 600.00],
    ["TopMetal1", 3047.68, 700.00],
    ["TopMetal1", 3047.68, 800.00],
    ["TopMetal1", 3047.68, 900.00],
    ["TopMetal1", 3123.28, 100.00],
    ["TopMetal1", 3123.28, 200.00],
    ["TopMetal1", 3123.28, 300.00],
    ["TopMetal1", 3123.28, 400.00],
    ["TopMetal1", 3123.28, 500.00],
    ["TopMetal1", 3123.28, 600.00],
    ["TopMetal1", 3123.28, 700.00],
    ["TopMetal1", 3123.28, 800.00],
    ["TopMetal1", 3123.28, 900.00],
    ["TopMetal1", 3198.88, 100.00],
    ["TopMetal1", 3198.88, 200.00],
    ["TopMetal1", 3198.88, 300.00],
    ["TopMetal1", 3198.88, 400.00],
    ["TopMetal1", 3198.88, 500.00],
    ["TopMetal1", 3198.88, 600.00],
    ["TopMetal1", 3198.88, 700.00],
    ["TopMetal1", 3198.88, 800.00],
    ["TopMetal1", 3198.88, 900.00],
    ["TopMetal1", 3274.48, 100.00],
    ["TopMetal1", 3274.48, 200.00],
    ["TopMetal1", 3274.48, 300.00],
    ["TopMetal1", 3274.48, 400.00],
    ["TopMetal1", 3274.48, 500.00],
    ["TopMetal1", 3274.48, 600.00],
    ["TopMetal1", 3274.48, 700.00],
    ["TopMetal1", 3274.48, 800.00],
    ["TopMetal1", 3274.48, 900.00],
    ["TopMetal1", 3350.08, 100.00],
    ["TopMetal1", 3350.08, 200.00],
    ["TopMetal1", 3350.08, 300.00],
    ["TopMetal1", 3350.08, 400.00],
    ["TopMetal1", 3350.08, 500.00],
    ["TopMetal1", 3350.08, 600.00],
    ["TopMetal1", 3350.08, 700.00],
    ["TopMetal1", 3350.08, 800.00],
    ["TopMetal1", 3350.08, 900.00],
    ["TopMetal1", 3425.68, 100.00],
    ["TopMetal1", 3425.68, 200.00],
    ["TopMetal1", 3425.68, 300.00],
    ["TopMetal1", 3425.68, 400.00],
    ["TopMetal1", 3425.68, 500.00],
    ["TopMetal1", 3425.68, 600.00],
    ["TopMetal1", 3425.68, 700.00],
    ["TopMetal1", 3425.68, 800.00],
    ["TopMetal1", 3425.68, 900.00],
    ["TopMetal1", 3501.28, 100.00],
    ["TopMetal1", 3501.28, 200.00],
    ["TopMetal1", 3501.28, 300.00],
    ["TopMetal1", 3501.28, 400.00],
    ["TopMetal1", 3501.28, 500.00],
    ["TopMetal1", 3501.28, 600.00],
    ["TopMetal1", 3501.28, 700.00],
    ["TopMetal1", 3501.28, 800.00],
    ["TopMetal1", 3501.28, 900.00],
    ["TopMetal1", 3576.88, 100.00],
    ["TopMetal1", 3576.88, 200.00],
    ["TopMetal1", 3576.88, 300.00],
    ["TopMetal1", 3576.88, 400.00],
    ["TopMetal1", 3576.88, 500.00],
    ["TopMetal1", 3576.88, 600.00],
    ["TopMetal1", 3576.88, 700.00],
    ["TopMetal1", 3576.88, 800.00],
    ["TopMetal1", 3576.88, 900.00],
    ["TopMetal1", 3652.48, 100.00],
    ["TopMetal1", 3652.48, 200.00],
    ["TopMetal1", 3652.48, 300.00],
    ["TopMetal1", 3652.48, 400.00],
    ["TopMetal1", 3652.48, 500.00],
    ["TopMetal1", 3652.48, 600.00],
    ["TopMetal1", 3652.48, 700.00],
    ["TopMetal1", 3652.48, 800.00],
    ["TopMetal1", 3652.48, 900.00],
    ["TopMetal1", 3728.08, 100.00],
    ["TopMetal1", 3728.08, 200.00],
    ["TopMetal1", 3728.08, 300.00],
    ["TopMetal1", 3728.08, 400.00],
    ["TopMetal1", 3728.08, 500.00],
    ["TopMetal1", 3728.08, 600.00],
    ["TopMetal1", 3728.08, 700.00],
    ["TopMetal1", 3728.08, 800.00],
    ["TopMetal1", 3728.08, 900.00],
]
# END power sources

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "seed_calculator"
text   = ["amplitude_re <= (rounded_re > 14'sd2047)"]
reason = "C.re is at most 64 * 2047 + 27 = 131035, as 27 of the 64 UW bits are ones, so rshift_round(C.re, 6) never exceeds 2047"

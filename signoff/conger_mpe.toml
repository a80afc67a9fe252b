# ----------------------------------------------------------------------------
# conger_mpe.toml : sign-off configuration of the Conger-MPE block
# ----------------------------------------------------------------------------

include = "signoff/conger_mpe.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/synth/conger_mpe.v"
def   = "build/flow/results/ihp-sg13g2/conger_mpe/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/conger_mpe/base/6_final.gds"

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
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core and take over an hour at this size;
# the release run adds them.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
          "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word accesses are decoded (byte lanes ignored), NONSEQ and SEQ are served alike, and no writable field lies above bit 18"

# ----------------------------------------------------------------------------
# conger_mpe_eco1.toml : sign-off configuration of ECO 1, release 1.1
# ----------------------------------------------------------------------------

include = ["signoff/conger_mpe.limits.toml", "signoff/conger_mpe_common.toml"]
design  = "build/eco1/design.json"
patience = 4

# The patched copy of the frozen tree, its synthesized netlist, and the ECO's
# database, which starts from release 1.0's routed database
[files]
synth = "build/eco1/synth/conger_mpe.v"
def   = "build/eco1/conger_mpe_eco1.def"
gds   = "build/eco1/conger_mpe_eco1.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# As in release 1.0, the kit's extra rules run alone (make extra_rules)
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------

# The ECO starts from release 1.0's routed DEF as make rebuilds it. Ports,
# pins, outline, placement and clock tree stay, apart from the cells that
# the list below names.
[frozen]
start = "build/flow/conger_mpe_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# BEGIN frozen exceptions, written by scripts/eco_figures.py
# Start cells that ECO 1 removes, and the flops that it adds to the clock tree
except = [
    "_092192_",
    "_092216_",
    "_092499_",
    "_095199_",
    "_109701_",
    "_109702_",
    "_109703_",
    "_110128_",
    "_110211_",
    "_110212_",
    "_110217_",
    "_110844_",
    "_110845_",
    "_110846_",
    "_110847_",
    "_110848_",
    "_110849_",
    "_110850_",
    "_129151_",
    "_129836_",
    "_129837_",
    "_129838_",
    "_130076_",
    "_130077_",
    "_130078_",
    "_146075_",
    "_146130_",
    "_158178_",
    "_158179_",
    "_158180_",
    "_158181_",
    "_158182_",
    "_166448_",
    "_173666_",
    "u_acquisition.u_peak_filter.deviation_falling$_DFF_PP0_",
    "u_acquisition.u_peak_filter.estimate_falling$_DFF_PP0_",
    "u_acquisition.u_peak_filter.middle_falling$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.previous_falling$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.test_falling$_DFF_PP0_",
    "u_acquisition.u_peak_filter.deviation_balanced$_DFF_PP0_",
    "u_acquisition.u_peak_filter.deviation_flanked$_DFF_PP0_",
    "u_acquisition.u_peak_filter.earlier_key\\[0\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[10\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[11\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[12\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[13\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[14\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[15\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[16\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[17\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[18\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[19\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[1\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[2\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[3\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[4\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[5\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[6\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[7\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[8\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.earlier_key\\[9\\]$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.estimate_balanced$_DFF_PP0_",
    "u_acquisition.u_peak_filter.estimate_flanked$_DFF_PP0_",
    "u_acquisition.u_peak_filter.middle_key_falling$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.previous_balanced$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.previous_flanked$_DFFE_PP0P_",
    "u_acquisition.u_peak_filter.test_key_falling$_DFF_PP0_",
    "u_acquisition.u_peak_filter.test_key_rising$_DFF_PP0_",
]
reason = "ECO 1 replaces the ghost rule of the peak filter: the gates and registers of the old rule are removed, and the new registers are scan flops on leaf nets of the clock tree"
# END frozen exceptions

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# The change needs the cells of the new rule's cones and the repair of their
# paths, and removes the gates and registers of the old rule. No start cell
# moves or changes size (run record of ECO 1).
[[goal]]
figure = "cells_added"
max    = 778

[[goal]]
figure = "cells_removed"
max    = 39

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------

# Written by make eco1_handoff and copied to views/eco1 by make eco1_views
[[rebuilt]]
committed = "views/eco1/conger_mpe.lef"
built     = "build/eco1/handoff/conger_mpe.lef"

[[rebuilt]]
committed = "views/eco1/conger_mpe_slow_1p08V_125C.lib"
built     = "build/eco1/handoff/conger_mpe_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/eco1/conger_mpe_fast_1p32V_m40C.lib"
built     = "build/eco1/handoff/conger_mpe_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/eco1/conger_mpe_func.sdc"
built     = "build/eco1/handoff/conger_mpe_func.sdc"

[[rebuilt]]
committed = "views/eco1/conger_mpe_shift.sdc"
built     = "build/eco1/handoff/conger_mpe_shift.sdc"

[[rebuilt]]
committed = "views/eco1/conger_mpe_capture.sdc"
built     = "build/eco1/handoff/conger_mpe_capture.sdc"

# ----------------------------------------------------------------------------
# conger_mpe_eco2.toml : sign-off configuration of ECO 2, release 1.2
# ----------------------------------------------------------------------------

include = ["signoff/conger_mpe.limits.toml", "signoff/conger_mpe_common.toml"]
design  = "build/eco1/design.json"
patience = 4

# ECO 2 changes no RTL: the design, the patched tree and the synthesized
# netlist are ECO 1's, and the database is ECO 2's, which starts from ECO
# 1's routed database
[files]
synth = "build/eco1/synth/conger_mpe.v"
def   = "build/eco2/conger_mpe_eco2.def"
gds   = "build/eco2/conger_mpe_eco2.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run alone (make extra_rules_eco2)
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------

# The ECO starts from ECO 1's routed DEF as make rebuilds it. Ports, pins,
# outline, placement and clock tree stay, apart from the cells that the list
# below names.
[frozen]
start = "build/eco1/conger_mpe_eco1.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# BEGIN frozen exceptions, written by scripts/eco2_exceptions.py
# ECO 1's repair buffers that served only the moved reset pins, the new
# clock leaf buffers, and the flops that move to them
except = [
    "load_slew29231",
    "load_slew29232",
    "load_slew29233",
    "load_slew29234",
    "load_slew29235",
    "load_slew29236",
    "load_slew29237",
    "load_slew29238",
    "load_slew29239",
    "load_slew29240",
    "load_slew29241",
    "load_slew29242",
    "load_slew29243",
    "load_slew29244",
    "load_slew29245",
    "eco2_clock_1",
    "eco2_clock_2",
    "eco2_clock_3",
    "eco2_clock_4",
    "eco2_clock_5",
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
reason = "ECO 2 moves the clock and reset pins of the flops that ECO 1 added onto leaves of their own unit at their neighbours' depth: the buffers that ECO 1's repair strung from the reset root to the pins it joined there are removed, and the clock pins join new leaf buffers on parents of the neighbours' leaves"
# END frozen exceptions

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# The rule's groups need five clock leaves, seven reset leaves and one reset
# buffer above them, and the fifteen buffers that ECO 1's repair strung
# from the reset root go. No start cell moves or changes size (run record
# R13).
[[goal]]
figure = "cells_added"
max    = 13

[[goal]]
figure = "cells_removed"
max    = 15

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Hand-off views of release 1.2
# ----------------------------------------------------------------------------

# Written by make eco2_handoff and copied to views/eco2 by make eco2_views
[[rebuilt]]
committed = "views/eco2/conger_mpe.lef"
built     = "build/eco2/handoff/conger_mpe.lef"

[[rebuilt]]
committed = "views/eco2/conger_mpe_slow_1p08V_125C.lib"
built     = "build/eco2/handoff/conger_mpe_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/eco2/conger_mpe_fast_1p32V_m40C.lib"
built     = "build/eco2/handoff/conger_mpe_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/eco2/conger_mpe_func.sdc"
built     = "build/eco2/handoff/conger_mpe_func.sdc"

[[rebuilt]]
committed = "views/eco2/conger_mpe_shift.sdc"
built     = "build/eco2/handoff/conger_mpe_shift.sdc"

[[rebuilt]]
committed = "views/eco2/conger_mpe_capture.sdc"
built     = "build/eco2/handoff/conger_mpe_capture.sdc"

# ----------------------------------------------------------------------------
# conger_mpe_1_3.toml : sign-off configuration of release 1.3
# ----------------------------------------------------------------------------

include = ["signoff/conger_mpe.limits.toml", "signoff/conger_mpe_common.toml"]
design  = "build/conger_mpe_1_3/design.json"
patience = 4

# A new layout of release 1.0's outline, built by make rel13_final from the
# tree that make rel13_tree patches
[files]
synth = "build/conger_mpe_1_3/synth/conger_mpe.v"
def   = "build/conger_mpe_1_3/flow/results/ihp-sg13g2/conger_mpe/base/6_final.def"
gds   = "build/conger_mpe_1_3/flow/results/ihp-sg13g2/conger_mpe/base/6_final.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run alone (make rel13_extra_rules)
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Written by make rel13_handoff and copied to views/conger_mpe_1_3/ by make
# rel13_views
[[rebuilt]]
committed = "views/conger_mpe_1_3/conger_mpe.lef"
built     = "build/conger_mpe_1_3/handoff/conger_mpe.lef"

[[rebuilt]]
committed = "views/conger_mpe_1_3/conger_mpe_slow_1p08V_125C.lib"
built     = "build/conger_mpe_1_3/handoff/conger_mpe_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/conger_mpe_1_3/conger_mpe_fast_1p32V_m40C.lib"
built     = "build/conger_mpe_1_3/handoff/conger_mpe_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/conger_mpe_1_3/conger_mpe_func.sdc"
built     = "build/conger_mpe_1_3/handoff/conger_mpe_func.sdc"

[[rebuilt]]
committed = "views/conger_mpe_1_3/conger_mpe_shift.sdc"
built     = "build/conger_mpe_1_3/handoff/conger_mpe_shift.sdc"

[[rebuilt]]
committed = "views/conger_mpe_1_3/conger_mpe_capture.sdc"
built     = "build/conger_mpe_1_3/handoff/conger_mpe_capture.sdc"

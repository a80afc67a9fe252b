# ----------------------------------------------------------------------------
# conger_mpe.toml : sign-off configuration of Conger-MPE release 1.0
# ----------------------------------------------------------------------------

include = ["signoff/conger_mpe.limits.toml", "signoff/conger_mpe_common.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/synth/conger_mpe.v"
def   = "build/flow/results/ihp-sg13g2/conger_mpe/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/conger_mpe/base/6_final.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core and take over an hour at this size,
# and a release run leaves them out above 10,000 cells. make extra_rules runs
# them alone on the final GDS.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Written by make handoff and copied to views/ by make views
[[rebuilt]]
committed = "views/conger_mpe.lef"
built     = "build/handoff/conger_mpe.lef"

[[rebuilt]]
committed = "views/conger_mpe_slow_1p08V_125C.lib"
built     = "build/handoff/conger_mpe_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/conger_mpe_fast_1p32V_m40C.lib"
built     = "build/handoff/conger_mpe_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/conger_mpe_func.sdc"
built     = "build/handoff/conger_mpe_func.sdc"

[[rebuilt]]
committed = "views/conger_mpe_shift.sdc"
built     = "build/handoff/conger_mpe_shift.sdc"

[[rebuilt]]
committed = "views/conger_mpe_capture.sdc"
built     = "build/handoff/conger_mpe_capture.sdc"

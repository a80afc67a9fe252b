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

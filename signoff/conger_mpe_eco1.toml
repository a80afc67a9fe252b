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

[frozen]
start = "build/flow/conger_mpe_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

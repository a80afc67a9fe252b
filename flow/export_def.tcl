# ----------------------------------------------------------------------------
# export_def.tcl : stage database to DEF
# ----------------------------------------------------------------------------

# The check, the picture and sign-off's early run read the layout as DEF.
read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)

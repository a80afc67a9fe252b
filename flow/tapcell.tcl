# ----------------------------------------------------------------------------
# tapcell.tcl : row cutting around the SRAMs
# ----------------------------------------------------------------------------

# The kit needs no tap cells. Rows stop a halo short of every macro, which
# keeps standard cells out of the halo in every placement step.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

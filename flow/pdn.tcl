# ----------------------------------------------------------------------------
# pdn.tcl : power grid of Conger-MPE
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

# The SRAM array supply VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Metal1 rails feed the rows through via stacks to TopMetal1 straps, which
# run north-south and are the block's supply pins. The chip's TopMetal2
# straps cross them; nothing of the block is drawn on TopMetal2. Metal5
# straps stay off the rows, where they would stand on the rails' via stacks
# and cut rails off the grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# SRAM grids
# ============================================================================

# The SRAMs' supply pins run north-south on Metal4 over the whole macro. Metal5
# straps cross them and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 24.00 -offset 6.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

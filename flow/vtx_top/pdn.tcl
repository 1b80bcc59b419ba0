# ============================================================================
# pdn.tcl   Top power grid with SRAM and tile grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe  -grid core -layer TopMetal2 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 only. Metal5 stripes
# across the whole macro cross them and reach the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -spacing 2.00 -pitch 20.00 -offset 4.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------------

# A tile's supply pins are its own Metal5 straps, joined from the core grid's
# TopMetal1 stripes that pass over it.
define_pdn_grid -name tile -macro -voltage_domains CORE -cells vtx_tile

add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

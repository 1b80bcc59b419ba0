# ============================================================================
# pdn.tcl   Tile power grid with supply pins on Metal5
# ============================================================================
# Sizing, for the tile's share of 18 mV (1.5%) static drop on each net:
#
#   Current      17,000 cells at about 1.2 uW each give 20 mW, or 17 mA
#                from 1.2 V, over about 0.6 mm2 of core: 28 mA/mm2.
#   Metal1 rail  0.44 um at 0.135 ohm/sq is 0.31 ohm/um. A VDD rail every
#                7.56 um carries 0.21 uA/um. Fed from both ends at a strap
#                pitch of 75.6 um, its drop is i r L^2 / 8 = 0.05 mV.
#   Metal4 strap 1.8 um at 0.103 ohm/sq is 0.057 ohm/um. It gathers
#                75.6 um of rails, 2.1 uA/um, and is fed by the Metal5
#                straps every 75.6 um: 0.09 mV.
#   Vias         Each rail crossing passes 16 uA, far under 0.4 mA a cut.
#
# The sum stays under 1 mV, and under 2 mV at the 34,000 cells placed, so
# the drop sets no pitch. A pitch of 75.6 um (20 rows) keeps Metal4 about
# 94% free for signals and gives the top's TopMetal1 straps a Metal5 pin to
# land on every 75.6 um.

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins Metal5

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.80 -pitch 75.60 -offset 18.90
add_pdn_stripe -grid core -layer Metal5 -width 2.40 -pitch 75.60 -offset 18.90

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

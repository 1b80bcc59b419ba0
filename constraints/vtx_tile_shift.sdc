# ============================================================================
# vtx_tile_shift.sdc   Fit tile constraints in scan shift
# ============================================================================

set period 40.0

# Scan shift holds the enable high for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]
# Test mode stays high during shift, so the pin reset reaches every register.
set_case_analysis 1 [get_ports test_mode]

source constraints/vtx_tile_common.sdc

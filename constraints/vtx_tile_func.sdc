# ============================================================================
# vtx_tile_func.sdc   Fit tile constraints in mission mode
# ============================================================================

set period 7.30

# Scan shift is off in mission mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode only bypasses the reset register for scan, so it is static here.
set_case_analysis 0 [get_ports test_mode]

source constraints/vtx_tile_common.sdc

# ============================================================================
# vtx_tile_flow.sdc   Implementation constraints with scan inputs free
# ============================================================================
# Placement, tree and repair run on this file. The scan enable and test mode
# are left free at the mission period, so that shift and capture paths share
# the setup and hold repair that the sign-off modes then split by case
# analysis.

set period 7.30

source constraints/vtx_tile_common.sdc

# Every sign-off mode holds scan_en and test_mode static. Here they get the
# whole period to reach their 3,500 loads, so that repair does not build a
# fast tree that no mode needs.
set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]

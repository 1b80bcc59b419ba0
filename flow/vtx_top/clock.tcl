# ============================================================================
# clock.tcl   Port budgets on the built tree, then timing repair
# ============================================================================
# The tree step runs with its own repair switched off. The port budgets
# count from the mean clock arrival, which exists only now, so the top's
# SDC is read again before setup and hold are repaired.

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

estimate_parasitics -placement

# Branch arrivals are balanced on the timed tree before any repair
# (clock_balance.tcl). The delay cells need the legalizer's grid.
source $::env(BLOCK_DIR)/clock_balance.tcl
detailed_placement
balance_clock_tree clk 0.98 0.1 [tile_clock_offsets]
detailed_placement
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# The tree builder moves clock gates toward their registers, up to 1.4 mm
# from the logic that drives their enables, and leaves those nets unbuffered
# (a nor3_1 into 0.25 pF, 4.8 ns of slew). Slew and load are repaired before
# timing.
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

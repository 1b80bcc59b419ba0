# ============================================================================
# clock.tcl   Port budgets on the built tree, then timing repair
# ============================================================================
# The tree step runs with its own repair switched off. The port budgets
# count from the mean clock arrival, which exists only now, so the block's
# SDC is read again before setup and hold are repaired.

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

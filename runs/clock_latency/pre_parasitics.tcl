# ============================================================================
# pre_parasitics.tcl   Placement parasitics before the tree
# ============================================================================

estimate_parasitics -placement

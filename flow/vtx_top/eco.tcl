# ============================================================================
# eco.tcl   Timing repair on the detailed-routed top
# ============================================================================
# Sourced before the fill cells go in, on the routed database, whose global
# routes are still stored. Setup is repaired under the func constraints and
# hold under func and shift, on global-route parasitics, which read slower
# than extraction and so leave margin. The router cannot read back some of
# its own segments at off-grid pins (DRT-1010), so every signal wire is
# removed and the whole block is routed again from the updated guides.

proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC_DIR)/$::env(DESIGN_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

global_route -start_incremental

# ============================================================================
# Repair
# ============================================================================
read_mode func
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin 0.03 -match_cell_footprint -verbose

read_mode shift
repair_timing -hold -hold_margin 0.03 -match_cell_footprint -verbose

detailed_placement
check_placement -verbose

# ============================================================================
# Routing
# ============================================================================
global_route -end_incremental

set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: wires of $removed nets removed"

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1

read_mode func
report_worst_slack -max
report_worst_slack -min

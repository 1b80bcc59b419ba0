# ============================================================================
# eco.tcl   Timing repair on the detailed-routed top
# ============================================================================
# Sourced before the fill cells go in, on the routed database, whose global
# routes are still stored. Setup is repaired under the func constraints and
# hold under func and shift, on global-route parasitics, which read slower
# than extraction and so leave margin. Nets of changed or moved instances
# lose their wires and are routed again from the updated guides. So do the
# nets on ports and on macro and tile pins, because the router cannot read
# back its own segments at those off-grid pins (DRT-1010).

proc snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC_DIR)/$::env(DESIGN_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

set block  [ord::get_db_block]
set before [snapshot $block]
global_route -start_incremental

# ============================================================================
# Repair
# ============================================================================
# Hold repair stops after 1,500 iterations a mode, because single
# endpoints that it cannot mend held it for most of an hour. Slew and load
# are left to timing repair here: repair_design legalizes its buffers as it
# goes, with the default search, and stops on those that land over a tile
# (DPL-0036).
read_mode func
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin 0.03 -max_iterations 1500 -match_cell_footprint -verbose

read_mode shift
repair_timing -hold -hold_margin 0.03 -max_iterations 1500 -match_cell_footprint -verbose

# Buffers on long nets can land over a tile, up to 490 um from a row
detailed_placement -max_displacement {2000 400}

# Endpoints that hold repair leaves get a delay cell at the load pin
source $::env(BLOCK_DIR)/hold_fix.tcl
foreach mode {func shift} {
  read_mode $mode
  puts "eco: [fix_hold_loads sg13g2_dlygate4sd3_1 3 1.0] delay cells under $mode"
}
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# ============================================================================
# Routing
# ============================================================================
global_route -end_incremental

set after  [snapshot $block]
set reroute {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
  if {!$moved && ![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set reroute [$net getName] $net }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} { dict set reroute [$net getName] $net }
}

set removed 0
dict for {name net} $reroute {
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

# New wires can break the antenna rule, so one round of diodes follows
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

read_mode func
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# limits.tcl   Load and slew limits on the routed top after the wire round
# ============================================================================
# Run by ORFS's run target on 5_eco.odb, the wire round's routed database;
# writes 5_route.odb, which the final stage reads. The wire round times
# its own nets on their estimates, but nets that it left came out of its
# route over the 300 fF load limit (12 drivers at slow on the layout of
# top_wires_v, all under the limit before that route). On the routed
# layout's own extraction this stage sizes such drivers up, buffers or
# splits what sizing leaves (wires_electrical), mends any hold pin that
# the new cells take under 0.02 ns, and routes what changed.

# ============================================================================
# Tile views at the top's margins
# ============================================================================
foreach corner {slow fast typ} {
  set key [string toupper $corner]_LIB_FILES
  set plain vtx_tile_$corner.lib
  if { [lsearch -glob $::env($key) */$plain] < 0 } {
    utl::error FLW 956 "limits: $plain not among $key"
  }
  set ::env($key) [string map [list /$plain /vtx_tile_${corner}_margins.lib] $::env($key)]
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_1_grt.sdc
source $::env(BLOCK_DIR)/hold_fix.tcl
source $::env(BLOCK_DIR)/eco_lib.tcl
source $::env(BLOCK_DIR)/closure_lib.tcl
source $::env(BLOCK_DIR)/wires_lib.tcl
suppress_message STA 1650

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_limits_extracted
closure_extract $::env(RESULTS_DIR)/5_eco.odb $spef $::env(LOG_DIR)/5_limits_extract.log

eco_hold_tile_nets $block
set instances_before [eco_instance_state $block]
set nets_before      [eco_net_state $block]

wires_parasitics $spef
eco_report "func as routed"

puts "limits: [eco_size_up_drivers 3] drivers sized up"
wires_parasitics $spef
wires_electrical sg13g2_buf_8 $::env(REPORTS_DIR)/limits_electrical.rpt
wires_parasitics $spef
# A second pass for what the first one's buffers still leave
wires_electrical sg13g2_buf_8 $::env(REPORTS_DIR)/limits_electrical_2.rpt
wires_parasitics $spef
eco_report "func after the limits"

set hold_cells {
  sg13g2_buf_2         0.08 0.22
  sg13g2_dlygate4sd1_1 0.13 0.33
  sg13g2_dlygate4sd2_1 0.17 0.43
}
foreach mode {func shift} {
  eco_mode $mode
  wires_hold_left 0.02 $hold_cells [expr {$mode eq "shift"}]
  wires_parasitics $spef
}
eco_report "func after hold"
# The tile nets are free again for the antenna repair's diodes
foreach net [eco_hold_tile_nets $block] {
  $net setDoNotTouch 0
}

# ============================================================================
# Legalization and routing of what changed
# ============================================================================
remove_fillers
eco_legalize $block $instances_before
eco_route $block [eco_changed_nets $block $instances_before $nets_before] limits

set antenna_buffers [closure_antenna_buffers $::env(REPORTS_DIR)/limits_antennas.log sg13g2_buf_2]
if { [llength $antenna_buffers] > 0 } {
  set instances_routed [eco_instance_state $block]
  set nets_routed      [eco_net_state $block]
  eco_legalize $block $instances_routed
  eco_route $block [eco_changed_nets $block $instances_routed $nets_routed] limits_antenna
}

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc

# ============================================================================
# The routed result on its own extraction
# ============================================================================
set routed $::env(RESULTS_DIR)/5_limits_routed
closure_extract $::env(RESULTS_DIR)/5_route.odb $routed $::env(LOG_DIR)/5_limits_routed_extract.log
closure_parasitics $routed
eco_report "func as routed after the stage"
eco_mode shift
eco_report "shift as routed after the stage"
puts "limits: done"

# ============================================================================
# mend.tcl   Last ECO on the routed top after the limits stage
# ============================================================================
# Run by ORFS's run target on 5_eco.odb, the limits stage's routed
# database; writes 5_route.odb, which the final stage reads. On the routed
# layout's own extraction, at sign-off's capacitance scale for each corner,
# with the nets that it changes on their placement estimates
# (wires_parasitics), it gives loads at the end of deep repair trees a
# direct chain from the tree's root (mend_lib.tcl), removes hold delay
# cells that failing setup paths pass and hold does not need, sizes cells
# on failing paths and delays clock gates whose registers end failing
# paths where their own paths leave room; it moves SRAM clock pins and
# their capture registers within the limit at the worst register; it mends
# the load and slew limits and sizes up drivers of the smallest drive over
# 85% of their 300 fF, so that the route leaves room; it repairs hold, with 0.045 ns under func, where flat
# timing of the layout of top_limits_v read 0.041 ns less than the top's
# own timing on four top paths (top_flat_v); then it routes what changed
# and extracts and times the routed result once more.

# ============================================================================
# Tile views at the top's margins
# ============================================================================
foreach corner {slow fast typ} {
  set key [string toupper $corner]_LIB_FILES
  set plain vtx_tile_$corner.lib
  if { [lsearch -glob $::env($key) */$plain] < 0 } {
    utl::error FLW 941 "mend: $plain not among $key"
  }
  set ::env($key) [string map [list /$plain /vtx_tile_${corner}_margins.lib] $::env($key)]
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_1_grt.sdc
source $::env(BLOCK_DIR)/hold_fix.tcl
source $::env(BLOCK_DIR)/eco_lib.tcl
source $::env(BLOCK_DIR)/closure_lib.tcl
source $::env(BLOCK_DIR)/wires_lib.tcl
source $::env(BLOCK_DIR)/hold_trim.tcl
source $::env(BLOCK_DIR)/mend_lib.tcl
suppress_message STA 1650

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_mend_extracted
closure_extract $::env(RESULTS_DIR)/5_eco.odb $spef $::env(LOG_DIR)/5_mend_extract.log

eco_hold_tile_nets $block
set instances_before [eco_instance_state $block]
set nets_before      [eco_net_state $block]

wires_parasitics $spef
eco_report "func as routed"

# ============================================================================
# Setup
# ============================================================================
mend_bypass_trees 600 0.05 4 1.0 sg13g2_buf_8 300
wires_parasitics $spef
puts "mend: [llength [hold_trim_cells 600 0.05]] hold delay cells removed from failing setup paths"
wires_parasitics $spef
puts "mend: [closure_size_paths 300 2 0.15] cells sized on failing paths"
wires_parasitics $spef
# A clock gate's delay, twice, timed in between (wires.tcl)
for {set pass 0} {$pass < 2} {incr pass} {
  wires_useful_skew 0.05 {
    sg13g2_buf_1         0.12
    sg13g2_buf_2         0.22
    sg13g2_dlygate4sd1_1 0.33
    sg13g2_dlygate4sd2_1 0.43
    sg13g2_dlygate4sd3_1 0.75
  }
  wires_parasitics $spef
}
wires_buffer_long_stages 600 0.1 0.2 100 sg13g2_buf_8
wires_parasitics $spef
puts "mend: [closure_size_paths 300 2 0.15] cells sized on failing paths"
wires_parasitics $spef
eco_report "func after setup repair"

# ============================================================================
# SRAM clock pins
# ============================================================================
# Cells with their delays at slow and at fast, in ns
set clock_cells {
  sg13g2_buf_1         0.12 0.05
  sg13g2_buf_2         0.22 0.08
  sg13g2_dlygate4sd1_1 0.33 0.13
  sg13g2_dlygate4sd2_1 0.43 0.17
}
for {set pass 0} {$pass < 2} {incr pass} {
  puts "mend: [mend_sram_clocks 0.1 0.03 $clock_cells] delay cells at SRAM clocks"
  wires_parasitics $spef
}
eco_report "func after the clock pins"

# ============================================================================
# Load and slew limits, with room for the route
# ============================================================================
mend_electrical 0.85 $spef sg13g2_buf_8 $::env(REPORTS_DIR)/mend_electrical.rpt
eco_report "func after the limits"

# ============================================================================
# Hold
# ============================================================================
set hold_cells {
  sg13g2_buf_2         0.08 0.22
  sg13g2_dlygate4sd1_1 0.13 0.33
  sg13g2_dlygate4sd2_1 0.17 0.43
}
foreach {mode margin} {func 0.045 shift 0.02} {
  for {set pass 0} {$pass < 3} {incr pass} {
    eco_mode $mode
    set made [llength [wires_hold_left $margin $hold_cells [expr {$mode eq "shift"}]]]
    wires_parasitics $spef
    if { $made == 0 } { break }
  }
}
wires_delay_sram_inputs 0.05
wires_parasitics $spef
# The stage's own nets, against the load limit with room
mend_electrical 0.85 $spef sg13g2_buf_8 $::env(REPORTS_DIR)/mend_electrical_after.rpt
eco_report "func after hold repair"
eco_mode shift
eco_report "shift after hold repair"
eco_mode func
# The tile nets are free again for the antenna repair's diodes
foreach net [eco_hold_tile_nets $block] {
  $net setDoNotTouch 0
}

# ============================================================================
# Legalization and routing of what changed
# ============================================================================
remove_fillers
eco_legalize $block $instances_before
eco_route $block [eco_changed_nets $block $instances_before $nets_before] mend

set antenna_buffers [closure_antenna_buffers $::env(REPORTS_DIR)/mend_antennas.log sg13g2_buf_2]
if { [llength $antenna_buffers] > 0 } {
  set instances_routed [eco_instance_state $block]
  set nets_routed      [eco_net_state $block]
  eco_legalize $block $instances_routed
  eco_route $block [eco_changed_nets $block $instances_routed $nets_routed] mend_antenna
}

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc

# ============================================================================
# The routed result on its own extraction
# ============================================================================
set routed $::env(RESULTS_DIR)/5_mend_routed
closure_extract $::env(RESULTS_DIR)/5_route.odb $routed $::env(LOG_DIR)/5_mend_routed_extract.log
closure_parasitics $routed
eco_report "func as routed after the stage"
eco_mode shift
eco_report "shift as routed after the stage"
puts "mend: done"

# ============================================================================
# settle.tcl   Hold, limits and SRAM clocks on the routed top after mending
# ============================================================================
# Run by ORFS's run target on 5_eco.odb, the mend stage's routed database;
# writes 5_route.odb, which the final stage reads. The mend stage's route
# moved its result from -0.035 to -0.387 ns of setup and from +0.026 to
# -0.024 ns of hold at fast (a scan data input of the ingest's group-0
# counters, whose clock gate it had delayed), and left one flip-flop and
# three SRAM outputs over their load limits and one SRAM input at its slew
# limit (top_mend_x). On the routed layout's own extraction this stage
# sizes cells on failing paths once, moves SRAM clock pins and their
# capture registers within the limit at the worst register, mends the load
# and slew limits with room for the route (mend_lib.tcl) and repairs hold,
# with 0.045 ns under func; it makes no other setup repair, since the
# buffers on long wires that the mend stage put in came out slower as
# routed than on their estimates. Then it routes what changed and extracts
# and times the routed result once more.

# ============================================================================
# Tile views at the top's margins
# ============================================================================
foreach corner {slow fast typ} {
  set key [string toupper $corner]_LIB_FILES
  set plain vtx_tile_$corner.lib
  if { [lsearch -glob $::env($key) */$plain] < 0 } {
    utl::error FLW 942 "settle: $plain not among $key"
  }
  set ::env($key) [string map [list /$plain /vtx_tile_${corner}_margins.lib] $::env($key)]
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_1_grt.sdc
source $::env(BLOCK_DIR)/hold_fix.tcl
source $::env(BLOCK_DIR)/eco_lib.tcl
source $::env(BLOCK_DIR)/closure_lib.tcl
source $::env(BLOCK_DIR)/wires_lib.tcl
source $::env(BLOCK_DIR)/mend_lib.tcl
suppress_message STA 1650

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_settle_extracted
closure_extract $::env(RESULTS_DIR)/5_eco.odb $spef $::env(LOG_DIR)/5_settle_extract.log

eco_hold_tile_nets $block
set instances_before [eco_instance_state $block]
set nets_before      [eco_net_state $block]

wires_parasitics $spef
eco_report "func as routed"

# ============================================================================
# Setup
# ============================================================================
puts "settle: [closure_size_paths 300 1 0.15] cells sized on failing paths"
wires_parasitics $spef
eco_report "func after sizing"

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
  puts "settle: [mend_sram_clocks 0.1 0.03 $clock_cells] delay cells at SRAM clocks"
  wires_parasitics $spef
}
eco_report "func after the clock pins"

# ============================================================================
# Load and slew limits, with room for the route
# ============================================================================
mend_electrical 0.85 $spef sg13g2_buf_8 $::env(REPORTS_DIR)/settle_electrical.rpt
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
mend_electrical 0.85 $spef sg13g2_buf_8 $::env(REPORTS_DIR)/settle_electrical_after.rpt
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
eco_route $block [eco_changed_nets $block $instances_before $nets_before] settle

set antenna_buffers [closure_antenna_buffers $::env(REPORTS_DIR)/settle_antennas.log sg13g2_buf_2]
if { [llength $antenna_buffers] > 0 } {
  set instances_routed [eco_instance_state $block]
  set nets_routed      [eco_net_state $block]
  eco_legalize $block $instances_routed
  eco_route $block [eco_changed_nets $block $instances_routed $nets_routed] settle_antenna
}

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc

# ============================================================================
# The routed result on its own extraction
# ============================================================================
set routed $::env(RESULTS_DIR)/5_settle_routed
closure_extract $::env(RESULTS_DIR)/5_route.odb $routed $::env(LOG_DIR)/5_settle_routed_extract.log
closure_parasitics $routed
eco_report "func as routed after the stage"
eco_mode shift
eco_report "shift as routed after the stage"
puts "settle: done"

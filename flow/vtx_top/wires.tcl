# ============================================================================
# wires.tcl   Wire round on the routed top after the touch-up
# ============================================================================
# Run by ORFS's run target on 5_eco.odb, the touch-up's routed database;
# writes 5_route.odb, which the final stage reads. On the routed layout's
# own extraction, at sign-off's capacitance scale for each corner
# (closure_lib.tcl), with the nets that it changes on their placement
# estimates (wires_parasitics), it mends drivers over their load or slew limit, weak
# cells that drive long wires on paths near failing, runs of repair
# buffers and cells that still fail; it delays clock gates whose registers
# end failing paths where their own paths leave room, port registers that
# come early against the port budgets' mean, and SRAM clock pins that lie
# off the registers capturing their outputs; it repairs hold, with extra
# margin behind the tiles' outputs; it mends the limits once more on its
# own nets; then it routes what changed, and extracts and times the routed
# result once more.

# ============================================================================
# Tile views at the top's margins
# ============================================================================
foreach corner {slow fast typ} {
  set key [string toupper $corner]_LIB_FILES
  set plain vtx_tile_$corner.lib
  if { [lsearch -glob $::env($key) */$plain] < 0 } {
    utl::error FLW 964 "wires: $plain not among $key"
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
source $::env(BLOCK_DIR)/buffer_chains.tcl
# Nets that this round makes anew are missing from the extraction, and
# the coupling entries that name the old ones are dropped (wires_lib.tcl)
suppress_message STA 1650

set block [ord::get_db_block]

set spef $::env(RESULTS_DIR)/5_wires_extracted
closure_extract $::env(RESULTS_DIR)/5_eco.odb $spef $::env(LOG_DIR)/5_wires_extract.log

eco_hold_tile_nets $block
set instances_before [eco_instance_state $block]
set nets_before      [eco_net_state $block]

wires_parasitics $spef
eco_report "func as routed"

# ============================================================================
# Load and slew limits
# ============================================================================
puts "wires: [eco_size_up_drivers 3] drivers sized up"
wires_parasitics $spef
wires_electrical sg13g2_buf_8 $::env(REPORTS_DIR)/wires_electrical.rpt
wires_parasitics $spef
eco_report "func after the limits"

# ============================================================================
# Setup
# ============================================================================
# Two rounds of buffers on long wires of paths within 0.3 ns of failing,
# each timed again, then sizing along the paths that still fail, then
# delay before the clock gates of their endpoints where the registers
# leave room. The margin reaches the counters' own outgoing paths, whose
# 0.274 ns of setup slack held their gate's delay to 0.22 ns in a trial on
# the sign-off database of top_signoff_k (run top_paths_k).
# Hold delay cells that failing setup paths pass and hold no longer needs
# go first (hold_trim.tcl); the hold repair below puts delay back where it
# is still needed.
puts "wires: [llength [hold_trim_cells 600 0.05]] hold delay cells removed from failing setup paths"
# Runs of repair buffers go as well (eco_remove_chains): on the layout of
# top_touchup_t a setup path ran through 25 sg13g2_buf_1 and 6 buf_2 in a
# row, 2.9 ns, into the road builder's pair_d_centre (top_signoff_t).
puts "wires: [eco_remove_chains 6] repair buffers in chains removed"
wires_parasitics $spef
for {set pass 0} {$pass < 2} {incr pass} {
  wires_buffer_long_stages 600 0.3 0.2 100 sg13g2_buf_8
  wires_parasitics $spef
}
puts "wires: [closure_size_paths 300 2 0.15] cells sized on failing paths"
wires_parasitics $spef
# The two counter groups feed each other, so that the room of one grows as
# the other is delayed (0.357 ns from group 0 into group 1 on the sign-off
# database of top_signoff_k): the delay goes in twice, timed in between.
for {set pass 0} {$pass < 2} {incr pass} {
  wires_useful_skew 0.05 {
    sg13g2_buf_2         0.22
    sg13g2_dlygate4sd1_1 0.33
    sg13g2_dlygate4sd2_1 0.43
    sg13g2_dlygate4sd3_1 0.75
  }
  wires_parasitics $spef
}
eco_report "func after setup repair"

# ============================================================================
# Clock pins of port registers and SRAMs
# ============================================================================
# Port registers more than 0.4 ns before their mean, and SRAM clock pins
# more than 0.1 ns off the registers that capture their outputs, get delay
# (wires_port_skew, wires_sram_clocks); hold repair below follows.
set clock_cells {
  sg13g2_buf_1         0.12
  sg13g2_buf_2         0.22
  sg13g2_dlygate4sd1_1 0.33
  sg13g2_dlygate4sd2_1 0.43
  sg13g2_dlygate4sd3_1 0.75
}
# A cell's delay at the pin can fall short of its nominal figure, so each
# step runs twice, timed again in between.
for {set pass 0} {$pass < 2} {incr pass} {
  puts "wires: [llength [wires_port_skew 0.4 0.05 $clock_cells]] delay cells before port registers"
  wires_parasitics $spef
  puts "wires: [wires_sram_clocks 0.1 0.05 $clock_cells] delay cells at SRAM clocks"
  wires_parasitics $spef
}
eco_report "func after the clock pins"

# ============================================================================
# Hold
# ============================================================================
repair_timing -hold -hold_margin 0.05 -max_iterations 300 -verbose
eco_mode shift
repair_timing -hold -hold_margin 0.05 -max_iterations 300 -verbose
foreach net [eco_hold_tile_nets $block] {
  $net setDoNotTouch 0
}
eco_mode func
puts "wires: [delay_tile_inputs 2 0.1] delay cells at drivers of tile inputs under func"
set hold_cells {
  sg13g2_buf_2         0.08 0.22
  sg13g2_dlygate4sd1_1 0.13 0.33
  sg13g2_dlygate4sd2_1 0.17 0.43
}
# Behind the tiles' outputs with 0.12 ns, for flat timing; then each pin
# that repair_timing left (RSZ-0064), in each mode, up to three times
wires_tile_output_hold 0.12 $hold_cells
wires_parasitics $spef
foreach mode {func shift} {
  for {set pass 0} {$pass < 3} {incr pass} {
    eco_mode $mode
    set made [llength [wires_hold_left 0.02 $hold_cells [expr {$mode eq "shift"}]]]
    wires_parasitics $spef
    if { $made == 0 } { break }
  }
}
wires_delay_sram_inputs 0.05
wires_parasitics $spef
# The round's own nets, on their estimates, against the load and slew limits
wires_electrical sg13g2_buf_8 $::env(REPORTS_DIR)/wires_electrical_after.rpt
wires_parasitics $spef
eco_report "func after hold repair"
eco_mode shift
eco_report "shift after hold repair"
eco_mode func

# ============================================================================
# Legalization and routing of what changed
# ============================================================================
remove_fillers
eco_legalize $block $instances_before
eco_route $block [eco_changed_nets $block $instances_before $nets_before] wires

set antenna_buffers [closure_antenna_buffers $::env(REPORTS_DIR)/wires_antennas.log sg13g2_buf_2]
if { [llength $antenna_buffers] > 0 } {
  set instances_routed [eco_instance_state $block]
  set nets_routed      [eco_net_state $block]
  eco_legalize $block $instances_routed
  eco_route $block [eco_changed_nets $block $instances_routed $nets_routed] wires_antenna
}

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc

# ============================================================================
# The routed result on its own extraction
# ============================================================================
set routed $::env(RESULTS_DIR)/5_wires_routed
closure_extract $::env(RESULTS_DIR)/5_route.odb $routed $::env(LOG_DIR)/5_wires_routed_extract.log
closure_parasitics $routed
eco_report "func as routed after the round"
eco_mode shift
eco_report "shift as routed after the round"
puts "wires: done"

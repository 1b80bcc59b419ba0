# ============================================================================
# resize.tcl   Sizing round on the routed top after the ECO stage
# ============================================================================
# Run by ORFS's run target on 5_eco.odb, the ECO stage's routed and filled
# database; writes 5_route.odb, which the final stage reads.
#
# The ECO stage repairs setup on placement estimates for the nets that it
# changes. Once those nets were routed, sign-off read -1.947 ns where the
# stage had read -0.302 ns (top_eco_e, top_signoff_g): its fanout buffers
# were sg13g2_buf_1 and buf_2 cells that drive 300 to 640 fF of routed
# wire around the spine SRAMs. This round times the routed layout on its
# own extraction and mends it by sizing alone, which keeps every net and
# its wire, so that what it reads holds after routing:
#   0. the tree builder's chains of buf_8 delay cells become buf_2 cells
#      with the same delay (eco_lib.tcl), for the idle power,
#      and clock buffers whose register pins are over 0.2 ns of slew at
#      slow go to buf_16 where that helps,
#   1. the setup repairs' chains of four or more single-load rebuffer
#      cells go (eco_lib.tcl), and drivers of nets over the slew or load
#      limit step up in size,
#   2. setup repair by sizing alone, after repair_design has taken the
#      nets that sizing left over the limits,
#   3. hold repair under func at both corners and under shift, and delay
#      cells at the drivers of tile inputs that miss hold (hold_fix.tcl).
# Only new and resized cells are legalized; their nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_1_grt.sdc
source $::env(BLOCK_DIR)/hold_fix.tcl
source $::env(BLOCK_DIR)/eco_lib.tcl
source $::env(BLOCK_DIR)/buffer_chains.tcl

set block [ord::get_db_block]

# ============================================================================
# Parasitics of the routed layout
# ============================================================================
set spef $::env(RESULTS_DIR)/5_resize_extracted.spef
eco_extract $::env(RESULTS_DIR)/5_eco.odb $spef $::env(LOG_DIR)/5_resize_extract.log

set tile_nets [eco_hold_tile_nets $block]
puts "resize: [llength $tile_nets] nets on tile pins left as they are"

set instances_before [eco_instance_state $block]
set nets_before      [eco_net_state $block]

eco_parasitics $spef
eco_report "func as routed"

# ============================================================================
# 0. Clock delay chains
# ============================================================================
eco_slim_delay_chains $block
eco_size_clock_drivers 0.20

# ============================================================================
# 1. Drivers of nets over the slew or load limit
# ============================================================================
puts "resize: [eco_remove_chains 4] repair buffers in chains removed"
# New nets are timed on placement estimates once the parasitics are set up
# again
eco_parasitics $spef
puts "resize: [eco_size_up_drivers 4] drivers sized up"
# The repair stops on EST-0104 after cells were changed outside it, until
# the parasitics are set up again (run resize_a)
eco_parasitics $spef
eco_report "func after driver sizing"

# ============================================================================
# 2. Setup by sizing
# ============================================================================
# The tool's setup repair stopped on a signal 11 in the global router's
# database callback at its first move on this database, with or without
# the fill cells and the guides (run resize_a); run after repair_design,
# as in the ECO stage, it did not. repair_design takes what the sizing
# above left over the limits.
if { [catch { repair_design -slew_margin 10 -cap_margin 10 -verbose } message] } {
  puts "resize: repair_design stopped: $message"
  if { ![string match "*DPL-0036*" $message] } {
    utl::error FLW 988 "resize: repair_design failed"
  }
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "sizeup" -skip_pin_swap \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
eco_report "func after setup sizing"
puts "resize: [eco_size_up_drivers 2] drivers sized up after setup repair"
eco_parasitics $spef

# ============================================================================
# 3. Hold
# ============================================================================
repair_timing -hold -hold_margin 0.05 -max_iterations 1500 -verbose
eco_mode shift
repair_timing -hold -hold_margin 0.05 -max_iterations 1500 -verbose
foreach net $tile_nets {
  $net setDoNotTouch 0
}
eco_mode func
puts "resize: [delay_tile_inputs 2 0.1] delay cells at drivers of tile inputs under func"
eco_report "func after hold repair"

# ============================================================================
# Legalization and routing of what changed
# ============================================================================
# The fill cells go before legalization
remove_fillers
eco_legalize $block $instances_before
set reroute [eco_changed_nets $block $instances_before $nets_before]
eco_route $block $reroute resize

eco_mode func
estimate_parasitics -placement
eco_report "func after the route, on placement estimates"

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "resize: done"

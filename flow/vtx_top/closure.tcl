# ============================================================================
# closure.tcl   Closure round on the routed top
# ============================================================================
# Run by ORFS's run target on 5_eco.odb, the second sizing round's routed
# database; writes 5_route.odb, which the final stage reads. The tiles are
# timed by their views at the top's margins (*_margins.lib), which hold the
# clock slew that the top delivers at a tile's clock pin.

# ============================================================================
# Tile views at the top's margins
# ============================================================================
foreach corner {slow fast typ} {
  set key [string toupper $corner]_LIB_FILES
  set plain vtx_tile_$corner.lib
  if { [lsearch -glob $::env($key) */$plain] < 0 } {
    utl::error FLW 975 "closure: $plain not among $key"
  }
  set ::env($key) [string map [list /$plain /vtx_tile_${corner}_margins.lib] $::env($key)]
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_1_grt.sdc
source $::env(BLOCK_DIR)/hold_fix.tcl
source $::env(BLOCK_DIR)/eco_lib.tcl
source $::env(BLOCK_DIR)/closure_lib.tcl

set block [ord::get_db_block]
set clock_slew $::env(TILE_CLOCK_SLEW)

# ============================================================================
# Parasitics of the routed layout
# ============================================================================
set spef $::env(RESULTS_DIR)/5_closure_extracted
closure_extract $::env(RESULTS_DIR)/5_eco.odb $spef $::env(LOG_DIR)/5_closure_extract.log

set tile_nets [eco_hold_tile_nets $block]
puts "closure: [llength $tile_nets] nets on tile pins left as they are"

set instances_before [eco_instance_state $block]
set nets_before      [eco_net_state $block]

closure_parasitics $spef
eco_report "func as routed"

# ============================================================================
# Nets over the antenna ratio as routed
# ============================================================================
set antenna_report $::env(REPORTS_DIR)/closure_antennas_routed.log
check_antennas -report_file $antenna_report
puts "closure: [llength [closure_antenna_buffers $antenna_report sg13g2_buf_2]] antenna buffers"

# ============================================================================
# Clock tree
# ============================================================================
puts "closure: [llength [closure_tile_clock_buffers sg13g2_buf_16]] tile clock buffers"
puts "closure: [llength [closure_split_far_sinks 0.16 60 sg13g2_buf_8]] buffers for far clock sinks"
closure_parasitics $spef
puts "closure: [llength [closure_buffer_late_gates 0.45 0.35 sg13g2_buf_8]] clock gates buffered"
closure_parasitics $spef
closure_tile_clock_check $clock_slew
eco_report "func after the clock changes"

# ============================================================================
# Setup by sizing
# ============================================================================
puts "closure: [closure_size_paths 300 3 0.15] cells sized on failing paths"
closure_parasitics $spef
eco_report "func after path sizing"

if { [catch { repair_design -slew_margin 10 -cap_margin 10 -verbose } message] } {
  puts "closure: repair_design stopped: $message"
  if { ![string match "*DPL-0036*" $message] } {
    utl::error FLW 974 "closure: repair_design failed"
  }
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "sizeup" -skip_pin_swap \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
puts "closure: [eco_size_up_drivers 2] drivers sized up after setup repair"
closure_parasitics $spef
eco_report "func after setup repair"

# ============================================================================
# Hold
# ============================================================================
repair_timing -hold -hold_margin 0.05 -max_iterations 1500 -verbose
eco_mode shift
repair_timing -hold -hold_margin 0.05 -max_iterations 1500 -verbose
foreach net $tile_nets {
  $net setDoNotTouch 0
}
eco_mode func
puts "closure: [delay_tile_inputs 2 0.1] delay cells at drivers of tile inputs under func"
eco_report "func after hold repair"

# ============================================================================
# Legalization and routing of what changed
# ============================================================================
remove_fillers
eco_legalize $block $instances_before
set reroute [eco_changed_nets $block $instances_before $nets_before]
eco_route $block $reroute closure

# Nets that the router's diodes left over the ratio get buffers, and one
# more route
set antenna_buffers [closure_antenna_buffers $::env(REPORTS_DIR)/closure_antennas.log sg13g2_buf_2]
if { [llength $antenna_buffers] > 0 } {
  set instances_routed [eco_instance_state $block]
  set nets_routed      [eco_net_state $block]
  eco_legalize $block $instances_routed
  eco_route $block [eco_changed_nets $block $instances_routed $nets_routed] closure_antenna
}

eco_mode func
estimate_parasitics -placement
eco_report "func after the route, on placement estimates"
closure_tile_clock_check $clock_slew

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "closure: done"

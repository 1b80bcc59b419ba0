# ============================================================================
# touchup.tcl   Last repairs on the routed top after closure
# ============================================================================
# Run by ORFS's run target on 5_eco.odb, the closure round's routed
# database; writes 5_route.odb, which the final stage reads. The closure
# round routed its changed nets after judging them on placement estimates:
# sign-off of its result (top_signoff_j) found a buffer of its repair
# driving 528 fF of routed wire, 20 drivers over the load limit in all and
# one tile input 6 ps short of hold at fast. This stage mends them on the
# routed layout's own extraction, at sign-off's capacitance scale for each
# corner, and routes what changed.

# ============================================================================
# Tile views at the top's margins
# ============================================================================
foreach corner {slow fast typ} {
  set key [string toupper $corner]_LIB_FILES
  set plain vtx_tile_$corner.lib
  if { [lsearch -glob $::env($key) */$plain] < 0 } {
    utl::error FLW 972 "touchup: $plain not among $key"
  }
  set ::env($key) [string map [list /$plain /vtx_tile_${corner}_margins.lib] $::env($key)]
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_1_grt.sdc
source $::env(BLOCK_DIR)/hold_fix.tcl
source $::env(BLOCK_DIR)/eco_lib.tcl
source $::env(BLOCK_DIR)/closure_lib.tcl

set block [ord::get_db_block]

set spef $::env(RESULTS_DIR)/5_touchup_extracted
closure_extract $::env(RESULTS_DIR)/5_eco.odb $spef $::env(LOG_DIR)/5_touchup_extract.log

set tile_nets [eco_hold_tile_nets $block]
set instances_before [eco_instance_state $block]
set nets_before      [eco_net_state $block]

closure_parasitics $spef
eco_report "func as routed"

# ============================================================================
# Load and slew limits
# ============================================================================
# SRAM outputs over their 64 fF limit get a buffer beside the pin, which
# then drives the net
set report $::env(REPORTS_DIR)/touchup_capacitance.rpt
report_check_types -max_capacitance -violators -format end > $report
set stream [open $report]
set buffered 0
foreach line [split [read $stream] "\n"] {
  if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name] } { continue }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if { ![[[$iterm getInst] getMaster] isBlock] || [[[$iterm getInst] getMaster] getName] eq "vtx_tile" } { continue }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] macro_drive_$buffered]
  set stub   [odb::dbNet_create $block macro_drive_net_$buffered]
  $iterm disconnect
  $iterm connect $stub
  [$buffer findITerm A] connect $stub
  [$buffer findITerm X] connect $net
  lassign [$iterm getAvgXY] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
  puts "touchup: $name buffered"
}
close $stream
puts "touchup: $buffered macro outputs buffered"
closure_parasitics $spef
puts "touchup: [eco_size_up_drivers 3] drivers sized up"
closure_parasitics $spef
eco_report "func after the limits"

# ============================================================================
# Setup and hold
# ============================================================================
puts "touchup: [closure_size_paths 300 2 0.15] cells sized on failing paths"
closure_parasitics $spef

repair_timing -hold -hold_margin 0.05 -max_iterations 300 -verbose
eco_mode shift
repair_timing -hold -hold_margin 0.05 -max_iterations 300 -verbose
foreach net $tile_nets {
  $net setDoNotTouch 0
}
eco_mode func
puts "touchup: [delay_tile_inputs 2 0.1] delay cells at drivers of tile inputs under func"
eco_report "func after hold repair"

# ============================================================================
# Legalization and routing of what changed
# ============================================================================
remove_fillers
eco_legalize $block $instances_before
eco_route $block [eco_changed_nets $block $instances_before $nets_before] touchup

set antenna_buffers [closure_antenna_buffers $::env(REPORTS_DIR)/touchup_antennas.log sg13g2_buf_2]
if { [llength $antenna_buffers] > 0 } {
  set instances_routed [eco_instance_state $block]
  set nets_routed      [eco_net_state $block]
  eco_legalize $block $instances_routed
  eco_route $block [eco_changed_nets $block $instances_routed $nets_routed] touchup_antenna
}

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "touchup: done"

# ============================================================================
# report.tcl   Timing, area and congestion of a block database
# ============================================================================
# openroad -exit report.tcl with REPORT_BLOCK and REPORT_ODB set. Optional:
# REPORT_MODE (flow), REPORT_PATHS (10), REPORT_SPEF_<corner> after routing,
# and REPORT_ROUTE=1 for a global route's overflow.

foreach variable {REPORT_BLOCK REPORT_ODB} {
  if {![info exists ::env($variable)]} {
    puts "REPORT FAIL: $variable is not set"
    exit 1
  }
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

source flow/$::env(REPORT_BLOCK)/setup.tcl
read_db $::env(REPORT_ODB)
source $platform_dir/setRC.tcl

set mode [setting REPORT_MODE flow]
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc [dict get $block_modes $mode]

set spef_corners 0
foreach corner [dict keys $block_corners] {
  set spef [setting REPORT_SPEF_$corner ""]
  if {$spef ne ""} {
    read_spef -corner $corner $spef
    incr spef_corners
  }
}
if {!$spef_corners} {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Timing
# ============================================================================
puts "\n=== Timing, mode $mode, clock tree [expr {$::clock_tree_built ? {built} : {ideal}}]"
foreach corner [dict keys $block_corners] {
  puts [format "%-6s setup WNS %8.3f  TNS %10.3f  hold WNS %8.3f  TNS %8.3f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

set paths [setting REPORT_PATHS 10]
puts "\n=== Worst $paths setup endpoints, slow corner"
report_checks -corner slow -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
  -format summary
report_checks -corner slow -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 3

puts "\n=== Worst hold endpoints, fast corner"
report_checks -corner fast -path_delay min -group_path_count 5 -format end

puts "\n=== Design rules"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Area
# ============================================================================
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set counts [dict create all 0 buffer 0 inverter 0 flop 0 gate 0 tie 0 filler 0]
set areas  [dict create all 0.0 buffer 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    dict incr counts filler
    continue
  }
  dict incr counts all
  dict set areas all [expr {[dict get $areas all] + $area}]
  switch -glob $name {
    sg13g2_buf_*     { dict incr counts buffer; dict set areas buffer [expr {[dict get $areas buffer] + $area}] }
    sg13g2_inv_*     { dict incr counts inverter }
    sg13g2_*df*      { dict incr counts flop }
    sg13g2_slgcp*    { dict incr counts gate }
    sg13g2_tie*      { dict incr counts tie }
  }
}
puts "\n=== Area"
puts [format "core             %10.0f um2  (%.1f x %.1f um)" $core_area \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "cells            %10d  area %10.0f um2  utilization %5.1f%%" \
  [dict get $counts all] [dict get $areas all] [expr {100.0 * [dict get $areas all] / $core_area}]]
puts [format "without buffers  %10d  area %10.0f um2" \
  [expr {[dict get $counts all] - [dict get $counts buffer]}] \
  [expr {[dict get $areas all] - [dict get $areas buffer]}]]
puts [format "buffers %d, inverters %d, flops %d, clock gates %d, ties %d, fill %d" \
  [dict get $counts buffer] [dict get $counts inverter] [dict get $counts flop] \
  [dict get $counts gate] [dict get $counts tie] [dict get $counts filler]]

# ============================================================================
# Congestion
# ============================================================================
if {[setting REPORT_ROUTE 0]} {
  puts "\n=== Global route"
  global_route -allow_congestion -verbose
}

# ============================================================================
# grt_repair.tcl   Top timing repair on global-route parasitics
# ============================================================================
# Sourced as the detailed routing stage opens the globally routed database.
# Routes between the south band and the channels between the spine
# SRAMs run around the SRAMs, up to three times the placement estimate that
# the repair after the tree saw, so slew, load, setup and hold are repaired
# again here, on the global routes. Setup is repaired under the func
# constraints and hold under shift. Changed nets are routed again
# incrementally, and the flow's own constraints are read back at the end,
# since the stage writes them out with its database.

proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc [file dirname $::env(BLOCK_SDC)]/$::env(DESIGN_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

proc report_state {label} {
  puts "grt_repair: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators -format end
}

# Only a stop in legalization is carried on from
proc stopped {command message} {
  puts "grt_repair: $command stopped: $message"
  if { ![string match "*DPL-0036*" $message] } {
    utl::error FLW 971 "grt_repair: $command failed"
  }
}

# Buffers on long nets can land over a tile, up to 490 um from a row.
proc legalize {} {
  detailed_placement -max_displacement {2000 400}
  check_placement -verbose
}

# ============================================================================
# Slew and load
# ============================================================================
# The repair runs on the database as loaded. At the end of the global
# routing stage, after its diodes and jumpers, every repair stopped on the
# parasitics (EST-0104). The resizer routes the nets that it changes by
# itself, so only the legalization runs inside an incremental global
# route. repair_design legalizes
# its buffers with the default search, which can stop on a buffer placed
# over a tile (DPL-0036). Its buffers are then in place and the wider
# legalization below places them.
read_mode func
report_state "func before repair"

# ============================================================================
# Clock balance
# ============================================================================
# The routed clock branches part again from the placement estimate that
# the tree was balanced on, so delay goes in once more where a branch is
# early on the global routes (clock_balance.tcl).
source $::env(BLOCK_DIR)/clock_balance.tcl
# A split of the leaf nets whose clock pins were over 0.18 ns of slew on
# the global routes, as in the tree stage, stopped the balance's first
# insert_buffer on the parasitics (EST-0104), in the same incremental
# route and in one of its own alike; the split stays in the tree stage.
global_route -start_incremental
# insert_buffer needs the legalizer's grid, which the loaded database lacks
legalize
balance_clock_tree clk 0.98 0.1 [tile_clock_offsets]
legalize
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_clock_balance.rpt
read_mode func
report_state "func after clock balance"
if { [catch { repair_design -slew_margin 10 -cap_margin 10 -verbose } message] } {
  stopped repair_design $message
}
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_design.rpt

# ============================================================================
# Setup and hold
# ============================================================================
# Hold repair stops after 1,500 iterations a mode: single endpoints that it
# cannot mend held an earlier repair for most of an hour. The repair
# legalizes as it goes with the same default search as repair_design, so a
# stop there is caught and the legalization below finishes the work.
proc repair {args} {
  if { [catch { repair_timing {*}$args -verbose } message] } {
    stopped "repair_timing $args" $message
    legalize
  }
}

# Hold under func is left to the ECO stage, on the routed layout's own
# extraction. Repaired here, on the global routes, it strung delay cells
# after each gate of the road builder's match logic, whose hold paths then
# had 1.10 to 2.24 ns to spare, and the worst setup path through them read
# -4.16 ns (run top_hold_chain_o); the ECO stage took out 39 of 63 such
# cells again (top_eco_o). Shift paths keep their repair here.
read_mode func
report_state "func after slew and load repair"
repair -setup -setup_margin 0.05 -repair_tns 100
read_mode shift
repair -hold -hold_margin 0.03 -max_iterations 1500
write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb

# About 3,600 repair cells left 0.1% more area, and the incremental route
# of their nets then ended with overflow (GRT-0116). The detailed router
# takes what remains.
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_timing.rpt

read_mode shift
report_state "shift after repair"
read_mode func
report_state "func after repair"

# ============================================================================
# Flow constraints
# ============================================================================
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Clock nets without non-default rules
# ============================================================================
# The flow's antenna repair after detailed routing stopped with GRT-0183
# (heap underflow in 3D maze routing) on a clock net of the tree's
# non-default rule (the road builder's pair_d_clk, on the RTL with each
# region's counters on their own flags). The clock nets are routed with
# the default rule.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt_repair: $ndr_nets nets left their non-default rule"

# ============================================================================
# Antennas on the repaired global routes
# ============================================================================
# The flow's antenna repair at global routing ran before the repair above,
# whose nets then broke the rule in the detailed routes (329 nets and 627
# diodes after the first detailed routing of top_route_i). The repaired
# global routes are checked again here with a margin of 20% on the ratio,
# since the detailed routes run longer than the global ones.
repair_antennas -iterations 3 -ratio_margin 20
puts "grt_repair: [check_antennas] nets over the antenna rule on the global routes"

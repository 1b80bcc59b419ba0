# ============================================================================
# drt_antenna.tcl   Antenna repair after detailed routing
# ============================================================================
# Sourced after the detailed routing stage's first detailed_route, in place
# of the flow's own repair (SKIP_ANTENNA_REPAIR_POST_DRT = 1), with the same
# rounds: diodes where the routed nets break the antenna rule, then detailed
# routing again, up to MAX_REPAIR_ANTENNAS_ITER_DRT rounds.
#
# The flow's repair stopped with DRT-0352 (input route guides are
# congested) on the RTL with each region's counters on their own flags:
# its diodes (627 on 329 nets) were legalized into crowded rows, and the
# incremental global route of their nets left guides that it marks as
# congested, which the detailed router refuses. Here such guides are
# counted and written again as plain guides over the same boxes, so the
# detailed router routes those nets where the global route put them; the
# stage still fails unless detailed routing ends with no violations and
# every net routed.

set block [ord::get_db_block]

# Congested guides are written again as plain ones, with their jumper
# and terminal marks kept; returns the number of nets that had any.
proc plain_guides {block} {
  set nets   0
  set guides 0
  foreach net [$block getNets] {
    set congested {}
    foreach guide [$net getGuides] {
      if { [$guide isCongested] } {
        lappend congested $guide
      }
    }
    if { [llength $congested] == 0 } {
      continue
    }
    incr nets
    foreach guide $congested {
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] \
                  [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr guides
    }
    if { $nets <= 20 } {
      puts "drt_antenna: congested guides on [$net getName]"
    }
  }
  puts "drt_antenna: $guides congested guides of $nets nets written as plain guides"
  return $nets
}

set rounds $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
set round 0
while { $round < $rounds && [check_antennas] > 0 } {
  incr round
  puts "drt_antenna: round $round"
  repair_antennas
  plain_guides $block
  detailed_route {*}$::all_args
}
set left [check_antennas]
puts "drt_antenna: $round rounds, $left nets over the antenna rule"

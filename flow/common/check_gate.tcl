# ============================================================================
# check_gate.tcl   Landing gate on a placed block database
# ============================================================================
# openroad -exit check_gate.tcl with GATE_BLOCK, GATE_ODB and GATE_MODE set,
# and optionally GATE_SDC in place of the mode's own file. Each mode needs a
# session of its own, because case analysis adds up.

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "GATE FAIL: $message"
}

foreach variable {GATE_BLOCK GATE_ODB GATE_MODE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "GATE FAIL: $variable is not set"
    exit 1
  }
}
if {![file exists $::env(GATE_ODB)]} {
  puts "GATE FAIL: no database $::env(GATE_ODB)"
  exit 1
}

source flow/$::env(GATE_BLOCK)/setup.tcl
read_db $::env(GATE_ODB)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints
# ============================================================================
# Every STA message while the SDC is read counts, "not found" above all.
if {![dict exists $block_modes $::env(GATE_MODE)]} {
  fail "no mode $::env(GATE_MODE) for $block_name"
} else {
  set sdc [dict get $block_modes $::env(GATE_MODE)]
  if {[info exists ::env(GATE_SDC)] && $::env(GATE_SDC) ne ""} {
    set sdc $::env(GATE_SDC)
  }
  utl::teeStringBegin
  set read_error [catch {read_sdc $sdc} message]
  set sdc_log [utl::teeStringEnd]
  if {$read_error} {
    fail "$sdc: $message"
  }
  foreach line [split $sdc_log "\n"] {
    if {[regexp {STA-[0-9]+} $line]} {
      fail "$sdc: [string trim $line]"
    }
  }
}

# Unconstrained endpoints and other setup faults
utl::teeStringBegin
check_setup -verbose
report_checks -unconstrained -path_delay max -group_path_count 5 -format end
set setup_log [utl::teeStringEnd]

foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning|unconstrained|[0-9]+ (register|input|output|unclocked)} $line]} {
    fail "check_setup: [string trim $line]"
  }
}

# ============================================================================
# Placement
# ============================================================================
# Standard cells are legalized in memory first, so that check_placement
# judges the macros and the rows, not the global placement's overlaps.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid at $x $y"
  }
}

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
} else {
  if {[catch {detailed_placement} message]} {
    fail "detailed_placement: $message"
  }
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
}

# ============================================================================
# Supply
# ============================================================================
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$floating > 10} {
  fail "[expr {$floating - 10}] more supply pins on no net"
}

# ============================================================================
# Verdict
# ============================================================================
puts "gate: $block_name mode $::env(GATE_MODE), $macros macros, [llength $failures] failures"
if {[llength $failures]} {
  puts "GATE FAIL"
  exit 1
}
puts "GATE PASS"

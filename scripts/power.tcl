# ============================================================================
# power.tcl   Standard-cell power of three testbench runs
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {text} {
  puts "power: $text"
  puts "POWER FAIL"
  exit 1
}

# Replaces a file by its new version only when the contents differ, so
# that an unchanged netlist keeps its date and the simulation is not rebuilt.
proc keep_if_same {path} {
  if {[file exists $path]} {
    set old [open $path]
    set new [open $path.new]
    set same [expr {[read $old] eq [read $new]}]
    close $old
    close $new
    if {$same} {
      file delete $path.new
      return
    }
  }
  file rename -force $path.new $path
}

# True when the binary is newer than every source
proc up_to_date {binary sources} {
  if {![file exists $binary]} { return 0 }
  foreach source $sources {
    if {[file mtime $source] >= [file mtime $binary]} { return 0 }
  }
  return 1
}

foreach variable {POWER_BLOCK POWER_ODB POWER_DIR POWER_SDC POWER_CELLS POWER_BENCH
                  POWER_WINDOW POWER_RUNS} {
  if {[setting $variable] eq ""} { fail "$variable is not set" }
}
set block_name $::env(POWER_BLOCK)
set work_dir   $::env(POWER_DIR)
set timeout    [setting POWER_TIMEOUT 2400]
set threads    [setting POWER_THREADS 4]
file mkdir $work_dir

# Limits of the specification (section 11) and of the clock gating rule
# (section 7), as fractions
set idle_limit    0.15
set quarter_limit 0.40
set gated_limit   0.90

# ============================================================================
# Libraries, database and constraints
# ============================================================================
# Typical corner, 1.20 V and 25 C
set liberty_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
foreach liberty [concat $liberty_dir/sg13g2_stdcell_typ_1p20V_25C.lib [setting POWER_LIBERTY]] {
  if {![file readable $liberty]} { fail "no Liberty file $liberty" }
  read_liberty $liberty
}

if {![file readable $::env(POWER_ODB)]} { fail "no database $::env(POWER_ODB)" }
if {[catch {read_db $::env(POWER_ODB)} message]} { fail "read_db: $message" }
set block [ord::get_db_block]
if {[$block getName] ne $block_name} {
  fail "the database holds [$block getName], not $block_name"
}
puts "power: $block_name from $::env(POWER_ODB)"

if {[catch {read_sdc $::env(POWER_SDC)} message]} { fail "read_sdc: $message" }

set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { set placed 1 ; break }
}
if {$placed} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

set netlist $work_dir/$block_name.v
if {[catch {write_verilog $netlist.new} message]} { fail "write_verilog: $message" }
keep_if_same $netlist

# ============================================================================
# Clock gating
# ============================================================================
# A flop counts as gated when its clock pin is driven, through buffers and
# inverters of the tree, by the output of a latch-based clock gate.
set clock_roots [dict create]

proc clock_source {net} {
  global clock_roots
  if {$net eq "NULL"} { return free }
  set name [$net getName]
  if {[dict exists $clock_roots $name]} { return [dict get $clock_roots $name] }
  set source free
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      set source gated
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set source [clock_source [[$inst findITerm A] getNet]]
    }
  }
  dict set clock_roots $name $source
  return $source
}

set flops 0
set gated 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  incr flops
  if {[clock_source [[$inst findITerm CLK] getNet]] eq "gated"} { incr gated }
}
if {$flops == 0} { fail "$block_name holds no flip-flop" }
set gated_share [expr {double($gated) / $flops}]
puts [format "power: %d of %d flip-flops behind clock gates (%.1f%%)" $gated $flops \
  [expr {100.0 * $gated_share}]]

# ============================================================================
# Simulation
# ============================================================================
# The testbench runs as an instance of the window module, which starts the
# dump at the window's first edge and reports where the window ends.
set sim_dir $work_dir/obj
set binary  $sim_dir/Vpower_window
set sources [concat $::env(POWER_WINDOW) $::env(POWER_BENCH) $netlist [setting POWER_PARTS] \
                    $::env(POWER_CELLS) [setting POWER_MODELS]]
if {[up_to_date $binary $sources]} {
  puts "power: simulation up to date"
} else {
  file delete -force $sim_dir
  set started [clock seconds]
  set command [list timeout $timeout verilator --binary --timing -j $threads \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
    --trace-vcd --trace-underscore --trace-depth 3 \
    --top-module power_window -Mdir $sim_dir -o Vpower_window \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" {*}$sources]
  if {[catch {exec {*}$command > $work_dir/build.log 2>@1}]} {
    file delete -force $binary
    fail "verilator build failed or timed out, see $work_dir/build.log"
  }
  puts "power: simulation built in [expr {[clock seconds] - $started}] s"
}

# Keeps the dump up to the end of the window, closed by a time stamp there.
# Returns the time step in ps, or 0 when the header has no time scale.
proc cut_dump {source target stop_ps} {
  set input  [open $source]
  set output [open $target w]
  set header ""
  while {[gets $input line] >= 0} {
    puts $output $line
    append header $line "\n"
    if {[string match {*$enddefinitions*} $line]} break
  }
  set units {s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1 fs 1e-3}
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s} $header -> count unit]} {
    close $input
    close $output
    return 0
  }
  set step [expr {$count * [dict get $units $unit]}]
  set end  [expr {round($stop_ps / $step)}]
  set last -1
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "#"} {
      set last [string range $line 1 end]
      if {$last > $end} break
    }
    puts $output $line
  }
  if {$last != $end} { puts $output "#$end" }
  close $input
  close $output
  return $step
}

# The runs go in parallel, one thread each. A background exec returns only
# the process id, so each run leaves its exit status in a file by its log.
set started [dict create]
foreach {run plusargs window} $::env(POWER_RUNS) {
  set log $work_dir/$run.log
  file delete -force $log $log.status $work_dir/$run.vcd $work_dir/${run}_window.vcd
  set command [concat timeout $timeout $binary $plusargs +window=$window \
                 +vcd=$work_dir/$run.vcd +verilator+quiet]
  exec sh -c "$command > $log 2>&1 ; echo \$? > $log.status" &
  dict set started $run [clock seconds]
}
foreach run [dict keys $started] {
  set status_file $work_dir/$run.log.status
  while {![file exists $status_file] || [file size $status_file] == 0} { after 2000 }
}

set results [dict create]
foreach run [dict keys $started] {
  set log  $work_dir/$run.log
  set dump $work_dir/$run.vcd
  set seconds [expr {[file mtime $log.status] - [dict get $started $run]}]

  set handle [open $log.status]
  set status [string trim [read $handle]]
  close $handle
  set handle [open $log]
  set lines  [split [string trim [read $handle]] "\n"]
  close $handle
  set verdict [lsearch -inline -regexp $lines {^BENCH (PASS|FAIL)}]
  set span    [lsearch -inline -regexp $lines {^WINDOW }]
  if {$status ne "0" || $verdict ne "BENCH PASS" || $span eq ""} {
    fail "run $run ended without BENCH PASS or window after $seconds s, see $log"
  }
  if {![regexp {^WINDOW (\d+) (\d+) cycles (\d+) load ([0-9.]+)$} $span -> start_ps stop_ps cycles load]} {
    fail "unparsed window line in $log: $span"
  }
  if {[cut_dump $dump $work_dir/${run}_window.vcd $stop_ps] == 0} {
    fail "no time stamp or time scale in $dump"
  }
  file delete $dump
  dict set results $run [dict create cycles $cycles load $load]
  puts [format "power: run %-8s %4d s  window %.1f to %.1f ns, %d cycles, load %.3f" \
    $run $seconds [expr {$start_ps / 1000.0}] [expr {$stop_ps / 1000.0}] $cycles $load]
}

# ============================================================================
# Power
# ============================================================================
# design_power gives internal, switching, leakage and total power for the
# whole design, then sequential, combinational, clock, macro and pad cells.
# Standard-cell power is the whole less macros and pads.
set scope [setting POWER_SCOPE power_window/bench/dut]
foreach run [dict keys $results] {
  if {[catch {read_vcd -scope $scope $work_dir/${run}_window.vcd} message]} {
    fail "read_vcd of run $run: $message"
  }
  set figures [sta::design_power [sta::cmd_scene]]
  if {[llength $figures] != 24} { fail "unexpected power figures: $figures" }
  set cells {}
  foreach index {0 1 2 3} {
    lappend cells [expr {[lindex $figures $index] - [lindex $figures [expr {16 + $index}]]
                         - [lindex $figures [expr {20 + $index}]]}]
  }
  dict set results $run power $cells

  # A wrong scope annotates nothing and leaves the default activities.
  report_activity_annotation > $work_dir/${run}_annotation.txt
  set handle [open $work_dir/${run}_annotation.txt]
  set text [read $handle]
  close $handle
  if {![regexp -line {^vcd\s+(\d+)$} $text -> annotated] ||
      ![regexp -line {^unannotated\s+(\d+)$} $text -> unannotated]} {
    fail "unparsed activity annotation of run $run"
  }
  if {$annotated == 0 || $unannotated > 0.05 * ($annotated + $unannotated)} {
    fail "run $run annotates $annotated pins and leaves $unannotated"
  }
}

# ============================================================================
# Quarter rate
# ============================================================================
# A block whose testbench has no quarter-rate run names a partial-load run in
# POWER_QUARTER. Its internal and switching power above idle is scaled to a
# quarter of the workload's load, which interpolates between the two runs.
set quarter_source [setting POWER_QUARTER quarter]
if {$quarter_source ne "quarter"} {
  foreach run [list workload idle $quarter_source] {
    if {![dict exists $results $run]} { fail "no run named $run" }
  }
  set source   [dict get $results $quarter_source]
  set target   [expr {0.25 * [dict get $results workload load]}]
  if {!([dict get $source load] >= $target && $target > 0.0)} {
    fail "run $quarter_source carries less than a quarter of the workload's load"
  }
  set fraction [expr {$target / [dict get $source load]}]
  lassign [dict get $results idle power] idle_internal idle_switching
  lassign [dict get $source power] internal switching leakage
  set internal  [expr {$idle_internal + ($internal - $idle_internal) * $fraction}]
  set switching [expr {$idle_switching + ($switching - $idle_switching) * $fraction}]
  dict set results quarter [dict create cycles [dict get $source cycles] load $target \
    power [list $internal $switching $leakage [expr {$internal + $switching + $leakage}]]]
  puts [format "power: quarter rate scaled from run %s by %.3f" $quarter_source $fraction]
}

puts [format "power: %-10s %8s %7s %12s %12s %12s %12s" run cycles load \
  "total mW" "internal mW" "switching mW" "leakage uW"]
dict for {run result} $results {
  lassign [dict get $result power] internal switching leakage total
  puts [format "power: %-10s %8d %7.3f %12.4f %12.4f %12.4f %12.3f" $run [dict get $result cycles] \
    [dict get $result load] [expr {1e3 * $total}] [expr {1e3 * $internal}] \
    [expr {1e3 * $switching}] [expr {1e6 * $leakage}]]
}

# ============================================================================
# Verdict
# ============================================================================
foreach run {workload quarter idle} {
  if {![dict exists $results $run]} { fail "no run named $run" }
}
set full [lindex [dict get $results workload power] 3]
if {!($full > 0.0)} { fail "the workload run shows no power" }
set idle_ratio    [expr {[lindex [dict get $results idle power] 3] / $full}]
set quarter_ratio [expr {[lindex [dict get $results quarter power] 3] / $full}]

set failures 0
foreach {name value limit relation} [list \
    "idle / full"         $idle_ratio    $idle_limit    max \
    "quarter / full"      $quarter_ratio $quarter_limit max \
    "gated flip-flops"    $gated_share   $gated_limit   min] {
  set pass [expr {$relation eq "max" ? $value <= $limit : $value >= $limit}]
  if {!$pass} { incr failures }
  puts [format "power: %-18s %6.1f%%  %s %5.1f%%  %s" $name [expr {100.0 * $value}] \
    [expr {$relation eq "max" ? "<=" : ">="}] [expr {100.0 * $limit}] [expr {$pass ? "pass" : "FAIL"}]]
}
puts [expr {$failures ? "POWER FAIL" : "POWER PASS"}]
exit [expr {$failures ? 1 : 0}]

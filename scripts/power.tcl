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
set script_start [clock seconds]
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

# The main run copies the database, and the extracted parasitics of a final
# one, into the work folder, and the analyses read the copies, so that a
# flow that writes the stage again meanwhile changes nothing here.
set database $::env(POWER_ODB)
set snapshot $work_dir/snapshot
if {[setting POWER_RUN] eq ""} {
  if {![file readable $database]} { fail "no database $database" }
  file delete -force $snapshot
  file mkdir $snapshot
  foreach source [list $database [file rootname $database].spef] {
    if {[file readable $source]} { file copy $source $snapshot }
  }
}
set odb_copy $snapshot/[file tail $database]
if {[catch {read_db $odb_copy} message]} { fail "read_db: $message" }
set block [ord::get_db_block]
if {[$block getName] ne $block_name} {
  fail "the database holds [$block getName], not $block_name"
}

if {[catch {read_sdc $::env(POWER_SDC)} message]} { fail "read_sdc: $message" }

# Parasitics: the flow's extraction of the final database, or estimates from
# placement before it. The main run names the source and fails when the
# extraction is missing; each analysis applies it.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { set placed 1 ; break }
}
set spef ""
if {[file tail $database] eq "6_final.odb"} {
  set spef [file rootname $odb_copy].spef
  if {![file readable $spef]} { fail "no extracted parasitics [file rootname $database].spef" }
  set parasitics "parasitics from [file rootname $database].spef"
} elseif {$placed} {
  set parasitics "parasitics estimated from placement"
} else {
  set parasitics "no parasitics, the database is not placed"
}

proc apply_parasitics {} {
  global spef placed
  if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} { fail "read_spef: $message" }
  } elseif {$placed} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
}

# ============================================================================
# Analysis of one run
# ============================================================================
# Started by the main run, one process per run, with POWER_RUN naming the
# run and POWER_START_PS and POWER_STOP_PS its window. It cuts the window
# out of the run's dump, reads it, and writes the figures to <run>.power.

# Keeps the window of a dump that starts at time 0: the header, the value of
# every signal at the window's start under a time stamp there, the changes
# inside the window, and a time stamp at its end. Returns the time step in
# ps. The body is cut by awk, which reads a dump ten times as fast as Tcl.
# A dump that names one code twice in its first time step fails: there the
# codes of two signals collide.
proc cut_dump {source target start_ps stop_ps} {
  set input  [open $source]
  set header ""
  while {[gets $input line] >= 0} {
    append header $line "\n"
    if {[string match {*$enddefinitions*} $line]} break
  }
  close $input
  set units {s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1 fs 1e-3}
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s} $header -> count unit]} {
    error "no time scale in the header of $source"
  }
  set step  [expr {$count * [dict get $units $unit]}]
  set start [expr {round($start_ps / $step)}]
  set end   [expr {round($stop_ps / $step)}]
  set program {
    function open_window(  code) {
      print "#" start
      for (code in value) print value[code]
      open = 1
    }
    !body { print ; if ($0 ~ /[$]enddefinitions/) body = 1 ; next }
    { kind = substr($0, 1, 1) }
    kind == "#" {
      stamps++
      time = substr($0, 2) + 0
      if (time > end) exit
      if (time > start && !open) open_window()
      if (open) print
      last = time
      next
    }
    open && stamps > 1 { print ; next }
    kind == "" || kind == "$" { if (open) print ; next }
    {
      code = (kind == "b" || kind == "B" || kind == "r" || kind == "R") ? $2 : substr($0, 2)
      if (stamps == 1) { if (code in first) repeated++ ; first[code] = 1 }
      if (open) print ; else value[code] = $0
    }
    END {
      if (!open) open_window()
      if (last != end) print "#" end
      if (repeated) exit 3
    }
  }
  if {[catch {exec awk -v start=$start -v end=$end $program $source > $target} message]} {
    if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 3} {
      error "$source names codes twice in its first time step"
    }
    error "awk: $message"
  }
  return $step
}

# design_power gives internal, switching, leakage and total power for the
# whole design, then sequential, combinational, clock, macro and pad cells.
# Standard-cell power is the whole less macros and pads.
proc analyse {run start_ps stop_ps} {
  global work_dir
  set started [clock seconds]
  apply_parasitics
  set estimated [clock seconds]
  set dump $work_dir/$run.vcd
  set window $work_dir/${run}_window.vcd
  if {[catch {cut_dump $dump $window $start_ps $stop_ps} message]} {
    fail "cut of run $run: $message"
  }
  file delete $dump
  set cut [clock seconds]

  set scope [setting POWER_SCOPE power_window/bench/dut]
  if {[catch {read_vcd -scope $scope $window} message]} {
    fail "read_vcd of run $run: $message"
  }
  set figures [sta::design_power [sta::cmd_scene]]
  if {[llength $figures] != 24} { fail "unexpected power figures: $figures" }
  set cells {}
  foreach index {0 1 2 3} {
    lappend cells [expr {[lindex $figures $index] - [lindex $figures [expr {16 + $index}]]
                         - [lindex $figures [expr {20 + $index}]]}]
  }

  # A wrong scope annotates nothing and leaves the default activities.
  report_activity_annotation > $work_dir/${run}_annotation.txt
  set handle [open $work_dir/${run}_annotation.txt]
  set text [read $handle]
  close $handle
  if {![regexp -line {^vcd\s+(\d+)$} $text -> annotated] ||
      ![regexp -line {^unannotated\s+(\d+)$} $text -> unannotated]} {
    fail "unparsed activity annotation of run $run"
  }

  set handle [open $work_dir/$run.power.new w]
  puts $handle "cells $cells"
  puts $handle "groups [lindex $figures 7] [lindex $figures 11] [lindex $figures 15]"
  puts $handle "annotated $annotated $unannotated"
  puts $handle "seconds [expr {$estimated - $started}] [expr {$cut - $estimated}]\
    [expr {[clock seconds] - $cut}]"
  close $handle
  file rename -force $work_dir/$run.power.new $work_dir/$run.power
}

if {[setting POWER_RUN] ne ""} {
  analyse $::env(POWER_RUN) [setting POWER_START_PS] [setting POWER_STOP_PS]
  puts "POWER RUN DONE"
  exit 0
}

# ============================================================================
# Netlist
# ============================================================================
puts "power: $block_name from $::env(POWER_ODB)"
puts "power: $parasitics"

set netlist $work_dir/$block_name.v
if {[catch {write_verilog $netlist.new} message]} { fail "write_verilog: $message" }
keep_if_same $netlist

# ============================================================================
# Clock gating
# ============================================================================
# A flop counts as gated when its clock pin is driven, through buffers,
# inverters and the balancing delay cells of the tree, by the output of a
# latch-based clock gate.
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
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master]} {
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
# dump at time 0 and reports where the window starts and ends. A
# hardened part, named in POWER_PARTS as pairs of master name and netlist,
# is Verilated once and used in each of its instances (hierarchical
# Verilation). The dump holds the nets and cell pins of the block's own
# netlist, since OpenSTA annotates pins by their names, and the testbench's
# signals. The insides of the memories and of the parts are left out: their
# power is not counted, and their pins' nets are annotated at the cells'
# pins.
set part_masters  {}
set part_netlists {}
foreach {master part_netlist} [setting POWER_PARTS] {
  if {![file readable $part_netlist]} { fail "no netlist $part_netlist of $master" }
  lappend part_masters  $master
  lappend part_netlists $part_netlist
}
set models [concat $::env(POWER_CELLS) [setting POWER_MODELS]]

set sim_dir $work_dir/obj
set binary  $sim_dir/Vpower_window
set control $work_dir/models.vlt
set handle  [open $control.new w]
puts $handle "`verilator_config"
foreach model [setting POWER_MODELS] {
  puts $handle "tracing_off -file \"$model\""
}
foreach master $part_masters {
  puts $handle "hier_block -module \"$master\""
}
close $handle
keep_if_same $control

set sources [concat $control $::env(POWER_WINDOW) $::env(POWER_BENCH) $netlist $part_netlists $models]
set options {}
if {[llength $part_masters]} { lappend options --hierarchical }
if {[up_to_date $binary [concat [info script] $sources]]} {
  puts "power: simulation up to date"
} else {
  file delete -force $sim_dir
  set started [clock seconds]
  set command [list timeout $timeout verilator --binary --timing -j $threads {*}$options \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
    --trace-vcd --trace-underscore \
    --top-module power_window -Mdir $sim_dir -o Vpower_window \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" {*}$sources]
  if {[catch {exec {*}$command > $work_dir/build.log 2>@1}]} {
    file delete -force $binary
    fail "verilator build failed or timed out, see $work_dir/build.log"
  }
  puts "power: simulation built in [expr {[clock seconds] - $started}] s"
}

# ============================================================================
# Runs and their analyses
# ============================================================================
# Each run is simulated, then analysed by a process of its own, with at most
# POWER_THREADS processes of one thread at a time; an analysis goes before
# a new simulation. A background exec returns only the process id, so each
# process leaves its exit status in a file by its log. A failed run lets
# the others end before the script fails.
proc finished {status_file} {
  return [expr {[file exists $status_file] && [file size $status_file] > 0}]
}

proc status_of {status_file} {
  set handle [open $status_file]
  set status [string trim [read $handle]]
  close $handle
  return $status
}

proc start {command log} {
  file delete -force $log $log.status
  exec sh -c "$command > $log 2>&1 ; echo \$? > $log.status" &
}

set pending  {}
set order    {}
set failures {}
foreach {run plusargs window} $::env(POWER_RUNS) {
  lappend pending [list $run $plusargs $window]
  lappend order $run
  file delete -force $work_dir/$run.vcd $work_dir/${run}_window.vcd $work_dir/$run.power
}
set jobs    [dict create]
set ready   {}
set results [dict create]
set script  [file normalize [info script]]
while {[llength $pending] || [llength $ready] || [dict size $jobs]} {
  # Ended processes
  dict for {run job} $jobs {
    lassign $job stage log began
    if {![finished $log.status]} continue
    dict unset jobs $run
    set status  [status_of $log.status]
    set seconds [expr {[clock seconds] - $began}]
    set handle  [open $log]
    set lines   [split [string trim [read $handle]] "\n"]
    close $handle
    if {$stage eq "simulation"} {
      set verdict [lsearch -inline -regexp $lines {^BENCH (PASS|FAIL)}]
      set span    [lsearch -inline -regexp $lines {^WINDOW }]
      if {$status ne "0" || $verdict ne "BENCH PASS" || $span eq ""} {
        lappend failures "run $run ended without BENCH PASS or window after $seconds s, see $log"
      } elseif {![regexp {^WINDOW (\d+) (\d+) cycles (\d+) load ([0-9.]+)$} $span -> \
                    start_ps stop_ps cycles load]} {
        lappend failures "unparsed window line in $log: $span"
      } else {
        dict set results $run [dict create cycles $cycles load $load]
        lappend ready [list $run $start_ps $stop_ps]
        puts [format "power: run %-8s simulated in %4d s, window %.1f to %.1f ns, %d cycles, load %.3f" \
          $run $seconds [expr {$start_ps / 1000.0}] [expr {$stop_ps / 1000.0}] $cycles $load]
      }
    } else {
      set reason [lsearch -inline -regexp $lines {^power: }]
      if {$status ne "0" || [lindex $lines end] ne "POWER RUN DONE" ||
          ![file readable $work_dir/$run.power]} {
        lappend failures "analysis of run $run failed after $seconds s: $reason, see $log"
        continue
      }
      set figures [dict create]
      set handle [open $work_dir/$run.power]
      foreach line [split [string trim [read $handle]] "\n"] {
        if {[regexp {^(cells|groups|annotated|seconds)((?: [-+0-9.eE]+)+)$} $line -> key values]} {
          dict set figures $key $values
        } else {
          lappend failures "unparsed line in $work_dir/$run.power: $line"
        }
      }
      close $handle
      if {[lsort [dict keys $figures]] ne {annotated cells groups seconds}} {
        lappend failures "missing lines in $work_dir/$run.power"
        continue
      }
      dict set results $run power  [dict get $figures cells]
      dict set results $run groups [dict get $figures groups]
      lassign [dict get $figures annotated] annotated unannotated
      lassign [dict get $figures seconds] parasitic_seconds cut_seconds read_seconds
      puts [format "power: run %-8s analysed in %4d s (parasitics %d s, cut %d s, read %d s),\
        %d pins annotated, %d not" $run $seconds $parasitic_seconds $cut_seconds $read_seconds \
        $annotated $unannotated]
      if {$annotated == 0 || $unannotated > 0.05 * ($annotated + $unannotated)} {
        lappend failures "run $run annotates $annotated pins and leaves $unannotated"
      }
    }
  }

  # New processes, none once a run has failed
  while {![llength $failures] && [dict size $jobs] < $threads && ([llength $ready] || [llength $pending])} {
    if {[llength $ready]} {
      lassign [lindex $ready 0] run start_ps stop_ps
      set ready [lrange $ready 1 end]
      set log $work_dir/${run}_analysis.log
      start "POWER_RUN=$run POWER_START_PS=$start_ps POWER_STOP_PS=$stop_ps timeout $timeout \
               openroad -exit -no_splash -threads 1 $script" $log
      dict set jobs $run [list analysis $log [clock seconds]]
    } else {
      lassign [lindex $pending 0] run plusargs window
      set pending [lrange $pending 1 end]
      set log $work_dir/$run.log
      start [concat timeout $timeout $binary $plusargs +window=$window \
               +vcd=$work_dir/$run.vcd +verilator+quiet] $log
      dict set jobs $run [list simulation $log [clock seconds]]
    }
  }
  if {[llength $failures]} {
    set pending {}
    set ready   {}
  }
  if {[dict size $jobs]} { after 2000 }
}
foreach failure $failures { puts "power: $failure" }
if {[llength $failures]} { fail "[llength $failures] runs failed" }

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
foreach run [concat $order [expr {"quarter" in $order ? "" : "quarter"}]] {
  if {![dict exists $results $run power]} continue
  set result [dict get $results $run]
  lassign [dict get $result power] internal switching leakage total
  puts [format "power: %-10s %8d %7.3f %12.4f %12.4f %12.4f %12.3f" $run [dict get $result cycles] \
    [dict get $result load] [expr {1e3 * $total}] [expr {1e3 * $internal}] \
    [expr {1e3 * $switching}] [expr {1e6 * $leakage}]]
}
# Standard-cell totals by group, as OpenSTA classes the cells: flops and
# latches, other logic, and the clock tree with its gates
puts [format "power: %-10s %12s %12s %12s" run "sequential" "logic" "clock mW"]
foreach run $order {
  lassign [dict get $results $run groups] sequential logic clock
  puts [format "power: %-10s %12.4f %12.4f %12.4f" $run [expr {1e3 * $sequential}] \
    [expr {1e3 * $logic}] [expr {1e3 * $clock}]]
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
puts "power: [expr {[clock seconds] - $script_start}] s in all"
puts [expr {$failures ? "POWER FAIL" : "POWER PASS"}]
exit [expr {$failures ? 1 : 0}]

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

foreach variable {POWER_BLOCK POWER_ODB POWER_DIR POWER_SDC POWER_CELLS POWER_BENCH
                  POWER_WINDOW POWER_RUNS} {
  if {[setting $variable] eq ""} { fail "$variable is not set" }
}
set script_start [clock seconds]
set block_name $::env(POWER_BLOCK)
set work_dir   $::env(POWER_DIR)
set timeout    [setting POWER_TIMEOUT 2400]
set threads    [setting POWER_THREADS 4]
set final_only [expr {[setting POWER_FINAL 0] eq "1"}]
set dry_run    [expr {[setting POWER_DRY 0] eq "1"}]
file mkdir $work_dir

# Limits of the specification (section 11) and of the clock gating rule
# (section 7), as fractions
set idle_limit    0.15
set quarter_limit 0.40
set gated_limit   0.90

# ============================================================================
# Design sessions
# ============================================================================
# The main run starts OpenSTA processes with POWER_STEP naming their work:
# "inputs" checks the design once before the simulations, and a run name
# analyses that run's window. Each reads the files listed in inputs.tcl,
# which the main run writes. A hardened part, named in POWER_PARTS, is
# linked to its gate netlist and reads its own extracted parasitics in
# each of its instances.

# OpenSTA prints its warnings rather than returning them, so the output of
# each loading command is caught and read.
proc captured {command {echo 1}} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$echo} { puts -nonewline $text }
  if {$code} { fail "[lindex $command 0]: $message" }
  return $text
}

proc warnings {text} {
  return [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
}

proc clean {command} {
  set found [warnings [uplevel 1 [list captured $command]]]
  if {[llength $found]} { fail "[lindex $command 0]: [lindex $found 0]" }
}

# A driver whose net has no load needs no parasitics.
proc has_loads {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq ""} { return 1 }
  return [expr {[llength [get_fanout -from $object -pin_levels 1 -flat]] > 1}]
}

# Libraries, netlists, constraints and parasitics. Sets levels, a dict of
# the leaf cells of the block's own netlist (level "top") and of each part
# instance, and standard, the cell names of the standard-cell library.
proc load_design {} {
  global block_name
  namespace upvar ::power inputs inputs levels levels standard standard
  foreach liberty [dict get $inputs liberty] {
    clean [list read_liberty $liberty]
  }
  set standard [dict create]
  foreach cell [get_lib_cells [dict get $inputs library]/*] {
    dict set standard [get_name $cell] 1
  }

  # Parts first, so that their instances link to their netlists
  foreach netlist [dict get $inputs netlists] {
    clean [list read_verilog $netlist]
  }
  clean [list link_design -no_black_boxes $block_name]

  set levels [dict create top [get_cells -quiet -filter "is_hierarchical == 0" *]]
  set instances {}
  foreach {master spef} [dict get $inputs parts] {
    set found [get_cells -quiet -filter "ref_name == $master" *]
    if {![llength $found]} { fail "$block_name holds no instance of $master" }
    foreach cell $found {
      set name [get_full_name $cell]
      if {![get_property $cell is_hierarchical]} { fail "$name is not linked to the netlist of $master" }
      set inside [get_cells -quiet $name/*]
      if {![llength $inside]} { fail "$name holds no cell" }
      if {[llength [get_cells -quiet -filter "is_hierarchical == 1" $name/*]]} {
        fail "the netlist of $master is not flat"
      }
      dict set levels $name $inside
      lappend instances $name $spef
    }
  }

  set text [captured [list read_sdc $::env(POWER_SDC)]]
  if {[llength [warnings $text]]} { fail "read_sdc: [lindex [warnings $text] 0]" }

  # A net that crosses a part's edge is joined only when the part's file is
  # read after the block's, so the block's goes first.
  set spefs {}
  if {[dict get $inputs spef] ne ""} { lappend spefs "" [dict get $inputs spef] }
  foreach {name spef} [concat $spefs $instances] {
    set command [list read_spef]
    if {$name ne ""} { lappend command -path $name }
    lappend command $spef
    set found [warnings [captured $command]]
    if {[llength $found]} {
      fail "[expr {$name eq "" ? $block_name : $name}]: $spef gave [llength $found] warnings,\
            the first [lindex $found 0]"
    }
  }

  # The tree is taken as built when no clock port drives register clock
  # pins itself. Before that the clock stays ideal.
  set direct 0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      foreach pin [get_fanout -from $source -pin_levels 1 -flat] {
        if {[get_property $pin is_register_clock]} { incr direct }
      }
    }
  }
  if {$direct == 0} { set_propagated_clock [all_clocks] }
  return [expr {$direct == 0}]
}

# Flip-flops behind a latch-based clock gate, by level. From each gate's
# output the walk passes buffers, inverters and the balancing delay cells
# of the tree, across part edges as well.
proc gating {} {
  namespace upvar ::power levels levels
  set level_of [dict create]
  set flops    [dict create]
  dict for {level cells} $levels {
    dict set flops $level [list 0 0]
    foreach cell $cells {
      if {[regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
        dict set level_of [get_full_name $cell] $level
        dict set flops $level [list [expr {[lindex [dict get $flops $level] 0] + 1}] 0]
      }
    }
  }

  set queue {}
  dict for {level cells} $levels {
    foreach cell $cells {
      if {[regexp {^sg13g2_s?lgcp_} [get_property $cell ref_name]]} {
        lappend queue [get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  set gated [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach pin [get_fanout -from [lindex $queue $index] -pin_levels 1 -flat -trace_arcs all] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
      set cell   [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_s?df} $master] && [get_property $pin lib_pin_name] eq "CLK"} {
        dict set gated [get_full_name $cell] 1
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1} { fail "[get_full_name $cell] has no single output" }
        lappend queue $output
      }
    }
  }
  foreach name [dict keys $gated] {
    set level [dict get $level_of $name]
    lassign [dict get $flops $level] count behind
    dict set flops $level [list $count [expr {$behind + 1}]]
  }
  return $flops
}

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
# Standard-cell power is the whole less macros and pads. Each level's share
# is summed cell by cell over its standard cells, and the sum of the levels
# must match the whole within 0.1%. OpenSTA adds the cells up in single
# precision, which put the top's whole 0.017% below the sum in double on
# about 600,000 cells.
proc analyse {run start_ps stop_ps} {
  global work_dir
  namespace upvar ::power levels levels standard standard
  set started [clock seconds]
  set dump $work_dir/$run.vcd
  set window $work_dir/${run}_window.vcd
  if {[catch {cut_dump $dump $window $start_ps $stop_ps} message]} {
    fail "cut of run $run: $message"
  }
  file delete $dump
  set cut [clock seconds]

  load_design
  set loaded [clock seconds]
  set scope [setting POWER_SCOPE power_window/bench/dut]
  if {[catch {read_vcd -scope $scope $window} message]} {
    fail "read_vcd of run $run: $message"
  }
  set scene   [sta::cmd_scene]
  set figures [sta::design_power $scene]
  if {[llength $figures] != 24} { fail "unexpected power figures: $figures" }
  set cells {}
  foreach index {0 1 2 3} {
    lappend cells [expr {[lindex $figures $index] - [lindex $figures [expr {16 + $index}]]
                         - [lindex $figures [expr {20 + $index}]]}]
  }

  set split {}
  set sum 0.0
  dict for {level members} $levels {
    set power {0.0 0.0 0.0 0.0}
    foreach cell $members {
      if {![dict exists $standard [get_property $cell ref_name]]} continue
      set power [lmap part $power add [sta::instance_power $cell $scene] {expr {$part + $add}}]
    }
    lappend split "level $level $power"
    set sum [expr {$sum + [lindex $power 3]}]
  }
  if {abs($sum - [lindex $cells 3]) > 1e-3 * abs([lindex $cells 3])} {
    fail "run $run: the levels sum to $sum W, the block's standard cells to [lindex $cells 3] W"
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
  puts $handle [join $split "\n"]
  puts $handle "annotated $annotated $unannotated"
  puts $handle "seconds [expr {$cut - $started}] [expr {$loaded - $cut}]\
    [expr {[clock seconds] - $loaded}]"
  close $handle
  file rename -force $work_dir/$run.power.new $work_dir/$run.power
}

# The inputs check: cells, flip-flops and gating by level, the clock and
# the drivers that the parasitics leave out
proc check_inputs {} {
  global work_dir
  namespace upvar ::power levels levels
  set propagated [load_design]
  set flops [gating]

  set text [captured {report_parasitic_annotation -report_unannotated} 0]
  if {![regexp -line {^Found (\d+) unannotated drivers} $text -> none] ||
      ![regexp -line {^Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "report_parasitic_annotation gave no counts"
  }
  set missing {}
  set idle    0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      if {$section eq "unannotated" && ![has_loads $name]} { incr idle } else { lappend missing $name }
    }
  }

  set handle [open $work_dir/inputs.result.new w]
  dict for {level cells} $levels {
    puts $handle "level $level [llength $cells] [dict get $flops $level]"
  }
  puts $handle "clock [expr {$propagated ? "propagated" : "ideal"}]"
  puts $handle "drivers [llength $missing] $idle"
  foreach name [lrange $missing 0 9] { puts $handle "missing $name" }
  close $handle
  file rename -force $work_dir/inputs.result.new $work_dir/inputs.result
}

if {[setting POWER_STEP] ne ""} {
  namespace eval power {}
  source $work_dir/inputs.tcl
  if {$::env(POWER_STEP) eq "inputs"} {
    check_inputs
  } else {
    analyse $::env(POWER_STEP) [setting POWER_START_PS] [setting POWER_STOP_PS]
  }
  puts "POWER STEP DONE"
  exit 0
}

# ============================================================================
# Database and parasitics
# ============================================================================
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

# Typical corner, 1.20 V and 25 C
set liberty_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set cell_liberty $liberty_dir/sg13g2_stdcell_typ_1p20V_25C.lib
set liberties    [concat $cell_liberty [setting POWER_LIBERTY]]
foreach liberty $liberties {
  if {![file readable $liberty]} { fail "no Liberty file $liberty" }
}
read_liberty $cell_liberty

# The block's database and extracted parasitics, and those of every part,
# are copied into the work folder first, and the runs read the copies, so
# that a flow that writes a stage again meanwhile changes nothing here.
# A production run (POWER_FINAL) takes final databases only.
set database $::env(POWER_ODB)
set snapshot $work_dir/snapshot
if {![file readable $database]} { fail "no database $database" }
if {$final_only && [file tail $database] ne "6_final.odb"} {
  fail "$database is not a final database"
}
file delete -force $snapshot
file mkdir $snapshot
foreach source [list $database [file rootname $database].spef] {
  if {[file readable $source]} { file copy $source $snapshot }
}
set odb_copy $snapshot/[file tail $database]
if {[catch {read_db $odb_copy} message]} { fail "read_db: $message" }
set block [ord::get_db_block]
if {[$block getName] ne $block_name} {
  fail "the database holds [$block getName], not $block_name"
}
puts "power: $block_name from $database"

# Parasitics: the flow's extraction of a final database, or estimates from
# placement before it, which only a dry run (POWER_DRY) may use for a block
# with parts.
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { set placed 0 ; break }
}
set spef ""
if {[file tail $database] eq "6_final.odb"} {
  set spef [file rootname $odb_copy].spef
  if {![file readable $spef]} { fail "no extracted parasitics [file rootname $database].spef" }
  puts "power: $block_name parasitics from [file rootname $database].spef"
} elseif {[setting POWER_PARTS] ne "" && !$dry_run} {
  fail "$database is not final, and only a dry run (POWER_DRY=1) takes estimates"
} elseif {$placed} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set spef $snapshot/${block_name}_estimated.spef
  if {[catch {estimate_parasitics -placement -spef_file $spef} message] || ![file readable $spef]} {
    fail "estimate_parasitics: $message"
  }
  puts "power: $block_name parasitics estimated from placement"
} else {
  puts "power: $block_name without parasitics, the database is not placed"
}

# Parts, as master name, database and netlist. The netlist is written from
# the database beforehand, and the part's extracted parasitics lie beside it.
set part_inputs   {}
set part_netlists {}
foreach {master part_database part_netlist} [setting POWER_PARTS] {
  foreach path [list $part_database $part_netlist] {
    if {![file readable $path]} { fail "no file $path of $master" }
  }
  if {[file tail $part_database] ne "6_final.odb"} {
    fail "$part_database of $master is not a final database"
  }
  set part_spef [file rootname $part_database].spef
  if {![file readable $part_spef]} { fail "no extracted parasitics $part_spef of $master" }
  set copy $snapshot/${master}_[file tail $part_spef]
  file copy $part_spef $copy
  lappend part_inputs $master $copy
  lappend part_netlists $part_netlist
  puts "power: $master netlist and parasitics from $part_database and $part_spef"
}

# ============================================================================
# Netlist and inputs check
# ============================================================================
set netlist $work_dir/$block_name.v
if {[catch {write_verilog $netlist.new} message]} { fail "write_verilog: $message" }
keep_if_same $netlist

set handle [open $work_dir/inputs.tcl w]
puts $handle [list set ::power::inputs [dict create \
  liberty  $liberties \
  library  [file rootname [file tail $cell_liberty]] \
  netlists [concat $part_netlists $netlist] \
  spef     $spef \
  parts    $part_inputs]]
close $handle

set script  [file normalize [info script]]
set started [clock seconds]
set log     $work_dir/inputs.log
file delete -force $work_dir/inputs.result
if {[catch {exec env POWER_STEP=inputs timeout $timeout sta -no_splash -threads 1 -exit $script \
              > $log 2>@1}] || ![file readable $work_dir/inputs.result]} {
  set handle [open $log]
  set reason [lsearch -inline -regexp [split [read $handle] "\n"] {^power: }]
  close $handle
  fail "inputs check failed after [expr {[clock seconds] - $started}] s: $reason, see $log"
}
set handle [open $work_dir/inputs.result]
set inventory [split [string trim [read $handle]] "\n"]
close $handle
file delete $work_dir/inputs.result

set flops 0
set gated 0
foreach line $inventory {
  if {[regexp {^level (\S+) (\d+) (\d+) (\d+)$} $line -> level cells count behind]} {
    puts [format "power: %-10s %7d cells, %6d flip-flops, %6d behind clock gates" $level $cells \
      $count $behind]
    incr flops $count
    incr gated $behind
  } elseif {[regexp {^clock (propagated|ideal)$} $line -> clock_mode]} {
    puts [expr {$clock_mode eq "propagated" ? "power: clock propagated through the built trees"
                                            : "power: clock ideal, the block's tree is not built"}]
  } elseif {[regexp {^drivers (\d+) (\d+)$} $line -> missing idle]} {
    puts "power: $missing drivers with loads lack parasitics, $idle without loads"
    if {$missing && $final_only} { set uncovered 1 }
  } elseif {[regexp {^missing (\S+)$} $line -> name]} {
    puts "power: no parasitics at $name"
  } else {
    fail "unparsed line in the inputs check: $line"
  }
}
if {![info exists clock_mode] || ![info exists missing]} { fail "the inputs check gave no clock or driver line" }
if {[info exists uncovered]} { fail "the parasitics do not cover the netlists" }
if {$flops == 0} { fail "$block_name holds no flip-flop" }
set gated_share [expr {double($gated) / $flops}]
puts [format "power: %d of %d flip-flops behind clock gates (%.1f%%), inputs checked in %d s" \
  $gated $flops [expr {100.0 * $gated_share}] [expr {[clock seconds] - $started}]]

# ============================================================================
# Simulation
# ============================================================================
# The testbench runs as an instance of the window module, which starts the
# dump at time 0 and reports where the window starts and ends. The block's
# netlist and every part's are Verilated as one design, so the dump holds
# the nets and cell pins of both levels, which OpenSTA annotates by name,
# and the testbench's signals. The insides of the memories are left out:
# their power is not counted, and their pins' nets are annotated at the
# cells' pins.
set models  [concat $::env(POWER_CELLS) [setting POWER_MODELS]]
set sim_dir $work_dir/obj
set binary  $sim_dir/Vpower_window
set control $work_dir/models.vlt
set handle  [open $control.new w]
puts $handle "`verilator_config"
foreach model [setting POWER_MODELS] {
  puts $handle "tracing_off -file \"$model\""
}
close $handle
keep_if_same $control

set sources [concat $control $::env(POWER_WINDOW) $::env(POWER_BENCH) $netlist $part_netlists $models]
if {[up_to_date $binary [concat [info script] $sources]]} {
  puts "power: simulation up to date"
} else {
  file delete -force $sim_dir
  set started [clock seconds]
  set command [list timeout $timeout verilator --binary --timing -j $threads \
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
      if {$status ne "0" || [lindex $lines end] ne "POWER STEP DONE" ||
          ![file readable $work_dir/$run.power]} {
        lappend failures "analysis of run $run failed after $seconds s: $reason, see $log"
        continue
      }
      set figures [dict create]
      set split   [dict create]
      set handle [open $work_dir/$run.power]
      foreach line [split [string trim [read $handle]] "\n"] {
        if {[regexp {^(cells|groups|annotated|seconds)((?: [-+0-9.eE]+)+)$} $line -> key values]} {
          dict set figures $key $values
        } elseif {[regexp {^level (\S+)((?: [-+0-9.eE]+){4})$} $line -> level values]} {
          dict set split $level $values
        } else {
          lappend failures "unparsed line in $work_dir/$run.power: $line"
        }
      }
      close $handle
      if {[lsort [dict keys $figures]] ne {annotated cells groups seconds} || ![dict exists $split top]} {
        lappend failures "missing lines in $work_dir/$run.power"
        continue
      }
      dict set results $run power  [dict get $figures cells]
      dict set results $run groups [dict get $figures groups]
      dict set results $run levels $split
      lassign [dict get $figures annotated] annotated unannotated
      lassign [dict get $figures seconds] cut_seconds load_seconds read_seconds
      puts [format "power: run %-8s analysed in %4d s (cut %d s, load %d s, activity and power %d s),\
        %d pins annotated, %d not" $run $seconds $cut_seconds $load_seconds $read_seconds \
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
      start "POWER_STEP=$run POWER_START_PS=$start_ps POWER_STOP_PS=$stop_ps timeout $timeout \
               sta -no_splash -threads 1 -exit $script" $log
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

# ============================================================================
# Figures
# ============================================================================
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

# Standard-cell totals by level: the block's own cells (top) and each part
# instance, with their sum beside the block's figure
set level_names [dict keys [dict get $results [lindex $order 0] levels]]
puts [format "power: %-10s [string repeat { %10s} [llength $level_names]] %10s %10s" "run, mW" \
  {*}$level_names "sum" "block"]
foreach run $order {
  set values [lmap level $level_names {expr {1e3 * [lindex [dict get $results $run levels $level] 3]}}]
  puts [format "power: %-10s [string repeat { %10.4f} [llength $level_names]] %10.4f %10.4f" $run \
    {*}$values [tcl::mathop::+ {*}$values] [expr {1e3 * [lindex [dict get $results $run power] 3]}]]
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
if {$dry_run} {
  puts "power: dry run, which gives no pass"
  puts "POWER DRY RUN"
  exit 0
}
puts [expr {$failures ? "POWER FAIL" : "POWER PASS"}]
exit [expr {$failures ? 1 : 0}]

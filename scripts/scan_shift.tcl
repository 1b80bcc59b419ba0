# ============================================================================
# scan_shift.tcl   Scan chain trace and shift simulation
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {text} {
  puts "scan: $text"
  puts "SCAN FAIL"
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

foreach variable {SCAN_BLOCK SCAN_ODB SCAN_DIR SCAN_CELLS} {
  if {[setting $variable] eq ""} { fail "$variable is not set" }
}
set script_start [clock seconds]
set block_name $::env(SCAN_BLOCK)
set work_dir   $::env(SCAN_DIR)
set timeout    [setting SCAN_TIMEOUT 1800]
set threads    [setting SCAN_THREADS 4]
set models     [concat $::env(SCAN_CELLS) [setting SCAN_MODELS]]

if {![file readable $::env(SCAN_ODB)]} { fail "no database $::env(SCAN_ODB)" }
file mkdir $work_dir

# ============================================================================
# Database and netlist
# ============================================================================
if {[catch {read_db $::env(SCAN_ODB)} message]} { fail "read_db: $message" }
set block [ord::get_db_block]
if {[$block getName] ne $block_name} {
  fail "the database holds [$block getName], not $block_name"
}
puts "scan: $block_name from $::env(SCAN_ODB)"

set netlist $work_dir/$block_name.v
if {[catch {write_verilog $netlist.new} message]} { fail "write_verilog: $message" }
keep_if_same $netlist

# ============================================================================
# Hardened parts
# ============================================================================
# A hardened block inside this one carries chains of its own. Their lengths
# come from that block's own trace, in SCAN_PARTS as pairs of master name and
# trace folder, and its netlist is simulated in place of the abstract.
set part_chains [dict create]
set part_netlists {}
set part_masters {}
foreach {master folder} [setting SCAN_PARTS] {
  set table $folder/chains.txt
  if {![file readable $table] || ![file readable $folder/$master.v]} {
    fail "no traced chains or netlist of $master in $folder"
  }
  set handle [open $table]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) length (\d+) invert ([01])$} $line -> chain length invert]} {
      dict set part_chains $master $chain [list $length $invert]
    } elseif {[string trim $line] ne ""} {
      close $handle
      fail "unparsed line in $table: $line"
    }
  }
  close $handle
  if {![dict exists $part_chains $master]} { fail "$table lists no chain" }
  lappend part_netlists $folder/$master.v
  lappend part_masters $master
}

# ============================================================================
# Trace
# ============================================================================
# Each hop starts on a net and collects the scan sinks behind it: scan data
# pins, scan inputs of hardened parts and scan_out ports. Buffers, inverters
# and latches are passed through, since lockup latches and the port buffers
# sit on the chains. Paths into any other logic end there.
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} { return buffer }
  if {[regexp {^sg13g2_inv} $name]}            { return inverter }
  if {[regexp {^sg13g2_dl[hl]} $name]}         { return latch }
  return other
}

proc scan_sinks {net invert depth} {
  global part_chains
  set sinks {}
  if {$net eq "NULL" || $depth > 16} { return $sinks }

  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      lappend sinks [list port [$bterm getName] $invert]
    }
  }

  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]

    if {$pin eq "SCD"} {
      lappend sinks [list flop $inst $invert]
    } elseif {[dict exists $part_chains $master]} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
        lappend sinks [list part $inst $invert $chain]
      }
    } else {
      switch [cell_kind $inst] {
        buffer {
          lappend sinks {*}[scan_sinks [[$inst findITerm X] getNet] $invert [expr {$depth + 1}]]
        }
        inverter {
          lappend sinks {*}[scan_sinks [[$inst findITerm Y] getNet] [expr {!$invert}] [expr {$depth + 1}]]
        }
        latch {
          if {$pin eq "D"} {
            lappend sinks {*}[latch_sinks $inst $invert $depth]
          }
        }
      }
    }
  }
  return $sinks
}

proc latch_sinks {inst invert depth} {
  set sinks {}
  foreach {pin flip} {Q 0 Q_N 1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend sinks {*}[scan_sinks [$iterm getNet] [expr {$invert ^ $flip}] [expr {$depth + 1}]]
    }
  }
  return $sinks
}

# Nets that a scan flop drives, with the inversion of each output
proc flop_outputs {inst} {
  set outputs {}
  foreach {pin flip} {Q 0 Q_N 1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend outputs [list [$iterm getNet] $flip]
    }
  }
  return $outputs
}

set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    set chain_count [expr {max($chain_count, $chain + 1)}]
  }
}
if {$chain_count == 0} { fail "$block_name has no scan_in port" }

set failures 0
set visited  [dict create]
set lengths  {}
set inverts  {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set nets [list [list [$port getNet] 0]]
  set length 0
  set flops  0
  set end    ""
  while {$end eq ""} {
    set sinks {}
    foreach entry $nets {
      lassign $entry net invert
      lappend sinks {*}[scan_sinks $net $invert 0]
    }
    if {[llength $sinks] != 1} {
      set end [expr {[llength $sinks] ? "a fork into [llength $sinks] sinks" : "a dead end"}]
      break
    }
    lassign [lindex $sinks 0] kind object invert detail
    switch $kind {
      port {
        set end $object
      }
      flop {
        set name [$object getName]
        if {[dict exists $visited $name]} { set end "a loop at $name" ; break }
        dict set visited $name $chain
        incr length
        incr flops
        set nets [lmap output [flop_outputs $object] {
          list [lindex $output 0] [expr {$invert ^ [lindex $output 1]}]
        }]
      }
      part {
        set name "[$object getName]/scan_in\[$detail\]"
        if {[dict exists $visited $name]} { set end "a loop at $name" ; break }
        set master [[$object getMaster] getName]
        if {![dict exists $part_chains $master $detail]} {
          set end "$name, which is not traced"
          break
        }
        dict set visited $name $chain
        lassign [dict get $part_chains $master $detail] part_length part_invert
        incr length $part_length
        set iterm [$object findITerm "scan_out\[$detail\]"]
        set nets [list [list [$iterm getNet] [expr {$invert ^ $part_invert}]]]
      }
    }
  }
  puts [format "scan: chain %d  %6d bits  %6d flops  inverted %d  ends at %s" \
    $chain $length $flops $invert $end]
  if {$end ne "scan_out\[$chain\]"} { incr failures }
  lappend lengths $length
  lappend inverts $invert
}

# ============================================================================
# Coverage
# ============================================================================
# Full scan: every flop is a scan flop, and every scan flop and every chain
# of a hardened part lies on some chain of this block.
set outside 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    if {![dict exists $visited [$inst getName]]} { incr outside }
  } elseif {[regexp {^sg13g2_s?df} $master]} {
    if {[incr plain] <= 10} { puts "scan: [$inst getName] ($master) has no scan input" }
    incr outside
  } elseif {[dict exists $part_chains $master]} {
    foreach chain [dict keys [dict get $part_chains $master]] {
      if {![dict exists $visited "[$inst getName]/scan_in\[$chain\]"]} {
        puts "scan: chain $chain of [$inst getName] lies on no chain of $block_name"
        incr outside
      }
    }
  }
}
puts "scan: [dict size $visited] flops and part chains on chains, $outside outside\
  ($plain flops without scan input)"
if {$failures} {
  fail "$failures chains not traced to their own scan_out"
}

set handle [open $work_dir/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $handle "chain $chain length [lindex $lengths $chain] invert [lindex $inverts $chain]"
}
close $handle

# ============================================================================
# Testbench
# ============================================================================
# Ports grouped into buses, in the order the database lists them
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  if {[dict exists $ports $name]} {
    dict set ports $name width [expr {max([dict get $ports $name width], $bit + 1)}]
  } else {
    dict set ports $name [dict create width [expr {$bit + 1}] direction [$bterm getIoType]]
  }
}

set held {clk 0 rst_n 1 scan_en 1 test_mode 1}
set connections {}
dict for {name port} $ports {
  set width [dict get $port width]
  if {$name eq "scan_in" || $name eq "scan_out"} {
    lappend connections "    .$name ($name)"
  } elseif {$name eq "clk"} {
    lappend connections "    .clk (clk)"
  } elseif {[dict exists $held $name]} {
    lappend connections "    .$name (1'b[dict get $held $name])"
  } elseif {[dict get $port direction] eq "INPUT"} {
    lappend connections "    .$name ($width'd0)"
  } else {
    lappend connections "    .$name ()"
  }
}
foreach name {clk scan_in scan_out} {
  if {![dict exists $ports $name]} { fail "$block_name has no port $name" }
}

set longest [tcl::mathfunc::max {*}$lengths]
set cycles  [expr {$longest + 16}]
set bench   $work_dir/scan_shift_tb.sv
set handle  [open $bench.new w]
puts $handle "`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = $chain_count;
  localparam int CYCLES = $cycles;
  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};
  localparam bit INVERT \[CHAINS\] = '{[join $inverts {, }]};

  logic              clk = 1'b0;
  logic \[CHAINS-1:0\] scan_in = '0;
  wire  \[CHAINS-1:0\] scan_out;
  bit                pattern \[CHAINS\]\[CYCLES\];
  int                errors  \[CHAINS\];
  int                checked \[CHAINS\];
  int unsigned       state;

  $block_name dut (
[join $connections ",\n"]
  );

  always #20 clk = ~clk;

  initial begin
    bit failed;
    state = 32'h2545f491;
    for (int k = 0; k < CHAINS; k++)
      for (int n = 0; n < CYCLES; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern\[k\]\[n\] = state\[7\];
      end

    for (int n = 0; n < CYCLES; n++) begin
      @(posedge clk);
      #4;
      for (int k = 0; k < CHAINS; k++)
        scan_in\[k\] = pattern\[k\]\[n\];
      #32;
      for (int k = 0; k < CHAINS; k++)
        if (n >= LENGTH\[k\]) begin
          checked\[k\]++;
          if (scan_out\[k\] !== (pattern\[k\]\[n - LENGTH\[k\]\] ^ INVERT\[k\]))
            errors\[k\]++;
        end
    end

    failed = 1'b0;
    for (int k = 0; k < CHAINS; k++) begin
      \$display(\"SHIFT chain %0d length %0d checked %0d errors %0d\", k, LENGTH\[k\],
               checked\[k\], errors\[k\]);
      if (errors\[k\] != 0 || checked\[k\] < 16)
        failed = 1'b1;
    end
    if (failed)
      \$display(\"SHIFT FAIL\");
    else
      \$display(\"SHIFT DONE\");
    \$finish;
  end
endmodule"
close $handle
keep_if_same $bench

# ============================================================================
# Simulation
# ============================================================================
# The memory models need FUNCTIONAL, because their timing views take the
# clock from delayed specify nets. A hardened part is Verilated once and
# used in each of its instances (hierarchical Verilation), so that the top's
# build does not grow with the number of tiles.
set sim_dir $work_dir/obj
set binary  $sim_dir/Vscan_shift_tb
set control $work_dir/parts.vlt
set handle  [open $control.new w]
puts $handle "`verilator_config"
foreach master $part_masters {
  puts $handle "hier_block -module \"$master\""
}
close $handle
keep_if_same $control

set sources [concat $control $bench $netlist $part_netlists $models]
set options {}
if {[llength $part_masters]} { lappend options --hierarchical }
set started [clock seconds]
if {![up_to_date $binary [concat [info script] $sources]]} {
  file delete -force $sim_dir
  set command [list timeout $timeout verilator --binary --timing -j $threads {*}$options \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
    --top-module scan_shift_tb -Mdir $sim_dir -o Vscan_shift_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" {*}$sources]
  if {[catch {exec {*}$command > $work_dir/build.log 2>@1}]} {
    file delete -force $binary
    fail "verilator build failed or timed out, see $work_dir/build.log"
  }
}
set built [clock seconds]

if {[catch {exec timeout $timeout $binary +verilator+quiet \
      > $work_dir/sim.log 2>@1}]} {
  fail "simulation failed or timed out, see $work_dir/sim.log"
}
set finished [clock seconds]
puts "scan: build [expr {$built - $started}] s, simulation [expr {$finished - $built}] s, $cycles cycles"

# ============================================================================
# Verdict
# ============================================================================
set handle [open $work_dir/sim.log]
set lines [split [string trim [read $handle]] "\n"]
close $handle

set reported 0
set shift_errors 0
foreach line $lines {
  if {[regexp {^SHIFT chain (\d+) length (\d+) checked (\d+) errors (\d+)$} $line -> \
         chain length checked errors]} {
    puts [format "scan: chain %d  %6d bits  %6d compared  %6d wrong" $chain $length $checked $errors]
    incr reported
    if {$errors || $checked < 16} { incr shift_errors }
  }
}
if {$reported != $chain_count} { fail "the simulation reported $reported of $chain_count chains" }
if {[llength [lsearch -all -exact $lines "SHIFT DONE"]] != 1 || $shift_errors} {
  fail "$shift_errors chains did not shift their pattern through"
}
# The chains that exist are simulated even when scan is not full, so that
# one run reports both.
if {$outside} {
  fail "$outside flops or part chains lie on no chain"
}
puts "scan: [expr {[clock seconds] - $script_start}] s in all"
puts "SCAN PASS"

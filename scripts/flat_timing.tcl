# ============================================================================
# flat_timing.tcl   Flat timing of vtx_top with its tile netlists
# ============================================================================

if {![info exists verdict]} { set verdict FLAT }
set label   [string tolower $verdict]
set started [clock seconds]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc say {text} {
  puts "$::label: $text"
}

proc fail {text} {
  say $text
  puts "$::verdict FAIL"
  exit 1
}

# OpenSTA prints its warnings rather than returning them, so the output of
# each loading command is caught and read.
proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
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

# Latency of the clock's rising edge at a pin, midway between early and
# late, or an empty string where no clock arrives. Behind an odd number of
# inversions the source's rising edge arrives as a fall, so the earlier of
# the two transitions is taken. The arrivals of an ideal clock still carry
# the delays of its net, which its paths do not.
proc latency {pin} {
  if {[sta::is_ideal_clock $pin]} { return 0.0 }
  set times {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set time [get_property $pin arrival_${side}_$transition]
      if {![string is double -strict $time] || abs($time) > 1e6} { return "" }
      dict set times $side $transition $time
    }
  }
  set edge [expr {[dict get $times max rise] <= [dict get $times max fall] ? "rise" : "fall"}]
  return [expr {([dict get $times min $edge] + [dict get $times max $edge]) / 2.0}]
}

# Memory macros, by cell name
proc is_memory {instance} {
  set cell [get_property $instance ref_name]
  if {![info exists ::memory_cells($cell)]} {
    set library_cell [get_lib_cells -quiet -of_objects $instance]
    set ::memory_cells($cell) [expr {$library_cell ne "" && [get_property $library_cell is_memory]}]
  }
  return $::memory_cells($cell)
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# A driver whose net has no load needs no parasitics.
proc has_loads {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq ""} { return 1 }
  return [expr {[llength [get_fanout -from $object -pin_levels 1 -flat]] > 1}]
}

# Level of an instance or pin name
proc level_of {name} {
  return [expr {[lsearch -exact $::tiles [lindex [split $name /] 0]] >= 0 ? "tiles" : "top"}]
}

# Tile tree roots: the cell inputs on the tile's own clock net
proc tile_roots {tile} {
  set roots {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/$::tile_clock]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend roots $pin
    }
  }
  return $roots
}

# ============================================================================
# Inputs
# ============================================================================
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_TILE_NETLIST
              FLAT_TILE_SPEF FLAT_SDC FLAT_TILES} {
  if {[setting $name] eq ""} { fail "$name is not set" }
}
set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set tiles       [lsort $::env(FLAT_TILES)]
set top_spef    [setting FLAT_TOP_SPEF]
set tile_spef   $::env(FLAT_TILE_SPEF)
set debug       [expr {[setting FLAT_DEBUG 0] eq "1"}]
set top_name    vtx_top
set tile_module vtx_tile
set tile_clock  clk

# A sign-off run reads every level with its extracted parasitics. Only a
# debug run may leave the top without them.
if {$top_spef eq "" && !$debug} { fail "no parasitics for $top_name (FLAT_TOP_SPEF)" }
set inputs [concat $::env(FLAT_LIBERTY) [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST) \
                                              $tile_spef $::env(FLAT_SDC)]]
if {$top_spef ne ""} { lappend inputs $top_spef }
set missing {}
foreach path $inputs {
  if {![file isfile $path] || ![file readable $path]} {
    lappend missing $path
    say "no file $path"
  }
}
if {[llength $missing]} { fail "[llength $missing] input files missing, the first [lindex $missing 0]" }

say "mode $mode, corner $corner[expr {$debug ? ", debug inputs" : ""}]"
say "top netlist  $::env(FLAT_TOP_NETLIST)"
say "tile netlist $::env(FLAT_TILE_NETLIST)"
say "top SPEF     [expr {$top_spef eq "" ? "none" : $top_spef}]"
say "tile SPEF    $tile_spef"
say "constraints  $::env(FLAT_SDC)"

# ============================================================================
# Libraries and netlists
# ============================================================================
foreach liberty $::env(FLAT_LIBERTY) {
  clean [list read_liberty $liberty]
}

# The tile's own Liberty view is not read, so every tile instance links to
# the tile's gate netlist.
clean [list read_verilog $::env(FLAT_TILE_NETLIST)]
clean [list read_verilog $::env(FLAT_TOP_NETLIST)]
clean [list link_design -no_black_boxes $top_name]

# Tile instances
set found [lsort [lmap cell [get_cells -quiet -filter "ref_name == $tile_module" *] {get_full_name $cell}]]
if {$found ne $tiles} { fail "$top_name holds tile instances {$found}, expected {$tiles}" }
set tile_cells 0
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    fail "$tile is not linked to the netlist of $tile_module"
  }
  set count [llength [get_cells -quiet $tile/*]]
  if {!$count} { fail "$tile holds no cell" }
  incr tile_cells $count
}
set top_cells [llength [get_cells -quiet -filter "is_hierarchical == 0" *]]
say "$top_name linked: $top_cells cells of its own, $tile_cells in [llength $tiles] tiles"

# ============================================================================
# Parasitics
# ============================================================================
# A net that crosses a tile edge is joined only when the tile's part is
# read after the top's part. A top file read last would replace the tile
# parts of those nets, so the top goes first.
proc read_parasitics {spef {path ""}} {
  set command [list read_spef]
  if {$path ne ""} { lappend command -path $path }
  lappend command $spef
  set found [warnings [captured $command]]
  set where [expr {$path eq "" ? $::top_name : $path}]
  if {[llength $found]} {
    foreach line [lrange $found 0 9] { say "$where: $line" }
    fail "$where: $spef gave [llength $found] warnings"
  }
  say "parasitics of $where read"
}

if {$top_spef ne ""} {
  read_parasitics $top_spef
} else {
  say "$top_name read without parasitics"
}
foreach tile $tiles {
  read_parasitics $tile_spef $tile
}

# Annotation report: the drivers one space in, the loads that a partial
# network misses two spaces in
set text [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp -line {^Found \d+ unannotated drivers} $text]
    || ![regexp -line {^Found \d+ partially unannotated drivers} $text]} {
  fail "report_parasitic_annotation gave no counts"
}
set missing [dict create unannotated {} partial {}]
set idle    0
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    if {$section eq "unannotated" && ![has_loads $name]} {
      incr idle
    } else {
      dict lappend missing $section $name
    }
  }
}
set levels [dict create top 0 tiles 0]
foreach name [concat {*}[dict values $missing]] { dict incr levels [level_of $name] }
say "[llength [dict get $missing unannotated]] drivers without parasitics,\
     [llength [dict get $missing partial]] with some loads missing\
     ([dict get $levels top] in the top, [dict get $levels tiles] in the tiles),\
     $idle without loads"
if {[dict get $levels top] + [dict get $levels tiles] && !$debug} {
  foreach name [lrange [concat {*}[dict values $missing]] 0 9] { say "not annotated: $name" }
  fail "the parasitics do not cover the netlist"
}

# ============================================================================
# Constraints
# ============================================================================
# The top's tree is taken as built when the clock port no longer drives
# register clock pins itself.
set direct 0
foreach pin [get_fanout -from [get_ports $tile_clock] -pin_levels 1 -flat] {
  if {[get_property $pin is_register_clock]} { incr direct }
}
set ::clock_tree_built [expr {$direct == 0}]
if {!$::clock_tree_built && !$debug} {
  fail "$top_name has no clock tree: its clock port drives $direct register clock pins"
}

# The port budgets count from the mean arrival at the top's own registers,
# as in the top's sign-off, where the tiles and SRAMs are abstracts and are
# left out. While the SDC is read, the register list that it measures hides
# the tiles' registers and the SRAMs.
rename sta::all_registers sta::all_registers_flat
proc sta::all_registers {args} {
  set kept {}
  foreach item [sta::all_registers_flat {*}$args] {
    set instance [expr {"-cells" in $args ? $item : [get_cells -of_objects $item]}]
    if {[level_of [get_full_name $instance]] eq "top" && ![is_memory $instance]} { lappend kept $item }
  }
  return $kept
}
set code [catch {captured [list read_sdc $::env(FLAT_SDC)]} text]
rename sta::all_registers {}
rename sta::all_registers_flat sta::all_registers
if {$code} { fail "read_sdc: $text" }
set found [warnings $text]
if {[llength $found]} { fail "read_sdc: [lindex $found 0]" }
if {[llength [all_clocks]] != 1} { fail "$::env(FLAT_SDC) defines [llength [all_clocks]] clocks, expected one" }
set clock [lindex [all_clocks] 0]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [array names ::clock_arrival::chosen] {
    say "port budgets from the clock arrival at [lindex [split $key ,] 1]"
  }
}

# ============================================================================
# Clocks
# ============================================================================
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  say "clocks propagated through the trees of both levels"
} else {
  # Before the top's tree exists the top stays ideal, and each tile's tree
  # is propagated from its roots. The roots are made sources of the clock
  # with ideal slew, and start early by the tile's mean insertion delay,
  # which is what the top's tree is built to do.
  set sources [get_property $clock sources]
  set roots   [dict create]
  foreach tile $tiles {
    set pins [tile_roots $tile]
    if {![llength $pins]} { fail "$tile/$tile_clock reaches no cell inside the tile" }
    dict set roots $tile $pins
  }
  set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
  create_clock -name [get_name $clock] -period [get_property $clock period] -waveform $waveform \
    [concat $sources {*}[dict values $roots]]
  set clock [lindex [all_clocks] 0]
  foreach tile $tiles {
    set_propagated_clock [dict get $roots $tile]
    set_assigned_transition 0 [dict get $roots $tile]
  }
  set tile_registers [dict create]
  foreach pin [all_registers -clock_pins] {
    set tile [lindex [split [get_full_name $pin] /] 0]
    if {[dict exists $roots $tile]} { dict lappend tile_registers $tile $pin }
  }
  foreach tile $tiles {
    set times {}
    foreach pin [dict get $tile_registers $tile] {
      set time [latency $pin]
      if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { fail "no clock reaches the registers of $tile" }
    set insertion [mean $times]
    set_clock_latency -source [expr {-$insertion}] [dict get $roots $tile]
    say [format "%s: top tree not built, tile tree starts %.3f ns early at its %d roots" \
      $tile $insertion [llength [dict get $roots $tile]]]
  }
}

set text [captured {check_setup -verbose -no_clock -loops -generated_clocks}]
if {[string trim $text] ne ""} { fail "check_setup: [lindex [split [string trim $text] \n] 0]" }

if {[info exists load_only]} return

# ============================================================================
# Worst paths
# ============================================================================
set paths  5
set fields {input_pin slew cap fanout}

foreach check {max min} title {setup hold} {
  puts "\n=== Worst $title paths, mode $mode, $corner\n"
  report_checks -path_delay $check -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields $fields -digits 3
}

# Paths across the tile edges
set edges [dict create \
  into   [get_pins -of_objects [get_cells $tiles] -filter "direction == input"] \
  out_of [get_pins -of_objects [get_cells $tiles] -filter "direction == output"]]
set crossing [dict create]
foreach check {max min} title {setup hold} {
  dict for {side pins} $edges {
    set ends [find_timing_paths -path_delay $check -through $pins -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { fail "no timed $title path leads [string map {_ { }} $side] a tile" }
    dict set crossing $title $side [sta::time_sta_ui [[lindex $ends 0] slack]]
    puts "\n=== Worst $title path [string map {_ { }} $side] a tile\n"
    report_checks -path_delay $check -through $pins -group_path_count 1 \
      -format full_clock_expanded -fields $fields -digits 3
  }
}

# ============================================================================
# Summary
# ============================================================================
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e6} { fail "no constrained path in mode $mode" }
}
set edge_setup [tcl::mathfunc::min {*}[dict values [dict get $crossing setup]]]
set edge_hold  [tcl::mathfunc::min {*}[dict values [dict get $crossing hold]]]
set met [expr {$setup_wns >= 0 && $hold_wns >= 0}]

puts ""
say [format "result %-5s %-15s setup %+7.3f ns (TNS %9.3f)  hold %+7.3f ns (TNS %9.3f)  tile edges setup %+7.3f hold %+7.3f  %s  %d s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $edge_setup $edge_hold \
  [expr {$met ? "met" : "VIOLATED"}] [expr {[clock seconds] - $started}]]

if {$debug} {
  puts "FLAT DEBUG"
  exit 0
}
if {!$met} { fail "timing is violated in mode $mode at $corner" }
puts "FLAT PASS"

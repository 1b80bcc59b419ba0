# ============================================================================
# views.tcl   Block abstract, netlist and one-corner Liberty view
# ============================================================================

foreach variable {VIEWS_ODB VIEWS_CORNER VIEWS_LIBERTY VIEWS_SDC VIEWS_OUT} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    puts "Error: views: $variable is not set"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)
set out    $::env(VIEWS_OUT)

foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
set block [[ord::get_db_block] getName]

# ============================================================================
# Parasitics
# ============================================================================
# Without VIEWS_SPEF, as for a dry run on an unrouted database, the block is
# timed on placement estimates.
if { [info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne "" } {
  read_spef $::env(VIEWS_SPEF)
} else {
  puts "views: no SPEF given, placement estimates"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
report_parasitic_annotation

# ============================================================================
# Constraints
# ============================================================================
# write_timing_model counts the SDC's driving cells, the clock port's
# included, and its port loads into every arc, while the integrator times
# the view with its own drivers and loads. Both commands are set aside
# while the mode's SDC is read.
set ::clock_tree_built 1
foreach command {set_driving_cell set_load} {
  rename $command views_$command
  proc $command {args} {}
}
read_sdc $::env(VIEWS_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename views_$command $command
}
set_propagated_clock [all_clocks]

# ============================================================================
# Views
# ============================================================================
write_timing_model -library_name ${block}_$corner -cell_name $block $out/${block}_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$block.lef

  # The netlist keeps the antenna diodes, which the SPEF connects, and
  # leaves out only cells without signal pins (fill and decap).
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach terminal [$master getMTerms] {
        if { [$terminal getSigType] ni {POWER GROUND} } {
          incr signals
        }
      }
      if { $signals == 0 } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$block.v
}

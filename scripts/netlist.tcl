# ============================================================================
# netlist.tcl   Verilog netlist of a block database
# ============================================================================

foreach variable {NETLIST_ODB NETLIST_FILE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "netlist: $variable is not set"
    exit 1
  }
}
set target $::env(NETLIST_FILE)
read_db $::env(NETLIST_ODB)
file mkdir [file dirname $target]
write_verilog $target.new

# An unchanged netlist keeps its date, so that simulations built on it are
# not rebuilt.
if {[file exists $target]} {
  set old [open $target]
  set new [open $target.new]
  set same [expr {[read $old] eq [read $new]}]
  close $old
  close $new
  if {$same} {
    file delete $target.new
    exit 0
  }
}
file rename -force $target.new $target

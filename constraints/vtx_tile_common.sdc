# ============================================================================
# vtx_tile_common.sdc   Clock and port budgets shared by every mode
# ============================================================================
# The mode file sets $period and its case analysis before sourcing this one.

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Interface
# ============================================================================
# Every port is registered at the tile edge, and the top owns 60% of the
# period on each side of it.
set inputs        [all_inputs -no_clocks]
set outputs       [all_outputs]
set outside_delay [expr {0.60 * $period}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.020 $outputs

# Budgets count from the mean clock arrival at the registers, which is the
# ideal edge before the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $outside_delay $inputs
set_input_delay  {*}$outside -min 0.0            $inputs
set_output_delay {*}$outside -max $outside_delay $outputs
set_output_delay {*}$outside -min 0.0            $outputs

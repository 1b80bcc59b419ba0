# ============================================================================
# vtx_top_flow.sdc   Flow constraints of the top level, scan free
# ============================================================================

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period 7.30 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Scan enable stays free, so that the flow repairs the shift paths too.
# Test mode only selects the reset bypass, which passes the rst_n pin
# straight to every asynchronous clear. Left free, it made the flow time
# that pin to some 18,000 clears within one 7.30 ns cycle, a path that only
# the shift mode has, at 40 ns. It is held off here as in func, and the
# bypass is timed by sign-off's shift mode.
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Port environment
# ============================================================================

set stream_in  [get_ports {hit_in_data[*] hit_in_valid trig_out_ready}]
set stream_out [get_ports {hit_in_ready trig_out_data[*] trig_out_valid}]
set test_in    [get_ports {rst_n scan_en test_mode scan_in[*]}]
set test_out   [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $stream_in $test_in]
set_load 0.020 [concat $stream_out $test_out]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ============================================================================
# Stream interface (link block)
# ============================================================================

set_input_delay  {*}$outside -min 0.0 $stream_in
set_input_delay  {*}$outside -max 2.9 $stream_in
set_output_delay {*}$outside -min 0.0 $stream_out
set_output_delay {*}$outside -max 2.6 $stream_out

# ============================================================================
# Reset and test interface
# ============================================================================

set_input_delay  {*}$outside -min 0.0 $test_in
set_input_delay  {*}$outside -max 3.6 $test_in
set_output_delay {*}$outside -min 0.0 $test_out
set_output_delay {*}$outside -max 3.6 $test_out

# Every sign-off mode holds scan_en and test_mode static. Here they get the
# whole period to reach their loads, so that repair builds no fast tree that
# no mode needs.
set_input_delay  {*}$outside -max 0.0 [get_ports {scan_en test_mode}]

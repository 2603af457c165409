# the flow reads this file with no mode set, so that scan paths get hold repair with the functional
# paths, while sign-off reads it in func or shift
if {![info exists mode]} {
  set mode flow
}

# clock
set period [dict get {flow 1111 func 1111 shift 5000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# the timing views are written without the clock's driving cell, which they would count into every arc
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# port budgets
# a boundary path gives the sending tile 768 ps, the channel 10 ps, neighbour skew 50 ps and the
# receiving tile 250 ps; for hold the sender delays its outputs by at least 56 ps
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max 828
set input_min 8
set output_max 310
set output_min -48

# feed, eastbound
set feed_in [get_ports {feed_in_valid feed_in_last feed_in_data[*]}]
set feed_out [get_ports {feed_out_valid feed_out_last feed_out_data[*]}]
set_input_delay {*}$outside -max $input_max $feed_in
set_input_delay {*}$outside -min $input_min $feed_in
set_output_delay {*}$outside -max $output_max $feed_out
set_output_delay {*}$outside -min $output_min $feed_out
# the valid gates the feed register clock, whose gate sits about 170 ps up the tree, and leaves the
# sender straight from a register, so the pair splits the boundary evenly
set_input_delay {*}$outside -max 578 [get_ports feed_in_valid]
set_output_delay {*}$outside -max 560 [get_ports feed_out_valid]

# merge, westbound
set merge_in [get_ports {merge_in_valid merge_in_last merge_in_data[*]}]
set merge_out [get_ports {merge_out_valid merge_out_last merge_out_data[*]}]
set_input_delay {*}$outside -max $input_max $merge_in
set_input_delay {*}$outside -min $input_min $merge_in
set_output_delay {*}$outside -max $output_max $merge_out
set_output_delay {*}$outside -min $output_min $merge_out

# reset and tile index, eastbound
set chain_in [get_ports {rst_in_n index_in[*]}]
set chain_out [get_ports {rst_out_n index_out[*]}]
set_input_delay {*}$outside -max $input_max $chain_in
set_input_delay {*}$outside -min $input_min $chain_in
set_output_delay {*}$outside -max $output_max $chain_out
set_output_delay {*}$outside -min $output_min $chain_out

# scan
set scan_inputs [get_ports {scan_en scan_in[*] scan_back_in[*]}]
set scan_outputs [get_ports {scan_out[*] scan_back_out[*]}]
set_input_delay {*}$outside -max $input_max $scan_inputs
# scan_en changes only in shift mode, where the cycle is 5 ns; the flow times it against the core
# clock with the whole cycle for its buffer tree instead of the boundary budget
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
set_input_delay {*}$outside -min $input_min $scan_inputs
set_output_delay {*}$outside -max $output_max $scan_outputs
set_output_delay {*}$outside -min $output_min $scan_outputs

# Cluster constraints, functional mode

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan and the clock gates' test enable off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Port environment
# The hand-off timing views are written without the driver, which
# write_timing_model would count into every arc.
if {![info exists ::cluster_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
# Memories carry a typical view only, so their delays get twice the derate
# and their setup and hold times 10% more. A check grows with a derate above
# 1 on either side, so the hold time takes 1.10 early, not 0.90.
set memories [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $memories]} {
  set_timing_derate -cell_delay -early 0.90 $memories
  set_timing_derate -cell_delay -late 1.10 $memories
  set_timing_derate -cell_check -early 1.10 $memories
  set_timing_derate -cell_check -late 1.10 $memories
}

source /opt/signoff/sdc.tcl

# clk: west streams
set at_clk [at_mean_arrival clk]
set stream_in [get_ports {band_valid* band_data* vec_valid* vec_data* rst_n}]
set stream_out [get_ports {band_credit* vec_credit*}]
set_input_delay {*}$at_clk -max 500 $stream_in
set_input_delay {*}$at_clk -min 0 $stream_in
set_output_delay {*}$at_clk -max 500 $stream_out
set_output_delay {*}$at_clk -min 0 $stream_out

# clk: east results
set result_out [get_ports {res_valid* res_data*}]
set_output_delay {*}$at_clk -max 555 $result_out
set_output_delay {*}$at_clk -min 0 $result_out

# clk: test ports
set clk_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$at_clk -max 500 $clk_test_in
set_input_delay {*}$at_clk -min 0 $clk_test_in
set_output_delay {*}$at_clk -max 500 $clk_test_out
set_output_delay {*}$at_clk -min 0 $clk_test_out

# pclk: APB and scan chain 8
set at_pclk [at_mean_arrival pclk]
set apb_in [get_ports {paddr* psel penable pwrite pwdata* presetn scan_in[8]}]
set apb_out [get_ports {prdata* pready pslverr scan_out[8]}]
set_input_delay {*}$at_pclk -max 4000 $apb_in
set_input_delay {*}$at_pclk -min 0 $apb_in
set_output_delay {*}$at_pclk -max 4000 $apb_out
set_output_delay {*}$at_pclk -min 0 $apb_out

# clk and pclk crossings
# Every path between the two clocks ends on a sync_2ff or carries data that a
# synchronized request qualifies, so the clocks' phase is meaningless. Bound
# the wire and logic delay to one clk period instead, and drop the hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 1111
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1111
# Hold between the two clocks has no meaning, while the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

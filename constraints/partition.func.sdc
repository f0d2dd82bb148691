# spmv_partition, functional mode
# Times in ps, capacitance in fF.

# clk
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# scan_en and test_mode are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# test_mode low lets every clock gate follow its enable.
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
# The partition's timing views are written without the driver, which
# write_timing_model would count into every arc, and the cluster's own cells
# drive the pins there.
if {![info exists ::partition_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memory has a typical view only, so it takes 10% on its delays and on
# the setup and hold times of its inputs. A check grows with a derate above 1
# on either side, so the hold time takes 1.10 early, not 0.90.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets
# An input arrives 35% of the period after the clock, and an output is due
# 35% of the period before the next edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.35 * $period)}]

# West streams
set_input_delay {*}$outside -max $budget [get_ports {band_valid band_data[*] vec_valid vec_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {band_valid band_data[*] vec_valid vec_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports {band_credit vec_credit}]
set_output_delay {*}$outside -min 0 [get_ports {band_credit vec_credit}]

# East results
set_output_delay {*}$outside -max $budget [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# North control, register port, status and memory test
set_input_delay {*}$outside -max $budget [get_ports {rst_n cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] bist_mode bist_read bist_write bist_addr[*] bist_data}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] bist_mode bist_read bist_write bist_addr[*] bist_data}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_done cfg_error cfg_rdata[*] sts_idle bist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_done cfg_error cfg_rdata[*] sts_idle bist_fail[*]}]

# North scan
set_input_delay {*}$outside -max $budget [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

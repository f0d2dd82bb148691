# spmv_cluster flow constraints

source constraints/cluster.func.sdc

# Free the test controls
# Placement and repair then see the shift paths too, chiefly their hold.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]


# Give the test controls the shift period
# They change only between shift and capture, at 10 ns, so their setup here
# counts nine more cycles and their hold stays at the launch edge. Into the
# pclk flops, where the crossing bound takes precedence, they get the
# shift period as a bound of their own.
set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}]
set_max_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks pclk] 10000

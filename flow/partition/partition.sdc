# spmv_partition flow constraints

source constraints/partition.func.sdc

# Free the test controls
# Placement and repair then see the shift paths too, chiefly their hold.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

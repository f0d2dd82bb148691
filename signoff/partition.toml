# Iloilo-SPMV partition sign-off
include = "signoff/partition.limits.toml"
design = "designs/partition.json"

[files]
synth = "build/partition/results/asap7/spmv_partition/base/1_2_yosys.v"
odb = "build/partition/results/asap7/spmv_partition/base/6_final.odb"
gds = "build/partition/results/asap7/spmv_partition/base/6_final.gds"

# The kit's memory view with its placeholder power tables removed, one copy
# for each role
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/partition/lib/fakeregfile_128x64_slow.lib", typical = "build/partition/lib/fakeregfile_128x64_typical.lib", fast = "build/partition/lib/fakeregfile_128x64_fast.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/partition.shift.sdc"]

# Port budgets: a partition input arrives 35% of the period after the clock,
# and an output is due 35% before the next edge.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.389]
output_ns = [0.0, 0.389]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the chains are inserted after synthesis"

[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

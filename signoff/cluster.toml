# Iloilo-SPMV cluster sign-off
include = "signoff/cluster.limits.toml"
design = "design.json"

[files]
synth = "build/cluster/results/asap7/spmv_cluster/base/1_2_yosys.v"
odb = "build/cluster/results/asap7/spmv_cluster/base/6_final.odb"
gds = "build/cluster/results/asap7/spmv_cluster/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the top's chain segments are inserted after synthesis"

[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# The partition is a hardened block: its abstract and timing views come from
# the partition flow.
[[macro]]
name = "spmv_partition"
lef = "build/partition/abstract/spmv_partition.lef"
gds = "build/partition/results/asap7/spmv_partition/base/6_final.gds"
lib = { slow = "build/partition/abstract/spmv_partition_slow.lib", typical = "build/partition/abstract/spmv_partition_typical.lib", fast = "build/partition/abstract/spmv_partition_fast.lib" }

# Scan ports in functional mode carry no traffic, since scan_en and test_mode
# are held at 0; they keep the west streams' budget so that every port is
# constrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

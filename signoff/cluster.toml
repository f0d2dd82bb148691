# Iloilo-SPMV cluster sign-off
include = ["signoff/cluster.limits.toml", "signoff/cluster_sources.toml"]
design = "design.json"
# The top holds eight copies of the partition, so its tools run longer.
patience = 3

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

# Crossings between clk and pclk
# Each access is a four-phase handshake. The request fields are held from
# before the request rises until the acknowledge is seen, and the response
# fields from before the acknowledge rises until the request falls, so each
# side takes them only on its synchronized handshake signal.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_clk.acknowledge", "u_apb_clk.reset_flag", "u_apb_pclk.request", "u_apb_pclk.reset_flag_ack"]
reason = "handshake request and acknowledge, and the clk reset flag and its acknowledge, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb_pclk.request_write", "u_apb_pclk.request_wdata", "u_apb_pclk.request_addr"]
to = ["u_apb_clk.cfg_write", "u_apb_clk.cfg_wdata", "u_apb_clk.access_addr"]
reason = "request fields held while the request is high; the clk side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_clk.response_error", "u_apb_clk.response_rdata"]
to = ["u_apb_pclk.pslverr", "u_apb_pclk.prdata"]
reason = "response fields held while the acknowledge is high; the pclk side loads them on the synchronized acknowledge"

# Registers are word aligned, so the byte address bits are ignored.
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB registers are 32-bit words at multiples of 4; paddr[1:0] is ignored, as the interface states"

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
# the partition flow, and its whole sign-off run must pass on the same layout.
[[macro]]
name = "spmv_partition"
lef = "build/partition/abstract/spmv_partition.lef"
gds = "build/partition/results/asap7/spmv_partition/base/6_final.gds"
lib = { slow = "build/partition/abstract/spmv_partition_slow.lib", typical = "build/partition/abstract/spmv_partition_typical.lib", fast = "build/partition/abstract/spmv_partition_fast.lib" }
report = "build/signoff/partition/report.json"

# Scan ports in functional mode carry no traffic, since scan_en and test_mode
# are held at 0; they keep the west streams' budget so that every port is
# constrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

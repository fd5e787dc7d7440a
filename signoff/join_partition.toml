include = "signoff/join_partition.limits.toml"
design = "designs/join_partition.json"

[files]
synth = "build/join_partition/results/1_2_yosys.v"
odb = "build/join_partition/eco_3/6_final.odb"
gds = "build/join_partition/eco_3/6_final.gds"

# The kit's views stand for the macros, with our own behavioural models.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# Port budgets at the spine, derived in the SDC
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.005, 0.3]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.005, 3.0]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["flow/sdc/join_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/join_partition.sdc"]

# The top's grid lands on the partition's M6 strap pins, so the default feed
# over every block pin on its highest layer stands for it, and no source
# points are given.
[power]
mode = "func"

# The BIST steps through one read, one write, or a read and then its write at each
# address. Element 0 only writes, elements 1 to 4 read and then write, and element 5
# only reads, so every active cycle that does not open a write phase ends its
# address, and the implicit else of this test never runs.
[[coverage.exclude]]
module = "partition_bist"
text = ["end else if (address_done) begin"]
reason = "address_done is always high in an active cycle that does not open a write phase"

# Scan flops are swapped in and stitched by the flow, so the netlists are
# compared with the RTL in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after floorplan and stitched after global placement"

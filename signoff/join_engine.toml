include = "signoff/join_engine.limits.toml"
design = "design.json"

[vars]
partition_views = "build/join_partition/views"

[files]
synth = "build/join_engine/results/asap7/join_engine/base/1_2_yosys.v"
odb = "build/join_engine/swap/6_final.odb"
gds = "build/join_engine/swap/6_final.gds"

# The hardened partition, by the views of its own build
[[macro]]
name = "join_partition"
lef = "$partition_views/join_partition.lef"
gds = "$partition_views/join_partition.gds"
lib = { slow = "$partition_views/join_partition_slow.lib", typical = "$partition_views/join_partition_typ.lib", fast = "$partition_views/join_partition_fast.lib" }

# Its memories, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# Clocks, resets, the regulator and the test pins carry a driver and a load but no budget
[[timing.port]]
name = "*"
modes = ["func", "off"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Outside shift only the scan ports' wires are bounded (set_max_delay). In func the SDC gives both a zero delay
# from the mean clk arrival. In off the partitions' clocks are stopped, so nothing times scan_in, and it keeps the
# input stream's budget.
[[timing.port]]
name = "scan_in*"
modes = ["off"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func", "off"]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In shift every port keeps at least the input stream's budget, against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["flow/sdc/join_engine.sdc"]

[[mode]]
name = "off"
sdc = ["flow/sdc/join_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/join_engine.sdc"]

# Bumps on a 50 um grid round the spine's centre line, each fed on the M9 straps of its net under its 16 um pad.
# The points are generated: make engine-bump-sources prints them (flow/engine/bump_sources.tcl) from the floorplan.
[power]
mode = "func"
sources.VDD = [
  ["M9", 29.080, 162.730],
  ["M9", 29.080, 164.730],
  ["M9", 29.080, 166.730],
  ["M9", 29.080, 168.730],
  ["M9", 29.080, 170.730],
  ["M9", 29.080, 172.730],
  ["M9", 29.080, 174.730],
  ["M9", 29.080, 176.730],
  ["M9", 20.080, 162.730],
  ["M9", 20.080, 164.730],
  ["M9", 20.080, 166.730],
  ["M9", 20.080, 168.730],
  ["M9", 20.080, 170.730],
  ["M9", 20.080, 172.730],
  ["M9", 20.080, 174.730],
  ["M9", 20.080, 176.730],
  ["M9", 128.080, 162.730],
  ["M9", 128.080, 164.730],
  ["M9", 128.080, 166.730],
  ["M9", 128.080, 168.730],
  ["M9", 128.080, 170.730],
  ["M9", 128.080, 172.730],
  ["M9", 128.080, 174.730],
  ["M9", 128.080, 176.730],
  ["M9", 119.080, 162.730],
  ["M9", 119.080, 164.730],
  ["M9", 119.080, 166.730],
  ["M9", 119.080, 168.730],
  ["M9", 119.080, 170.730],
  ["M9", 119.080, 172.730],
  ["M9", 119.080, 174.730],
  ["M9", 119.080, 176.730],
  ["M9", 227.080, 162.730],
  ["M9", 227.080, 164.730],
  ["M9", 227.080, 166.730],
  ["M9", 227.080, 168.730],
  ["M9", 227.080, 170.730],
  ["M9", 227.080, 172.730],
  ["M9", 227.080, 174.730],
  ["M9", 227.080, 176.730],
  ["M9", 218.080, 162.730],
  ["M9", 218.080, 164.730],
  ["M9", 218.080, 166.730],
  ["M9", 218.080, 168.730],
  ["M9", 218.080, 170.730],
  ["M9", 218.080, 172.730],
  ["M9", 218.080, 174.730],
  ["M9", 218.080, 176.730],
  ["M9", 326.080, 162.730],
  ["M9", 326.080, 164.730],
  ["M9", 326.080, 166.730],
  ["M9", 326.080, 168.730],
  ["M9", 326.080, 170.730],
  ["M9", 326.080, 172.730],
  ["M9", 326.080, 174.730],
  ["M9", 326.080, 176.730],
  ["M9", 317.080, 162.730],
  ["M9", 317.080, 164.730],
  ["M9", 317.080, 166.730],
  ["M9", 317.080, 168.730],
  ["M9", 317.080, 170.730],
  ["M9", 317.080, 172.730],
  ["M9", 317.080, 174.730],
  ["M9", 317.080, 176.730],
  ["M9", 425.080, 162.730],
  ["M9", 425.080, 164.730],
  ["M9", 425.080, 166.730],
  ["M9", 425.080, 168.730],
  ["M9", 425.080, 170.730],
  ["M9", 425.080, 172.730],
  ["M9", 425.080, 174.730],
  ["M9", 425.080, 176.730],
  ["M9", 416.080, 162.730],
  ["M9", 416.080, 164.730],
  ["M9", 416.080, 166.730],
  ["M9", 416.080, 168.730],
  ["M9", 416.080, 170.730],
  ["M9", 416.080, 172.730],
  ["M9", 416.080, 174.730],
  ["M9", 416.080, 176.730],
  ["M9", 524.080, 162.730],
  ["M9", 524.080, 164.730],
  ["M9", 524.080, 166.730],
  ["M9", 524.080, 168.730],
  ["M9", 524.080, 170.730],
  ["M9", 524.080, 172.730],
  ["M9", 524.080, 174.730],
  ["M9", 524.080, 176.730],
  ["M9", 515.080, 162.730],
  ["M9", 515.080, 164.730],
  ["M9", 515.080, 166.730],
  ["M9", 515.080, 168.730],
  ["M9", 515.080, 170.730],
  ["M9", 515.080, 172.730],
  ["M9", 515.080, 174.730],
  ["M9", 515.080, 176.730],
  ["M9", 623.080, 162.730],
  ["M9", 623.080, 164.730],
  ["M9", 623.080, 166.730],
  ["M9", 623.080, 168.730],
  ["M9", 623.080, 170.730],
  ["M9", 623.080, 172.730],
  ["M9", 623.080, 174.730],
  ["M9", 623.080, 176.730],
]
sources.VDD_JN = [
  ["M9", 80.080, 12.730],
  ["M9", 80.080, 14.730],
  ["M9", 80.080, 16.730],
  ["M9", 80.080, 18.730],
  ["M9", 80.080, 20.730],
  ["M9", 80.080, 22.730],
  ["M9", 80.080, 24.730],
  ["M9", 80.080, 26.730],
  ["M9", 71.080, 12.730],
  ["M9", 71.080, 14.730],
  ["M9", 71.080, 16.730],
  ["M9", 71.080, 18.730],
  ["M9", 71.080, 20.730],
  ["M9", 71.080, 22.730],
  ["M9", 71.080, 24.730],
  ["M9", 71.080, 26.730],
  ["M9", 179.080, 12.730],
  ["M9", 179.080, 14.730],
  ["M9", 179.080, 16.730],
  ["M9", 179.080, 18.730],
  ["M9", 179.080, 20.730],
  ["M9", 179.080, 22.730],
  ["M9", 179.080, 24.730],
  ["M9", 179.080, 26.730],
  ["M9", 170.080, 12.730],
  ["M9", 170.080, 14.730],
  ["M9", 170.080, 16.730],
  ["M9", 170.080, 18.730],
  ["M9", 170.080, 20.730],
  ["M9", 170.080, 22.730],
  ["M9", 170.080, 24.730],
  ["M9", 170.080, 26.730],
  ["M9", 278.080, 12.730],
  ["M9", 278.080, 14.730],
  ["M9", 278.080, 16.730],
  ["M9", 278.080, 18.730],
  ["M9", 278.080, 20.730],
  ["M9", 278.080, 22.730],
  ["M9", 278.080, 24.730],
  ["M9", 278.080, 26.730],
  ["M9", 269.080, 12.730],
  ["M9", 269.080, 14.730],
  ["M9", 269.080, 16.730],
  ["M9", 269.080, 18.730],
  ["M9", 269.080, 20.730],
  ["M9", 269.080, 22.730],
  ["M9", 269.080, 24.730],
  ["M9", 269.080, 26.730],
  ["M9", 377.080, 12.730],
  ["M9", 377.080, 14.730],
  ["M9", 377.080, 16.730],
  ["M9", 377.080, 18.730],
  ["M9", 377.080, 20.730],
  ["M9", 377.080, 22.730],
  ["M9", 377.080, 24.730],
  ["M9", 377.080, 26.730],
  ["M9", 368.080, 12.730],
  ["M9", 368.080, 14.730],
  ["M9", 368.080, 16.730],
  ["M9", 368.080, 18.730],
  ["M9", 368.080, 20.730],
  ["M9", 368.080, 22.730],
  ["M9", 368.080, 24.730],
  ["M9", 368.080, 26.730],
  ["M9", 476.080, 12.730],
  ["M9", 476.080, 14.730],
  ["M9", 476.080, 16.730],
  ["M9", 476.080, 18.730],
  ["M9", 476.080, 20.730],
  ["M9", 476.080, 22.730],
  ["M9", 476.080, 24.730],
  ["M9", 476.080, 26.730],
  ["M9", 467.080, 12.730],
  ["M9", 467.080, 14.730],
  ["M9", 467.080, 16.730],
  ["M9", 467.080, 18.730],
  ["M9", 467.080, 20.730],
  ["M9", 467.080, 22.730],
  ["M9", 467.080, 24.730],
  ["M9", 467.080, 26.730],
  ["M9", 575.080, 12.730],
  ["M9", 575.080, 14.730],
  ["M9", 575.080, 16.730],
  ["M9", 575.080, 18.730],
  ["M9", 575.080, 20.730],
  ["M9", 575.080, 22.730],
  ["M9", 575.080, 24.730],
  ["M9", 575.080, 26.730],
  ["M9", 566.080, 12.730],
  ["M9", 566.080, 14.730],
  ["M9", 566.080, 16.730],
  ["M9", 566.080, 18.730],
  ["M9", 566.080, 20.730],
  ["M9", 566.080, 22.730],
  ["M9", 566.080, 24.730],
  ["M9", 566.080, 26.730],
  ["M9", 26.080, 62.730],
  ["M9", 26.080, 64.730],
  ["M9", 26.080, 66.730],
  ["M9", 26.080, 68.730],
  ["M9", 26.080, 70.730],
  ["M9", 26.080, 72.730],
  ["M9", 26.080, 74.730],
  ["M9", 26.080, 76.730],
  ["M9", 17.080, 62.730],
  ["M9", 17.080, 64.730],
  ["M9", 17.080, 66.730],
  ["M9", 17.080, 68.730],
  ["M9", 17.080, 70.730],
  ["M9", 17.080, 72.730],
  ["M9", 17.080, 74.730],
  ["M9", 17.080, 76.730],
  ["M9", 125.080, 62.730],
  ["M9", 125.080, 64.730],
  ["M9", 125.080, 66.730],
  ["M9", 125.080, 68.730],
  ["M9", 125.080, 70.730],
  ["M9", 125.080, 72.730],
  ["M9", 125.080, 74.730],
  ["M9", 125.080, 76.730],
  ["M9", 116.080, 62.730],
  ["M9", 116.080, 64.730],
  ["M9", 116.080, 66.730],
  ["M9", 116.080, 68.730],
  ["M9", 116.080, 70.730],
  ["M9", 116.080, 72.730],
  ["M9", 116.080, 74.730],
  ["M9", 116.080, 76.730],
  ["M9", 224.080, 62.730],
  ["M9", 224.080, 64.730],
  ["M9", 224.080, 66.730],
  ["M9", 224.080, 68.730],
  ["M9", 224.080, 70.730],
  ["M9", 224.080, 72.730],
  ["M9", 224.080, 74.730],
  ["M9", 224.080, 76.730],
  ["M9", 215.080, 62.730],
  ["M9", 215.080, 64.730],
  ["M9", 215.080, 66.730],
  ["M9", 215.080, 68.730],
  ["M9", 215.080, 70.730],
  ["M9", 215.080, 72.730],
  ["M9", 215.080, 74.730],
  ["M9", 215.080, 76.730],
  ["M9", 323.080, 62.730],
  ["M9", 323.080, 64.730],
  ["M9", 323.080, 66.730],
  ["M9", 323.080, 68.730],
  ["M9", 323.080, 70.730],
  ["M9", 323.080, 72.730],
  ["M9", 323.080, 74.730],
  ["M9", 323.080, 76.730],
  ["M9", 422.080, 62.730],
  ["M9", 422.080, 64.730],
  ["M9", 422.080, 66.730],
  ["M9", 422.080, 68.730],
  ["M9", 422.080, 70.730],
  ["M9", 422.080, 72.730],
  ["M9", 422.080, 74.730],
  ["M9", 422.080, 76.730],
  ["M9", 530.080, 62.730],
  ["M9", 530.080, 64.730],
  ["M9", 530.080, 66.730],
  ["M9", 530.080, 68.730],
  ["M9", 530.080, 70.730],
  ["M9", 530.080, 72.730],
  ["M9", 530.080, 74.730],
  ["M9", 530.080, 76.730],
  ["M9", 521.080, 62.730],
  ["M9", 521.080, 64.730],
  ["M9", 521.080, 66.730],
  ["M9", 521.080, 68.730],
  ["M9", 521.080, 70.730],
  ["M9", 521.080, 72.730],
  ["M9", 521.080, 74.730],
  ["M9", 521.080, 76.730],
  ["M9", 629.080, 62.730],
  ["M9", 629.080, 64.730],
  ["M9", 629.080, 66.730],
  ["M9", 629.080, 68.730],
  ["M9", 629.080, 70.730],
  ["M9", 629.080, 72.730],
  ["M9", 629.080, 74.730],
  ["M9", 629.080, 76.730],
  ["M9", 620.080, 62.730],
  ["M9", 620.080, 64.730],
  ["M9", 620.080, 66.730],
  ["M9", 620.080, 68.730],
  ["M9", 620.080, 70.730],
  ["M9", 620.080, 72.730],
  ["M9", 620.080, 74.730],
  ["M9", 620.080, 76.730],
  ["M9", 80.080, 112.730],
  ["M9", 80.080, 114.730],
  ["M9", 80.080, 116.730],
  ["M9", 80.080, 118.730],
  ["M9", 80.080, 120.730],
  ["M9", 80.080, 122.730],
  ["M9", 80.080, 124.730],
  ["M9", 80.080, 126.730],
  ["M9", 71.080, 112.730],
  ["M9", 71.080, 114.730],
  ["M9", 71.080, 116.730],
  ["M9", 71.080, 118.730],
  ["M9", 71.080, 120.730],
  ["M9", 71.080, 122.730],
  ["M9", 71.080, 124.730],
  ["M9", 71.080, 126.730],
  ["M9", 179.080, 112.730],
  ["M9", 179.080, 114.730],
  ["M9", 179.080, 116.730],
  ["M9", 179.080, 118.730],
  ["M9", 179.080, 120.730],
  ["M9", 179.080, 122.730],
  ["M9", 179.080, 124.730],
  ["M9", 179.080, 126.730],
  ["M9", 170.080, 112.730],
  ["M9", 170.080, 114.730],
  ["M9", 170.080, 116.730],
  ["M9", 170.080, 118.730],
  ["M9", 170.080, 120.730],
  ["M9", 170.080, 122.730],
  ["M9", 170.080, 124.730],
  ["M9", 170.080, 126.730],
  ["M9", 278.080, 112.730],
  ["M9", 278.080, 114.730],
  ["M9", 278.080, 116.730],
  ["M9", 278.080, 118.730],
  ["M9", 278.080, 120.730],
  ["M9", 278.080, 122.730],
  ["M9", 278.080, 124.730],
  ["M9", 278.080, 126.730],
  ["M9", 269.080, 112.730],
  ["M9", 269.080, 114.730],
  ["M9", 269.080, 116.730],
  ["M9", 269.080, 118.730],
  ["M9", 269.080, 120.730],
  ["M9", 269.080, 122.730],
  ["M9", 269.080, 124.730],
  ["M9", 269.080, 126.730],
  ["M9", 377.080, 112.730],
  ["M9", 377.080, 114.730],
  ["M9", 377.080, 116.730],
  ["M9", 377.080, 118.730],
  ["M9", 377.080, 120.730],
  ["M9", 377.080, 122.730],
  ["M9", 377.080, 124.730],
  ["M9", 377.080, 126.730],
  ["M9", 368.080, 112.730],
  ["M9", 368.080, 114.730],
  ["M9", 368.080, 116.730],
  ["M9", 368.080, 118.730],
  ["M9", 368.080, 120.730],
  ["M9", 368.080, 122.730],
  ["M9", 368.080, 124.730],
  ["M9", 368.080, 126.730],
  ["M9", 476.080, 112.730],
  ["M9", 476.080, 114.730],
  ["M9", 476.080, 116.730],
  ["M9", 476.080, 118.730],
  ["M9", 476.080, 120.730],
  ["M9", 476.080, 122.730],
  ["M9", 476.080, 124.730],
  ["M9", 476.080, 126.730],
  ["M9", 467.080, 112.730],
  ["M9", 467.080, 114.730],
  ["M9", 467.080, 116.730],
  ["M9", 467.080, 118.730],
  ["M9", 467.080, 120.730],
  ["M9", 467.080, 122.730],
  ["M9", 467.080, 124.730],
  ["M9", 467.080, 126.730],
  ["M9", 575.080, 112.730],
  ["M9", 575.080, 114.730],
  ["M9", 575.080, 116.730],
  ["M9", 575.080, 118.730],
  ["M9", 575.080, 120.730],
  ["M9", 575.080, 122.730],
  ["M9", 575.080, 124.730],
  ["M9", 575.080, 126.730],
  ["M9", 566.080, 112.730],
  ["M9", 566.080, 114.730],
  ["M9", 566.080, 116.730],
  ["M9", 566.080, 118.730],
  ["M9", 566.080, 120.730],
  ["M9", 566.080, 122.730],
  ["M9", 566.080, 124.730],
  ["M9", 566.080, 126.730],
  ["M9", 80.080, 212.730],
  ["M9", 80.080, 214.730],
  ["M9", 80.080, 216.730],
  ["M9", 80.080, 218.730],
  ["M9", 80.080, 220.730],
  ["M9", 80.080, 222.730],
  ["M9", 80.080, 224.730],
  ["M9", 80.080, 226.730],
  ["M9", 71.080, 212.730],
  ["M9", 71.080, 214.730],
  ["M9", 71.080, 216.730],
  ["M9", 71.080, 218.730],
  ["M9", 71.080, 220.730],
  ["M9", 71.080, 222.730],
  ["M9", 71.080, 224.730],
  ["M9", 71.080, 226.730],
  ["M9", 179.080, 212.730],
  ["M9", 179.080, 214.730],
  ["M9", 179.080, 216.730],
  ["M9", 179.080, 218.730],
  ["M9", 179.080, 220.730],
  ["M9", 179.080, 222.730],
  ["M9", 179.080, 224.730],
  ["M9", 179.080, 226.730],
  ["M9", 170.080, 212.730],
  ["M9", 170.080, 214.730],
  ["M9", 170.080, 216.730],
  ["M9", 170.080, 218.730],
  ["M9", 170.080, 220.730],
  ["M9", 170.080, 222.730],
  ["M9", 170.080, 224.730],
  ["M9", 170.080, 226.730],
  ["M9", 278.080, 212.730],
  ["M9", 278.080, 214.730],
  ["M9", 278.080, 216.730],
  ["M9", 278.080, 218.730],
  ["M9", 278.080, 220.730],
  ["M9", 278.080, 222.730],
  ["M9", 278.080, 224.730],
  ["M9", 278.080, 226.730],
  ["M9", 269.080, 212.730],
  ["M9", 269.080, 214.730],
  ["M9", 269.080, 216.730],
  ["M9", 269.080, 218.730],
  ["M9", 269.080, 220.730],
  ["M9", 269.080, 222.730],
  ["M9", 269.080, 224.730],
  ["M9", 269.080, 226.730],
  ["M9", 377.080, 212.730],
  ["M9", 377.080, 214.730],
  ["M9", 377.080, 216.730],
  ["M9", 377.080, 218.730],
  ["M9", 377.080, 220.730],
  ["M9", 377.080, 222.730],
  ["M9", 377.080, 224.730],
  ["M9", 377.080, 226.730],
  ["M9", 368.080, 212.730],
  ["M9", 368.080, 214.730],
  ["M9", 368.080, 216.730],
  ["M9", 368.080, 218.730],
  ["M9", 368.080, 220.730],
  ["M9", 368.080, 222.730],
  ["M9", 368.080, 224.730],
  ["M9", 368.080, 226.730],
  ["M9", 476.080, 212.730],
  ["M9", 476.080, 214.730],
  ["M9", 476.080, 216.730],
  ["M9", 476.080, 218.730],
  ["M9", 476.080, 220.730],
  ["M9", 476.080, 222.730],
  ["M9", 476.080, 224.730],
  ["M9", 476.080, 226.730],
  ["M9", 467.080, 212.730],
  ["M9", 467.080, 214.730],
  ["M9", 467.080, 216.730],
  ["M9", 467.080, 218.730],
  ["M9", 467.080, 220.730],
  ["M9", 467.080, 222.730],
  ["M9", 467.080, 224.730],
  ["M9", 467.080, 226.730],
  ["M9", 575.080, 212.730],
  ["M9", 575.080, 214.730],
  ["M9", 575.080, 216.730],
  ["M9", 575.080, 218.730],
  ["M9", 575.080, 220.730],
  ["M9", 575.080, 222.730],
  ["M9", 575.080, 224.730],
  ["M9", 575.080, 226.730],
  ["M9", 566.080, 212.730],
  ["M9", 566.080, 214.730],
  ["M9", 566.080, 216.730],
  ["M9", 566.080, 218.730],
  ["M9", 566.080, 220.730],
  ["M9", 566.080, 222.730],
  ["M9", 566.080, 224.730],
  ["M9", 566.080, 226.730],
  ["M9", 26.080, 262.730],
  ["M9", 26.080, 264.730],
  ["M9", 26.080, 266.730],
  ["M9", 26.080, 268.730],
  ["M9", 26.080, 270.730],
  ["M9", 26.080, 272.730],
  ["M9", 26.080, 274.730],
  ["M9", 26.080, 276.730],
  ["M9", 17.080, 262.730],
  ["M9", 17.080, 264.730],
  ["M9", 17.080, 266.730],
  ["M9", 17.080, 268.730],
  ["M9", 17.080, 270.730],
  ["M9", 17.080, 272.730],
  ["M9", 17.080, 274.730],
  ["M9", 17.080, 276.730],
  ["M9", 125.080, 262.730],
  ["M9", 125.080, 264.730],
  ["M9", 125.080, 266.730],
  ["M9", 125.080, 268.730],
  ["M9", 125.080, 270.730],
  ["M9", 125.080, 272.730],
  ["M9", 125.080, 274.730],
  ["M9", 125.080, 276.730],
  ["M9", 116.080, 262.730],
  ["M9", 116.080, 264.730],
  ["M9", 116.080, 266.730],
  ["M9", 116.080, 268.730],
  ["M9", 116.080, 270.730],
  ["M9", 116.080, 272.730],
  ["M9", 116.080, 274.730],
  ["M9", 116.080, 276.730],
  ["M9", 224.080, 262.730],
  ["M9", 224.080, 264.730],
  ["M9", 224.080, 266.730],
  ["M9", 224.080, 268.730],
  ["M9", 224.080, 270.730],
  ["M9", 224.080, 272.730],
  ["M9", 224.080, 274.730],
  ["M9", 224.080, 276.730],
  ["M9", 215.080, 262.730],
  ["M9", 215.080, 264.730],
  ["M9", 215.080, 266.730],
  ["M9", 215.080, 268.730],
  ["M9", 215.080, 270.730],
  ["M9", 215.080, 272.730],
  ["M9", 215.080, 274.730],
  ["M9", 215.080, 276.730],
  ["M9", 323.080, 262.730],
  ["M9", 323.080, 264.730],
  ["M9", 323.080, 266.730],
  ["M9", 323.080, 268.730],
  ["M9", 323.080, 270.730],
  ["M9", 323.080, 272.730],
  ["M9", 323.080, 274.730],
  ["M9", 323.080, 276.730],
  ["M9", 422.080, 262.730],
  ["M9", 422.080, 264.730],
  ["M9", 422.080, 266.730],
  ["M9", 422.080, 268.730],
  ["M9", 422.080, 270.730],
  ["M9", 422.080, 272.730],
  ["M9", 422.080, 274.730],
  ["M9", 422.080, 276.730],
  ["M9", 530.080, 262.730],
  ["M9", 530.080, 264.730],
  ["M9", 530.080, 266.730],
  ["M9", 530.080, 268.730],
  ["M9", 530.080, 270.730],
  ["M9", 530.080, 272.730],
  ["M9", 530.080, 274.730],
  ["M9", 530.080, 276.730],
  ["M9", 521.080, 262.730],
  ["M9", 521.080, 264.730],
  ["M9", 521.080, 266.730],
  ["M9", 521.080, 268.730],
  ["M9", 521.080, 270.730],
  ["M9", 521.080, 272.730],
  ["M9", 521.080, 274.730],
  ["M9", 521.080, 276.730],
  ["M9", 629.080, 262.730],
  ["M9", 629.080, 264.730],
  ["M9", 629.080, 266.730],
  ["M9", 629.080, 268.730],
  ["M9", 629.080, 270.730],
  ["M9", 629.080, 272.730],
  ["M9", 629.080, 274.730],
  ["M9", 629.080, 276.730],
  ["M9", 620.080, 262.730],
  ["M9", 620.080, 264.730],
  ["M9", 620.080, 266.730],
  ["M9", 620.080, 268.730],
  ["M9", 620.080, 270.730],
  ["M9", 620.080, 272.730],
  ["M9", 620.080, 274.730],
  ["M9", 620.080, 276.730],
  ["M9", 80.080, 312.730],
  ["M9", 80.080, 314.730],
  ["M9", 80.080, 316.730],
  ["M9", 80.080, 318.730],
  ["M9", 80.080, 320.730],
  ["M9", 80.080, 322.730],
  ["M9", 80.080, 324.730],
  ["M9", 80.080, 326.730],
  ["M9", 71.080, 312.730],
  ["M9", 71.080, 314.730],
  ["M9", 71.080, 316.730],
  ["M9", 71.080, 318.730],
  ["M9", 71.080, 320.730],
  ["M9", 71.080, 322.730],
  ["M9", 71.080, 324.730],
  ["M9", 71.080, 326.730],
  ["M9", 179.080, 312.730],
  ["M9", 179.080, 314.730],
  ["M9", 179.080, 316.730],
  ["M9", 179.080, 318.730],
  ["M9", 179.080, 320.730],
  ["M9", 179.080, 322.730],
  ["M9", 179.080, 324.730],
  ["M9", 179.080, 326.730],
  ["M9", 170.080, 312.730],
  ["M9", 170.080, 314.730],
  ["M9", 170.080, 316.730],
  ["M9", 170.080, 318.730],
  ["M9", 170.080, 320.730],
  ["M9", 170.080, 322.730],
  ["M9", 170.080, 324.730],
  ["M9", 170.080, 326.730],
  ["M9", 278.080, 312.730],
  ["M9", 278.080, 314.730],
  ["M9", 278.080, 316.730],
  ["M9", 278.080, 318.730],
  ["M9", 278.080, 320.730],
  ["M9", 278.080, 322.730],
  ["M9", 278.080, 324.730],
  ["M9", 278.080, 326.730],
  ["M9", 269.080, 312.730],
  ["M9", 269.080, 314.730],
  ["M9", 269.080, 316.730],
  ["M9", 269.080, 318.730],
  ["M9", 269.080, 320.730],
  ["M9", 269.080, 322.730],
  ["M9", 269.080, 324.730],
  ["M9", 269.080, 326.730],
  ["M9", 377.080, 312.730],
  ["M9", 377.080, 314.730],
  ["M9", 377.080, 316.730],
  ["M9", 377.080, 318.730],
  ["M9", 377.080, 320.730],
  ["M9", 377.080, 322.730],
  ["M9", 377.080, 324.730],
  ["M9", 377.080, 326.730],
  ["M9", 368.080, 312.730],
  ["M9", 368.080, 314.730],
  ["M9", 368.080, 316.730],
  ["M9", 368.080, 318.730],
  ["M9", 368.080, 320.730],
  ["M9", 368.080, 322.730],
  ["M9", 368.080, 324.730],
  ["M9", 368.080, 326.730],
  ["M9", 476.080, 312.730],
  ["M9", 476.080, 314.730],
  ["M9", 476.080, 316.730],
  ["M9", 476.080, 318.730],
  ["M9", 476.080, 320.730],
  ["M9", 476.080, 322.730],
  ["M9", 476.080, 324.730],
  ["M9", 476.080, 326.730],
  ["M9", 467.080, 312.730],
  ["M9", 467.080, 314.730],
  ["M9", 467.080, 316.730],
  ["M9", 467.080, 318.730],
  ["M9", 467.080, 320.730],
  ["M9", 467.080, 322.730],
  ["M9", 467.080, 324.730],
  ["M9", 467.080, 326.730],
  ["M9", 575.080, 312.730],
  ["M9", 575.080, 314.730],
  ["M9", 575.080, 316.730],
  ["M9", 575.080, 318.730],
  ["M9", 575.080, 320.730],
  ["M9", 575.080, 322.730],
  ["M9", 575.080, 324.730],
  ["M9", 575.080, 326.730],
  ["M9", 566.080, 312.730],
  ["M9", 566.080, 314.730],
  ["M9", 566.080, 316.730],
  ["M9", 566.080, 318.730],
  ["M9", 566.080, 320.730],
  ["M9", 566.080, 322.730],
  ["M9", 566.080, 324.730],
  ["M9", 566.080, 326.730],
]
sources.VSS = [
  ["M9", 23.080, 12.730],
  ["M9", 23.080, 14.730],
  ["M9", 23.080, 16.730],
  ["M9", 23.080, 18.730],
  ["M9", 23.080, 20.730],
  ["M9", 23.080, 22.730],
  ["M9", 23.080, 24.730],
  ["M9", 23.080, 26.730],
  ["M9", 122.080, 12.730],
  ["M9", 122.080, 14.730],
  ["M9", 122.080, 16.730],
  ["M9", 122.080, 18.730],
  ["M9", 122.080, 20.730],
  ["M9", 122.080, 22.730],
  ["M9", 122.080, 24.730],
  ["M9", 122.080, 26.730],
  ["M9", 230.080, 12.730],
  ["M9", 230.080, 14.730],
  ["M9", 230.080, 16.730],
  ["M9", 230.080, 18.730],
  ["M9", 230.080, 20.730],
  ["M9", 230.080, 22.730],
  ["M9", 230.080, 24.730],
  ["M9", 230.080, 26.730],
  ["M9", 221.080, 12.730],
  ["M9", 221.080, 14.730],
  ["M9", 221.080, 16.730],
  ["M9", 221.080, 18.730],
  ["M9", 221.080, 20.730],
  ["M9", 221.080, 22.730],
  ["M9", 221.080, 24.730],
  ["M9", 221.080, 26.730],
  ["M9", 329.080, 12.730],
  ["M9", 329.080, 14.730],
  ["M9", 329.080, 16.730],
  ["M9", 329.080, 18.730],
  ["M9", 329.080, 20.730],
  ["M9", 329.080, 22.730],
  ["M9", 329.080, 24.730],
  ["M9", 329.080, 26.730],
  ["M9", 320.080, 12.730],
  ["M9", 320.080, 14.730],
  ["M9", 320.080, 16.730],
  ["M9", 320.080, 18.730],
  ["M9", 320.080, 20.730],
  ["M9", 320.080, 22.730],
  ["M9", 320.080, 24.730],
  ["M9", 320.080, 26.730],
  ["M9", 428.080, 12.730],
  ["M9", 428.080, 14.730],
  ["M9", 428.080, 16.730],
  ["M9", 428.080, 18.730],
  ["M9", 428.080, 20.730],
  ["M9", 428.080, 22.730],
  ["M9", 428.080, 24.730],
  ["M9", 428.080, 26.730],
  ["M9", 419.080, 12.730],
  ["M9", 419.080, 14.730],
  ["M9", 419.080, 16.730],
  ["M9", 419.080, 18.730],
  ["M9", 419.080, 20.730],
  ["M9", 419.080, 22.730],
  ["M9", 419.080, 24.730],
  ["M9", 419.080, 26.730],
  ["M9", 527.080, 12.730],
  ["M9", 527.080, 14.730],
  ["M9", 527.080, 16.730],
  ["M9", 527.080, 18.730],
  ["M9", 527.080, 20.730],
  ["M9", 527.080, 22.730],
  ["M9", 527.080, 24.730],
  ["M9", 527.080, 26.730],
  ["M9", 518.080, 12.730],
  ["M9", 518.080, 14.730],
  ["M9", 518.080, 16.730],
  ["M9", 518.080, 18.730],
  ["M9", 518.080, 20.730],
  ["M9", 518.080, 22.730],
  ["M9", 518.080, 24.730],
  ["M9", 518.080, 26.730],
  ["M9", 626.080, 12.730],
  ["M9", 626.080, 14.730],
  ["M9", 626.080, 16.730],
  ["M9", 626.080, 18.730],
  ["M9", 626.080, 20.730],
  ["M9", 626.080, 22.730],
  ["M9", 626.080, 24.730],
  ["M9", 626.080, 26.730],
  ["M9", 617.080, 12.730],
  ["M9", 617.080, 14.730],
  ["M9", 617.080, 16.730],
  ["M9", 617.080, 18.730],
  ["M9", 617.080, 20.730],
  ["M9", 617.080, 22.730],
  ["M9", 617.080, 24.730],
  ["M9", 617.080, 26.730],
  ["M9", 77.080, 62.730],
  ["M9", 77.080, 64.730],
  ["M9", 77.080, 66.730],
  ["M9", 77.080, 68.730],
  ["M9", 77.080, 70.730],
  ["M9", 77.080, 72.730],
  ["M9", 77.080, 74.730],
  ["M9", 77.080, 76.730],
  ["M9", 68.080, 62.730],
  ["M9", 68.080, 64.730],
  ["M9", 68.080, 66.730],
  ["M9", 68.080, 68.730],
  ["M9", 68.080, 70.730],
  ["M9", 68.080, 72.730],
  ["M9", 68.080, 74.730],
  ["M9", 68.080, 76.730],
  ["M9", 176.080, 62.730],
  ["M9", 176.080, 64.730],
  ["M9", 176.080, 66.730],
  ["M9", 176.080, 68.730],
  ["M9", 176.080, 70.730],
  ["M9", 176.080, 72.730],
  ["M9", 176.080, 74.730],
  ["M9", 176.080, 76.730],
  ["M9", 167.080, 62.730],
  ["M9", 167.080, 64.730],
  ["M9", 167.080, 66.730],
  ["M9", 167.080, 68.730],
  ["M9", 167.080, 70.730],
  ["M9", 167.080, 72.730],
  ["M9", 167.080, 74.730],
  ["M9", 167.080, 76.730],
  ["M9", 275.080, 62.730],
  ["M9", 275.080, 64.730],
  ["M9", 275.080, 66.730],
  ["M9", 275.080, 68.730],
  ["M9", 275.080, 70.730],
  ["M9", 275.080, 72.730],
  ["M9", 275.080, 74.730],
  ["M9", 275.080, 76.730],
  ["M9", 266.080, 62.730],
  ["M9", 266.080, 64.730],
  ["M9", 266.080, 66.730],
  ["M9", 266.080, 68.730],
  ["M9", 266.080, 70.730],
  ["M9", 266.080, 72.730],
  ["M9", 266.080, 74.730],
  ["M9", 266.080, 76.730],
  ["M9", 374.080, 62.730],
  ["M9", 374.080, 64.730],
  ["M9", 374.080, 66.730],
  ["M9", 374.080, 68.730],
  ["M9", 374.080, 70.730],
  ["M9", 374.080, 72.730],
  ["M9", 374.080, 74.730],
  ["M9", 374.080, 76.730],
  ["M9", 365.080, 62.730],
  ["M9", 365.080, 64.730],
  ["M9", 365.080, 66.730],
  ["M9", 365.080, 68.730],
  ["M9", 365.080, 70.730],
  ["M9", 365.080, 72.730],
  ["M9", 365.080, 74.730],
  ["M9", 365.080, 76.730],
  ["M9", 473.080, 62.730],
  ["M9", 473.080, 64.730],
  ["M9", 473.080, 66.730],
  ["M9", 473.080, 68.730],
  ["M9", 473.080, 70.730],
  ["M9", 473.080, 72.730],
  ["M9", 473.080, 74.730],
  ["M9", 473.080, 76.730],
  ["M9", 572.080, 62.730],
  ["M9", 572.080, 64.730],
  ["M9", 572.080, 66.730],
  ["M9", 572.080, 68.730],
  ["M9", 572.080, 70.730],
  ["M9", 572.080, 72.730],
  ["M9", 572.080, 74.730],
  ["M9", 572.080, 76.730],
  ["M9", 23.080, 112.730],
  ["M9", 23.080, 114.730],
  ["M9", 23.080, 116.730],
  ["M9", 23.080, 118.730],
  ["M9", 23.080, 120.730],
  ["M9", 23.080, 122.730],
  ["M9", 23.080, 124.730],
  ["M9", 23.080, 126.730],
  ["M9", 122.080, 112.730],
  ["M9", 122.080, 114.730],
  ["M9", 122.080, 116.730],
  ["M9", 122.080, 118.730],
  ["M9", 122.080, 120.730],
  ["M9", 122.080, 122.730],
  ["M9", 122.080, 124.730],
  ["M9", 122.080, 126.730],
  ["M9", 230.080, 112.730],
  ["M9", 230.080, 114.730],
  ["M9", 230.080, 116.730],
  ["M9", 230.080, 118.730],
  ["M9", 230.080, 120.730],
  ["M9", 230.080, 122.730],
  ["M9", 230.080, 124.730],
  ["M9", 230.080, 126.730],
  ["M9", 221.080, 112.730],
  ["M9", 221.080, 114.730],
  ["M9", 221.080, 116.730],
  ["M9", 221.080, 118.730],
  ["M9", 221.080, 120.730],
  ["M9", 221.080, 122.730],
  ["M9", 221.080, 124.730],
  ["M9", 221.080, 126.730],
  ["M9", 329.080, 112.730],
  ["M9", 329.080, 114.730],
  ["M9", 329.080, 116.730],
  ["M9", 329.080, 118.730],
  ["M9", 329.080, 120.730],
  ["M9", 329.080, 122.730],
  ["M9", 329.080, 124.730],
  ["M9", 329.080, 126.730],
  ["M9", 320.080, 112.730],
  ["M9", 320.080, 114.730],
  ["M9", 320.080, 116.730],
  ["M9", 320.080, 118.730],
  ["M9", 320.080, 120.730],
  ["M9", 320.080, 122.730],
  ["M9", 320.080, 124.730],
  ["M9", 320.080, 126.730],
  ["M9", 428.080, 112.730],
  ["M9", 428.080, 114.730],
  ["M9", 428.080, 116.730],
  ["M9", 428.080, 118.730],
  ["M9", 428.080, 120.730],
  ["M9", 428.080, 122.730],
  ["M9", 428.080, 124.730],
  ["M9", 428.080, 126.730],
  ["M9", 419.080, 112.730],
  ["M9", 419.080, 114.730],
  ["M9", 419.080, 116.730],
  ["M9", 419.080, 118.730],
  ["M9", 419.080, 120.730],
  ["M9", 419.080, 122.730],
  ["M9", 419.080, 124.730],
  ["M9", 419.080, 126.730],
  ["M9", 527.080, 112.730],
  ["M9", 527.080, 114.730],
  ["M9", 527.080, 116.730],
  ["M9", 527.080, 118.730],
  ["M9", 527.080, 120.730],
  ["M9", 527.080, 122.730],
  ["M9", 527.080, 124.730],
  ["M9", 527.080, 126.730],
  ["M9", 518.080, 112.730],
  ["M9", 518.080, 114.730],
  ["M9", 518.080, 116.730],
  ["M9", 518.080, 118.730],
  ["M9", 518.080, 120.730],
  ["M9", 518.080, 122.730],
  ["M9", 518.080, 124.730],
  ["M9", 518.080, 126.730],
  ["M9", 626.080, 112.730],
  ["M9", 626.080, 114.730],
  ["M9", 626.080, 116.730],
  ["M9", 626.080, 118.730],
  ["M9", 626.080, 120.730],
  ["M9", 626.080, 122.730],
  ["M9", 626.080, 124.730],
  ["M9", 626.080, 126.730],
  ["M9", 617.080, 112.730],
  ["M9", 617.080, 114.730],
  ["M9", 617.080, 116.730],
  ["M9", 617.080, 118.730],
  ["M9", 617.080, 120.730],
  ["M9", 617.080, 122.730],
  ["M9", 617.080, 124.730],
  ["M9", 617.080, 126.730],
  ["M9", 77.080, 162.730],
  ["M9", 77.080, 164.730],
  ["M9", 77.080, 166.730],
  ["M9", 77.080, 168.730],
  ["M9", 77.080, 170.730],
  ["M9", 77.080, 172.730],
  ["M9", 77.080, 174.730],
  ["M9", 77.080, 176.730],
  ["M9", 68.080, 162.730],
  ["M9", 68.080, 164.730],
  ["M9", 68.080, 166.730],
  ["M9", 68.080, 168.730],
  ["M9", 68.080, 170.730],
  ["M9", 68.080, 172.730],
  ["M9", 68.080, 174.730],
  ["M9", 68.080, 176.730],
  ["M9", 176.080, 162.730],
  ["M9", 176.080, 164.730],
  ["M9", 176.080, 166.730],
  ["M9", 176.080, 168.730],
  ["M9", 176.080, 170.730],
  ["M9", 176.080, 172.730],
  ["M9", 176.080, 174.730],
  ["M9", 176.080, 176.730],
  ["M9", 167.080, 162.730],
  ["M9", 167.080, 164.730],
  ["M9", 167.080, 166.730],
  ["M9", 167.080, 168.730],
  ["M9", 167.080, 170.730],
  ["M9", 167.080, 172.730],
  ["M9", 167.080, 174.730],
  ["M9", 167.080, 176.730],
  ["M9", 275.080, 162.730],
  ["M9", 275.080, 164.730],
  ["M9", 275.080, 166.730],
  ["M9", 275.080, 168.730],
  ["M9", 275.080, 170.730],
  ["M9", 275.080, 172.730],
  ["M9", 275.080, 174.730],
  ["M9", 275.080, 176.730],
  ["M9", 266.080, 162.730],
  ["M9", 266.080, 164.730],
  ["M9", 266.080, 166.730],
  ["M9", 266.080, 168.730],
  ["M9", 266.080, 170.730],
  ["M9", 266.080, 172.730],
  ["M9", 266.080, 174.730],
  ["M9", 266.080, 176.730],
  ["M9", 374.080, 162.730],
  ["M9", 374.080, 164.730],
  ["M9", 374.080, 166.730],
  ["M9", 374.080, 168.730],
  ["M9", 374.080, 170.730],
  ["M9", 374.080, 172.730],
  ["M9", 374.080, 174.730],
  ["M9", 374.080, 176.730],
  ["M9", 365.080, 162.730],
  ["M9", 365.080, 164.730],
  ["M9", 365.080, 166.730],
  ["M9", 365.080, 168.730],
  ["M9", 365.080, 170.730],
  ["M9", 365.080, 172.730],
  ["M9", 365.080, 174.730],
  ["M9", 365.080, 176.730],
  ["M9", 473.080, 162.730],
  ["M9", 473.080, 164.730],
  ["M9", 473.080, 166.730],
  ["M9", 473.080, 168.730],
  ["M9", 473.080, 170.730],
  ["M9", 473.080, 172.730],
  ["M9", 473.080, 174.730],
  ["M9", 473.080, 176.730],
  ["M9", 572.080, 162.730],
  ["M9", 572.080, 164.730],
  ["M9", 572.080, 166.730],
  ["M9", 572.080, 168.730],
  ["M9", 572.080, 170.730],
  ["M9", 572.080, 172.730],
  ["M9", 572.080, 174.730],
  ["M9", 572.080, 176.730],
  ["M9", 23.080, 212.730],
  ["M9", 23.080, 214.730],
  ["M9", 23.080, 216.730],
  ["M9", 23.080, 218.730],
  ["M9", 23.080, 220.730],
  ["M9", 23.080, 222.730],
  ["M9", 23.080, 224.730],
  ["M9", 23.080, 226.730],
  ["M9", 122.080, 212.730],
  ["M9", 122.080, 214.730],
  ["M9", 122.080, 216.730],
  ["M9", 122.080, 218.730],
  ["M9", 122.080, 220.730],
  ["M9", 122.080, 222.730],
  ["M9", 122.080, 224.730],
  ["M9", 122.080, 226.730],
  ["M9", 230.080, 212.730],
  ["M9", 230.080, 214.730],
  ["M9", 230.080, 216.730],
  ["M9", 230.080, 218.730],
  ["M9", 230.080, 220.730],
  ["M9", 230.080, 222.730],
  ["M9", 230.080, 224.730],
  ["M9", 230.080, 226.730],
  ["M9", 221.080, 212.730],
  ["M9", 221.080, 214.730],
  ["M9", 221.080, 216.730],
  ["M9", 221.080, 218.730],
  ["M9", 221.080, 220.730],
  ["M9", 221.080, 222.730],
  ["M9", 221.080, 224.730],
  ["M9", 221.080, 226.730],
  ["M9", 329.080, 212.730],
  ["M9", 329.080, 214.730],
  ["M9", 329.080, 216.730],
  ["M9", 329.080, 218.730],
  ["M9", 329.080, 220.730],
  ["M9", 329.080, 222.730],
  ["M9", 329.080, 224.730],
  ["M9", 329.080, 226.730],
  ["M9", 320.080, 212.730],
  ["M9", 320.080, 214.730],
  ["M9", 320.080, 216.730],
  ["M9", 320.080, 218.730],
  ["M9", 320.080, 220.730],
  ["M9", 320.080, 222.730],
  ["M9", 320.080, 224.730],
  ["M9", 320.080, 226.730],
  ["M9", 428.080, 212.730],
  ["M9", 428.080, 214.730],
  ["M9", 428.080, 216.730],
  ["M9", 428.080, 218.730],
  ["M9", 428.080, 220.730],
  ["M9", 428.080, 222.730],
  ["M9", 428.080, 224.730],
  ["M9", 428.080, 226.730],
  ["M9", 419.080, 212.730],
  ["M9", 419.080, 214.730],
  ["M9", 419.080, 216.730],
  ["M9", 419.080, 218.730],
  ["M9", 419.080, 220.730],
  ["M9", 419.080, 222.730],
  ["M9", 419.080, 224.730],
  ["M9", 419.080, 226.730],
  ["M9", 527.080, 212.730],
  ["M9", 527.080, 214.730],
  ["M9", 527.080, 216.730],
  ["M9", 527.080, 218.730],
  ["M9", 527.080, 220.730],
  ["M9", 527.080, 222.730],
  ["M9", 527.080, 224.730],
  ["M9", 527.080, 226.730],
  ["M9", 518.080, 212.730],
  ["M9", 518.080, 214.730],
  ["M9", 518.080, 216.730],
  ["M9", 518.080, 218.730],
  ["M9", 518.080, 220.730],
  ["M9", 518.080, 222.730],
  ["M9", 518.080, 224.730],
  ["M9", 518.080, 226.730],
  ["M9", 626.080, 212.730],
  ["M9", 626.080, 214.730],
  ["M9", 626.080, 216.730],
  ["M9", 626.080, 218.730],
  ["M9", 626.080, 220.730],
  ["M9", 626.080, 222.730],
  ["M9", 626.080, 224.730],
  ["M9", 626.080, 226.730],
  ["M9", 617.080, 212.730],
  ["M9", 617.080, 214.730],
  ["M9", 617.080, 216.730],
  ["M9", 617.080, 218.730],
  ["M9", 617.080, 220.730],
  ["M9", 617.080, 222.730],
  ["M9", 617.080, 224.730],
  ["M9", 617.080, 226.730],
  ["M9", 77.080, 262.730],
  ["M9", 77.080, 264.730],
  ["M9", 77.080, 266.730],
  ["M9", 77.080, 268.730],
  ["M9", 77.080, 270.730],
  ["M9", 77.080, 272.730],
  ["M9", 77.080, 274.730],
  ["M9", 77.080, 276.730],
  ["M9", 68.080, 262.730],
  ["M9", 68.080, 264.730],
  ["M9", 68.080, 266.730],
  ["M9", 68.080, 268.730],
  ["M9", 68.080, 270.730],
  ["M9", 68.080, 272.730],
  ["M9", 68.080, 274.730],
  ["M9", 68.080, 276.730],
  ["M9", 176.080, 262.730],
  ["M9", 176.080, 264.730],
  ["M9", 176.080, 266.730],
  ["M9", 176.080, 268.730],
  ["M9", 176.080, 270.730],
  ["M9", 176.080, 272.730],
  ["M9", 176.080, 274.730],
  ["M9", 176.080, 276.730],
  ["M9", 167.080, 262.730],
  ["M9", 167.080, 264.730],
  ["M9", 167.080, 266.730],
  ["M9", 167.080, 268.730],
  ["M9", 167.080, 270.730],
  ["M9", 167.080, 272.730],
  ["M9", 167.080, 274.730],
  ["M9", 167.080, 276.730],
  ["M9", 275.080, 262.730],
  ["M9", 275.080, 264.730],
  ["M9", 275.080, 266.730],
  ["M9", 275.080, 268.730],
  ["M9", 275.080, 270.730],
  ["M9", 275.080, 272.730],
  ["M9", 275.080, 274.730],
  ["M9", 275.080, 276.730],
  ["M9", 266.080, 262.730],
  ["M9", 266.080, 264.730],
  ["M9", 266.080, 266.730],
  ["M9", 266.080, 268.730],
  ["M9", 266.080, 270.730],
  ["M9", 266.080, 272.730],
  ["M9", 266.080, 274.730],
  ["M9", 266.080, 276.730],
  ["M9", 374.080, 262.730],
  ["M9", 374.080, 264.730],
  ["M9", 374.080, 266.730],
  ["M9", 374.080, 268.730],
  ["M9", 374.080, 270.730],
  ["M9", 374.080, 272.730],
  ["M9", 374.080, 274.730],
  ["M9", 374.080, 276.730],
  ["M9", 365.080, 262.730],
  ["M9", 365.080, 264.730],
  ["M9", 365.080, 266.730],
  ["M9", 365.080, 268.730],
  ["M9", 365.080, 270.730],
  ["M9", 365.080, 272.730],
  ["M9", 365.080, 274.730],
  ["M9", 365.080, 276.730],
  ["M9", 473.080, 262.730],
  ["M9", 473.080, 264.730],
  ["M9", 473.080, 266.730],
  ["M9", 473.080, 268.730],
  ["M9", 473.080, 270.730],
  ["M9", 473.080, 272.730],
  ["M9", 473.080, 274.730],
  ["M9", 473.080, 276.730],
  ["M9", 572.080, 262.730],
  ["M9", 572.080, 264.730],
  ["M9", 572.080, 266.730],
  ["M9", 572.080, 268.730],
  ["M9", 572.080, 270.730],
  ["M9", 572.080, 272.730],
  ["M9", 572.080, 274.730],
  ["M9", 572.080, 276.730],
  ["M9", 23.080, 312.730],
  ["M9", 23.080, 314.730],
  ["M9", 23.080, 316.730],
  ["M9", 23.080, 318.730],
  ["M9", 23.080, 320.730],
  ["M9", 23.080, 322.730],
  ["M9", 23.080, 324.730],
  ["M9", 23.080, 326.730],
  ["M9", 122.080, 312.730],
  ["M9", 122.080, 314.730],
  ["M9", 122.080, 316.730],
  ["M9", 122.080, 318.730],
  ["M9", 122.080, 320.730],
  ["M9", 122.080, 322.730],
  ["M9", 122.080, 324.730],
  ["M9", 122.080, 326.730],
  ["M9", 230.080, 312.730],
  ["M9", 230.080, 314.730],
  ["M9", 230.080, 316.730],
  ["M9", 230.080, 318.730],
  ["M9", 230.080, 320.730],
  ["M9", 230.080, 322.730],
  ["M9", 230.080, 324.730],
  ["M9", 230.080, 326.730],
  ["M9", 221.080, 312.730],
  ["M9", 221.080, 314.730],
  ["M9", 221.080, 316.730],
  ["M9", 221.080, 318.730],
  ["M9", 221.080, 320.730],
  ["M9", 221.080, 322.730],
  ["M9", 221.080, 324.730],
  ["M9", 221.080, 326.730],
  ["M9", 329.080, 312.730],
  ["M9", 329.080, 314.730],
  ["M9", 329.080, 316.730],
  ["M9", 329.080, 318.730],
  ["M9", 329.080, 320.730],
  ["M9", 329.080, 322.730],
  ["M9", 329.080, 324.730],
  ["M9", 329.080, 326.730],
  ["M9", 320.080, 312.730],
  ["M9", 320.080, 314.730],
  ["M9", 320.080, 316.730],
  ["M9", 320.080, 318.730],
  ["M9", 320.080, 320.730],
  ["M9", 320.080, 322.730],
  ["M9", 320.080, 324.730],
  ["M9", 320.080, 326.730],
  ["M9", 428.080, 312.730],
  ["M9", 428.080, 314.730],
  ["M9", 428.080, 316.730],
  ["M9", 428.080, 318.730],
  ["M9", 428.080, 320.730],
  ["M9", 428.080, 322.730],
  ["M9", 428.080, 324.730],
  ["M9", 428.080, 326.730],
  ["M9", 419.080, 312.730],
  ["M9", 419.080, 314.730],
  ["M9", 419.080, 316.730],
  ["M9", 419.080, 318.730],
  ["M9", 419.080, 320.730],
  ["M9", 419.080, 322.730],
  ["M9", 419.080, 324.730],
  ["M9", 419.080, 326.730],
  ["M9", 527.080, 312.730],
  ["M9", 527.080, 314.730],
  ["M9", 527.080, 316.730],
  ["M9", 527.080, 318.730],
  ["M9", 527.080, 320.730],
  ["M9", 527.080, 322.730],
  ["M9", 527.080, 324.730],
  ["M9", 527.080, 326.730],
  ["M9", 518.080, 312.730],
  ["M9", 518.080, 314.730],
  ["M9", 518.080, 316.730],
  ["M9", 518.080, 318.730],
  ["M9", 518.080, 320.730],
  ["M9", 518.080, 322.730],
  ["M9", 518.080, 324.730],
  ["M9", 518.080, 326.730],
  ["M9", 626.080, 312.730],
  ["M9", 626.080, 314.730],
  ["M9", 626.080, 316.730],
  ["M9", 626.080, 318.730],
  ["M9", 626.080, 320.730],
  ["M9", 626.080, 322.730],
  ["M9", 626.080, 324.730],
  ["M9", 626.080, 326.730],
  ["M9", 617.080, 312.730],
  ["M9", 617.080, 314.730],
  ["M9", 617.080, 316.730],
  ["M9", 617.080, 318.730],
  ["M9", 617.080, 320.730],
  ["M9", 617.080, 322.730],
  ["M9", 617.080, 324.730],
  ["M9", 617.080, 326.730],
]

# The BIST steps through one read, one write, or a read and then its write at each
# address. Element 0 only writes, elements 1 to 4 read and then write, and element 5
# only reads, so every active cycle that does not open a write phase ends its
# address, and the implicit else of this test never runs.
[[coverage.exclude]]
module = "partition_bist"
text = ["end else if (address_done) begin"]
reason = "address_done is always high in an active cycle that does not open a write phase"

# The state register is reset to OFF and loaded only from state_next, which is
# always the current state or one of the ten named states, so codes 10 to 15
# never occur.
[[coverage.exclude]]
module = "power_sequencer"
text = ["default: begin"]
reason = "the 4-bit state never holds one of the six unused codes"

# The register file decodes word addresses, and its only writable fields are the two low bits of the control and
# command words
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB byte-address bits and write-data bits that no register field takes"

# Crossings between clk, pclk and the board
[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
to = ["u_control.u_power_good_sync.first_stage"]
reason = "the regulator's power-good, asynchronous to clk, through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_command_crossing.acknowledge", "u_control.u_command_crossing.request", "u_control.u_register_file.engine_on", "u_control.u_register_file.engine_off_toggle", "u_control.u_status_crossing.seen", "u_control.u_status_crossing.toggle"]
reason = "the engine_on level, the toggle of ENGINE_ON writes of 0, and the toggles and acknowledges of the command and status handshakes, each through a two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_control.u_register_file.apb_pready", "u_control.u_register_file.apb_pslverr"]
reason = "presetn clears the two APB response flops at once, so that no access completes in reset. It ends on a pclk edge, so they release as synchronous flops do, and the first access after it completes with no wait state"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_control.u_pclk_reset.first_stage", "u_control.u_pclk_reset.reset_out_n", "u_control.u_presetn_to_clk.u_reset_sync.first_stage", "u_control.u_presetn_to_clk.u_reset_sync.reset_out_n"]
reason = "presetn is asserted asynchronously and released through its own synchroniser in pclk and a second one in clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_control.u_clk_reset.first_stage", "u_control.u_clk_reset.reset_out_n", "u_control.u_port_reset.first_stage", "u_control.u_port_reset.reset_out_n", "u_control.u_rst_to_pclk.u_reset_sync.first_stage", "u_control.u_rst_to_pclk.u_reset_sync.reset_out_n"]
reason = "rst_n is asserted asynchronously and released through two synchronisers in clk (the second one for the stream handshake flops alone) and a third one in pclk"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_status_crossing.held"]
to = ["u_control.u_status_crossing.status_copy"]
reason = "held status, loaded only while the acknowledge matches and taken in pclk once the synchronised toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_command_crossing.request_bist"]
to = ["u_control.u_command_crossing.command_bist"]
reason = "the BIST flag is held with the request toggle and taken in clk once the synchronised toggle changes"

[[crossing]]
scheme = "other"
modes = ["func", "off"]
from = ["scan_in"]
to = ["u_partition_*.scan_in"]
reason = "outside shift scan_in reaches only the shift-data pin of each partition chain's first flop, which scan_en = 0 keeps deselected; the partition's equivalence check compares its outputs with scan_en = 0"

# Scan flops are swapped in and stitched by the flow, so the netlists are
# compared with the RTL in functional mode
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after floorplan and stitched after global placement"

include = "signoff/join_engine.limits.toml"
design = "design.json"

[vars]
partition_views = "build/join_partition/views"

[files]
synth = "build/join_engine/results/asap7/join_engine/base/1_2_yosys.v"
odb = "build/join_engine/results/asap7/join_engine/base/6_final.odb"
gds = "build/join_engine/results/asap7/join_engine/base/6_final.gds"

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

# Outside shift only the scan ports' wires are bounded (set_max_delay). scan_in has no budget and counts from the
# clk edge at the port like the inputs above, and scan_out has a zero output delay.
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
# flow/engine/bump_sources.tcl prints these points from the placed database.
[power]
mode = "func"
sources.VDD = [
  ["M9", 28.080, 167.510],
  ["M9", 28.080, 173.510],
  ["M9", 28.080, 179.510],
  ["M9", 15.080, 167.510],
  ["M9", 15.080, 173.510],
  ["M9", 15.080, 179.510],
  ["M9", 119.080, 167.510],
  ["M9", 119.080, 173.510],
  ["M9", 119.080, 179.510],
  ["M9", 223.080, 167.510],
  ["M9", 223.080, 173.510],
  ["M9", 223.080, 179.510],
  ["M9", 327.080, 167.510],
  ["M9", 327.080, 173.510],
  ["M9", 327.080, 179.510],
  ["M9", 418.080, 167.510],
  ["M9", 418.080, 173.510],
  ["M9", 418.080, 179.510],
  ["M9", 522.080, 167.510],
  ["M9", 522.080, 173.510],
  ["M9", 522.080, 179.510],
  ["M9", 626.080, 167.510],
  ["M9", 626.080, 173.510],
  ["M9", 626.080, 179.510],
]
sources.VDD_JN = [
  ["M9", 21.580, 67.510],
  ["M9", 21.580, 73.510],
  ["M9", 21.580, 79.510],
  ["M9", 125.580, 67.510],
  ["M9", 125.580, 73.510],
  ["M9", 125.580, 79.510],
  ["M9", 229.580, 67.510],
  ["M9", 229.580, 73.510],
  ["M9", 229.580, 79.510],
  ["M9", 216.580, 67.510],
  ["M9", 216.580, 73.510],
  ["M9", 216.580, 79.510],
  ["M9", 320.580, 67.510],
  ["M9", 320.580, 73.510],
  ["M9", 320.580, 79.510],
  ["M9", 424.580, 67.510],
  ["M9", 424.580, 73.510],
  ["M9", 424.580, 79.510],
  ["M9", 528.580, 67.510],
  ["M9", 528.580, 73.510],
  ["M9", 528.580, 79.510],
  ["M9", 515.580, 67.510],
  ["M9", 515.580, 73.510],
  ["M9", 515.580, 79.510],
  ["M9", 619.580, 67.510],
  ["M9", 619.580, 73.510],
  ["M9", 619.580, 79.510],
  ["M9", 73.580, 117.510],
  ["M9", 73.580, 123.510],
  ["M9", 73.580, 129.510],
  ["M9", 177.580, 117.510],
  ["M9", 177.580, 123.510],
  ["M9", 177.580, 129.510],
  ["M9", 164.580, 117.510],
  ["M9", 164.580, 123.510],
  ["M9", 164.580, 129.510],
  ["M9", 268.580, 117.510],
  ["M9", 268.580, 123.510],
  ["M9", 268.580, 129.510],
  ["M9", 372.580, 117.510],
  ["M9", 372.580, 123.510],
  ["M9", 372.580, 129.510],
  ["M9", 476.580, 117.510],
  ["M9", 476.580, 123.510],
  ["M9", 476.580, 129.510],
  ["M9", 567.580, 117.510],
  ["M9", 567.580, 123.510],
  ["M9", 567.580, 129.510],
  ["M9", 73.580, 217.510],
  ["M9", 73.580, 223.510],
  ["M9", 73.580, 229.510],
  ["M9", 177.580, 217.510],
  ["M9", 177.580, 223.510],
  ["M9", 177.580, 229.510],
  ["M9", 164.580, 217.510],
  ["M9", 164.580, 223.510],
  ["M9", 164.580, 229.510],
  ["M9", 268.580, 217.510],
  ["M9", 268.580, 223.510],
  ["M9", 268.580, 229.510],
  ["M9", 372.580, 217.510],
  ["M9", 372.580, 223.510],
  ["M9", 372.580, 229.510],
  ["M9", 476.580, 217.510],
  ["M9", 476.580, 223.510],
  ["M9", 476.580, 229.510],
  ["M9", 567.580, 217.510],
  ["M9", 567.580, 223.510],
  ["M9", 567.580, 229.510],
  ["M9", 21.580, 267.510],
  ["M9", 21.580, 273.510],
  ["M9", 21.580, 279.510],
  ["M9", 125.580, 267.510],
  ["M9", 125.580, 273.510],
  ["M9", 125.580, 279.510],
  ["M9", 229.580, 267.510],
  ["M9", 229.580, 273.510],
  ["M9", 229.580, 279.510],
  ["M9", 216.580, 267.510],
  ["M9", 216.580, 273.510],
  ["M9", 216.580, 279.510],
  ["M9", 320.580, 267.510],
  ["M9", 320.580, 273.510],
  ["M9", 320.580, 279.510],
  ["M9", 424.580, 267.510],
  ["M9", 424.580, 273.510],
  ["M9", 424.580, 279.510],
  ["M9", 528.580, 267.510],
  ["M9", 528.580, 273.510],
  ["M9", 528.580, 279.510],
  ["M9", 515.580, 267.510],
  ["M9", 515.580, 273.510],
  ["M9", 515.580, 279.510],
  ["M9", 619.580, 267.510],
  ["M9", 619.580, 273.510],
  ["M9", 619.580, 279.510],
]
sources.VSS = [
  ["M9", 70.330, 67.510],
  ["M9", 70.330, 73.510],
  ["M9", 70.330, 79.510],
  ["M9", 174.330, 67.510],
  ["M9", 174.330, 73.510],
  ["M9", 174.330, 79.510],
  ["M9", 278.330, 67.510],
  ["M9", 278.330, 73.510],
  ["M9", 278.330, 79.510],
  ["M9", 265.330, 67.510],
  ["M9", 265.330, 73.510],
  ["M9", 265.330, 79.510],
  ["M9", 369.330, 67.510],
  ["M9", 369.330, 73.510],
  ["M9", 369.330, 79.510],
  ["M9", 473.330, 67.510],
  ["M9", 473.330, 73.510],
  ["M9", 473.330, 79.510],
  ["M9", 577.330, 67.510],
  ["M9", 577.330, 73.510],
  ["M9", 577.330, 79.510],
  ["M9", 18.330, 117.510],
  ["M9", 18.330, 123.510],
  ["M9", 18.330, 129.510],
  ["M9", 122.330, 117.510],
  ["M9", 122.330, 123.510],
  ["M9", 122.330, 129.510],
  ["M9", 226.330, 117.510],
  ["M9", 226.330, 123.510],
  ["M9", 226.330, 129.510],
  ["M9", 330.330, 117.510],
  ["M9", 330.330, 123.510],
  ["M9", 330.330, 129.510],
  ["M9", 317.330, 117.510],
  ["M9", 317.330, 123.510],
  ["M9", 317.330, 129.510],
  ["M9", 421.330, 117.510],
  ["M9", 421.330, 123.510],
  ["M9", 421.330, 129.510],
  ["M9", 525.330, 117.510],
  ["M9", 525.330, 123.510],
  ["M9", 525.330, 129.510],
  ["M9", 629.330, 117.510],
  ["M9", 629.330, 123.510],
  ["M9", 629.330, 129.510],
  ["M9", 616.330, 117.510],
  ["M9", 616.330, 123.510],
  ["M9", 616.330, 129.510],
  ["M9", 70.330, 167.510],
  ["M9", 70.330, 173.510],
  ["M9", 70.330, 179.510],
  ["M9", 174.330, 167.510],
  ["M9", 174.330, 173.510],
  ["M9", 174.330, 179.510],
  ["M9", 278.330, 167.510],
  ["M9", 278.330, 173.510],
  ["M9", 278.330, 179.510],
  ["M9", 265.330, 167.510],
  ["M9", 265.330, 173.510],
  ["M9", 265.330, 179.510],
  ["M9", 369.330, 167.510],
  ["M9", 369.330, 173.510],
  ["M9", 369.330, 179.510],
  ["M9", 473.330, 167.510],
  ["M9", 473.330, 173.510],
  ["M9", 473.330, 179.510],
  ["M9", 577.330, 167.510],
  ["M9", 577.330, 173.510],
  ["M9", 577.330, 179.510],
  ["M9", 18.330, 217.510],
  ["M9", 18.330, 223.510],
  ["M9", 18.330, 229.510],
  ["M9", 122.330, 217.510],
  ["M9", 122.330, 223.510],
  ["M9", 122.330, 229.510],
  ["M9", 226.330, 217.510],
  ["M9", 226.330, 223.510],
  ["M9", 226.330, 229.510],
  ["M9", 330.330, 217.510],
  ["M9", 330.330, 223.510],
  ["M9", 330.330, 229.510],
  ["M9", 317.330, 217.510],
  ["M9", 317.330, 223.510],
  ["M9", 317.330, 229.510],
  ["M9", 421.330, 217.510],
  ["M9", 421.330, 223.510],
  ["M9", 421.330, 229.510],
  ["M9", 525.330, 217.510],
  ["M9", 525.330, 223.510],
  ["M9", 525.330, 229.510],
  ["M9", 629.330, 217.510],
  ["M9", 629.330, 223.510],
  ["M9", 629.330, 229.510],
  ["M9", 616.330, 217.510],
  ["M9", 616.330, 223.510],
  ["M9", 616.330, 229.510],
  ["M9", 70.330, 267.510],
  ["M9", 70.330, 273.510],
  ["M9", 70.330, 279.510],
  ["M9", 174.330, 267.510],
  ["M9", 174.330, 273.510],
  ["M9", 174.330, 279.510],
  ["M9", 278.330, 267.510],
  ["M9", 278.330, 273.510],
  ["M9", 278.330, 279.510],
  ["M9", 265.330, 267.510],
  ["M9", 265.330, 273.510],
  ["M9", 265.330, 279.510],
  ["M9", 369.330, 267.510],
  ["M9", 369.330, 273.510],
  ["M9", 369.330, 279.510],
  ["M9", 473.330, 267.510],
  ["M9", 473.330, 273.510],
  ["M9", 473.330, 279.510],
  ["M9", 577.330, 267.510],
  ["M9", 577.330, 273.510],
  ["M9", 577.330, 279.510],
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
from = ["u_control.u_command_crossing.acknowledge", "u_control.u_command_crossing.request", "u_control.u_register_file.engine_on", "u_control.u_status_crossing.seen", "u_control.u_status_crossing.toggle"]
reason = "the engine_on level and the toggles and acknowledges of the command and status handshakes, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_control.u_pclk_reset.first_stage", "u_control.u_pclk_reset.reset_out_n", "u_control.u_presetn_to_clk.u_reset_sync.first_stage", "u_control.u_presetn_to_clk.u_reset_sync.reset_out_n"]
reason = "presetn is asserted asynchronously and released through its own synchroniser in pclk and a second one in clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_control.u_clk_reset.first_stage", "u_control.u_clk_reset.reset_out_n", "u_control.u_rst_to_pclk.u_reset_sync.first_stage", "u_control.u_rst_to_pclk.u_reset_sync.reset_out_n"]
reason = "rst_n is asserted asynchronously and released through its own synchroniser in clk and a second one in pclk"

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

include = ["signoff/llc_slice.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/llc_slice/base/1_synth.v"
odb = "build/flow/results/asap7/llc_slice/base/6_final.odb"
gds = "build/flow/results/asap7/llc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_slice_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# clock and reset pins come from the tile's spine buffers, which the locked limits do not name
[[timing.port]]
name = ["clk", "rst_n"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# in functional mode the scan data ports carry nothing; they keep the budget of the channel on their edge
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# scan chains are stitched after placement: scan_out is rewired from its tie, and the functional
# comparison holds the shift enable and test mode low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains, their lockup latches and the scan_out drivers are added after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

# header fields that the interface specification fixes at 0 on the way out
[[allow]]
what = "constant_output"
names = ["rsp_header[9]", "rsp_header[10]", "rsp_header[11]", "miss_header[9]", "miss_header[10]", "miss_header[11]"]
reason = "reserved header bits [11:9], written 0"

[[allow]]
what = "constant_output"
names = ["miss_header[2]", "miss_header[3]"]
reason = "the miss channel's opcodes all lie below 4, so opcode bits [3:2] are 0"

[[allow]]
what = "constant_output"
names = ["miss_header[16]", "miss_header[17]", "miss_header[18]", "miss_header[19]", "miss_header[20]", "miss_header[21]", "miss_header[22]", "miss_header[23]"]
reason = "on the miss channel the transaction ID is the MSHR number in bits [15:12], and bits [23:16] are 0"

[[allow]]
what = "constant_output"
names = ["miss_header[24]", "miss_header[25]", "miss_header[26]", "miss_header[27]", "miss_header[28]", "miss_header[29]"]
reason = "misses and victims carry line addresses, whose byte offset [5:0] is 0"

# inbound header fields that the slice ignores
[[allow]]
what = "unread_input"
names = ["in_header[9]", "in_header[10]", "in_header[11]"]
reason = "reserved header bits [11:9], ignored"

[[allow]]
what = "unread_input"
names = ["in_header[6]"]
reason = "at four partitions an ID is reduced modulo 4, so partition bit 2 does not matter"

[[allow]]
what = "unread_input"
names = ["in_header[7]"]
reason = "the beat of a two-flit message is known from its order in the class queue, so the beat bit is not read"

# rst_n reaches the two-stage synchronizer in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous tile reset, released through the two-stage synchronizer"

# in shift mode scan_mode selects rst_n in place of the synchronized reset, so that no scan flop
# drives a reset; rst_n is held steady while the chains shift
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test-mode reset bypass, held steady during shift"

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

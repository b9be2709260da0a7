include = "signoff/llc_slice.limits.toml"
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

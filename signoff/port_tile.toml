include = "signoff/port_tile.limits.toml"
design = "designs/port_tile.json"

[files]
synth = "build/flow/port_tile/synth.v"
odb = "build/flow/port_tile/final.odb"
gds = "build/flow/port_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_tile.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no test logic beyond its scan flops and clock gates, which scan_en alone controls; the port keeps the tile's pins equal to the top's"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "switch_flit*"
modes = ["func"]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.060, 0.820]

[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [0.0, 0.850]

# The credit registers are clocked at the head of the ungated branch, ahead of the mean
# arrival, so a pulse may leave its pin up to 200 ps before it; the top's flat hold check
# covers the path beyond the pin.
[[timing.port]]
name = "credit_pulse*"
modes = ["func"]
output_ns = [0.200, 0.850]

# The six credit registers take the clock at the head of the ungated branch, about 140 ps
# ahead of the mean arrival at SS, so that the pulse reaches the top's allocator early.
[[timing.offset]]
name = ["credit_pulse*_reg"]
reason = "credit pulse registers clocked at the head of the ungated branch, ahead of the mean arrival, so that the pulse leaves the tile early; their pins' hold budget is 200 ps and the top's flat hold check covers the path beyond the pin"

[[timing.port]]
name = "grant_*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "cg_root_en*"
modes = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.060, 3.0]

[[timing.port]]
name = "credit_pulse*"
modes = ["shift"]
output_ns = [0.200, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

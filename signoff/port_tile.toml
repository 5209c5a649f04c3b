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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

include = "signoff/munia_pfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/munia_pfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/munia_pfe/base/6_final.odb"
gds = "build/flow/results/asap7/munia_pfe/base/6_final.gds"

[[mode]]
name = "func_hi"
sdc = ["constraints/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

include = "signoff/rdx_group.limits.toml"
design = "designs/rdx_group.json"

[files]
synth = "build/rdx_group/1_synth.v"
odb = "build/rdx_group/6_final.odb"
gds = "build/rdx_group/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdx_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdx_group.shift.sdc"]

# own models: the kit's fakeram model ORs each write into the old word, and its fakeregfile model has other ports
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into two chains after global placement"

[power]
workload = "test=uniform"

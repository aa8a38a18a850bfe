include = "signoff/rdx_splitter.limits.toml"
design = "designs/rdx_splitter.json"

[files]
synth = "build/rdx_splitter/1_synth.v"
odb = "build/rdx_splitter/6_final.odb"
gds = "build/rdx_splitter/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdx_splitter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdx_splitter.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into two chains after global placement"

[power]
workload = "test=uniform"

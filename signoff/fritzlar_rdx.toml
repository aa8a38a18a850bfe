include = "signoff/fritzlar_rdx.limits.toml"
design = "design.json"

[files]
synth = "build/fritzlar_rdx/1_synth.v"
odb = "build/fritzlar_rdx/6_final.odb"
gds = "build/fritzlar_rdx/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fritzlar_rdx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fritzlar_rdx.shift.sdc"]

# own models: the kit's fakeram model ORs each write into the old word, and its fakeregfile model has other ports
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "rdx_group"
lef = "build/rdx_group/views/rdx_group.lef"
gds = "build/rdx_group/6_final.gds"
lib = { slow = "build/rdx_group/views/rdx_group.SS.lib", typical = "build/rdx_group/views/rdx_group.TT.lib", fast = "build/rdx_group/views/rdx_group.FF.lib" }

[[macro]]
name = "rdx_splitter"
lef = "build/rdx_splitter/views/rdx_splitter.lef"
gds = "build/rdx_splitter/6_final.gds"
lib = { slow = "build/rdx_splitter/views/rdx_splitter.SS.lib", typical = "build/rdx_splitter/views/rdx_splitter.TT.lib", fast = "build/rdx_splitter/views/rdx_splitter.FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into two chains in each partition and two in the top logic after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset request comes from outside the engine, asynchronous to clk"

[power]
workload = "test=uniform"

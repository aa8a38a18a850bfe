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

# partition budgets, derived from the top in the specification: 400 ps in and 650 ps out across each channel
[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# slot 0 holds a tuple in every tuple word and none in a marker, so kind alone tells it
[[allow]]
what = "unread_input"
names = ["ingress_slot_valid[0]"]
reason = "slot 0 of a link word is valid exactly when the word carries tuples, which ingress_kind already gives"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into two chains after global placement"

[power]
workload = "test=uniform"

import json
import sys

import odb
from openroad import Design, Tech

database_path, record_path, output_path, fault, chain_index = sys.argv[1:6]

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
with open(record_path) as handle:
    chain = next(c for c in json.load(handle)["chains"] if c["chain"] == int(chain_index))
flops = [block.findInst(name) for name in chain["flops"]]
first = flops[100]
second = flops[110]

if fault == "swap":
    nets = [first.findITerm("SI").getNet(), second.findITerm("SI").getNet()]
    first.findITerm("SI").connect(nets[1])
    second.findITerm("SI").connect(nets[0])
elif fault == "invert":
    inverter = odb.dbInst_create(block, design.getDb().findMaster("INVx1_ASAP7_75t_R"), "scanshift_inverter")
    net = odb.dbNet_create(block, "scanshift_inverted")
    inverter.findITerm("A").connect(first.findITerm("SI").getNet())
    inverter.findITerm("Y").connect(net)
    first.findITerm("SI").connect(net)
elif fault == "break":
    first.findITerm("SI").disconnect()
else:
    raise SystemExit(f"unknown fault {fault}")

design.writeDb(output_path)
print(f"{fault} at {first.getName()} in chain {chain_index}")

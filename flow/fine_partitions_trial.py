#!/usr/bin/env python3
"""Trial synthesis of the group at 32, 64 and 128 fine partitions, for the choice of FINE_PARTITIONS."""
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIZES = (32, 64, 128)


def make_variables():
    # the synthesis command and environment exactly as make gives them for the group
    text = subprocess.run(["make", "-n", "synth", "LEVEL=rdx_group"], cwd=ROOT, capture_output=True, text=True,
                          check=True).stdout.replace("\\\n", " ")
    found = {}
    for name in ("SYNTH_LIBS", "DFF_LIB", "DONT_USE_CELLS", "MACRO_LIBS", "RTL_FILES", "SYNTH_BLACKBOXES",
                 "ABC_DRIVER", "ABC_LOAD", "TIEHI", "TIELO", "MIN_BUFFER", "CLOCK_PERIOD"):
        match = re.search(rf'\b{name}=("([^"]*)"|(\S+))', text)
        if not match:
            sys.exit(f"trial: make gives no {name} for the group's synthesis")
        found[name] = match.group(2) if match.group(2) is not None else match.group(3)
    return found


def main():
    variables = make_variables()
    subprocess.run(["make", "libs"], cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    jobs = {}
    for size in SIZES:
        out = os.path.join("build", "trial", f"fine{size}")
        os.makedirs(os.path.join(ROOT, out), exist_ok=True)
        package = open(os.path.join(ROOT, "rtl", "rdx_pkg.sv")).read()
        package, count = re.subn(r"FINE_PARTITIONS = \d+;", f"FINE_PARTITIONS = {size};", package)
        if count != 1:
            sys.exit("trial: FINE_PARTITIONS not found in rtl/rdx_pkg.sv")
        with open(os.path.join(ROOT, out, "rdx_pkg.sv"), "w") as handle:
            handle.write(package)
        files = [os.path.join(out, "rdx_pkg.sv") if path == "rtl/rdx_pkg.sv" else path
                 for path in variables["RTL_FILES"].split()]
        environment = dict(os.environ, **variables)
        environment.update(RTL_FILES=" ".join(files), LEVEL="rdx_group", OUT=out, FLOW_DIR="flow")
        log = open(os.path.join(ROOT, out, "synth.log"), "w")
        jobs[size] = (subprocess.Popen(["yosys", "-q", "-c", "flow/synth.tcl"], cwd=ROOT, env=environment,
                                       stdout=log, stderr=subprocess.STDOUT), out)
    failed = False
    print("fine_partitions cells flip_flops area_um2")
    for size, (job, out) in jobs.items():
        if job.wait(timeout=3600) != 0:
            print(f"{size} synthesis failed, see {out}/synth.log")
            failed = True
            continue
        subprocess.run([sys.executable, "flow/cell_count.py", out], cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
        counts = dict(line.split() for line in open(os.path.join(ROOT, out, "synth_cells.txt")) if line.strip())
        print(f"{size} {counts['cells']} {counts['flip_flops']} {counts['area_um2']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Every level rebuilt to GDS, sign-off at every level and the own checks; the steps of make signoff."""
import os
import shutil
import subprocess
import sys
import time

from flow_environment import ENVIRONMENT

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = os.path.join(ROOT, "build", "full")
THREADS = os.environ.get("FULL_THREADS", "8")
LEVELS = ("rdx_group", "rdx_splitter", "fritzlar_rdx")
HOURS = 3600

# the partitions first, since the top reads their views; each level's sign-off run goes to build/signoff/LEVEL,
# where the flat timing reads its netlist and parasitics. the hand-off fails on a view that is missing or empty.
STEPS = [
    ("rdx_group to GDS", ["make", "final", "LEVEL=rdx_group", f"THREADS={THREADS}"], 6 * HOURS),
    ("rdx_splitter to GDS", ["make", "final", "LEVEL=rdx_splitter", f"THREADS={THREADS}"], 6 * HOURS),
    ("fritzlar_rdx to GDS", ["make", "final", "LEVEL=fritzlar_rdx", f"THREADS={THREADS}"], 8 * HOURS),
    ("hand-off views", ["make", "handoff-all", f"THREADS={THREADS}"], 2 * HOURS),
]
for level in LEVELS:
    STEPS.append((f"signoff {level}", ["signoff", "run", f"signoff/{level}.toml", "-j", THREADS], 6 * HOURS))
STEPS += [
    ("flat timing", ["python3", "tests/flat/run.py", "--threads", THREADS], 4 * HOURS),
    ("top IR drop with the partitions' current along their pins", ["python3", "tests/ir/run.py"], 2 * HOURS),
]
for level in LEVELS:
    STEPS.append((f"scan shift {level}", ["python3", "tests/scan/run.py", "--level", level, "--database",
                                          f"build/{level}/6_final.odb"], 2 * HOURS))
    STEPS.append((f"floorplan and scan targets {level}", ["python3", "tests/floorplan/run.py",
                                                          f"build/{level}/6_final.odb", "--level", level], HOURS))
STEPS += [
    ("four-state simulation", ["python3", "tests/fourstate/run.py"], HOURS),
    ("latency test", ["python3", "tests/latency/run.py"], HOURS),
    ("parameter test", ["python3", "tests/param/run.py"], HOURS),
    ("model self-test", ["python3", "model/test_rdx_model.py"], HOURS),
]

REQUIRED_TOOLS = ["signoff", "openroad", "yosys", "verilator", "iverilog", "klayout", "make"]



# only SIGNOFF PASS is signed off; OPEN, PARTIAL and FAIL all fail here
def verdict_ok(name, returncode, output):
    if returncode != 0:
        return False
    if name.startswith("signoff"):
        last = [line for line in output.splitlines() if line.startswith("SIGNOFF ")]
        return bool(last) and last[-1].startswith("SIGNOFF PASS")
    return True


def main():
    os.makedirs(LOGS, exist_ok=True)
    missing = [tool for tool in REQUIRED_TOOLS if shutil.which(tool) is None]
    if missing:
        print(f"FAIL  tools missing: {' '.join(missing)}")
        print(f"0 passed, {len(missing)} failed")
        return 1
    results = []
    for name, command, seconds in STEPS:
        log = os.path.join(LOGS, name.replace(" ", "_") + ".log")
        start = time.time()
        try:
            done = subprocess.run(command, cwd=ROOT, env=ENVIRONMENT, stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True, timeout=seconds)
            output = done.stdout
            passed = verdict_ok(name, done.returncode, output)
            why = f"exit {done.returncode}"
        except subprocess.TimeoutExpired as timeout:
            output = timeout.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            passed = False
            why = f"timed out after {seconds} s"
        with open(log, "w") as handle:
            handle.write(output)
        results.append(passed)
        tail = "\n".join("    " + line for line in output.splitlines()[-4:])
        print(f"{'PASS' if passed else 'FAIL'}  {name} ({time.time() - start:.0f} s, {why}, "
              f"log {os.path.relpath(log, ROOT)})")
        print(tail, flush=True)
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Every level rebuilt to GDS, sign-off at every level and the own checks; the steps of make signoff."""
import concurrent.futures
import os
import shutil
import subprocess
import sys
import threading
import time

from flow_environment import ENVIRONMENT

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = os.path.join(ROOT, "build", "full")
HOURS = 3600

# thread counts pinned by level, since a level's runs repeat exactly only at a fixed count: the group's sign-off
# figures come from 4 threads, the splitter's and the top's from 8
THREADS = {"rdx_group": "4", "rdx_splitter": "8", "fritzlar_rdx": "8"}
SIGNOFF_THREADS = "3"


def to_gds(level, hours):
    return (f"{level} to GDS", ["make", "final", f"LEVEL={level}", f"THREADS={THREADS[level]}"], hours * HOURS)


def signoff(level, threads):
    return (f"signoff {level}", ["signoff", "run", f"signoff/{level}.toml", "-j", threads], 6 * HOURS)


def own_checks(level):
    return [(f"scan shift {level}", ["python3", "tests/scan/run.py", "--level", level, "--database",
                                     f"build/{level}/6_final.odb"], 2 * HOURS),
            (f"floorplan and scan targets {level}", ["python3", "tests/floorplan/run.py",
                                                     f"build/{level}/6_final.odb", "--level", level], HOURS)]


# phases run one after the other, the lanes of a phase side by side (12 threads at most), the steps of a lane in
# order. the partitions build first, since the top reads their views; the partitions' sign-off runs while the top
# builds. each level's sign-off run goes to build/signoff/LEVEL, where the flat timing reads its netlist and
# parasitics. the hand-off fails on a view that is missing or empty.
PHASES = [
    [[to_gds("rdx_group", 6)], [to_gds("rdx_splitter", 8)]],
    [[to_gds("fritzlar_rdx", 8), ("hand-off views", ["make", "handoff-all", "THREADS=8"], 2 * HOURS),
      signoff("fritzlar_rdx", "8")],
     [signoff("rdx_group", SIGNOFF_THREADS), signoff("rdx_splitter", SIGNOFF_THREADS)]
     + own_checks("rdx_group") + own_checks("rdx_splitter")],
    [[("flat timing", ["python3", "tests/flat/run.py", "--threads", "8"], 4 * HOURS),
      ("top IR drop with the partitions' current along their pins", ["python3", "tests/ir/run.py"], 2 * HOURS)]
     + own_checks("fritzlar_rdx"),
     [("four-state simulation", ["python3", "tests/fourstate/run.py"], HOURS),
      ("latency test", ["python3", "tests/latency/run.py"], HOURS),
      ("parameter test", ["python3", "tests/param/run.py"], HOURS),
      ("model self-test", ["python3", "model/test_rdx_model.py"], HOURS)]],
]

REQUIRED_TOOLS = ["signoff", "openroad", "yosys", "verilator", "iverilog", "klayout", "make"]
PRINT = threading.Lock()


# only SIGNOFF PASS is signed off; OPEN, PARTIAL and FAIL all fail here
def verdict_ok(name, returncode, output):
    if returncode != 0:
        return False
    if name.startswith("signoff"):
        last = [line for line in output.splitlines() if line.startswith("SIGNOFF ")]
        return bool(last) and last[-1].startswith("SIGNOFF PASS")
    return True


def run_step(name, command, seconds):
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
    tail = "\n".join("    " + line for line in output.splitlines()[-4:])
    with PRINT:
        print(f"{'PASS' if passed else 'FAIL'}  {name} ({time.time() - start:.0f} s, {why}, "
              f"log {os.path.relpath(log, ROOT)})")
        print(tail, flush=True)
    return passed


def run_lane(steps):
    return [run_step(*step) for step in steps]


def main():
    os.makedirs(LOGS, exist_ok=True)
    missing = [tool for tool in REQUIRED_TOOLS if shutil.which(tool) is None]
    if missing:
        print(f"FAIL  tools missing: {' '.join(missing)}")
        print(f"0 passed, {len(missing)} failed")
        return 1
    results = []
    for phase in PHASES:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(phase)) as pool:
            for lane in pool.map(run_lane, phase):
                results += lane
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Every landing's checks, in two parallel streams, ending with one 'N passed, N failed' line."""
import os
import shutil
import subprocess
import sys
import threading
import time

from flow_environment import ENVIRONMENT

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = os.path.join(ROOT, "build", "ci")

# sign-off function checks on RTL, and the flow through placement of the group
FUNCTION = [
    ("signoff function", ["signoff", "run", "signoff/fritzlar_rdx.toml", "--only", "lock,design,bench,coverage,mutants",
                          "-j", "6", "--out", "build/signoff/ci-function"], 3600),
    ("four-state simulation", ["python3", "tests/fourstate/run.py"], 900),
    ("latency test", ["python3", "tests/latency/run.py"], 900),
    ("parameter test", ["python3", "tests/param/run.py"], 1800),
    ("key orders at 128 fine partitions", ["python3", "tests/orders/run.py", "--sizes", "128"], 900),
    ("model self-test", ["python3", "model/test_rdx_model.py"], 300),
]

LAYOUT = [
    ("group through global placement", ["make", "ci-place", "THREADS=8"], 3600),
    ("group floorplan and scan targets", ["python3", "tests/floorplan/run.py", "build/rdx_group/3_2_scan.odb",
                                          "--level", "rdx_group"], 600),
    ("group early sign-off", ["signoff", "run", "signoff/rdx_group.toml", "--early", "build/rdx_group/3_2_scan.odb",
                              "-j", "4"], 1800),
    ("splitter synthesis", ["make", "synth", "LEVEL=rdx_splitter"], 3600),
    ("splitter early sign-off", ["signoff", "run", "signoff/rdx_splitter.toml", "--early", "build/rdx_splitter/1_synth.v",
                                 "-j", "4"], 1800),
    ("top synthesis", ["make", "synth", "LEVEL=fritzlar_rdx"], 3600),
    ("top early sign-off", ["signoff", "run", "signoff/fritzlar_rdx.toml", "--early", "build/fritzlar_rdx/1_synth.v",
                            "-j", "4"], 1800),
]

REQUIRED_TOOLS = ["signoff", "openroad", "yosys", "verilator", "iverilog", "make"]

results = []
lock = threading.Lock()



def verdict_ok(name, returncode, output):
    if returncode != 0:
        return False
    if name.startswith("signoff") or "sign-off" in name:
        last = [line for line in output.splitlines() if line.startswith("SIGNOFF ")]
        return bool(last) and last[-1].startswith(("SIGNOFF PARTIAL", "SIGNOFF PASS", "SIGNOFF OPEN"))
    return True


def run_stream(steps):
    for name, command, seconds in steps:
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
        elapsed = time.time() - start
        tail = "\n".join("    " + line for line in output.splitlines()[-6:])
        with lock:
            results.append((name, passed))
            print(f"{'PASS' if passed else 'FAIL'}  {name} ({elapsed:.0f} s, {why}, log {os.path.relpath(log, ROOT)})")
            print(tail, flush=True)


def main():
    os.makedirs(LOGS, exist_ok=True)
    missing = [tool for tool in REQUIRED_TOOLS if shutil.which(tool) is None]
    if missing:
        print(f"FAIL  tools missing: {' '.join(missing)}")
        print(f"0 passed, {len(missing)} failed")
        return 1
    streams = [threading.Thread(target=run_stream, args=(steps,)) for steps in (FUNCTION, LAYOUT)]
    for stream in streams:
        stream.start()
    for stream in streams:
        stream.join()
    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == len(FUNCTION) + len(LAYOUT) else 1


if __name__ == "__main__":
    sys.exit(main())

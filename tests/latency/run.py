#!/usr/bin/env python3
"""Builds the latency testbench with Verilator, runs it and checks both latencies of every group."""
import argparse
import glob
import json
import os
import re
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
EXPECTED = {"ingress": 6, "egress": 4}
GROUPS = 4


def source_files():
    # packages first, since verilator reads the files in order
    design = os.path.join(ROOT, "design.json")
    if os.path.exists(design):
        with open(design) as handle:
            files = json.load(handle)["files"]
    else:
        files = sorted(glob.glob("rtl/*_pkg.sv", root_dir=ROOT))
        files += sorted(path for path in glob.glob("rtl/*.sv", root_dir=ROOT) if path not in files)
    models = sorted(glob.glob("tb/models/*.v", root_dir=ROOT))
    return files + [path for path in models if path not in files] + [
        "tb/fritzlar_rdx_tb_pkg.sv", "tests/latency/latency_tb.sv"]


def run(command, timeout):
    # own process group, so a time-out also stops make and the compilers under verilator
    try:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        return -1, str(error)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return None, ""
    return process.returncode, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/latency", help="build directory, relative to the repository")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the build and for the run")
    arguments = parser.parse_args()

    build = os.path.join(ROOT, arguments.build)
    os.makedirs(build, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(arguments.threads), "--top-module", "latency_tb", "-Mdir", build, "-o", "latency_tb"]
    command += source_files()
    returncode, output = run(command, arguments.timeout)
    if returncode != 0:
        print(output[-4000:])
        print("build timed out" if returncode is None else "build failed")
        print("0 passed, 1 failed")
        return 1

    returncode, output = run([os.path.join(build, "latency_tb"), "+period_ns=1"], arguments.timeout)
    if returncode is None:
        print("run timed out")
        print("0 passed, 1 failed")
        return 1

    measured = {}
    for match in re.finditer(r"^LATENCY group (\d) (ingress|egress) (-?\d+)$", output, re.MULTILINE):
        measured[(int(match.group(1)), match.group(2))] = int(match.group(3))

    passed = 0
    failed = 0
    for group in range(GROUPS):
        for path, cycles in EXPECTED.items():
            value = measured.get((group, path))
            if value == cycles:
                passed += 1
                verdict = "ok"
            else:
                failed += 1
                verdict = f"FAIL, expected {cycles}"
            shown = "not measured" if value is None else f"{value} cycles"
            print(f"group {group} {path:8s} {shown}: {verdict}")
    if returncode != 0 or "LATENCY DONE" not in output or "LATENCY ERROR" in output:
        print(output[-4000:])
        print("latency testbench did not finish cleanly")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# keep bytecode out of the source folders
sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "param"))

from sources import Failure, cell_models, sized_package

SIZES = (64, 128)
TESTS = ("stride_order", "spread_order", "primed_order")
BUILD_SECONDS = 1800
RUN_SECONDS = 600
THREADS = 3


def run(command, log, seconds):
    # own process group, so a time-out also stops make and the compilers under verilator
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def bench_sources():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    missing = [str(path.relative_to(ROOT)) for path in files + bench if not path.exists()]
    if missing:
        raise Failure(f"missing {', '.join(missing)}")
    if "rdx_pkg.sv" not in [path.name for path in files]:
        raise Failure("design.json names no rdx_pkg.sv")
    return files, bench, design["bench"]["top"], design["clocks"][0]["period_ns"]


def build(fine_partitions, folder):
    files, bench, top, _ = bench_sources()
    package = sized_package(fine_partitions, folder)
    sources = [package if path.name == "rdx_pkg.sv" else path for path in files]
    models = [path for path in cell_models(files) if path not in files]
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", str(folder / "obj"), "-o", "bench",
               *map(str, sources + models + bench)]
    log = folder / "build.log"
    code = run(command, log, BUILD_SECONDS)
    if code is None:
        raise Failure(f"build timed out after {BUILD_SECONDS} s, see {log}")
    if code != 0:
        errors = [line for line in log.read_text(errors="replace").splitlines() if "%Error" in line or "error:" in line]
        raise Failure(f"build failed, see {log}\n    " + "\n    ".join(errors[:5]))
    return folder / "obj" / "bench"


def run_test(fine_partitions, name, program, folder):
    _, _, _, period = bench_sources()
    log = folder / f"{name}.log"
    start = time.monotonic()
    code = run([str(program), f"+test={name}", f"+period_ns={period:g}"], log, RUN_SECONDS)
    seconds = time.monotonic() - start
    output = log.read_text(errors="replace")
    figures = re.findall(r"^FIGURE (\w+_tuples_per_kilocycle) (\d+)$", output, re.MULTILINE)
    failures = re.findall(r"^BENCH FAIL.*$", output, re.MULTILINE)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith(("FIGURE ", "- "))]
    problems = []
    if code is None:
        problems.append(f"timed out after {RUN_SECONDS} s")
    elif code != 0:
        problems.append(f"exited with {code}")
    if not failures and lines[-1:] != ["BENCH PASS"]:
        problems.append("no BENCH PASS")
    if not figures:
        problems.append("no throughput figure")

    # every figure names the size, so a package that was not resized shows
    size_mark = f"_f{fine_partitions}_"
    problems += [f"figure {figure} is not of F = {fine_partitions}" for figure, _ in figures if size_mark not in figure]
    passed = not failures and not problems
    text = " ".join(f"{figure.replace('_tuples_per_kilocycle', '')}={value}" for figure, value in figures)
    return passed, f"{text} ({seconds:.1f} s, log {log})", failures + problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sizes", type=int, nargs="*", default=list(SIZES))
    parser.add_argument("--tests", nargs="*", default=list(TESTS))
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "orders",
                        help="build folder, one folder for each size under it")
    args = parser.parse_args()
    unknown = [name for name in args.tests if name not in TESTS]
    if unknown or not args.sizes or not args.tests:
        print(f"tests are {', '.join(TESTS)}; unknown: {', '.join(unknown) or 'none'}")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    for fine_partitions in args.sizes:
        folder = args.out.resolve() / str(fine_partitions)
        folder.mkdir(parents=True, exist_ok=True)
        start = time.monotonic()
        try:
            program = build(fine_partitions, folder)
        except Failure as error:
            print(f"FAIL F={fine_partitions}: {error}")
            failed += len(args.tests)
            continue
        print(f"built F={fine_partitions} in {time.monotonic() - start:.0f} s", flush=True)

        with ThreadPoolExecutor(max_workers=THREADS) as pool:
            futures = {name: pool.submit(run_test, fine_partitions, name, program, folder) for name in args.tests}
        for name, future in futures.items():
            try:
                ok, text, reasons = future.result()
            except Exception as error:
                ok, text, reasons = False, f"runner crashed: {type(error).__name__}: {error}", []
            print(f"{'PASS' if ok else 'FAIL'} F={fine_partitions} {name}: {text}")
            for reason in reasons:
                print(f"    {reason}")
            passed += ok
            failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())

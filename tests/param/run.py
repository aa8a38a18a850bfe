#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# keep bytecode out of the source folders
sys.dont_write_bytecode = True

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests" / "cases"))

from cases import CASES
from rdx_check import check, summary
from rdx_model import expect, read_beats, write_stimulus

from sources import ROOT, Failure, cell_models, rtl_files, sized_package

SIZES = (32, 64, 128)
BENCH = ROOT / "tests" / "param" / "rdx_stimulus_tb.sv"
BUILD_SECONDS = 1800
RUN_SECONDS = 600
THREADS = 3


def build(fine_partitions, folder):
    if shutil.which("verilator") is None:
        raise Failure("verilator not found")
    files = rtl_files()
    models = [path for path in cell_models(files) if path not in files]
    package = sized_package(fine_partitions, folder)
    sources = [package if path.name == "rdx_pkg.sv" else path for path in files]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "rdx_stimulus_tb", "-Mdir", str(folder / "obj_dir"), "-o", "simulation",
               *map(str, sources + models), str(BENCH)]
    log = folder / "build.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"build timed out after {BUILD_SECONDS} s, see {log}")
    if result.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if "%Error" in line or "error:" in line]
        raise Failure(f"build failed, see {log}\n    " + "\n    ".join(errors[:5]))
    return folder / "obj_dir" / "simulation"


def run_case(fine_partitions, name, simulation, folder):
    events = CASES[name](fine_partitions)
    stimulus = folder / f"{name}.stim"
    beats = folder / f"{name}.beats"
    write_stimulus(stimulus, events)
    beats.unlink(missing_ok=True)
    # watchdog from the stimulus: a few cycles an event, and every wait and stall in full
    cycles = 20000 + 20 * len(events) + sum(event[1] for event in events if event[0] in ("wait", "stall", "reset"))
    command = [str(simulation), f"+stimulus={stimulus}", f"+beats={beats}", f"+seed={fine_partitions}",
               "+east_gap_percent=10", f"+max_cycles={cycles}"]
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return f"simulation timed out after {RUN_SECONDS} s", None
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return f"simulation exited with {result.returncode}, see {folder / name}.log", None
    if not beats.exists():
        return "simulation wrote no beat file", None
    observed, errors, finished = read_beats(beats)
    if errors:
        return "testbench: " + "; ".join(errors[:3]), None
    if not finished:
        return "simulation ended before the traffic drained", None
    expected = expect(events, fine_partitions)
    beat_count = sum(1 for item in observed if item != "reset")
    resets = len(expected) - 1
    return check(expected, observed), f"{beat_count} beats checked, {resets} resets; expected {summary(expected)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sizes", type=int, nargs="*", default=list(SIZES))
    parser.add_argument("--cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        print(f"unknown cases {', '.join(unknown)}, the cases are {', '.join(CASES)}")
        print(f"0 passed, {len(unknown)} failed")
        return 1

    passed = 0
    failed = 0
    for fine_partitions in args.sizes:
        folder = ROOT / "build" / "param" / str(fine_partitions)
        folder.mkdir(parents=True, exist_ok=True)
        try:
            simulation = build(fine_partitions, folder)
        except Failure as error:
            print(f"FAIL FINE_PARTITIONS={fine_partitions}: {error}")
            failed += len(args.cases)
            continue

        with ThreadPoolExecutor(max_workers=THREADS) as pool:
            futures = {name: pool.submit(run_case, fine_partitions, name, simulation, folder)
                       for name in args.cases}
        for name, future in futures.items():
            try:
                message, detail = future.result()
            except Exception as error:
                message = f"runner crashed: {type(error).__name__}: {error}"
            if message is None:
                print(f"PASS FINE_PARTITIONS={fine_partitions} {name}: {detail}")
                passed += 1
            else:
                print(f"FAIL FINE_PARTITIONS={fine_partitions} {name}: {message}")
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())

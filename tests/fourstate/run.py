#!/usr/bin/env python3
import re
import shutil
import subprocess
import sys
from pathlib import Path

# keep bytecode out of the source folders
sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))
sys.path.insert(0, str(ROOT / "tests" / "param"))

from cases import after_reset
from rdx_check import check, summary
from rdx_model import expect, read_beats, write_stimulus
from sources import Failure, cell_models, fine_partitions_of, rtl_files

BENCH = ROOT / "tests" / "param" / "rdx_stimulus_tb.sv"
MONITOR = ROOT / "tests" / "fourstate" / "rdx_fourstate_monitor.sv"
COMPILE_SECONDS = 600
RUN_SECONDS = 900


def compile_design(folder):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} not found")
    files = rtl_files()
    models = [path for path in cell_models(files) if path not in files]
    simulation = folder / "simulation.vvp"
    # icarus skips the concurrent assertions that it cannot run, which the verilator runs check
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(simulation),
               "-s", "rdx_stimulus_tb", "-s", "rdx_fourstate_monitor",
               *map(str, files + models), str(BENCH), str(MONITOR)]
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"iverilog timed out after {COMPILE_SECONDS} s")
    (folder / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        # icarus may not take every construct of the rtl; name each file and line it refused
        lines = []
        for line in (result.stdout + result.stderr).splitlines():
            place = re.match(r"([^:\s]+):(\d+):", line)
            if place and Path(place.group(1)).exists():
                source = Path(place.group(1)).read_text(errors="ignore").splitlines()
                number = int(place.group(2))
                text = source[number - 1].strip() if number <= len(source) else ""
                line = f"{line}\n        {text}"
            if line.strip():
                lines.append(line)
        raise Failure("iverilog could not compile the design:\n    " + "\n    ".join(lines[:20]))
    return simulation


def main():
    folder = ROOT / "build" / "fourstate"
    folder.mkdir(parents=True, exist_ok=True)
    try:
        fine_partitions = fine_partitions_of(ROOT / "rtl" / "rdx_pkg.sv")
        simulation = compile_design(folder)
    except Failure as error:
        print(f"FOURSTATE FAIL: {error}")
        return 1

    events = after_reset(fine_partitions)
    stimulus = folder / "after_reset.stim"
    beats = folder / "after_reset.beats"
    write_stimulus(stimulus, events)
    beats.unlink(missing_ok=True)
    command = ["vvp", "-n", str(simulation), f"+stimulus={stimulus}", f"+beats={beats}", "+seed=1",
               "+quiet_cycles=200", "+max_cycles=200000"]
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        print(f"FOURSTATE FAIL: simulation timed out after {RUN_SECONDS} s")
        return 1
    output = result.stdout + result.stderr
    (folder / "simulation.log").write_text(output)

    problems = [line for line in output.splitlines() if line.startswith("FOURSTATE FAIL")]
    if result.returncode != 0:
        problems.append(f"vvp exited with {result.returncode}")
    if not re.search(r"^FOURSTATE ready first high at edge \d+", output, re.MULTILINE):
        problems.append("west_ready and east_ready never rose")
    if not re.search(r"^FOURSTATE 0 failures", output, re.MULTILINE) and not problems:
        problems.append("monitor gave no verdict")
    if beats.exists():
        observed, errors, finished = read_beats(beats)
        problems += [f"testbench: {error}" for error in errors[:5]]
        if not finished:
            problems.append("simulation ended before the traffic drained")
        elif not errors:
            message = check(expect(events, fine_partitions), observed)
            if message:
                problems.append(message)
    else:
        problems.append("simulation wrote no beat file")

    if problems:
        print("\n".join(problems[:25]))
        print(f"FOURSTATE FAIL: {len(problems)} problems, see {folder / 'simulation.log'}")
        return 1
    print(f"FOURSTATE PASS: FINE_PARTITIONS={fine_partitions}, "
          f"{summary(expect(events, fine_partitions))} checked, no unknown control output after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())

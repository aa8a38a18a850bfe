#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DESIGN = "designs/rdx_splitter.json"
MONITOR = Path(__file__).resolve().parent / "rdx_splitter_trace.sv"
REVISION = "6f6ab98"
FIELDS = ["rst_n", "scan_en", "scan_in", "scan_out", "west_valid", "west_config", "west_lane_valid", "west_data",
          "west_credit", "west_ready"]
for group in range(4):
    FIELDS += [f"link{group} valid/kind/slot_valid", f"link{group}_fine", f"link{group}_data", f"link{group}_credit"]


def arguments():
    parser = argparse.ArgumentParser(description="runs every bench test of the splitter twice, with the splitter RTL "
                                     "of a revision and with that of a tree, and compares every splitter port of "
                                     "the engine at every falling clock edge")
    parser.add_argument("--revision", default=REVISION, help=f"reference revision, default {REVISION}")
    parser.add_argument("--tree", default=str(ROOT), help="checkout whose splitter RTL is compared, default this one")
    parser.add_argument("--build", default="build/splitter_trace", help="build folder, relative to the repository")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each build and each run")
    parser.add_argument("--bad", type=int, metavar="CYCLE", help="flip west_credit of the compared tree's trace at "
                        "this cycle, to see the check fail")
    return parser.parse_args()


def run(command, timeout, cwd=ROOT):
    # own process group, so a time-out also stops the compilers under verilator
    try:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        return -1, str(error)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return None, "timed out"
    return process.returncode, output


# the splitter's own files from the revision or the tree, everything else of the bench from this checkout
def sources(design, folder, revision, tree):
    folder.mkdir(parents=True, exist_ok=True)
    copied = []
    for path in design["files"]:
        target = folder / path
        target.parent.mkdir(parents=True, exist_ok=True)
        if revision is not None:
            result = subprocess.run(["git", "show", f"{revision}:{path}"], cwd=ROOT, capture_output=True)
            if result.returncode != 0:
                raise RuntimeError(f"git show {revision}:{path}: {result.stderr.decode().strip()}")
            target.write_bytes(result.stdout)
        else:
            shutil.copyfile(Path(tree) / path, target)
        copied.append(str(target))
    bench = [str(ROOT / path) for path in design["bench"]["files"]]
    models = sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.v"))
    return copied + models + bench + [str(MONITOR)]


def build(name, files, folder, options):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(options.threads), "--top-module", "fritzlar_rdx_tb", "-Mdir", str(folder / "obj"),
               "-o", "bench", *files]
    returncode, output = run(command, options.timeout)
    (folder / "build.log").write_text(output)
    if returncode != 0:
        raise RuntimeError(f"{name}: verilator {'timed out' if returncode is None else 'failed'}, see "
                           f"{folder / 'build.log'}")
    return folder / "obj" / "bench"


def simulate(binary, plusargs, trace, flip, timeout):
    command = [str(binary), *plusargs.split(), f"+trace={trace}", "+period_ns=1"]
    if flip is not None:
        command.append(f"+trace_flip={flip}")
    returncode, output = run(command, timeout)
    trace.with_suffix(".log").write_text(output)
    # verilator's own report follows the bench's last line
    lines = [line for line in output.strip().splitlines() if not line.startswith("- ")]
    if returncode is None:
        return "timed out"
    if not lines or lines[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        return f"bench did not pass (exit {returncode}, last line '{lines[-1] if lines else ''}')"
    if not trace.is_file():
        return "no trace written"
    return None


# the first cycle at which the traces differ, with the ports that differ
def compare(reference, compared):
    with open(reference) as first, open(compared) as second:
        count = 0
        for left, right in zip(first, second):
            count += 1
            if left == right:
                continue
            left_fields = left.split()
            right_fields = right.split()
            names = [FIELDS[index] for index in range(len(FIELDS))
                     if left_fields[index + 1] != right_fields[index + 1]]
            return f"cycle {left_fields[0]}: {', '.join(names)} differ", count
        rest_first = first.readline()
        rest_second = second.readline()
    if rest_first or rest_second:
        return f"traces end at different cycles (after {count} equal cycles)", count
    if count == 0:
        return "empty traces", count
    return None, count


def main():
    options = arguments()
    design = json.loads((ROOT / DESIGN).read_text())
    tests = design["bench"]["plusargs"]
    build_folder = ROOT / options.build
    if build_folder.exists():
        shutil.rmtree(build_folder)
    sides = {"reference": build_folder / "reference", "compared": build_folder / "compared"}

    try:
        reference = sources(design, sides["reference"] / "src", options.revision, None)
        compared = sources(design, sides["compared"] / "src", None, options.tree)
        binaries = {
            "reference": build(f"revision {options.revision}", reference, sides["reference"], options),
            "compared": build(f"tree {options.tree}", compared, sides["compared"], options),
        }
    except (RuntimeError, OSError) as error:
        print(f"FAIL build: {error}")
        print(f"0 passed, {len(tests)} failed")
        return 1

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.threads)) as pool:
        for index, plusargs in enumerate(tests):
            for side, binary in binaries.items():
                trace = sides[side] / f"run{index}.trace"
                flip = options.bad if side == "compared" and index == 0 else None
                jobs[(index, side)] = pool.submit(simulate, binary, plusargs, trace, flip, options.timeout)

    passed = 0
    failed = 0
    for index, plusargs in enumerate(tests):
        problems = [f"{side}: {jobs[(index, side)].result()}" for side in sides if jobs[(index, side)].result()]
        traces = [sides[side] / f"run{index}.trace" for side in sides]
        if all(trace.is_file() for trace in traces):
            difference, cycles = compare(*traces)
            if difference is None and not problems:
                print(f"PASS {plusargs}: {cycles} cycles equal at every port")
                passed += 1
                continue
            if difference is not None:
                problems.insert(0, difference)
        print(f"FAIL {plusargs}: {'; '.join(problems)}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

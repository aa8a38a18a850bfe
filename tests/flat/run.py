#!/usr/bin/env python3
"""Flat timing across the levels from their sign-off runs: setup at SS, hold at SS and FF, both modes."""
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = ("rdx_group", "rdx_splitter", "fritzlar_rdx")
INSTANCES = {"u_splitter": "rdx_splitter", "u_group0": "rdx_group", "u_group1": "rdx_group",
             "u_group2": "rdx_group", "u_group3": "rdx_group", "top": "fritzlar_rdx"}

# checks that each corner judges: setup at the slow corner, hold at both
CHECKS = {("SS", "max"), ("SS", "min"), ("FF", "min")}


def make_variable(name):
    command = ["make", "--no-print-directory", "-s", "-f", "-", "print"]
    text = f"include flow/settings.mk\nprint:\n\t@echo $({name})\n"
    result = subprocess.run(command, input=text, capture_output=True, text=True, cwd=ROOT, timeout=120)
    if result.returncode != 0 or not result.stdout.strip():
        raise RuntimeError(f"cannot read {name} from flow/settings.mk: {result.stderr.strip()}")
    return result.stdout.strip()


def own_slack(runs, level, kind, mode, corner):
    path = runs / level / "report.json"
    if not path.is_file():
        raise RuntimeError(f"no {path}")
    figures = json.loads(path.read_text())["figures"]
    name = f"{'setup' if kind == 'max' else 'hold'}_slack_{mode}_{corner}_ns"
    if name not in figures:
        raise RuntimeError(f"no figure {name} in {path}")
    return 1000 * figures[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", default="build/signoff", help="folder holding each level's sign-off run")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--threads", default="4")
    options = parser.parse_args()
    runs = ROOT / options.runs
    out = ROOT / options.out
    failed = 0
    rows = []
    try:
        cell_libs = {corner: make_variable(f"CELL_LIBS_{corner}") for corner in ("SS", "FF")}
        platform = make_variable("PLATFORM")
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL flat timing: {error}")
        print("0 passed, 1 failed")
        return 1
    subprocess.run(["make", "--no-print-directory", "libs"], cwd=ROOT, check=False, timeout=600)
    sram_libs = " ".join(f"{platform}/lib/NLDM/{macro}.lib" for macro in ("fakeram_256x128", "fakeregfile_64x64"))

    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            environment = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_RUNS=str(runs), FLAT_OUT=str(out),
                               THREADS=options.threads, LIBS=cell_libs[corner], SRAM_LIBS=sram_libs)
            log = out / f"flat_{mode}_{corner}.log"
            out.mkdir(parents=True, exist_ok=True)
            try:
                with open(log, "w") as handle:
                    # OpenSTA alone: openroad's link_design wants a technology, which a netlist-only session lacks
                    result = subprocess.run([os.environ.get("STA", "sta"), "-no_init", "-no_splash", "-threads",
                                             options.threads, "-exit", str(ROOT / "flow/flat_timing.tcl")],
                                            cwd=ROOT, env=environment,
                                            stdout=handle, stderr=subprocess.STDOUT, timeout=7200)
            except subprocess.TimeoutExpired:
                print(f"FAIL flat {mode} {corner}: time-out, see {log}")
                failed += 1
                continue
            summary = out / f"flat_{mode}_{corner}.txt"
            if result.returncode != 0 or "FLAT DONE" not in log.read_text() or not summary.is_file():
                print(f"FAIL flat {mode} {corner}: sta exit {result.returncode}, see {log}")
                failed += 1
                continue
            values = {}
            for line in summary.read_text().splitlines():
                fields = line.split()
                if len(fields) < 2:
                    print(f"FAIL flat {mode} {corner}: unreadable line '{line}' in {summary}")
                    failed += 1
                    continue
                values[fields[0]] = fields[1:]
            for kind in ("max", "min"):
                if (corner, kind) not in CHECKS:
                    continue
                for instance, level in INSTANCES.items():
                    entry = values.get(f"{kind}_{instance}")
                    if entry is None or entry[0] == "none":
                        print(f"FAIL flat {mode} {corner} {kind} {instance}: no endpoint timed")
                        failed += 1
                        continue
                    flat = float(entry[0])
                    try:
                        own = own_slack(runs, level, kind, mode, corner)
                    except (RuntimeError, ValueError, KeyError) as error:
                        print(f"FAIL flat {mode} {corner} {kind} {instance}: {error}")
                        failed += 1
                        continue
                    good = flat >= 0
                    failed += 0 if good else 1
                    rows.append((mode, corner, "setup" if kind == "max" else "hold", instance, flat, own,
                                 entry[1] if len(entry) > 1 else ""))
                    print(f"{'PASS' if good else 'FAIL'} flat {mode} {corner} "
                          f"{'setup' if kind == 'max' else 'hold'} {instance}: {flat:.1f} ps flat, "
                          f"{own:.1f} ps in the level's own run ({level}), worst endpoint {rows[-1][6]}")
    passed = len([row for row in rows if row[4] >= 0])
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import glob
import json
import os
import random
import subprocess
import sys
import time

from models import write_models

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LEVELS = ["rdx_group", "rdx_splitter", "fritzlar_rdx"]
THREADS = 3
PERIOD = 10000
MARGIN = 64
EXPORT_TIMEOUT = 300
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 300


class Failure(Exception):
    pass


def run(command, log, timeout, directory):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=directory)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise Failure(f"{command[0]} not found")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}\n" + "\n".join(tail))
    return time.time() - started


def libraries():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        found += sorted(glob.glob(f"{home}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"))
    if not found:
        raise Failure(f"no liberty files under {home}/platforms/asap7/lib/NLDM")
    return found


def declaration(name, port):
    direction = "input" if port["direction"] == "INPUT" else "output"
    if port["bits"]:
        return f"  {direction} wire [{max(port['bits'])}:{min(port['bits'])}] {name}"
    return f"  {direction} wire {name}"


def write_stubs(black_boxes, path):
    with open(path, "w") as handle:
        for module, ports in black_boxes.items():
            handle.write(f"module {module} (\n")
            handle.write(",\n".join(declaration(name, port) for name, port in ports.items()))
            handle.write("\n);\n")
            for name, port in ports.items():
                if port["direction"] == "OUTPUT":
                    handle.write(f"  assign {name} = '0;\n")
            handle.write("endmodule\n\n")


def width(port):
    return max(port["bits"]) + 1 if port["bits"] else 1


def write_bench(interface, cycles, path):
    ports = interface["ports"]
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise Failure(f"{interface['design']} has no port {name}")
    lines = ["`timescale 1ps/1ps", "", "module scanshift_bench;"]
    for name, port in ports.items():
        size = f"[{max(port['bits'])}:{min(port['bits'])}] " if port["bits"] else ""
        kind = "wire" if port["direction"] == "OUTPUT" else "logic"
        lines.append(f"  {kind} {size}{name};")
    scan_width = width(ports["scan_in"])
    lines += [
        f"  logic [{scan_width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer response;",
        "",
        f"  {interface['design']} dut (",
        ",\n".join(f"    .{name}({name})" for name in ports),
        "  );",
        "",
        "  initial clk = 1'b0;",
        f"  always #{PERIOD // 2} clk = ~clk;",
        "",
        "  initial begin",
    ]
    for name, port in ports.items():
        if port["direction"] != "OUTPUT" and name not in ("clk", "scan_en", "rst_n"):
            lines.append(f"    {name} = '0;")
    if "rst_n" in ports:
        lines.append("    rst_n = 1'b1;")
    lines += [
        "    scan_en = 1'b1;",
        '    $readmemb("stimulus.mem", stimulus);',
        '    response = $fopen("response.txt", "w");',
        "",
        "    // sample scan_out before each new scan_in bit, so out[t] is in[t - length]",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        '      $fwrite(response, "%b\\n", scan_out);',
        "      scan_in = stimulus[cycle];",
        "    end",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return scan_width


def as_integer(bits):
    return int("".join(str(b) for b in reversed(bits)), 2)


# out[t] == in[t - delay] ^ polarity for every t from delay on
def mismatches(stimulus, response, delay, polarity):
    cycles = len(response)
    window = (1 << (cycles - delay)) - 1
    shifted = as_integer(stimulus[:cycles - delay])
    observed = as_integer(response[delay:])
    if polarity:
        shifted ^= window
    return ((shifted ^ observed) & window).bit_count()


def judge(chain, stimulus, response):
    length = chain["length"]
    polarity = chain["inversions"] % 2
    polarity_name = ["non-inverted", "inverted"]
    name = f"chain {chain['chain']} ({chain['scan_in']} to {chain['scan_out']})"
    if len(chain["flops"]) != length:
        return False, f"{name}: record lists {len(chain['flops'])} flops for length {length}"
    errors = mismatches(stimulus, response, length, polarity)
    if errors == 0:
        return True, f"{name}: {length} cycles, {polarity_name[polarity]}, {len(response) - length} bits checked"

    for delay in range(len(response) - MARGIN):
        for sign in (0, 1):
            if mismatches(stimulus, response, delay, sign) == 0:
                return False, (f"{name}: pattern comes out after {delay} cycles {polarity_name[sign]}, "
                               f"record says {length} {polarity_name[polarity]}")
    ones = sum(response[length:])
    return False, (f"{name}: broken, {errors} of {len(response) - length} bits wrong and no delay reproduces the "
                   f"pattern ({ones} ones on scan_out)")


def check_level(level, database, work):
    record_path = os.path.join(ROOT, "build", level, "scan_chains.json")
    for path in (database, record_path):
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
    with open(record_path) as handle:
        record = json.load(handle)
    chains = record.get("chains")
    if not chains:
        raise Failure(f"{record_path} lists no chains")
    os.makedirs(work, exist_ok=True)
    for stale in ("response.txt", "netlist.v", "interface.json"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    seconds = {}
    seconds["export"] = run(["openroad", "-python", "-exit", "-no_init", "-threads", str(THREADS),
                             os.path.join(ROOT, "tests", "scan", "export.py"), os.path.abspath(database),
                             "netlist.v", "interface.json"],
                            os.path.join(work, "export.log"), EXPORT_TIMEOUT, work)
    with open(os.path.join(work, "interface.json")) as handle:
        interface = json.load(handle)

    write_models(libraries(), interface["cells"], os.path.join(work, "cells.v"))
    write_stubs(interface["black_boxes"], os.path.join(work, "black_boxes.v"))
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + MARGIN
    scan_width = write_bench(interface, cycles, os.path.join(work, "bench.v"))
    for chain in chains:
        if chain["chain"] >= scan_width:
            raise Failure(f"chain {chain['chain']} has no scan_in bit")

    generator = random.Random(1)
    stimulus = [[generator.randint(0, 1) for _ in range(scan_width)] for _ in range(cycles)]
    with open(os.path.join(work, "stimulus.mem"), "w") as handle:
        for bits in stimulus:
            handle.write("".join(str(b) for b in reversed(bits)) + "\n")

    # the c++ is built unoptimized: that halves the build, and the shift itself takes about a second
    seconds["build"] = run(["verilator", "--binary", "--timing", "--threads", "1", "-j", str(THREADS),
                            "--build-jobs", str(THREADS), "-CFLAGS", "-O0", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "-Wno-MULTIDRIVEN", "--top-module", "scanshift_bench", "-Mdir", "obj", "-o", "scanshift",
                            "cells.v", "black_boxes.v", "netlist.v", "bench.v"],
                           os.path.join(work, "build.log"), BUILD_TIMEOUT, work)
    seconds["simulate"] = run([os.path.join(work, "obj", "scanshift")], os.path.join(work, "simulate.log"),
                              RUN_TIMEOUT, work)

    with open(os.path.join(work, "response.txt")) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        raise Failure(f"response has {len(lines)} cycles, expected {cycles}")
    results = []
    for chain in chains:
        bit = chain["chain"]
        position = scan_width - 1 - bit
        if any(line[position] not in "01" for line in lines):
            results.append((False, f"chain {bit}: scan_out[{bit}] is unknown"))
            continue
        response = [int(line[position]) for line in lines]
        results.append(judge(chain, [bits[bit] for bits in stimulus], response))
    timing = ", ".join(f"{step} {value:.1f} s" for step, value in seconds.items())
    return results, timing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=LEVELS + ["all"])
    parser.add_argument("--database", help="placed database, by default build/LEVEL/3_place.odb")
    arguments = parser.parse_args()
    levels = LEVELS if arguments.level == "all" else [arguments.level]
    if arguments.database and len(levels) != 1:
        parser.error("--database needs a single level")

    passed = 0
    failed = 0
    for level in levels:
        database = arguments.database or os.path.join(ROOT, "build", level, "3_place.odb")
        work = os.path.join(ROOT, "build", "scanshift", level)
        if arguments.database:
            work = os.path.join(work, os.path.splitext(os.path.basename(database))[0])
        started = time.time()
        try:
            results, timing = check_level(level, database, work)
        except Exception as error:
            print(f"FAIL {level}: {error}")
            failed += 1
            continue
        for good, message in results:
            print(f"{'PASS' if good else 'FAIL'} {level} {message}")
            passed += good
            failed += not good
        print(f"{level}: {timing}, {time.time() - started:.1f} s in all")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())

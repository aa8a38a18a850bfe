import argparse
import hashlib
import os
import subprocess
import sys


def digest(inputs, values):
    total = hashlib.sha256()
    for path in inputs:
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    for value in values:
        total.update(value.encode() + b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="rerun a stage when the content of its inputs changes")
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log")
    if "--" not in sys.argv:
        sys.exit("stamp: give the command after --")
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    missing = [path for path in arguments.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"missing input: {' '.join(missing)}")
    current = digest(arguments.inputs, arguments.values + [" ".join(command)])
    outputs_present = all(os.path.exists(path) for path in arguments.outputs)
    if outputs_present and os.path.isfile(arguments.stamp):
        with open(arguments.stamp) as handle:
            if handle.read().strip() == current:
                print(f"{arguments.stamp}: up to date")
                return

    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    if os.path.exists(arguments.stamp):
        os.remove(arguments.stamp)
    log = open(arguments.log, "w") if arguments.log else None
    # the stage sees its own input digest, so that a stage that saves its work on the way (flow/eco.tcl) can tell
    # whether a saved part belongs to the same inputs
    environment = dict(os.environ, STAMP_DIGEST=current)
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               env=environment)
    for line in process.stdout:
        sys.stdout.write(line)
        if log:
            log.write(line)
    status = process.wait()
    if log:
        log.close()
    if status != 0:
        sys.exit(f"{' '.join(command)} failed with status {status}")
    missing = [path for path in arguments.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{' '.join(command)} left no {' '.join(missing)}")
    with open(arguments.stamp, "w") as handle:
        handle.write(current + "\n")


if __name__ == "__main__":
    main()

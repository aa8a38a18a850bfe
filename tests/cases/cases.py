#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

# keep bytecode out of the source folders
sys.dont_write_bytecode = True

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from rdx_model import MASK64, write_stimulus, unhash_key

FLUSH = ("config", 0, 1)


def set_radix(coarse_position, fine_position, hash_enable):
    return ("config", 0, (coarse_position << 8) | (fine_position << 16) | (hash_enable << 24))


def status_read(field_value):
    return ("config", 0, 2 | (field_value << 32))


# west events, with the radix fields tracked so that keys can be aimed at a partition
class Traffic:

    def __init__(self, fine_partitions, seed):
        self.fine_partitions = fine_partitions
        self.width = fine_partitions.bit_length() - 1
        self.random = random.Random(seed)
        self.serial = seed << 40
        self.events = []
        self.reset_fields()

    def reset_fields(self):
        self.coarse_position = 0
        self.fine_position = 2
        self.hash_enable = 1

    def key(self, group=None, fine=None):
        value = self.random.getrandbits(64)
        if fine is not None:
            for bit in range(self.width):
                position = (self.fine_position + bit) % 64
                value = (value & ~(1 << position)) | ((fine >> bit & 1) << position)
        if group is not None:
            for bit in range(2):
                position = (self.coarse_position + bit) % 64
                value = (value & ~(1 << position)) | ((group >> bit & 1) << position)
        return unhash_key(value) if self.hash_enable else value & MASK64

    def item(self, group=None, fine=None):
        self.serial += 1
        return (self.key(group, fine) << 64) | self.serial

    def beat(self, items, lane_valid=None):
        if lane_valid is None:
            lane_valid = (1 << len(items)) - 1
        data = 0
        lanes = [lane for lane in range(4) if lane_valid >> lane & 1]
        for lane, item in zip(lanes, items):
            data |= item << (128 * lane)
        # fill the lanes marked empty with noise, which the engine must drop
        for lane in range(4):
            if not lane_valid >> lane & 1:
                data |= self.random.getrandbits(128) << (128 * lane)
        self.events.append(("data", lane_valid, data))

    def random_beats(self, count, group=None, fine=None, sparse=False):
        for _ in range(count):
            lane_valid = self.random.randrange(16) if sparse else 15
            items = [self.item(group, fine) for _ in range(bin(lane_valid).count("1"))]
            self.beat(items, lane_valid)

    def set_radix(self, coarse_position, fine_position, hash_enable):
        self.coarse_position, self.fine_position, self.hash_enable = coarse_position, fine_position, hash_enable
        packet = set_radix(coarse_position, fine_position, hash_enable)
        # upper bits and lane valids are ignored by the engine
        noise = self.random.getrandbits(512) & ~((1 << 42) - 1)
        self.events.append(("config", self.random.randrange(16), packet[2] | noise))

    def flush(self):
        self.events.append(FLUSH)

    def status(self, group, fine, noise=True):
        field_value = (group << self.width) | fine
        if noise:
            field_value |= self.random.getrandbits(10) & ~((1 << (self.width + 2)) - 1) & 0x3FF
        self.events.append(status_read(field_value))

    def reset(self, cycles=8):
        self.events.append(("reset", cycles))
        self.reset_fields()

    def wait(self, cycles):
        self.events.append(("wait", cycles))

    def stall(self, cycles):
        self.events.append(("stall", cycles))


def uniform(fine_partitions):
    traffic = Traffic(fine_partitions, 1)
    traffic.random_beats(1500)
    traffic.flush()
    return traffic.events


def one_group(fine_partitions):
    traffic = Traffic(fine_partitions, 2)
    traffic.random_beats(400, group=2)
    traffic.status(2, 0)
    traffic.random_beats(100, group=1)
    traffic.flush()
    return traffic.events


def one_partition(fine_partitions):
    # east held back until the partition is full, then released; every slot is reused
    traffic = Traffic(fine_partitions, 3)
    lines = 256 // fine_partitions
    traffic.stall(3000)
    traffic.random_beats(lines * 3 + 2, group=1, fine=fine_partitions - 1)
    traffic.status(1, fine_partitions - 1)
    traffic.beat([traffic.item(1, fine_partitions - 1)], 0b0100)
    traffic.flush()
    traffic.status(1, fine_partitions - 1)
    return traffic.events


def neighbours(fine_partitions):
    # partitions whose lines sit next to each other, or share a line under a wrong address map
    traffic = Traffic(fine_partitions, 4)
    targets = sorted({0, 1, 2, 36 % fine_partitions, 100 % fine_partitions, fine_partitions - 1})
    slots = 4 * (256 // fine_partitions)
    traffic.stall(4000)
    for round_number in range(2 * slots + 3):
        for group in (0, 3):
            chosen = [targets[(round_number + lane) % len(targets)] for lane in range(4)]
            traffic.beat([traffic.item(group, fine) for fine in chosen])
    traffic.flush()
    for group in (0, 3):
        for fine in targets:
            traffic.status(group, fine)
    return traffic.events


def config_changes(fine_partitions):
    traffic = Traffic(fine_partitions, 5)
    settings = [(0, 2, 1), (0, 2, 1), (0, 9, 1), (40, 9, 1), (40, 9, 0), (62, 60, 0), (3, 20, 1), (3, 20, 1)]
    for coarse_position, fine_position, hash_enable in settings:
        traffic.random_beats(25, sparse=True)
        traffic.beat([traffic.item(0, 5), traffic.item(0, 5)])
        traffic.set_radix(coarse_position, fine_position, hash_enable)
        traffic.beat([traffic.item(0, 5)], 0b1000)
        traffic.status(0, 5)
    traffic.events.append(("config", 0, 3 | (0x3F << 8)))
    traffic.random_beats(30)
    traffic.flush()
    return traffic.events


def flushes(fine_partitions):
    traffic = Traffic(fine_partitions, 6)

    # one group empty, another with many partial lines, traffic right behind
    for fine in range(0, fine_partitions, 3):
        traffic.beat([traffic.item(3, fine)])
    traffic.flush()
    traffic.random_beats(20, group=1)
    traffic.flush()
    traffic.flush()
    traffic.random_beats(20, sparse=True)

    # enough flushes to wrap the count past 1023
    for number in range(1030):
        traffic.flush()
        if number % 97 == 0:
            traffic.random_beats(2, sparse=True)
            traffic.status(number % 4, number % fine_partitions)
    traffic.random_beats(10)
    traffic.flush()
    return traffic.events


def status_reads(fine_partitions):
    traffic = Traffic(fine_partitions, 7)
    for round_number in range(60):
        traffic.random_beats(4, sparse=True)
        group = round_number % 4
        fine = traffic.random.randrange(fine_partitions)
        traffic.beat([traffic.item(group, fine), traffic.item(group, fine)])
        traffic.status(group, fine)
        traffic.status((group + 1) % 4, fine)
        traffic.status(group, fine)
        if round_number % 15 == 14:
            traffic.flush()
            traffic.status(group, fine)
    traffic.flush()
    return traffic.events


def mixed(fine_partitions):
    traffic = Traffic(fine_partitions, 8)

    # status right after reset, before any data
    for group in range(4):
        traffic.status(group, fine_partitions - 1 - group)
    for step in range(400):
        choice = traffic.random.random()
        if choice < 0.70:
            traffic.random_beats(1, sparse=choice < 0.2)
        elif choice < 0.80:
            traffic.random_beats(2, group=traffic.random.randrange(4), fine=traffic.random.randrange(4))
        elif choice < 0.86:
            traffic.status(traffic.random.randrange(4), traffic.random.randrange(fine_partitions))
        elif choice < 0.89:
            traffic.flush()
        elif choice < 0.91:
            traffic.set_radix(traffic.random.randrange(8), 2 + traffic.random.randrange(8),
                              traffic.random.randrange(2))
        elif choice < 0.94:
            traffic.wait(traffic.random.randrange(1, 20))
        elif choice < 0.97:
            traffic.stall(traffic.random.randrange(10, 200))
        else:
            traffic.events.append(("config", 0, 3))
        if step in (150, 300):
            # mid-traffic reset, then an access in the first cycles after it
            traffic.reset(8 + step % 5)
            traffic.status(1, 1)
            traffic.random_beats(3)
    traffic.flush()
    for group in range(4):
        traffic.status(group, group)
    return traffic.events


def after_reset(fine_partitions):
    # status of every group as the first beats after reset, and again after a reset in mid-traffic
    traffic = Traffic(fine_partitions, 9)
    for group in range(4):
        traffic.status(group, group + 1)
    traffic.random_beats(30, sparse=True)
    for group in range(4):
        traffic.random_beats(2, group=group, fine=group + 1)
        traffic.status(group, group + 1)
    traffic.stall(40)
    traffic.random_beats(12)
    traffic.reset()
    for group in range(4):
        traffic.status(group, group + 1)
    traffic.random_beats(20, sparse=True)
    traffic.flush()
    for group in range(4):
        traffic.status(group, group + 1)
    return traffic.events


CASES = {
    "uniform": uniform,
    "one_group": one_group,
    "one_partition": one_partition,
    "neighbours": neighbours,
    "config_changes": config_changes,
    "flushes": flushes,
    "status_reads": status_reads,
    "mixed": mixed,
    "after_reset": after_reset,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fine-partitions", type=int, default=64)
    parser.add_argument("--out", required=True, help="directory for the stimulus files")
    parser.add_argument("cases", nargs="*", help="cases to write; all by default")
    args = parser.parse_args()
    names = args.cases or list(CASES)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in names:
        if name not in CASES:
            sys.exit(f"unknown case {name}; cases are {', '.join(CASES)}")
        write_stimulus(out / f"{name}.stim", CASES[name](args.fine_partitions))
        print(out / f"{name}.stim")


if __name__ == "__main__":
    main()

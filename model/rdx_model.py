import argparse
from dataclasses import dataclass, field

from hash_rows import hash_rows

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
COUNT_MODULUS = 1 << 24
FLUSH_MODULUS = 1 << 10
GROUPS = 4
LANES = 4

KIND_FULL = 0
KIND_PARTIAL = 1
KIND_STATUS = 2
KIND_FLUSH_DONE = 3
KIND_NAMES = {KIND_FULL: "full line", KIND_PARTIAL: "partial line",
              KIND_STATUS: "status reply", KIND_FLUSH_DONE: "flush done"}

OPCODE_SET_RADIX = 0
OPCODE_FLUSH = 1
OPCODE_STATUS = 2
OPCODE_NONE = 3

RESET_COARSE_POSITION = 0
RESET_FINE_POSITION = 2
RESET_HASH_ENABLE = 1


# hash by byte tables, eight lookups a key
def build_hash_tables(rows):
    columns = [sum(((row >> bit) & 1) << index for index, row in enumerate(rows)) for bit in range(64)]
    tables = []
    for byte in range(8):
        table = []
        for value in range(256):
            result = 0
            for bit in range(8):
                if value >> bit & 1:
                    result ^= columns[8 * byte + bit]
            table.append(result)
        tables.append(table)
    return tables


HASH_TABLES = build_hash_tables(hash_rows())


def hash_key(key):
    result = 0
    for byte in range(8):
        result ^= HASH_TABLES[byte][(key >> (8 * byte)) & 0xFF]
    return result


def invert_rows(rows):
    # gauss-jordan over GF(2), each row carrying the combination of hash bits that forms it
    work = [(row, 1 << index) for index, row in enumerate(rows)]
    for bit in range(64):
        pivot = next(i for i in range(bit, 64) if work[i][0] >> bit & 1)
        work[bit], work[pivot] = work[pivot], work[bit]
        for i in range(64):
            if i != bit and work[i][0] >> bit & 1:
                work[i] = (work[i][0] ^ work[bit][0], work[i][1] ^ work[bit][1])
    return [work[bit][1] for bit in range(64)]


INVERSE_TABLES = build_hash_tables(invert_rows(hash_rows()))


def unhash_key(value):
    result = 0
    for byte in range(8):
        result ^= INVERSE_TABLES[byte][(value >> (8 * byte)) & 0xFF]
    return result


def rotate_right(value, amount):
    amount %= 64
    return ((value >> amount) | (value << (64 - amount))) & MASK64


@dataclass(frozen=True)
class Beat:
    kind: int
    partition: int
    lane_valid: int
    data: int
    cycle: int = field(default=-1, compare=False)

    def describe(self):
        lanes = " ".join(f"{(self.data >> (128 * lane)) & MASK128:032x}" for lane in reversed(range(LANES)))
        where = f" at cycle {self.cycle}" if self.cycle >= 0 else ""
        return (f"{KIND_NAMES.get(self.kind, self.kind)} partition {self.partition} "
                f"lanes {self.lane_valid:04b}{where} data [3..0] {lanes}")


@dataclass
class Segment:
    # traffic between two resets, each entry an (epoch, beat) pair whose epoch counts
    # the flush done beats that must precede the beat
    fine_partitions: int
    lines: dict = field(default_factory=dict)
    replies: dict = field(default_factory=dict)
    flushes: list = field(default_factory=list)
    ended_by_reset: bool = False


class Engine:

    def __init__(self, fine_partitions):
        if fine_partitions not in (32, 64, 128):
            raise ValueError(f"FINE_PARTITIONS {fine_partitions} is outside 32, 64, 128")
        self.fine_partitions = fine_partitions
        self.fine_width = fine_partitions.bit_length() - 1
        self.segments = []
        self.reset()

    def reset(self):
        if self.segments:
            self.segments[-1].ended_by_reset = True
        self.segments.append(Segment(self.fine_partitions))
        self.coarse_position = RESET_COARSE_POSITION
        self.fine_position = RESET_FINE_POSITION
        self.hash_enable = RESET_HASH_ENABLE
        self.flush_count = 0
        self.epoch = 0
        self.counts = [0] * (GROUPS * self.fine_partitions)
        self.open_lines = [[] for _ in range(GROUPS * self.fine_partitions)]

    def partition_of(self, key):
        value = hash_key(key) if self.hash_enable else key
        group = rotate_right(value, self.coarse_position) & 3
        fine = rotate_right(value, self.fine_position) & (self.fine_partitions - 1)
        return group * self.fine_partitions + fine

    def emit_line(self, partition, kind):
        tuples = self.open_lines[partition]
        data = sum(item << (128 * lane) for lane, item in enumerate(tuples))
        beat = Beat(kind, partition, (1 << len(tuples)) - 1, data)
        self.segments[-1].lines.setdefault(partition, []).append((self.epoch, beat))
        self.open_lines[partition] = []

    def data_beat(self, lane_valid, data):
        for lane in range(LANES):
            if not lane_valid >> lane & 1:
                continue
            item = (data >> (128 * lane)) & MASK128
            partition = self.partition_of(item >> 64)
            self.counts[partition] = (self.counts[partition] + 1) % COUNT_MODULUS
            self.open_lines[partition].append(item)
            if len(self.open_lines[partition]) == LANES:
                self.emit_line(partition, KIND_FULL)

    def flush(self):
        for partition, tuples in enumerate(self.open_lines):
            if tuples:
                self.emit_line(partition, KIND_PARTIAL)
        self.flush_count = (self.flush_count + 1) % FLUSH_MODULUS
        self.segments[-1].flushes.append((self.epoch, Beat(KIND_FLUSH_DONE, self.flush_count, 0, 0)))
        self.epoch += 1

    def status_read(self, field_value):
        group = (field_value >> self.fine_width) & 3
        fine = field_value & (self.fine_partitions - 1)
        partition = group * self.fine_partitions + fine
        beat = Beat(KIND_STATUS, partition, 0, self.counts[partition])
        self.segments[-1].replies.setdefault(group, []).append((self.epoch, beat))

    def config_packet(self, data):
        opcode = data & 3
        if opcode == OPCODE_SET_RADIX:
            fields = ((data >> 8) & 0x3F, (data >> 16) & 0x3F, (data >> 24) & 1)
            if fields != (self.coarse_position, self.fine_position, self.hash_enable):
                self.flush()
                self.coarse_position, self.fine_position, self.hash_enable = fields
        elif opcode == OPCODE_FLUSH:
            self.flush()
        elif opcode == OPCODE_STATUS:
            self.status_read((data >> 32) & 0x3FF)

    def run(self, events):
        for event in events:
            if event[0] == "data":
                self.data_beat(event[1], event[2])
            elif event[0] == "config":
                self.config_packet(event[2])
            elif event[0] == "reset":
                self.reset()
        return self.segments


def expect(events, fine_partitions):
    return Engine(fine_partitions).run(events)


# stimulus file: one west event a line
#   D lane_valid data    data beat, hex
#   C lane_valid data    configuration packet, hex
#   R cycles             hold rst_n low
#   W cycles             send nothing
#   S cycles             downstream returns no east credit
def write_stimulus(path, events):
    codes = {"data": "D", "config": "C", "reset": "R", "wait": "W", "stall": "S"}
    with open(path, "w") as handle:
        for event in events:
            if event[0] in ("data", "config"):
                handle.write(f"{codes[event[0]]} {event[1]:x} {event[2]:0128x}\n")
            else:
                handle.write(f"{codes[event[0]]} {event[1]}\n")


def read_stimulus(path):
    names = {"D": "data", "C": "config", "R": "reset", "W": "wait", "S": "stall"}
    events = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] not in names:
                raise ValueError(f"{path}:{number}: unknown event {words[0]}")
            if words[0] in ("D", "C"):
                events.append((names[words[0]], int(words[1], 16), int(words[2], 16)))
            else:
                events.append((names[words[0]], int(words[1])))
    return events


# east beat file written by a testbench
#   B cycle kind partition lane_valid data    one east beat, numbers after cycle in hex
#   R cycle                                    east_ready fell
#   E cycle text                               protocol error seen by the testbench
#   END cycle                                  traffic drained
def read_beats(path):
    observed = []
    errors = []
    finished = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "B":
                try:
                    cycle = int(words[1])
                    kind, partition, lane_valid, data = (int(word, 16) for word in words[2:6])
                except ValueError:
                    errors.append(f"unknown bits in east beat: {line.strip()}")
                    continue
                observed.append(Beat(kind, partition, lane_valid, data, cycle))
            elif words[0] == "R":
                observed.append("reset")
            elif words[0] == "E":
                errors.append(line.strip())
            elif words[0] == "END":
                finished = True
            else:
                errors.append(f"unreadable line: {line.strip()}")
    return observed, errors, finished


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus", help="west stimulus file")
    parser.add_argument("--fine-partitions", type=int, default=64)
    args = parser.parse_args()
    for number, segment in enumerate(expect(read_stimulus(args.stimulus), args.fine_partitions)):
        print(f"segment {number}{', cut by a reset' if segment.ended_by_reset else ''}")
        for epoch, beat in segment.flushes:
            print(f"  after {epoch} flushes: {beat.describe()}")
        for group, queue in sorted(segment.replies.items()):
            for epoch, beat in queue:
                print(f"  after {epoch} flushes: {beat.describe()}")
        for partition, queue in sorted(segment.lines.items()):
            for epoch, beat in queue:
                print(f"  after {epoch} flushes: {beat.describe()}")


if __name__ == "__main__":
    main()

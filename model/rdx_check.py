import argparse
import sys

# keep bytecode out of the source folders
sys.dont_write_bytecode = True

from rdx_model import (GROUPS, KIND_FLUSH_DONE, KIND_FULL, KIND_PARTIAL, KIND_STATUS, expect, read_beats,
                       read_stimulus)


class Mismatch(Exception):
    pass


def split_segments(observed):
    segments = [[]]
    for item in observed:
        if item == "reset":
            segments.append([])
        else:
            segments[-1].append(item)
    return segments


def check_form(beat, fine_partitions):
    if beat.kind in (KIND_FULL, KIND_PARTIAL, KIND_STATUS) and beat.partition >= GROUPS * fine_partitions:
        raise Mismatch(f"partition identifier above {GROUPS * fine_partitions - 1}: {beat.describe()}")
    if beat.kind == KIND_PARTIAL:
        if beat.lane_valid not in (0b0001, 0b0011, 0b0111):
            raise Mismatch(f"partial line with lane valids {beat.lane_valid:04b}: {beat.describe()}")
        width = 128 * (beat.lane_valid.bit_length())
        if beat.data >> width:
            raise Mismatch(f"partial line with data in an empty lane: {beat.describe()}")


def check_segment(expected, observed, number):
    fine_partitions = expected.fine_partitions
    line_next = {partition: 0 for partition in expected.lines}
    reply_next = {group: 0 for group in expected.replies}
    flushes_seen = 0

    def next_of(queues, pointers, key, label, beat):
        queue = queues.get(key, [])
        index = pointers.get(key, 0)
        if index >= len(queue):
            raise Mismatch(f"{label}: only {len(queue)} expected, observed one more: {beat.describe()}")
        epoch, wanted = queue[index]
        if beat != wanted:
            raise Mismatch(f"{label}, number {index} of it: expected {wanted.describe()}\n"
                           f"  observed {beat.describe()}")
        if epoch > flushes_seen:
            raise Mismatch(f"{label}, number {index} of it, belongs behind flush {epoch} "
                           f"but left before its flush done beat: {beat.describe()}")
        pointers[key] = index + 1

    for position, beat in enumerate(observed):
        try:
            check_form(beat, fine_partitions)
            if beat.kind in (KIND_FULL, KIND_PARTIAL):
                next_of(expected.lines, line_next, beat.partition, f"lines of partition {beat.partition}", beat)
            elif beat.kind == KIND_STATUS:
                group = beat.partition // fine_partitions
                next_of(expected.replies, reply_next, group, f"status replies of group {group}", beat)
            elif beat.kind == KIND_FLUSH_DONE:
                if flushes_seen >= len(expected.flushes):
                    raise Mismatch(f"flush done beats: only {len(expected.flushes)} expected, "
                                   f"observed one more: {beat.describe()}")
                for label, queues, pointers in (("lines of partition", expected.lines, line_next),
                                                ("status replies of group", expected.replies, reply_next)):
                    for key, queue in sorted(queues.items()):
                        index = pointers[key]
                        if index < len(queue) and queue[index][0] <= flushes_seen:
                            raise Mismatch(f"flush done beat {flushes_seen + 1} left before {label} {key} "
                                           f"number {index} from ahead of that flush: "
                                           f"{beat.describe()}\n  still missing {queue[index][1].describe()}")
                wanted = expected.flushes[flushes_seen][1]
                if beat != wanted:
                    raise Mismatch(f"flush done beat {flushes_seen + 1}: expected {wanted.describe()}\n"
                                   f"  observed {beat.describe()}")
                flushes_seen += 1
            else:
                raise Mismatch(f"unknown beat kind: {beat.describe()}")
        except Mismatch as error:
            raise Mismatch(f"segment {number}, east beat {position}: {error}") from None

    if expected.ended_by_reset:
        return

    missing = []
    for label, queues, pointers in (("partition", expected.lines, line_next),
                                    ("group", expected.replies, reply_next)):
        for key, queue in sorted(queues.items()):
            if pointers[key] < len(queue):
                missing.append(f"{label} {key}: {len(queue) - pointers[key]} of {len(queue)} missing, "
                               f"first {queue[pointers[key]][1].describe()}")
    if flushes_seen < len(expected.flushes):
        missing.append(f"flush done beats: {len(expected.flushes) - flushes_seen} "
                       f"of {len(expected.flushes)} missing")
    if missing:
        raise Mismatch(f"segment {number}, traffic ended with beats missing:\n  " + "\n  ".join(missing[:8]))


# none when the observed east beats meet the expectation, else the first mismatch
def check(expected_segments, observed):
    observed_segments = split_segments(observed)
    if len(observed_segments) != len(expected_segments):
        return (f"{len(expected_segments) - 1} resets in the stimulus, "
                f"{len(observed_segments) - 1} falls of east_ready observed")
    try:
        for number, (expected, beats) in enumerate(zip(expected_segments, observed_segments)):
            check_segment(expected, beats, number)
    except Mismatch as error:
        return str(error)
    return None


def summary(expected_segments):
    lines = sum(len(queue) for segment in expected_segments for queue in segment.lines.values())
    replies = sum(len(queue) for segment in expected_segments for queue in segment.replies.values())
    flushes = sum(len(segment.flushes) for segment in expected_segments)
    return f"{lines} lines, {replies} status replies, {flushes} flush done beats"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus", help="west stimulus file")
    parser.add_argument("beats", help="east beat file written by a testbench")
    parser.add_argument("--fine-partitions", type=int, default=64)
    args = parser.parse_args()
    expected = expect(read_stimulus(args.stimulus), args.fine_partitions)
    observed, errors, finished = read_beats(args.beats)
    message = "; ".join(errors) if errors else None
    if not message and not finished:
        message = "the beat file has no END line"
    message = message or check(expected, observed)
    if message:
        print(f"FAIL: {message}")
        return 1
    print(f"PASS: {summary(expected)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

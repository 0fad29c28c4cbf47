#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import cdu_model as model  # noqa: E402

BEAT = model.BEAT_BYTES
ENTRIES = 64


# FILL STREAM

class Stream:
    """Beats and line descriptors in the order that the fill master sends them."""

    def __init__(self, case, rng, beat_error_percent):
        self.case = case
        self.flash = case.flash
        self.rng = rng
        self.beat_error_percent = beat_error_percent
        self.beats = []
        self.descriptors = []
        self.expected = []
        self.beat_ends = []
        self.bad_beats = {}
        self.previous_end = None

    def beat(self, number):
        offset = BEAT * number
        if offset + BEAT > len(self.flash):
            return 0, True                          # past the end of flash
        if number not in self.bad_beats:
            self.bad_beats[number] = self.rng.randrange(100) < self.beat_error_percent
        data = int.from_bytes(self.flash[offset:offset + BEAT], "little")
        return data, self.bad_beats[number]

    def byte(self, address):
        data, error = self.beat(address // BEAT)
        return data >> (8 * (address % BEAT)) & 0xFF, error

    def add_line(self, start, length, contiguous):
        known = length is not None
        fetch = length if known else model.MAX_LINE_BYTES
        if contiguous:
            first_beat = -(-start // BEAT)
        else:
            first_beat = start // BEAT
        last_beat = (start + fetch - 1) // BEAT
        for number in range(first_beat, last_beat + 1):
            self.beats.append(self.beat(number))
        self.beat_ends.append(len(self.beats))

        entry = self.rng.randrange(ENTRIES)
        stored = length if known else model.MAX_LINE_BYTES
        self.descriptors.append((entry, int(contiguous), start % BEAT, stored, int(known)))

        window = [self.byte(start + offset) for offset in range(fetch)]
        data = bytes(value for value, _ in window)
        try:
            slots, decoded = model.decode_line(data, self.case.dict_high, self.case.dict_low)
        except model.TruncatedLine:
            self.expected.append((True, 0))
            return
        error = any(bad for _, bad in window[:decoded]) or (known and decoded != length)
        self.expected.append((error, 0 if error else model.join_line(slots)))

    def add_run(self, first, count, wrong_length_percent, next_missing_percent=25):
        contiguous = False
        end = None
        for address in range(first, first + count):
            next_cached = self.rng.randrange(100) >= next_missing_percent
            translation = model.translate(address, self.flash, self.case.table_base, next_cached)
            if translation.error:
                return
            start, length = translation.start, translation.length
            linked = contiguous and end == start
            wrong = length is not None and self.rng.randrange(100) < wrong_length_percent
            if wrong:
                length = min(max(length + self.rng.choice((-2, -1, 1, 2)), model.MIN_LINE_BYTES),
                             model.MAX_LINE_BYTES)
            self.add_line(start, length, linked)
            if length is None or wrong:
                return
            contiguous = True
            end = start + length


# OUTPUT

def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description="Fill-stream vectors for the decode datapath test")
    parser.add_argument("case", help="case folder, such as tests/cases/main")
    parser.add_argument("output", help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lines", type=int, default=600)
    parser.add_argument("--beat-errors", type=int, default=2, help="percent of beats with SLVERR")
    parser.add_argument("--wrong-lengths", type=int, default=3, help="percent of lines with a wrong length")
    parser.add_argument("--stream", action="store_true",
                        help="only the case's unbroken run of back-to-back groups, without errors")
    arguments = parser.parse_args()

    case = model.load_case(arguments.case)
    rng = random.Random(arguments.seed)
    if arguments.stream:
        stream = Stream(case, rng, 0)
        stream.add_run(case.params[2], case.params[6], 0, 0)
    else:
        stream = Stream(case, rng, arguments.beat_errors)
    while len(stream.descriptors) < arguments.lines:
        first = rng.randrange(case.line_count)
        stream.add_run(first, rng.choice((1, 2, 5, 17, 40)), arguments.wrong_lengths)

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    write_hex(output / "dict_high.hex", case.dict_high, 4)
    write_hex(output / "dict_low.hex", case.dict_low, 4)
    write_hex(output / "beats.hex", [error << 128 | data for data, error in stream.beats], 33)
    write_hex(output / "descriptors.hex",
              [entry << 12 | contiguous << 11 | offset << 7 | length << 1 | known
               for entry, contiguous, offset, length, known in stream.descriptors], 5)
    write_hex(output / "expected.hex", [int(error) << 256 | line for error, line in stream.expected], 65)
    write_hex(output / "beat_ends.hex", stream.beat_ends, 8)
    write_hex(output / "counts.hex", [len(stream.descriptors), len(stream.beats)], 8)
    errors = sum(error for error, _ in stream.expected)
    print(f"{len(stream.descriptors)} lines, {len(stream.beats)} beats, {errors} errored lines")


if __name__ == "__main__":
    main()

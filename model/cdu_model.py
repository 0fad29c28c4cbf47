#!/usr/bin/env python3
import argparse
import sys
from collections import Counter, namedtuple
from dataclasses import dataclass, field
from pathlib import Path

SLOTS = 8
HALVES = 2 * SLOTS
DICTIONARY_WORDS = 256
MIN_LINE_BYTES = 18
MAX_LINE_BYTES = 34
GROUP_LINES = 16
STORED_LENGTHS = 15
LENGTH_BITS = 6
ENTRY_BYTES = 16
BEAT_BYTES = 16
ADDRESS_BITS = 17
GROUPS = 1 << (ADDRESS_BITS - 4)
ADDRESS_MASK = 0xFFFFFFFF
ERASED_BYTE = 0xFF
ERROR = "error"

# CONFIGURATION LINK
ENABLE = 0x1
DISABLE = 0x2
FLUSH = 0x3
TABLE_BASE = 0x4
DICT_LOAD = 0x5
BIST_START = 0x6
STATUS = 0x7
BIST_RESULT = 0x8
DONE = 0
REFUSED = 1
UNKNOWN = 2
RESP_OKAY = 0
RESP_EXOKAY = 1
RESP_SLVERR = 2
RESP_DECERR = 3
FILL_ERROR_BIT = 18

Translation = namedtuple("Translation", "start length error")


class TruncatedLine(ValueError):
    pass


class ImageError(ValueError):
    pass


# HALVES AND SLOTS

def split_halves(slots):
    halves = []
    for slot in slots:
        halves.append(slot >> 16 & 0xFFFF)
        halves.append(slot & 0xFFFF)
    return halves


def join_halves(halves):
    return [halves[2 * slot] << 16 | halves[2 * slot + 1] for slot in range(SLOTS)]


def join_line(slots):
    line = 0
    for number, slot in enumerate(slots):
        line |= (slot & 0xFFFFFFFF) << (32 * number)
    return line


def split_line(line):
    return [line >> (32 * number) & 0xFFFFFFFF for number in range(SLOTS)]


# LINE CODING

def dictionary_lookup(dictionary):
    # The lowest index wins where a dictionary holds a value twice.
    return {value: index for index, value in reversed(list(enumerate(dictionary)))}


def encode_halves(halves, lookups, raw=None):
    bits = 0
    position = 0
    for number, half in enumerate(halves):
        index = lookups[number % 2].get(half)
        if index is None or (raw is not None and raw[number]):
            bits |= (1 | half << 1) << position
            position += 17
        else:
            bits |= (index << 1) << position
            position += 9
    return bits.to_bytes(position // 8, "little")


def encode_line(slots, dict_high, dict_low, raw=None):
    lookups = (dictionary_lookup(dict_high), dictionary_lookup(dict_low))
    return encode_halves(split_halves(slots), lookups, raw)


def decode_line(data, dict_high, dict_low):
    bits = int.from_bytes(data, "little")
    available = 8 * len(data)
    dictionaries = (dict_high, dict_low)
    halves = []
    position = 0
    for number in range(HALVES):
        if position >= available:
            raise TruncatedLine(f"half {number} starts at bit {position}, past {available} bits")
        if bits >> position & 1:
            size = 17
            value = bits >> (position + 1) & 0xFFFF
        else:
            size = 9
            value = dictionaries[number % 2][bits >> (position + 1) & 0xFF]
        if position + size > available:
            raise TruncatedLine(f"half {number} ends at bit {position + size}, past {available} bits")
        halves.append(value)
        position += size
    return join_halves(halves), position // 8


# SLOT LOCATOR

def locate_slots(data):
    bits = int.from_bytes(data, "little")
    starts = []
    start = 0
    for _ in range(SLOTS):
        starts.append(start)
        high_raw = bits >> start & 1
        low_raw = bits >> (start + 9 + 8 * high_raw) & 1
        start += 18 + 8 * (high_raw + low_raw)
    return starts


def slot_positions(data):
    return [(start - 18 * slot) // 8 for slot, start in enumerate(locate_slots(data))]


# TRANSLATION TABLE

def legal_length(length):
    return MIN_LINE_BYTES <= length <= MAX_LINE_BYTES


def make_entry(base, lengths):
    entry = base & ADDRESS_MASK
    for line, length in enumerate(lengths[:STORED_LENGTHS]):
        entry |= (length & 0x3F) << (32 + LENGTH_BITS * line)
    return entry


def split_entry(entry):
    base = entry & ADDRESS_MASK
    lengths = [entry >> (32 + LENGTH_BITS * line) & 0x3F for line in range(STORED_LENGTHS)]
    return base, lengths


def entry_address(table_base, group):
    return (table_base + ENTRY_BYTES * group) & ADDRESS_MASK


def read_entry(flash, table_base, group):
    address = entry_address(table_base, group)
    if address + ENTRY_BYTES > len(flash):
        return None
    return int.from_bytes(flash[address:address + ENTRY_BYTES], "little")


def write_entry(flash, table_base, group, entry):
    address = entry_address(table_base, group)
    if address + ENTRY_BYTES > len(flash):
        raise ImageError(f"entry of group {group} at {address:#x} lies past the flash")
    flash[address:address + ENTRY_BYTES] = entry.to_bytes(ENTRY_BYTES, "little")


def translate(address, flash, table_base, next_cached=True):
    group = address >> 4
    line = address & 0xF
    entry = read_entry(flash, table_base, group)
    if entry is None:
        return Translation(None, None, True)

    base, lengths = split_entry(entry)
    used = lengths if line == GROUP_LINES - 1 else lengths[:line + 1]
    if not all(legal_length(length) for length in used):
        return Translation(None, None, True)

    start = (base + sum(lengths[:line])) & ADDRESS_MASK
    if line < GROUP_LINES - 1:
        return Translation(start, lengths[line], False)

    # Line 15 takes its length from the next group's base only when that
    # base lies within one legal line of its start.
    length = None
    if next_cached:
        following = read_entry(flash, table_base, (group + 1) % GROUPS)
        if following is not None:
            distance = (split_entry(following)[0] - start) & ADDRESS_MASK
            if legal_length(distance):
                length = distance
    return Translation(start, length, False)


def expected_response(address, flash, table_base, dict_high, dict_low, next_cached=True):
    translation = translate(address, flash, table_base, next_cached)
    if translation.error:
        return ERROR

    start = translation.start
    if translation.length is not None:
        if start + translation.length > len(flash):
            return ERROR
        data = bytes(flash[start:start + translation.length])
    else:
        data = bytes(flash[start:min(start + MAX_LINE_BYTES, len(flash))])

    # Bytes past the end of flash answer with a bus error, which matters
    # only when the decoded line reaches them.
    try:
        slots, length = decode_line(data, dict_high, dict_low)
    except TruncatedLine:
        return ERROR
    if translation.length is not None and length != translation.length:
        raise ImageError(f"line {address:#x} decodes to {length} bytes, its entry gives {translation.length}")
    return join_line(slots)


# FILL ERROR FLAG

def errored_response(response):
    return bool(response & 2)


class FillErrorFlag:
    # The flag is advanced one clock edge at a time. A beat taken at edge b sets it at edge b + 1, so a status
    # word loaded at edge b does not show that beat and one loaded at b + 1 does. Line, entry and over-read
    # beats count alike.
    def __init__(self):
        self.reset()

    def reset(self):
        self.seen = False
        self.arriving = False

    def edge(self, response=None, answered=None):
        # response: RRESP of a fill beat taken at this edge. answered: (command, result) of the status word
        # loaded at this edge. Returns the flag after the edge, which that status word shows.
        flush = answered is not None and answered == (FLUSH, DONE)
        self.seen = self.arriving or (self.seen and not flush)
        self.arriving = response is not None and errored_response(response)
        return self.seen


def status_detail(command, fill_error, bist_failures=0, bist_finished=False, loaded_high=False, loaded_low=False):
    # Bits [21:0] of a status word. BIST_RESULT keeps line-buffer macro 0's failure bit in bit 18.
    if command == BIST_RESULT:
        return bist_failures & 0x3FFFFF
    passed = bist_finished and bist_failures == 0
    return passed << 21 | loaded_high << 20 | loaded_low << 19 | bool(fill_error) << FILL_ERROR_BIT


# COMPRESSOR

@dataclass
class Image:
    flash: bytearray
    table_base: int
    dict_high: list
    dict_low: list
    group_bases: dict = field(default_factory=dict)
    starts: dict = field(default_factory=dict)
    lengths: dict = field(default_factory=dict)


def build_dictionary(values):
    counts = Counter(values)
    ranked = sorted(counts, key=lambda value: (-counts[value], value))[:DICTIONARY_WORDS]
    unused = (value for value in range(1 << 16) if value not in counts)
    while len(ranked) < DICTIONARY_WORDS:
        ranked.append(next(unused))
    return ranked


def compress(lines, table_base, flash_size, code_base=0, bases=None, dictionaries=None, raw=None):
    if not isinstance(lines, dict):
        lines = dict(enumerate(lines))
    raw = raw or {}
    if table_base % ENTRY_BYTES or flash_size % BEAT_BYTES:
        raise ImageError("table base and flash size must be multiples of 16 bytes")

    groups = sorted({address >> 4 for address in lines})
    for group in groups:
        missing = [line for line in range(GROUP_LINES) if GROUP_LINES * group + line not in lines]
        if missing:
            raise ImageError(f"group {group} lacks lines {missing}")

    # Dictionaries
    if dictionaries is None:
        halves = [split_halves(lines[address]) for address in sorted(lines)]
        dict_high = build_dictionary(half for line in halves for half in line[0::2])
        dict_low = build_dictionary(half for line in halves for half in line[1::2])
    else:
        dict_high, dict_low = (list(words) for words in dictionaries)
    lookups = (dictionary_lookup(dict_high), dictionary_lookup(dict_low))

    codes = {address: encode_halves(split_halves(slots), lookups, raw.get(address))
             for address, slots in lines.items()}

    # Placement
    if bases is None:
        bases = {}
        address = code_base
        for group in groups:
            bases[group] = address
            address += sum(len(codes[GROUP_LINES * group + line]) for line in range(GROUP_LINES))

    image = Image(bytearray([ERASED_BYTE]) * flash_size, table_base, dict_high, dict_low)
    table_end = table_base + ENTRY_BYTES * (groups[-1] + 1)
    spans = [(table_base, table_end, "table")]
    for group in groups:
        address = bases[group]
        image.group_bases[group] = address
        for line in range(GROUP_LINES):
            code = codes[GROUP_LINES * group + line]
            image.starts[GROUP_LINES * group + line] = address
            image.lengths[GROUP_LINES * group + line] = len(code)
            address += len(code)
        spans.append((bases[group], address, f"group {group}"))

    spans.sort()
    for (_, end, name), (start, _, other) in zip(spans, spans[1:]):
        if start < end:
            raise ImageError(f"{name} overlaps {other}")
    if spans[0][0] < 0 or max(end for _, end, _ in spans) > flash_size:
        raise ImageError("image does not fit the flash")

    for address, code in codes.items():
        start = image.starts[address]
        image.flash[start:start + len(code)] = code

    for group in groups:
        lengths = [image.lengths[GROUP_LINES * group + line] for line in range(STORED_LENGTHS)]
        write_entry(image.flash, table_base, group, make_entry(bases[group], lengths))

    # A next group that starts within one legal line of line 15 must follow it
    # directly, or line 15 would be read with the wrong length.
    for group in groups:
        following = (group + 1) % GROUPS
        if following not in bases:
            continue
        last = GROUP_LINES * group + GROUP_LINES - 1
        distance = (bases[following] - image.starts[last]) & ADDRESS_MASK
        if legal_length(distance) and distance != image.lengths[last]:
            raise ImageError(f"group {following} starts {distance} bytes after line 15 of group {group}, "
                             f"which is {image.lengths[last]} bytes long")
    return image


# CASE FILES

def read_hex(path):
    words = []
    for text in Path(path).read_text().splitlines():
        text = text.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


@dataclass
class Case:
    flash: bytes
    dict_high: list
    dict_low: list
    params: list

    @property
    def table_base(self):
        return self.params[0]

    @property
    def line_count(self):
        return self.params[1]

    def response(self, address, next_cached=True):
        return expected_response(address, self.flash, self.table_base, self.dict_high, self.dict_low, next_cached)


def load_case(folder):
    folder = Path(folder)
    params = read_hex(folder / "params.hex")
    beats = read_hex(folder / "flash.hex")
    flash = b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)
    if len(flash) != params[5]:
        raise ImageError(f"{folder}: flash.hex holds {len(flash)} bytes, params give {params[5]}")
    return Case(flash, read_hex(folder / "dict_high.hex"), read_hex(folder / "dict_low.hex"), params)


# COMMAND LINE

def show_line(arguments):
    case = load_case(arguments.case)
    address = int(arguments.address, 0)
    translation = translate(address, case.flash, case.table_base, not arguments.next_missing)
    if translation.error:
        print(f"line {address:#07x}: illegal translation entry")
    else:
        length = translation.length if translation.length is not None else "34 (decoded end)"
        print(f"line {address:#07x}: start {translation.start:#010x}, read length {length}")
    response = case.response(address, not arguments.next_missing)
    if response == ERROR:
        print("response: error")
        return
    fetch = translation.length or MAX_LINE_BYTES
    data = case.flash[translation.start:translation.start + fetch]
    print(f"slot starts: {locate_slots(data)}")
    print(f"response: {response:064x}")


def show_decode(arguments):
    case = load_case(arguments.case)
    data = bytes.fromhex(arguments.bytes)
    slots, length = decode_line(data, case.dict_high, case.dict_low)
    print(f"length {length} bytes, slot starts {locate_slots(data)}")
    print(f"line {join_line(slots):064x}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the code decompression unit")
    commands = parser.add_subparsers(dest="command", required=True)

    line = commands.add_parser("line", help="translate and decode one line address of a case")
    line.add_argument("case", help="case folder, such as tests/cases/main")
    line.add_argument("address", help="line address, decimal or 0x hex")
    line.add_argument("--next-missing", action="store_true", help="treat the next group's entry as not cached")
    line.set_defaults(run=show_line)

    decode = commands.add_parser("decode", help="decode compressed bytes with the dictionaries of a case")
    decode.add_argument("case")
    decode.add_argument("bytes", help="line bytes in flash order, as hex")
    decode.set_defaults(run=show_decode)

    arguments = parser.parse_args(argv)
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())

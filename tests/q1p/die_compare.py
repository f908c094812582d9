#!/usr/bin/env python3
"""Compare port traces of one bench run die by die and stream by stream, in order and without cycles."""

import os
import sys
from collections import deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lp"))
from trace_compare import TraceError, read_trace

OPS = {0: "read", 1: "program", 2: "erase", 3: "reserved"}
CODES = {0: "OK", 1: "FAIL", 2: "ABORTED", 3: "REJECTED"}
STREAMS = ("descriptors", "bus operations", "program pages", "read pages", "completions", "encoder pages",
           "decoder pages")
UNITS = {"program pages": "words", "read pages": "words", "encoder pages": "beats", "decoder pages": "beats"}
ENCODER_BEATS = 1080
DECODER_BEATS = 135
CODEWORDS = 8
READY = 0x40


def row_text(row):
    lun = "lun 1 " if row >> 20 & 1 else ""
    return f"{lun}{row >> 9 & 0x7ff}.{row >> 8 & 1}.{row & 0xff}"


def completion_text(word):
    urgent = " urgent" if word >> 16 & 1 else ""
    return (f"tag {word >> 24:02x} {OPS[word >> 17 & 3]}{urgent} status {word >> 8 & 0xff:02x} "
            f"{CODES[word & 3]}")


class Die:
    def __init__(self):
        self.streams = {stream: [] for stream in STREAMS}
        self.busy_polls = 0


class Target:
    """Bus state of one chip enable: the sequence being assembled and where data-out words go."""

    def __init__(self):
        self.command = None
        self.address = []
        self.operation = None
        self.pages = []
        self.data_in = None
        self.data_out = None


class Trace:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.suspend = 0xB0
        self.resume = 0xD2
        self.targets = {}
        self.words_due = deque()
        self.outstanding = {}
        self.encoder = deque()
        self.codeword = None
        self.open_pages = {}
        self.credits = 0
        self.starts = 0
        self.apb = []
        self.last_cycle = {"core": 0, "phy": 0, "apb": 0}
        self.read()

    # reading
    def fail(self, number, text):
        raise TraceError(f"{self.label}: line {number} of {self.path}: {text}")

    def read(self):
        # Release 1.6's reader gives each clock's lines, and the streams
        # follow the file's own order across the clocks
        domains, _end = read_trace(self.label, self.path)
        lines = sorted((number, line.split(" ")) for found in domains.values() for number, line in found)

        # The width of phy_ce_n gives the built size, two dies to a chip enable.
        widths = {len(words[4]) for _, words in lines if words[2] == "cyc"}
        if len(widths) != 1:
            raise TraceError(f"{self.label}: {self.path} holds no bus cycle or chip enables of several widths")
        self.dies = widths.pop() * 8
        self.die = [Die() for _ in range(self.dies)]
        self.map = {die: (die // 2, die % 2) for die in range(self.dies)}

        for number, words in lines:
            self.take(number, words)
        self.lines = len(lines)
        self.finish()

    def take(self, number, words):
        clock, cycle, kind = words[0], int(words[1]), words[2]

        # A reset restarts the cycle count. Dies and streams are not followed across one.
        if cycle < self.last_cycle[clock]:
            self.fail(number, f"{clock} cycle {cycle} after {self.last_cycle[clock]}, a reset, which this "
                              "comparison does not follow")
        self.last_cycle[clock] = cycle

        if clock == "apb":
            self.register(number, words)
        elif kind == "cyc":
            self.bus_cycle(number, int(words[4], 16), int(words[6]), int(words[8], 16))
        elif kind == "dq_in":
            self.bus_word(number, int(words[3], 16))
        elif kind == "cmd":
            self.descriptor(int(words[3], 16))
        elif kind == "cpl":
            self.completion(number, int(words[3], 16))
        elif kind == "enc_req":
            self.encoder_request(number, int(words[3], 16))
        elif kind == "enc":
            self.encoder_beat(number, words[3], words[5])
        elif kind == "dec":
            self.decoder_beat(number, int(words[3], 16), words[4], words[6])
        elif kind == "credit":
            self.credits += 1

    # die map and opcodes
    def register(self, number, words):
        kind, address, value, error = words[2], int(words[3], 16), int(words[4], 16), words[6]
        self.apb.append(" ".join(words[2:]))
        if kind != "write" or error != "0":
            return
        if address & ~3 == 0x030:
            self.suspend, self.resume = value & 0xff, value >> 8 & 0xff
        elif 0x100 <= address < 0x100 + 4 * self.dies:
            die = (address - 0x100) // 4
            target = value & 0xf
            if value >> 8 & 1 and target < self.dies // 2:
                self.map[die] = (target, value >> 4 & 1)
            else:
                self.map.pop(die, None)

    # A bus cycle belongs to the die that the map puts on its chip enable and on the LUN bit (row bit
    # 20) of the last address on that chip enable.
    def die_at(self, number, target, lun):
        for die, place in self.map.items():
            if place == (target, lun):
                return die
        self.fail(number, f"no mapped die on chip enable {target} LUN {lun}")

    def mapped_on(self, target):
        return sorted(die for die, place in self.map.items() if place[0] == target)

    # PHY
    def bus_cycle(self, number, enables, kind, value):
        low = [bit for bit in range(self.dies // 2) if not enables >> bit & 1]
        if len(low) != 1:
            self.fail(number, f"chip enables {enables:x} select {len(low)} targets")
        target = self.targets.setdefault(low[0], Target())
        if kind == 0:
            self.command_cycle(number, low[0], target, value & 0xff)
        elif kind == 1:
            target.address.append(value & 0xff)
            self.address_done(number, low[0], target)
        elif kind == 2:
            if target.data_in is None:
                self.fail(number, f"data-in on chip enable {low[0]} outside a program")
            target.data_in.append(value)
        else:
            if target.data_out is None:
                self.fail(number, f"data-out on chip enable {low[0]} with no poll or 06h-E0h before it")
            self.words_due.append(target.data_out)
            if target.data_out[0] == "status":
                target.data_out = None

    def row(self, target):
        bytes_ = target.address[-3:]
        return bytes_[0] | bytes_[1] << 8 | bytes_[2] << 16

    def command_cycle(self, number, index, target, opcode):
        target.command = opcode
        target.address = []
        target.data_in = None
        if opcode != 0xE0:
            target.data_out = None

        if opcode == 0xFF:
            for die in self.mapped_on(index):
                self.die[die].streams["bus operations"].append("reset")
        elif opcode in (0x32, 0x11, 0xD1):
            if target.operation is None:
                self.fail(number, f"command {opcode:02x}h on chip enable {index} outside an operation")
            target.operation[2] = True
        elif opcode in (0x30, 0x10, 0xD0):
            if target.operation is None:
                self.fail(number, f"command {opcode:02x}h on chip enable {index} outside an operation")
            self.operation_done(target)
        elif opcode == 0xE0:
            if target.data_out is None or target.data_out[0] != "page":
                self.fail(number, f"E0h on chip enable {index} without 06h and its address")

    def address_done(self, number, index, target):
        opcode = target.command
        needed = 5 if opcode in (0x00, 0x80, 0x06) else 3
        if len(target.address) < needed:
            return
        if len(target.address) > needed:
            self.fail(number, f"address cycle {len(target.address)} after command {opcode:02x}h")
        row = self.row(target)
        die = self.die_at(number, index, row >> 20 & 1)
        if opcode in (0x00, 0x80, 0x60):
            name = {0x00: "read", 0x80: "program", 0x60: "erase"}[opcode]
            if target.operation is None:
                target.operation = [name, die, False]
                target.pages = []
            elif target.operation[0] != name or target.operation[1] != die or not target.operation[2]:
                self.fail(number, f"{name} on chip enable {index} inside another operation")
            target.pages.append(row)
            target.operation[2] = False
            if opcode == 0x80:
                target.data_in = []
                self.die[die].streams["program pages"].append((row_text(row), target.data_in))
        elif opcode == 0x06:
            column = target.address[0] | target.address[1] << 8
            target.data_out = ("page", die, row)
            self.starts += 1
            if column % 2:
                self.fail(number, f"odd column {column} for a data-out")
        elif opcode == 0x78:
            target.data_out = ("status", die, row)
        elif opcode == self.suspend:
            self.die[die].streams["bus operations"].append(f"suspend {row_text(row)}")
        elif opcode == self.resume:
            self.die[die].streams["bus operations"].append(f"resume {row_text(row)}")
        else:
            self.fail(number, f"unknown command {opcode:02x}h on chip enable {index}")

    def operation_done(self, target):
        name, die, _ = target.operation
        self.die[die].streams["bus operations"].append(f"{name} " + " + ".join(row_text(row) for row in target.pages))
        target.operation = None

    # Data-out words come back in the order of the data-out cycles. Polls that find the die busy
    # depend on timing alone, so we count them and compare only the ready poll that ends a wait.
    def bus_word(self, number, word):
        if not self.words_due:
            self.fail(number, "a data-out word with no data-out cycle before it")
        kind, die, row = self.words_due.popleft()
        if kind == "status":
            if word & READY:
                self.die[die].streams["bus operations"].append(f"ready {row_text(row)} status {word & 0xff:02x}")
            else:
                self.die[die].busy_polls += 1
            return
        pages = self.die[die].streams["read pages"]
        if not pages or pages[-1][0] != row_text(row):
            pages.append((row_text(row), []))
        pages[-1][1].append(f"{word:04x}")

    # core
    def descriptor(self, value):
        tag, op, die = value >> 56, value >> 54 & 3, value >> 48 & 0x1f
        self.outstanding.setdefault(tag, []).append((die, op))
        if die < self.dies:
            self.die[die].streams["descriptors"].append(f"{value:016x}")

    def completion(self, number, word):
        tag, die, op = word >> 24, word >> 19 & 0x1f, word >> 17 & 3
        taken = self.outstanding.get(tag, [])
        if (die, op) not in taken:
            self.fail(number, f"completion {word:08x} of no outstanding descriptor")
        taken.remove((die, op))
        self.die_of(number, die).streams["completions"].append(completion_text(word))

    def die_of(self, number, die):
        if die >= self.dies:
            self.fail(number, f"die {die} beyond the built size")
        return self.die[die]

    # The ECC ports carry no die at 16 dies, so a page or codeword takes the die of the one
    # outstanding descriptor of its kind with its tag.
    def owner(self, number, tag, op, what):
        dies = [die for die, kind in self.outstanding.get(tag, []) if kind == op]
        if len(dies) != 1:
            self.fail(number, f"{what} with tag {tag:02x} matches {len(dies)} outstanding {OPS[op]}s")
        return dies[0]

    def encoder_request(self, number, tag):
        die = self.owner(number, tag, 1, "encoder request")
        beats = []
        self.die_of(number, die).streams["encoder pages"].append((f"tag {tag:02x}", beats))
        self.encoder.append(beats)

    def encoder_beat(self, number, data, last):
        if not self.encoder:
            self.fail(number, "an encoder beat with no page requested")
        beats = self.encoder[0]
        beats.append(f"{data} last {last}")
        if (len(beats) == ENCODER_BEATS) != (last == "1"):
            self.fail(number, f"encoder beat {len(beats)} of a page with last {last}")
        if last == "1":
            self.encoder.popleft()

    def decoder_beat(self, number, tag, data, last):
        if self.codeword is None:
            self.codeword = (tag, [])
        if self.codeword[0] != tag:
            self.fail(number, f"decoder beat with tag {tag:02x} inside a codeword of tag {self.codeword[0]:02x}")
        beats = self.codeword[1]
        beats.append(f"{data} last {last}")
        if (len(beats) == DECODER_BEATS) != (last == "1"):
            self.fail(number, f"decoder beat {len(beats)} of a codeword with last {last}")
        if last != "1":
            return
        self.codeword = None
        die = self.owner(number, tag, 0, "decoder codeword")
        pages = self.die[die].streams["decoder pages"]
        page = self.open_pages.get((die, tag))
        if page is None:
            page = []
            pages.append((f"tag {tag:02x}", page))
            self.open_pages[(die, tag)] = page
        page.extend(beats)
        if len(page) == CODEWORDS * DECODER_BEATS:
            del self.open_pages[(die, tag)]

    def finish(self):
        if self.words_due or self.codeword or self.encoder or self.open_pages:
            raise TraceError(f"{self.label}: {self.path} ends inside a data-out, codeword or page")
        for index, target in self.targets.items():
            if target.operation is not None:
                raise TraceError(f"{self.label}: {self.path} ends inside an operation on chip enable {index}")

    def counts(self):
        total = {stream: sum(len(die.streams[stream]) for die in self.die) for stream in STREAMS}
        parts = ", ".join(f"{total[stream]} {stream}" for stream in STREAMS)
        busy = sum(die.busy_polls for die in self.die)
        return (f"{self.lines} lines, {self.dies} dies, {parts}, {len(self.apb)} APB accesses "
                f"({busy} busy polls, {self.starts} codeword starts and {self.credits} credits not compared)")


def item_text(item, unit="items"):
    if item is None:
        return "nothing more"
    if isinstance(item, tuple):
        return f"'{item[0]}' of {len(item[1])} {unit}"
    return repr(item)


def difference(mine, theirs):
    """The first difference of two lists of items as (index, word index or None, ours, theirs)."""
    for index in range(max(len(mine), len(theirs))):
        ours = mine[index] if index < len(mine) else None
        other = theirs[index] if index < len(theirs) else None
        if ours is None or other is None:
            return index + 1, None, ours, other
        if isinstance(ours, tuple):
            if ours[0] != other[0]:
                return index + 1, None, ours, other
            for word, (left, right) in enumerate(zip(ours[1], other[1])):
                if left != right:
                    return index + 1, word + 1, left, right
            if len(ours[1]) != len(other[1]):
                return index + 1, None, ours, other
        elif ours != other:
            return index + 1, None, ours, other
    return None


def compare(reference, candidate):
    found = []
    if reference.dies != candidate.dies:
        found.append(f"has {candidate.dies} dies, {reference.label} has {reference.dies}")
        return found
    for die in range(reference.dies):
        for stream in STREAMS:
            result = difference(reference.die[die].streams[stream], candidate.die[die].streams[stream])
            if result is None:
                continue
            index, word, ours, theirs = result
            place = f"die {die} {stream} item {index}"
            if word is None:
                unit = UNITS.get(stream)
                found.append(f"{place}: {item_text(theirs, unit)}, {reference.label} has {item_text(ours, unit)}")
            else:
                found.append(f"{place} word {word}: '{theirs}', {reference.label} has '{ours}'")
    result = difference(reference.apb, candidate.apb)
    if result is not None:
        index, _, ours, theirs = result
        found.append(f"APB access {index}: {item_text(theirs)}, {reference.label} has {item_text(ours)}")
    return found


def main(arguments):
    if len(arguments) < 2 or any("=" not in argument for argument in arguments):
        print("usage: die_compare.py LABEL=TRACE LABEL=TRACE ...", file=sys.stderr)
        return 2
    traces = []
    try:
        for argument in arguments:
            label, path = argument.split("=", 1)
            trace = Trace(label, path)
            print(f"die-compare: {label}: {trace.counts()}")
            traces.append(trace)
    except TraceError as error:
        print(f"die-compare: {error}")
        return 1

    reference = traces[0]
    failed = 0
    for candidate in traces[1:]:
        found = compare(reference, candidate)
        if not found:
            print(f"die-compare: {candidate.label} equals {reference.label} on every die and stream")
            continue
        failed += 1
        for line in found:
            print(f"die-compare: {candidate.label} differs from {reference.label} in {line}")
        print(f"die-compare: {candidate.label} differs from {reference.label} in {len(found)} of the streams")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

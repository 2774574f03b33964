#!/usr/bin/env python3
"""Reference model of the pvd token stream, loop engine and format expander."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

# token opcodes
PAD = 0
LITERAL = 1
REPEAT = 2
LOOP_BEGIN = 3
LOOP_END = 4
HALT = 5

GROUP_UNITS = 20
LITERAL_UNITS = 9
REPEAT_MAX = 4095
STACK_DEPTH = 8
QUEUE_DEPTH = 8
TABLE_SIZE = 256
CACHE_LINES = 512
BODY_MAX = 512
COUNT_MAX = 4096
PINS = 32
TABLE_ENTRIES = 16
SAFE_BYTE = 0x08

# ERROR register bits
ERROR_UNDERRUN = 1 << 1
ERROR_PATTERN = 1 << 7
ERROR_SYMBOL = 1 << 8

# CAUSE codes
CAUSE_OPCODE = 1
CAUSE_REPEAT = 2
CAUSE_ORDER = 3
CAUSE_GROUP = 4
CAUSE_DEPTH = 5
CAUSE_QUEUE = 6
CAUSE_END_LINE = 7
CAUSE_START_LINE = 8
CAUSE_LOOP_END = 9
CAUSE_HALT_OPEN = 10


class EncodeError(Exception):
    pass


class ModelMismatch(Exception):
    pass


class PatternFault(Exception):
    def __init__(self, cause):
        super().__init__(f"pattern error, cause {cause}")
        self.cause = cause


class StreamEnd(Exception):
    pass


# Programs are nested lists. An int is a literal vector, ("repeat", n) repeats
# the last vector n more times and ("loop", count, body) or
# ("loop", count, body, start) runs body count times. The optional start is the
# cache line of an outermost loop.

def is_loop(item):
    return isinstance(item, tuple) and item[0] == "loop"


def expand(program):
    # A repeat names the literal before it in program order, not the vector
    # issued before it. The two differ for a repeat that opens a loop body,
    # whose later passes follow the body's last vector.
    last = None

    def resolve(items):
        nonlocal last
        resolved = []
        for item in items:
            if isinstance(item, int):
                last = item
                resolved.append([item])
            elif item[0] == "repeat":
                if last is None:
                    raise EncodeError("repeat before the first literal")
                resolved.append([last] * item[1])
            elif item[0] == "loop":
                resolved.append((item[1], resolve(item[2])))
            else:
                raise EncodeError(f"unknown program item {item!r}")
        return resolved

    vectors = []

    def walk(items):
        for item in items:
            if isinstance(item, list):
                vectors.extend(item)
            else:
                for _ in range(item[0]):
                    walk(item[1])

    walk(resolve(program))
    return vectors


def vector_count(program):
    total = 0
    for item in program:
        if isinstance(item, int):
            total += 1
        elif item[0] == "repeat":
            total += item[1]
        else:
            total += item[1] * vector_count(item[2])
    return total


# Encoder

def descriptor_word(start, length, count):
    if not 0 <= start < CACHE_LINES:
        raise EncodeError(f"start line {start} out of range")
    if not 1 <= length <= BODY_MAX:
        raise EncodeError(f"body length {length} out of range")
    if not 1 <= count <= COUNT_MAX:
        raise EncodeError(f"count {count} out of range")
    return start | (length - 1) << 9 | (count - 1) << 18


def descriptor_fields(word):
    start = word & 0x1FF
    length = ((word >> 9) & 0x1FF) + 1
    count = ((word >> 18) & 0xFFF) + 1
    return start, length, count


def program_tokens(program, start_line=0):
    """Token list and (start, length, count) per loop in program order."""
    tokens = []
    loops = []
    line = 0

    def walk(items, depth):
        nonlocal line
        for item in items:
            if isinstance(item, int):
                tokens.append(("literal", item))
                if depth:
                    line += 1
            elif item[0] == "repeat":
                left = item[1]
                if left < 1:
                    raise EncodeError("repeat of zero")
                while left:
                    chunk = min(left, REPEAT_MAX)
                    tokens.append(("repeat", chunk))
                    left -= chunk
                if depth:
                    line += item[1]
            elif item[0] == "loop":
                if depth == 0:
                    line = item[3] if len(item) > 3 else start_line
                number = len(loops)
                loops.append(None)
                tokens.append(("begin", number))
                first = line
                walk(item[2], depth + 1)
                loops[number] = (first, line - first, item[1])
                tokens.append(("end",))
            else:
                raise EncodeError(f"unknown program item {item!r}")

    walk(program, 0)
    tokens.append(("halt",))
    return tokens, loops


def token_units(tokens):
    units = []
    for token in tokens:
        kind = token[0]
        if kind == "literal":
            units.append(LITERAL << 12)
            units.extend((token[1] >> (16 * i)) & 0xFFFF for i in range(8))
        elif kind == "repeat":
            units.append(REPEAT << 12 | token[1])
        elif kind == "begin":
            units.append(LOOP_BEGIN << 12 | token[1])
        elif kind == "end":
            units.append(LOOP_END << 12)
        elif kind == "halt":
            units.append(HALT << 12)
        elif kind == "raw":
            units.append(token[1])
        else:
            raise EncodeError(f"unknown token {token!r}")
    return units


def pack_words(units):
    padded = units + [PAD] * (-len(units) % 4)
    return [
        sum(padded[i + lane] << (16 * lane) for lane in range(4))
        for i in range(0, len(padded), 4)
    ]


def check_groups(tokens):
    loop_tokens = 0
    for token in tokens:
        if token[0] in ("begin", "end"):
            loop_tokens += 1
            continue
        size = LITERAL_UNITS if token[0] == "literal" else 1
        if loop_tokens + size > GROUP_UNITS:
            raise EncodeError(f"group of {loop_tokens + size} units")
        loop_tokens = 0


def check_shape(program, depth=0):
    for item in program:
        if is_loop(item):
            if depth >= STACK_DEPTH:
                raise EncodeError("more than eight nested loops")
            if not item[2]:
                raise EncodeError("empty loop body")
            if depth and len(item) > 3:
                raise EncodeError("start line given for a nested loop")
            check_shape(item[2], depth + 1)


@dataclass
class Encoded:
    tokens: list
    units: list
    words: list
    table: list


def encode(program, start_line=0):
    check_shape(program)
    if program and not isinstance(program[0], int) and program[0][0] == "repeat":
        raise EncodeError("repeat before the first literal")
    tokens, loops = program_tokens(program, start_line)
    if len(loops) > TABLE_SIZE:
        raise EncodeError("more than 256 loops")
    check_groups(tokens)
    table = [0] * TABLE_SIZE
    for number, (start, length, count) in enumerate(loops):
        if start + length - 1 >= CACHE_LINES:
            raise EncodeError(f"loop {number} ends beyond line 511")
        table[number] = descriptor_word(start, length, count)
    units = token_units(tokens)
    return Encoded(tokens, units, pack_words(units), table)


# Decoder

@dataclass
class Group:
    kind: str
    begins: list
    ends: int
    units: int
    vector: int = 0
    count: int = 1


class Decoder:
    def __init__(self, words):
        self.units = [(word >> (16 * lane)) & 0xFFFF for word in words for lane in range(4)]
        self.position = 0
        self.next_begin = 0
        self.last_vector = None

    def unit(self, index):
        if index >= len(self.units):
            raise StreamEnd()
        return self.units[index]

    def next_group(self):
        begins = []
        ends = 0
        offset = 0
        while True:
            if offset >= GROUP_UNITS:
                self.unit(self.position + offset)
                raise PatternFault(CAUSE_GROUP)
            unit = self.unit(self.position + offset)
            opcode = unit >> 12
            if opcode == PAD:
                offset += 1
            elif opcode == LOOP_BEGIN:
                if unit & 0xFF != self.next_begin:
                    raise PatternFault(CAUSE_ORDER)
                begins.append(self.next_begin)
                self.next_begin += 1
                offset += 1
            elif opcode == LOOP_END:
                ends += 1
                offset += 1
            elif opcode == LITERAL:
                if offset + LITERAL_UNITS > GROUP_UNITS:
                    self.unit(self.position + GROUP_UNITS)
                    raise PatternFault(CAUSE_GROUP)
                base = self.position + offset + 1
                vector = sum(self.unit(base + i) << (16 * i) for i in range(8))
                self.last_vector = vector
                size = offset + LITERAL_UNITS
                self.position += size
                return Group("literal", begins, ends, size, vector)
            elif opcode == REPEAT:
                count = unit & 0xFFF
                if count == 0 or self.last_vector is None:
                    raise PatternFault(CAUSE_REPEAT)
                self.position += offset + 1
                return Group("repeat", begins, ends, offset + 1, self.last_vector, count)
            elif opcode == HALT:
                self.position += offset + 1
                return Group("halt", begins, ends, offset + 1)
            else:
                raise PatternFault(CAUSE_OPCODE)


# Loop engine
#
# Each step is one core cycle of the engine. The descriptor queue follows the
# hardware's timing: a read is requested in the cycle in which its slot is
# free after that cycle's pushes, goes to the table SRAM in the next cycle
# and fills the queue at the end of the cycle after, so a descriptor can be
# pushed from the third cycle after the one that freed its slot.

READ_AHEAD = 8
RESTORE_SPAN = 9


@dataclass
class Level:
    number: int
    start: int
    end: int
    remaining: int
    reload: int
    first_pass: bool
    rearm: int
    pushed: int
    saved_end: int = None


@dataclass
class Result:
    vectors: list
    error: int = 0
    cause: int = 0
    cycle_units: list = field(default_factory=list)


class Engine:
    def __init__(self, words, table):
        self.decoder = Decoder(words)
        self.table = list(table) + [0] * (TABLE_SIZE - len(table))
        self.stack = []
        self.cache = [None] * CACHE_LINES
        self.cycle = 0
        self.expected_ends = 0
        self.next_line = None
        self.repeat_left = 0
        self.repeat_vector = 0
        self.vectors = []
        self.cycle_units = []
        self.late_cause = 0
        self.jumper = None

        # queue: entries [queue_head, queue_fill) are in flops, reads up to
        # request are on their way, primed with eight entries and no read
        self.queue_head = 0
        self.queue_fill = QUEUE_DEPTH
        self.request = QUEUE_DEPTH
        self.fetch = None
        self.arrive = None
        self.stream_begins = 0

    def streaming(self):
        return all(level.first_pass for level in self.stack)

    # A fault is taken where the engine meets it in stream order, so every
    # vector issued before the faulting group or line is part of the result.
    def run(self):
        try:
            while True:
                if self.late_cause:
                    raise PatternFault(self.late_cause)
                self.capture()
                jumper, self.jumper = self.jumper, None
                if jumper is None and self.streaming():
                    pushes = self.stream_step()
                    if pushes is None:
                        return self.result()
                else:
                    pushes = self.replay_step(jumper)
                self.queue_cycle(pushes, jumper)
                self.cycle += 1
        except PatternFault as fault:
            return self.result(ERROR_PATTERN, fault.cause)
        except StreamEnd:
            return self.result(ERROR_UNDERRUN)

    def result(self, error=0, cause=0):
        return Result(self.vectors, error, cause, self.cycle_units)

    # One streamed vector, or the end of the pattern. The group's checks
    # come in the hardware's order of priority. A start or end line of a
    # pushed loop is checked one cycle later, after its vector was issued.
    def stream_step(self):
        if self.repeat_left:
            self.repeat_left -= 1
            group = Group("repeat", [], 0, 0, self.repeat_vector)
        else:
            group = self.decoder.next_group()
            if group.kind == "repeat":
                self.repeat_vector = group.vector
                self.repeat_left = group.count - 1

        if group.ends != self.expected_ends:
            raise PatternFault(CAUSE_LOOP_END)
        if group.kind == "halt":
            if self.stack or group.begins:
                raise PatternFault(CAUSE_HALT_OPEN)
            return None
        if len(group.begins) > self.queue_fill - self.queue_head:
            raise PatternFault(CAUSE_QUEUE)
        if len(self.stack) + len(group.begins) > STACK_DEPTH:
            raise PatternFault(CAUSE_DEPTH)

        late_start = late_end = False
        for position, number in enumerate(group.begins):
            if number != self.queue_head + position:
                raise ModelMismatch(f"loop-begin {number} with descriptor {self.queue_head + position} next in the queue")
            level = self.push(number, len(group.begins) - 1 - position, first_pass=True)
            late_start |= level.start != self.next_line
            late_end |= level.end >= CACHE_LINES
        self.stream_begins += len(group.begins)
        if late_start:
            self.late_cause = CAUSE_START_LINE
        elif late_end:
            self.late_cause = CAUSE_END_LINE

        line = self.next_line
        if self.stack:
            self.cache[line] = group.vector
        self.issue(group.vector, group.units)
        self.expected_ends = sum(level.end == line for level in self.stack)
        self.decide(line)
        return len(group.begins)

    # One vector read back from the cache. Outside a jump, the loops that
    # begin on the line are the leading queue entries that start there,
    # bounded by the loop-begins the stream has taken.
    def replay_step(self, jumper=None):
        if jumper is not None:
            pushes = jumper.rearm
        else:
            numbers = []
            while self.queue_head + len(numbers) < self.stream_begins:
                number = self.queue_head + len(numbers)
                if descriptor_fields(self.table[number])[0] != self.next_line:
                    break
                numbers.append(number)
            if len(numbers) > self.queue_fill - self.queue_head:
                raise ModelMismatch(f"replay needs descriptor {self.queue_fill}, not yet fetched")
            for position, number in enumerate(numbers):
                self.push(number, len(numbers) - 1 - position, first_pass=False)
            pushes = len(numbers)
        line = self.next_line
        vector = self.cache[line]
        if vector is None:
            raise ModelMismatch(f"replay of cache line {line}, never written")
        self.issue(vector, 0)
        self.decide(line)
        return pushes

    def issue(self, vector, units):
        self.vectors.append(vector)
        self.cycle_units.append(units)

    def push(self, number, rearm, first_pass, cycle=None):
        start, length, count = descriptor_fields(self.table[number])
        if not self.stack:
            self.next_line = start
        level = Level(number, start, start + length - 1, count - 1, count - 1, first_pass, rearm,
                      self.cycle if cycle is None else cycle)
        self.stack.append(level)
        return level

    # End-line compare, jump and pops after line was issued. A jump takes
    # the next cycle: the levels inside the jumping one pop, and those that
    # were pushed with it are pushed again from its restored queue.
    def decide(self, line):
        if not self.stack:
            return
        ending = [i for i, level in enumerate(self.stack) if level.end == line]
        if not ending:
            self.next_line = line + 1
            return

        jumpers = [i for i in ending if self.stack[i].remaining > 0]
        if not jumpers:
            del self.stack[min(ending):]
            self.next_line = line + 1 if self.stack else None
            return

        jumper = self.stack[max(jumpers)]
        jumper.remaining -= 1
        jumper.first_pass = False
        del self.stack[max(jumpers) + 1:]
        for k in range(jumper.rearm):
            self.push(jumper.number + 1 + k, jumper.rearm - 1 - k, first_pass=False, cycle=self.cycle + 1)
        self.jumper = jumper
        self.next_line = jumper.start

    # The saved copy of a level is taken two cycles after its push. It ends
    # at the queue's fill end then, or eight past the level's own number.
    def capture(self):
        for level in self.stack:
            if level.pushed == self.cycle - 2:
                ahead = (self.queue_fill - level.number - 1) % 16
                level.saved_end = level.number + QUEUE_DEPTH if ahead >= QUEUE_DEPTH else self.queue_fill

    # A level pushed in the last two cycles has no saved copy yet, and the
    # live queue still holds every entry after its descriptor.
    def restore_join(self, jumper, age):
        return age <= 2 or self.queue_head <= jumper.saved_end <= self.queue_fill

    # Queue registers at the end of a cycle with the given number of pushes.
    # At a jump the head goes back behind the re-pushed loops. The live queue
    # is kept when it continues the saved copy and its slots still hold it;
    # otherwise the fill restarts at the end of the copy and reads in flight
    # are dropped.
    def queue_cycle(self, pushes, jumper=None):
        arrive_next = self.arrive is not None and self.arrive == self.queue_fill
        if jumper is not None:
            age = self.cycle - jumper.pushed
            join = self.restore_join(jumper, age)
            below = age == 1 or self.queue_fill < jumper.number + RESTORE_SPAN
            if join and below:
                self.queue_fill += arrive_next
                number = self.request
                room = (self.request - jumper.number) % 32 < RESTORE_SPAN + jumper.rearm
            else:
                self.queue_fill = jumper.number + RESTORE_SPAN if join else jumper.saved_end
                number = self.queue_fill
                room = not join or jumper.rearm > 0
            self.queue_head = jumper.number + 1 + jumper.rearm
        else:
            keep = arrive_next and self.queue_fill - self.queue_head < QUEUE_DEPTH
            if arrive_next and not keep:
                number = self.queue_fill
                room = pushes > 0
            else:
                number = self.request
                room = (self.request - self.queue_head) % 32 < READ_AHEAD + pushes
            self.queue_fill += keep
            self.queue_head += pushes

        go = room and number < TABLE_SIZE
        self.request = number + go
        self.arrive = self.fetch
        self.fetch = number if go else None


def run(words, table):
    return Engine(words, table).run()


def check_program(program, start_line=0):
    encoded = encode(program, start_line)
    result = run(encoded.words, encoded.table)
    if result.error:
        raise ModelMismatch(f"legal program ends with ERROR {result.error:#x} CAUSE {result.cause}")
    expected = expand(program)
    if result.vectors != expected:
        first = next(
            (i for i, pair in enumerate(zip(result.vectors, expected)) if pair[0] != pair[1]),
            min(len(result.vectors), len(expected)),
        )
        raise ModelMismatch(
            f"descriptor model gives {len(result.vectors)} vectors, structure {len(expected)}, "
            f"first difference at vector {first}"
        )
    return encoded, result


# Read-ahead window

def window_shortfall(cycle_units, window=48, refill=4):
    """First cycle whose group is not fully in the window, or None."""
    level = window
    for cycle, units in enumerate(cycle_units):
        if units > level:
            return cycle
        level = min(window, level - units + refill)
    return None


# Format expander

def pin_out(vector, wt, depth):
    word = 0
    symbol_error = False
    for pin in range(PINS):
        symbol = (vector >> (4 * pin)) & 0xF
        if symbol < depth:
            byte = wt[pin][symbol]
        else:
            byte = SAFE_BYTE
            symbol_error = True
        word |= byte << (8 * pin)
    return word, symbol_error


def pin_words(vectors, wt, depth):
    words = []
    symbol_error = False
    for vector in vectors:
        word, error = pin_out(vector, wt, depth)
        words.append(word)
        symbol_error |= error
    return words, symbol_error


# Case directories

def read_hex(path):
    lines = Path(path).read_text().splitlines()
    return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def expected_outcome(words, table, wt, depth):
    result = run(words, table)
    pins, symbol_error = pin_words(result.vectors, wt, depth)
    error = result.error | (ERROR_SYMBOL if symbol_error else 0)
    return pins, error, result.cause


def check_case(directory):
    directory = Path(directory)
    words = read_hex(directory / "stream.hex")
    table = read_hex(directory / "desc.hex")
    flat = read_hex(directory / "wt.hex")
    expect = read_hex(directory / "expect.hex")
    meta = read_hex(directory / "meta.hex")
    wt = [flat[16 * pin:16 * pin + 16] for pin in range(PINS)]

    pins, error, cause = expected_outcome(words, table, wt, meta[4])
    problems = []
    if meta[0] != len(words):
        problems.append(f"meta word count {meta[0]}, stream.hex has {len(words)}")
    if meta[1] != len(expect) or meta[6] != len(expect):
        problems.append(f"meta vector counts {meta[1]}/{meta[6]}, expect.hex has {len(expect)}")
    if pins != expect:
        problems.append(f"model gives {len(pins)} vectors that differ from expect.hex")
    if (meta[2], meta[3]) != (error, cause):
        problems.append(f"meta ERROR/CAUSE {meta[2]:#x}/{meta[3]}, model {error:#x}/{cause}")
    return problems, len(pins), error, cause


def main():
    parser = argparse.ArgumentParser(description="Check case directories against the pvd model.")
    parser.add_argument("cases", nargs="+", help="case directories (tests/cases/NAME)")
    args = parser.parse_args()

    failed = 0
    for directory in args.cases:
        problems, vectors, error, cause = check_case(directory)
        status = "FAIL" if problems else "ok"
        print(f"{status:4} {Path(directory).name:20} {vectors:6} vectors  ERROR {error:#05x}  CAUSE {cause}")
        for problem in problems:
            print(f"     {problem}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

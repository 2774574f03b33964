#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import math
import random
import re
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pvd_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SYMBOL_RANGE_DEPTH = 12


def read_wt_depth(top=ROOT / "rtl" / "pvd.sv"):
    match = re.search(r"parameter\s+int\s+WT_DEPTH\s*=\s*(\d+)", Path(top).read_text())
    if not match:
        raise SystemExit(f"no WT_DEPTH default found in {top}")
    return int(match.group(1))


@dataclass
class Case:
    name: str
    tokens: list
    table: list
    depth: int
    program: list = None
    start_line: int = 0
    tables: str = None


class Vectors:
    """Random vectors whose symbols all lie below the table depth."""

    def __init__(self, rng, depth):
        self.rng = rng
        self.depth = depth

    def one(self, high_pins=()):
        vector = 0
        for pin in range(model.PINS):
            if pin in high_pins:
                symbol = self.rng.randrange(self.depth, 16)
            else:
                symbol = self.rng.randrange(self.depth)
            vector |= symbol << (4 * pin)
        return vector

    def run(self, count):
        return [self.one() for _ in range(count)]


def refill_repeat(literals):
    # repeat that brings the read-ahead window back to 48 units after a run
    return -(-(5 * literals + 1) // 4)


def waveform_tables(rng):
    tables = []
    choices = [byte for byte in range(256) if byte != model.SAFE_BYTE]
    for _ in range(model.PINS):
        tables.append(rng.sample(choices, model.TABLE_ENTRIES))
    return tables


def legal(name, program, depth, start_line=0):
    encoded = model.encode(program, start_line)
    return Case(name, encoded.tokens, encoded.table, depth, program, start_line)


def raw_case(name, tokens, loops, depth):
    # bodies longer than a descriptor can hold get the longest one
    table = [0] * model.TABLE_SIZE
    for number, (start, length, count) in enumerate(loops):
        table[number] = model.descriptor_word(start, min(length, model.BODY_MAX), count)
    return Case(name, tokens, table, depth)


# Legal patterns

def workload(vectors):
    rng = vectors.rng
    program = []
    loops_placed = 0
    while model.vector_count(program) < 3950:
        choice = rng.random()
        if choice < 0.08 and loops_placed < 10:
            loops_placed += 1
            inner = [vectors.one(), ("repeat", rng.randint(1, 3))]
            if rng.random() < 0.5:
                inner = [("loop", rng.randint(2, 3), [vectors.one()]), *inner]
            body = [*vectors.run(2), ("repeat", refill_repeat(2)),
                    ("loop", rng.randint(2, 4), inner),
                    vectors.one(), ("repeat", rng.randint(2, 6))]
            start = rng.choice([0, 0, rng.randint(1, 400)])
            program.append(("loop", rng.randint(2, 5), body, start))
        elif choice < 0.12:
            program += [vectors.one(), ("repeat", rng.randint(10, 40))]
        else:
            run = rng.randint(2, 8)
            program += vectors.run(run)
            program.append(("repeat", refill_repeat(run) + rng.randint(0, 3)))
    return program


def long_2to1(vectors, target=20000):
    # Every block leaves the stream balance (units minus four per vector) in
    # -3..0, so the total lands on exactly one word per vector.
    rng = vectors.rng
    program = []
    balance = 0
    count = 0

    def pairs(number):
        items = []
        for _ in range(number):
            items += [vectors.one(), ("repeat", 1)]
        return items

    while count < target - 40:
        choice = rng.random()
        loops = sum(1 for item in program if model.is_loop(item))
        if loops > 80:
            choice = 1.0
        if choice < 0.06:
            block = pairs(6) + [("loop", 2, [vectors.one(), ("repeat", 2)])]
            block_balance = 12 + 12 - 24
        elif choice < 0.09:
            block = pairs(9) + [("loop", 2, [vectors.one(), ("loop", 3, [("repeat", 1)])])]
            block_balance = 18 + 14 - 32
        elif choice < 0.12:
            block = [("loop", 1, [vectors.one(), ("repeat", 2)])]
            block_balance = 0
        else:
            run = rng.randint(2, 7)
            repeat = -(-(balance + 5 * run + 1) // 4)
            block = vectors.run(run) + [("repeat", repeat)]
            block_balance = 5 * run + 1 - 4 * repeat
        program += block
        balance += block_balance
        count += model.vector_count(block)

    tails = {-1: [], -2: pairs(2) + [("repeat", 1)], -3: pairs(1), 0: pairs(1) + [("repeat", 1)]}
    return program + tails[balance]


def literal_runs(vectors):
    rng = vectors.rng
    runs = [2, 3, 4, 5, 6, 7, 8] * 2
    rng.shuffle(runs)
    runs.insert(0, 8)
    program = []
    for run in runs:
        program += vectors.run(run)
        program.append(("repeat", rng.randint(12, 16)))
    return program


def group_ratio(run, vectors):
    return 8 * vectors / (run * model.LITERAL_UNITS + 1)


def paced_run(vectors, total=6001, ratio=2.2):
    # Each repeat brings the stream so far to the ratio, rounded up to a
    # whole vector. The last two groups are chosen to land on the total.
    rng = vectors.rng
    program = [vectors.one()]
    units = model.LITERAL_UNITS
    count = 1
    while total - count > 42:
        run = rng.randint(2, 8)
        units += run * model.LITERAL_UNITS + 1
        repeat = math.ceil(ratio * units / 8) - count - run
        program += vectors.run(run) + [("repeat", repeat)]
        count += run + repeat

    left = total - count
    best = None
    for first in range(2, 9):
        first_vectors = round(ratio * (first * model.LITERAL_UNITS + 1) / 8)
        for second in range(2, 9):
            second_vectors = left - first_vectors
            if second_vectors - second < refill_repeat(second):
                continue
            miss = max(abs(group_ratio(first, first_vectors) - ratio), abs(group_ratio(second, second_vectors) - ratio))
            if best is None or miss < best[0]:
                best = (miss, first, first_vectors, second, second_vectors)
    _, first, first_vectors, second, second_vectors = best
    program += vectors.run(first) + [("repeat", first_vectors - first)]
    program += vectors.run(second) + [("repeat", second_vectors - second)]
    return program


def lagging(vectors, doubled, groups=5000):
    """LITERAL, REPEAT 2 and PAD in every group, with a second PAD where doubled(group) holds."""
    program = []
    tokens = []
    for group in range(groups):
        vector = vectors.one()
        program += [vector, ("repeat", 2)]
        tokens += [("literal", vector), ("repeat", 2)] + [("raw", model.PAD)] * (2 if doubled(group) else 1)
    return program, tokens + [("halt",)]


def parked_first(vectors):
    v = vectors.one
    return [v(), ("loop", 600, [v(), v(), v()]), v()]


def parked_next(vectors):
    program = []
    for _ in range(25):
        program += vectors.run(2) + [("repeat", 3)]
    return program


def window_run(vectors, offset, ones):
    """The run of eight literals starts on unit offset of its word, after the given number of REPEAT 1 groups."""
    v = vectors.one
    program = [v(), ("repeat", 40), *[("repeat", 1)] * ones, *vectors.run(8),
               ("repeat", 20), v(), v(), ("repeat", 20)]
    tokens, _ = model.program_tokens(program)
    pads = (offset - model.LITERAL_UNITS - 1 - ones) % 4
    return program, tokens[:1] + [("raw", model.PAD)] * pads + tokens[1:]


def short_literal(vectors):
    rng = vectors.rng
    program = []
    while model.vector_count(program) < 150:
        run = rng.randint(1, 8)
        program += vectors.run(run)
        program.append(("repeat", refill_repeat(run) + rng.randint(0, 8)))
    return program


def short_loops(vectors):
    v = vectors.one
    return [
        ("loop", 2, [("loop", 3, [v(), v()]), v(), ("repeat", 2)], 5),
        v(), ("repeat", 3),
        ("loop", 3, [v(), ("loop", 2, [v()]), v()], 40),
        v(), ("repeat", 4),
        ("loop", 4, [("repeat", 1), v()]),
        v(), v(), ("repeat", 6),
        ("loop", 2, [v(), ("loop", 2, [v(), ("repeat", 1)]), ("loop", 3, [v()]), v()], 200),
        v(), ("repeat", 5),
    ]


def dr1_shared_start(vectors):
    v = vectors.one
    return [
        ("loop", 2, [("loop", 3, [v(), v()]), v()]),
        v(), ("repeat", 2),
        ("loop", 2, [("loop", 3, [v()])]),
        v(), ("repeat", 3),
        ("loop", 2, [("loop", 2, [("loop", 2, [v(), v()]), v()])]),
        v(), ("repeat", 3),
        ("loop", 3, [("loop", 2, [("loop", 2, [v()]), v()])]),
        v(), v(), ("repeat", 4),
    ]


def dr1_shared_end(vectors):
    v = vectors.one
    return [
        v(), v(), ("repeat", 3),
        ("loop", 2, [v(), ("loop", 3, [v(), v()])]),
        v(), ("repeat", 3),
        ("loop", 2, [v(), ("loop", 2, [v(), ("loop", 3, [v()])])]),
        v(), ("repeat", 3),
        ("loop", 3, [v(), ("repeat", 2), ("loop", 2, [v(), ("repeat", 1)])]),
        v(), ("repeat", 4),
    ]


def dr1_siblings(vectors):
    v = vectors.one
    return [
        v(), ("repeat", 2),
        ("loop", 2, [("loop", 2, [v(), v()]), ("loop", 3, [v()]), ("loop", 2, [v(), v()]), v()]),
        ("loop", 2, [v(), v()], 300),
        ("loop", 3, [v()], 302),
        ("loop", 2, [v(), ("repeat", 1)], 0),
        v(), ("repeat", 3),
        ("loop", 2, [("loop", 2, [v()]), ("loop", 2, [v()]), ("loop", 2, [v()])]),
        v(), ("repeat", 4),
        # The inner level of a shared start saves six entries, and its nine
        # siblings move the queue head past them before it jumps back.
        ("loop", 2, [("loop", 2, [v(), *[("loop", 2, [v()]) for _ in range(9)], v()]), v()], 100),
        v(), ("repeat", 4),
        *level_zero_offsets(vectors),
    ]


def level_zero_offsets(vectors):
    # Nine siblings move the queue past the saved copy of the level-0 loop
    # around them. Each block takes eleven descriptors, so over eight blocks
    # that loop's own number takes every value modulo 8.
    v = vectors.one
    program = []
    for _ in range(8):
        siblings = [("loop", 2, [v()]) for _ in range(9)]
        program += [("loop", 2, [v(), ("repeat", 2), *siblings, v(), ("repeat", 2)]), v(), ("repeat", 2)]
        program += [("loop", 2, [v()]), v(), ("repeat", 3)]
    return program


def repeat_run(count):
    return [("repeat", count)] if count else []


def nest(counts, body):
    for count in reversed(counts):
        body = [("loop", count, body)]
    return body[0]


def dr1_eight_deep(vectors):
    v = vectors.one

    # eight levels pushed on one line, each ending on its own line
    deep = [("loop", 3, [v()])]
    for count in (1, 2, 1, 2, 1, 2, 2):
        deep = [("loop", count, deep + [v()])]

    return [
        v(), v(), ("repeat", 3),
        *deep,
        v(), ("repeat", 4),
        ("loop", 2, [nest([1, 1, 2, 1, 1, 1, 2], [v()]), v()]),
        v(), ("repeat", 4),
        *rotating_nests(vectors),
    ]


def rotating_nests(vectors):
    # Each block is an eight-deep nest and one more loop, nine descriptors,
    # so over eight blocks every level takes a descriptor from every queue
    # slot. Level 6 jumps back with level 7 either opening on its first
    # line and closing early, or closing on its last line.
    rng = vectors.rng
    v = vectors.one
    program = []
    for block in range(8):
        if block % 2 == 0:
            body = [("loop", 2, [("loop", 2, [v()]), v()])]
        else:
            body = [("loop", 2, [v(), ("loop", 3, [v()])])]
        jumping = rng.randrange(6)
        for level in reversed(range(6)):
            before = rng.choice([[], [v(), ("repeat", 1)]]) if level else [v(), ("repeat", 1)]
            after = rng.choice([[], [("repeat", 1)], [v(), ("repeat", 2)]])
            body = [("loop", 2 if level == jumping else 1, before + body + after)]
        program += [*body, v(), ("repeat", 3)]
        program += [("loop", 2, [v(), ("repeat", 1)]), v(), ("repeat", 3)]
    return program


def dr1_body_lengths(vectors):
    rng = vectors.rng
    v = vectors.one
    body = []
    while True:
        run = rng.randint(2, 6)
        body += vectors.run(run)
        body.append(("repeat", refill_repeat(run) + rng.randint(4, 20)))
        if len(body) % 3 == 0:
            body.append(("loop", 4, [v()]))
        if model.vector_count(body) > 420:
            break
    lines = model.vector_count([item for item in body if not model.is_loop(item)])
    lines += sum(1 for item in body if model.is_loop(item))
    body += [v(), ("repeat", 512 - lines - 2), ("loop", 3, [v()])]
    # body length minus one and start line each take one bit
    single_bits = []
    for length_bit in range(9):
        single_bits += [("loop", 2, [v(), *repeat_run(2 ** length_bit - 1), v()], 1 << (8 - length_bit)),
                        v(), ("repeat", 3)]
    return [
        v(), ("repeat", 2),
        ("loop", 5, [v()], 511),
        v(), ("repeat", 2),
        ("loop", 3, [v()], 0),
        v(), ("repeat", 3),
        ("loop", 2, body, 0),
        v(), ("repeat", 3),
        *single_bits,
    ]


def dr1_counts(vectors):
    v = vectors.one
    return [
        v(), v(), ("repeat", 3),
        ("loop", 1, [v(), ("repeat", 2), ("loop", 2, [v(), ("loop", 1, [v()])]), v()]),
        ("repeat", 6),
        v(), ("loop", 2, [("loop", 1, [v(), ("repeat", 1), v()])]),
        ("repeat", 6),
        ("loop", 1, [v()]),
        ("repeat", 4),
        v(), ("loop", 1, [("loop", 1, [v()])]),
        ("repeat", 5),
        ("loop", 2, [v(), ("repeat", 1)]),
        v(), ("repeat", 6),
        ("loop", 2, [("loop", 2, [v(), ("repeat", 2), v()]), ("loop", 1, [v(), ("repeat", 3)])]),
        ("repeat", 4),
        ("loop", 1, [v(), ("repeat", 2)], 100),
        v(), ("repeat", 4),
        # count minus one takes one bit in each loop
        *[item for count_bit in range(12) for item in (("loop", 2 ** count_bit + 1, [v()], 3 * count_bit),
                                                        v(), ("repeat", 3))],
    ]


def dr1_stale(vectors):
    v = vectors.one
    program = [
        v(), v(), v(), ("repeat", 5),
        v(), v(), ("repeat", 4),
        ("loop", 2, [v(), v(), ("loop", 2, [v()])], 0),
        v(), ("repeat", 4),
        ("loop", 3, [v(), v(), v(), ("repeat", 1), v(), ("repeat", 2)], 0),
        v(), v(), ("repeat", 4),
        # the next loop starts on line 12, inside this body's replay
        ("loop", 2, [v(), ("loop", 2, [v()]), v(), v()], 10),
        v(), ("repeat", 4),
        ("loop", 2, [v(), v()], 12),
        v(), v(), ("repeat", 4),
    ]
    return program


def dr1_queue(vectors):
    v = vectors.one
    return [
        v(), ("repeat", 2),
        ("loop", 2, [v(), nest([2] * 7, [v()]), nest([2] * 7, [("repeat", 1)])], 0),
        v(), ("repeat", 3),
    ]


def stair(vectors, depth, inner):
    # every level opens on a line of its own, so each push finds a full queue
    body = inner
    for _ in range(depth):
        body = [("loop", 1, [vectors.one(), ("repeat", 2), *body])]
    return body


def dr1_early_jumps(vectors):
    v = vectors.one
    program = [v(), v(), ("repeat", 3)]
    for level in range(model.STACK_DEPTH):
        # a first loop at this level leaves a full saved copy behind
        program += stair(vectors, level, [("loop", 2, [v(), ("repeat", 1)]), v(), ("repeat", 2)])
        program += [v(), ("repeat", 2)]
        # loops in between, so that copy holds none of the later descriptors
        for _ in range(max(0, 6 - level)):
            program += [("loop", 2, [v()]), v(), ("repeat", 3)]
        # A one-line loop at the same level jumps before its own copy is
        # loaded, and the loops after it read the queue that the jump restored.
        siblings = [item for _ in range(3) for item in (v(), ("repeat", 3), ("loop", 2, [v()]))]
        program += stair(vectors, level, [("loop", 2, [v()]), *siblings, v(), ("repeat", 2)])
        program += [v(), ("repeat", 2)]
    return program


def dr1_passed_copies(vectors):
    v = vectors.one
    program = [v(), v(), ("repeat", 3)]
    # Nine inner loops move the queue past the saved copy of the level
    # around them before it jumps back. Two blocks per level put every queue
    # slot into some copy.
    for level in range(model.STACK_DEPTH - 1):
        for _ in range(2):
            siblings = [("loop", 2, [v()]) for _ in range(9)]
            program += stair(vectors, level, [("loop", 2, [v(), ("repeat", 2), *siblings, v(), ("repeat", 2)])])
            program += [v(), ("repeat", 2)]
    # Eight loop-begins on one line empty the queue, so the jumping level
    # saves a short copy, and two more loops move the head past its end.
    for level in range(1, model.STACK_DEPTH - 1):
        inner = nest([1] * (6 - level) + [2], [v()])
        body = [inner, v(), ("repeat", 1), ("loop", 2, [v()]), v(), ("loop", 2, [v()]), v(), ("repeat", 8)]
        program += [nest([1] * level + [2], body), v(), ("repeat", 3)]
    return program


def dr3_loop_tokens(vectors):
    v = vectors.one
    return [
        v(), v(), ("repeat", 3),
        v(), ("repeat", 7),
        ("loop", 2, [("loop", 3, [v()])]),
        v(), ("loop", 2, [v(), v()]),
        ("loop", 1, [v(), v()]),
        v(), ("repeat", 3),
        ("loop", 2, [("repeat", 2), v()]),
        ("loop", 3, [("loop", 1, [("loop", 2, [v()])]), v()]),
        v(), ("repeat", 6),
        ("loop", 1, [v()]),
        v(), ("repeat", 4),
        *shared_start_blocks(vectors, 30),
    ]


def dr3_group_edges(vectors):
    # One-line loops on a REPEAT, enough of them that the loop-begins pass
    # descriptor 64.
    v = vectors.one
    program = [v(), v(), ("repeat", 3)]
    for index in range(72):
        program += [("loop", 1 + index % 2, [("repeat", 1)]), v(), ("repeat", 8)]
    return program


def place_repeats(tokens):
    """Pad each loop-begin group so its REPEAT lands on window unit 20, or on unit 12 from descriptor 64 on."""
    placed = []
    group = []
    address = 0
    for token in tokens:
        if token[0] in ("begin", "end", "raw"):
            group.append(token)
            continue
        begins = [item[1] for item in group if item[0] == "begin"]
        vector_units = model.LITERAL_UNITS if token[0] == "literal" else 1
        pads = 0
        if token[0] == "repeat" and begins:
            target = 12 if begins[-1] >= 64 and begins[-1] % 2 == 0 else 20
            pads = max(0, target - address % 4 - len(group))
            if pads + len(group) + vector_units > model.GROUP_UNITS:
                pads = 0
        group = [("raw", model.PAD)] * pads + group
        placed += group + [token]
        address += len(group) + vector_units
        group = []
    return placed + group


def dr1_level_jumps(vectors):
    # At each level in turn, a one-line innermost loop jumps back on every
    # cycle while the queue refills behind it. Then every level pops and the
    # next vector pushes four loops, which reach past the level's saved copy.
    v = vectors.one
    program = [v(), v(), ("repeat", 3)]
    for level in range(7, -1, -1):
        program += [
            nest([1] * level + [12], [v()]),
            nest([1, 1, 1, 2], [("repeat", 2)]),
            v(), ("repeat", 10),
        ]
    # an odd count at every level, so a wrong remaining count never lands
    # on its last pass by chance
    for level in range(7, -1, -1):
        program += [nest([1] * level + [3], [v()]), v(), ("repeat", 10)]
    return program


def dr1_restart_reads(vectors):
    # At each level from 0 to 3, a loop whose body moves the queue past its
    # saved copy, so its jump restarts the refill at the copy's end. The next
    # two lines take the seven restored entries and the third pushes the
    # entry that the restart reads, in the cycle it arrives.
    v = vectors.one
    program = [v(), v(), ("repeat", 3)]
    for level in range(4):
        body = [v(), nest([1, 1, 1, 1], [v()]), nest([1, 1, 1], [v()]), ("loop", 2, [v()]), v(), ("repeat", 3)]
        program += stair(vectors, level, [("loop", 2, body)]) + [v(), ("repeat", 6)]
    return program


def loop_total(program):
    return sum(1 + loop_total(item[2]) for item in program if model.is_loop(item))


def queue_refill(vectors):
    # A literal and five repeats after each block let the queue fill again
    # for the next block's loop-begins. With four, dr1_pushed_lasts ends in
    # CAUSE 6.
    return [vectors.one(), ("repeat", 5)]


def dr1_pushed_ends(vectors):
    # Each level from 0 to 6 jumps back after its saved copy is loaded, and
    # the loops that share its first line are pushed again from that copy.
    # The innermost of them, at every level above the jumping one, has a
    # count of 2 and ends on its first line or on the next, so its end flag
    # decides whether it jumps on the first line.
    v = vectors.one
    program = [v(), v(), ("repeat", 3)]
    for level in range(model.STACK_DEPTH - 1):
        blocks = []
        for inner in range(level + 1, model.STACK_DEPTH):
            counts = [1] * (inner - level - 1) + [2]
            for body in ([v()], [v(), v()]):
                blocks += [("loop", 2, [nest(counts, body), v(), ("repeat", 1)]), *queue_refill(vectors)]
        program += stair(vectors, level, blocks) + [v(), ("repeat", 2)]
    return program


def dr1_pushed_lasts(vectors):
    # Each level from 0 to 6 jumps back with every level above it pushed
    # again, all with a count of 1, so a wrong last flag makes one of them
    # jump. A body of two lines jumps back before the level's saved copy is
    # loaded, and one of three after it. Blocks of both follow, with a
    # one-line loop in between where neither would reach a new queue slot,
    # until the pushed loops have taken every slot in both.
    v = vectors.one
    program = [v(), v(), ("repeat", 3)]
    for level in range(model.STACK_DEPTH - 1):
        blocks = []
        wanted = {(tail, slot) for tail in (0, 1) for slot in range(model.QUEUE_DEPTH)}
        while wanted:
            number = loop_total(program) + level + loop_total(blocks)
            slots = {(number + 1 + pushed) % model.QUEUE_DEPTH for pushed in range(model.STACK_DEPTH - 1 - level)}
            gains = {tail: len({(tail, slot) for slot in slots} & wanted) for tail in (0, 1)}
            tail = max(gains, key=gains.get)
            if gains[tail] == 0:
                blocks += [("loop", 2, [v()]), *queue_refill(vectors)]
                continue
            body = [nest([1] * (model.STACK_DEPTH - 1 - level), [v()]), v(), *[("repeat", 1)] * tail]
            blocks += [("loop", 2, body), *queue_refill(vectors)]
            wanted -= {(tail, slot) for slot in slots}
        program += stair(vectors, level, blocks) + [v(), ("repeat", 2)]
    return program


def shared_start_blocks(vectors, blocks):
    # Groups of two or three loop-begins, most on a REPEAT, so that PAD
    # tokens can move the last begin anywhere up to unit 18 of the window.
    rng = vectors.rng
    v = vectors.one
    program = []
    for block in range(blocks):
        first = ("repeat", rng.randint(1, 3)) if block % 4 else v()
        inner = ("loop", rng.randint(1, 3), [first, v()])
        if block % 3 == 2:
            inner = ("loop", 2, [inner, v()])
        program += [("loop", rng.randint(1, 2), [inner, v(), ("repeat", 1)]), v(), ("repeat", 6)]
    return program


def place_begins(tokens, literal_units, repeat_units):
    """Pad groups of several loop-begins so the last begin lands on the listed units in turn."""
    placed = []
    group = []
    address = 0
    turns = {"literal": 0, "repeat": 0}
    for token in tokens:
        if token[0] in ("begin", "end", "raw"):
            group.append(token)
            continue
        kind = "literal" if token[0] == "literal" else "repeat"
        targets = literal_units if kind == "literal" else repeat_units
        vector_units = model.LITERAL_UNITS if kind == "literal" else 1
        begins = [index for index, item in enumerate(group) if item[0] == "begin"]
        pads = 0
        if len(begins) > 1:
            # the window holds the group from unit address % 4 of its first word
            for attempt in range(len(targets)):
                pads = targets[(turns[kind] + attempt) % len(targets)] - address % 4 - begins[-1]
                if pads >= 0 and pads + len(group) + vector_units <= model.GROUP_UNITS:
                    turns[kind] += attempt + 1
                    break
            else:
                pads = 0
        group = [("raw", model.PAD)] * pads + group
        placed += group + [token]
        address += len(group) + vector_units
        group = []
    return placed + group


def dr8_body(vectors, repeat):
    v = vectors.one
    return [v(), v(), ("repeat", 2), ("loop", 3, [v(), v(), ("repeat", repeat)]), v(), ("repeat", 2)]


def symbol_range(vectors):
    v = vectors.one
    rng = vectors.rng
    program = []
    for index in range(12):
        high = rng.sample(range(model.PINS), 3) if index % 3 == 1 else ()
        program += [v(), v(high), ("repeat", rng.randint(3, 8))]
    # every pin out of range in a replayed vector, so each replayed symbol
    # bit that only high symbols set is seen at the pins
    program.insert(6, ("loop", 3, [v(), v((0, 31)), v(tuple(range(model.PINS))), ("repeat", 1)]))
    return program


# Error patterns

def err_opcode(vectors):
    v = vectors.one
    program = [*vectors.run(3), ("repeat", 20), ("loop", 3, [v(), v(), ("repeat", 4)]), v(), v(), ("repeat", 3)]
    tokens, loops = model.program_tokens(program)
    position = tokens.index(("end",)) + 1
    tokens.insert(position, ("raw", 0xB5A5))
    return tokens, loops


def err_repeat_first(vectors):
    tokens, loops = model.program_tokens([vectors.one(), ("repeat", 4), *vectors.run(4)])
    return [("repeat", 5)] + tokens, loops


def err_desc_order(vectors):
    v = vectors.one
    program = [
        v(), v(), ("repeat", 10),
        ("loop", 2, [v(), ("loop", 3, [v()])]),
        v(), ("repeat", 6),
        ("loop", 2, [v(), v()]),
        v(), ("repeat", 2),
    ]
    tokens, loops = model.program_tokens(program)
    position = tokens.index(("begin", 2))
    tokens[position] = ("begin", 3)
    return tokens, loops


def err_halt_open(vectors):
    v = vectors.one
    program = [v(), v(), ("repeat", 30), ("loop", 2, [v(), v(), ("repeat", 2)], 20)]
    tokens, loops = model.program_tokens(program)
    tokens.remove(("end",))
    start, length, count = loops[0]
    return tokens, [(start, length + 3, count)]


def err_nine_deep(vectors):
    v = vectors.one
    # A repeat after each level's literal keeps the stream within the
    # read-ahead window's rate, so the ninth push is what fails.
    deep = [v(), ("repeat", 1)]
    for _ in range(9):
        deep = [("loop", 2, [v(), ("repeat", 4), *deep])]
    program = [v(), v(), ("repeat", 30), *deep, v()]
    return model.program_tokens(program)


def err_group_long(vectors):
    # a group from window unit 2 whose literal starts on unit 14, one unit too long
    tokens, loops = model.program_tokens([*vectors.run(6), ("repeat", 12), *vectors.run(4), ("repeat", 4)])
    address = 0
    for index, token in enumerate(tokens):
        if token[0] == "literal" and index > 8 and address % 4 == 2:
            return tokens[:index] + [("raw", model.PAD)] * 12 + tokens[index:], loops
        address += len(model.token_units([token]))
    raise SystemExit("err_group_long: no literal on window unit 2")


# Case table

def build_cases(depth):
    def vectors(name, table_depth=depth):
        return Vectors(random.Random(f"pvd-{name}"), table_depth)

    cases = [
        legal("workload", workload(vectors("workload")), depth),
        legal("short_literal", short_literal(vectors("short_literal")), depth),
        legal("short_loops", short_loops(vectors("short_loops")), depth),
        legal("dr1_shared_start", dr1_shared_start(vectors("dr1_shared_start")), depth),
        legal("dr1_shared_end", dr1_shared_end(vectors("dr1_shared_end")), depth),
        legal("dr1_siblings", dr1_siblings(vectors("dr1_siblings")), depth),
        legal("dr1_eight_deep", dr1_eight_deep(vectors("dr1_eight_deep")), depth, start_line=7),
        legal("dr1_body_lengths", dr1_body_lengths(vectors("dr1_body_lengths")), depth),
        legal("dr1_counts", dr1_counts(vectors("dr1_counts")), depth),
        legal("dr1_stale", dr1_stale(vectors("dr1_stale")), depth),
        legal("dr1_queue", dr1_queue(vectors("dr1_queue")), depth),
        legal("dr1_early_jumps", dr1_early_jumps(vectors("dr1_early_jumps")), depth),
        legal("dr1_passed_copies", dr1_passed_copies(vectors("dr1_passed_copies")), depth),
        legal("dr3_loop_tokens", dr3_loop_tokens(vectors("dr3_loop_tokens")), depth, start_line=64),
        legal("dr8_body_511", dr8_body(vectors("dr8_body_511"), 509), depth),
        legal("dr8_body_512", dr8_body(vectors("dr8_body_512"), 510), depth),
        legal("dr3_group_edges", dr3_group_edges(vectors("dr3_group_edges")), depth, start_line=200),
        legal("dr1_level_jumps", dr1_level_jumps(vectors("dr1_level_jumps")), depth, start_line=40),
        legal("dr1_restart_reads", dr1_restart_reads(vectors("dr1_restart_reads")), depth),
        legal("dr1_pushed_ends", dr1_pushed_ends(vectors("dr1_pushed_ends")), depth),
        legal("dr1_pushed_lasts", dr1_pushed_lasts(vectors("dr1_pushed_lasts")), depth),
        legal("literal_runs", literal_runs(vectors("literal_runs")), depth),
        legal("long_2to1", long_2to1(vectors("long_2to1")), depth),
    ]

    # Stale entries after the last loop start on lines of its body. Pushed
    # by mistake, each one plays part of the body three times.
    stale = next(case for case in cases if case.name == "dr1_stale")
    used = sum(1 for token in stale.tokens if token[0] == "begin")
    for offset in range(8):
        stale.table[used + offset] = model.descriptor_word(offset % 3, 1 + offset % 2, 3)

    # Every window unit from 1 to 18 takes a loop-begin that follows
    # another one in its group, unit 15 on every second REPEAT group.
    loop_tokens = next(case for case in cases if case.name == "dr3_loop_tokens")
    loop_tokens.tokens = place_begins(loop_tokens.tokens, list(range(1, 14)),
                                      [unit for step in range(18, 10, -1) for unit in (15, step)])

    group_edges = next(case for case in cases if case.name == "dr3_group_edges")
    group_edges.tokens = place_repeats(group_edges.tokens)

    for name, repeat in (("dr8_body_513", 511), ("dr8_body_602", 600)):
        tokens, loops = model.program_tokens(dr8_body(vectors(name), repeat))
        cases.append(raw_case(name, tokens, loops, depth))

    builders = (err_opcode, err_repeat_first, err_desc_order, err_halt_open, err_nine_deep, err_group_long)
    for builder in builders:
        tokens, loops = builder(vectors(builder.__name__))
        cases.append(raw_case(builder.__name__, tokens, loops, depth))

    # The symbol field reaches 15, so a symbol error needs a shallower table.
    range_depth = min(depth, SYMBOL_RANGE_DEPTH)
    program = symbol_range(vectors("symbol_range", range_depth))
    cases.append(legal("symbol_range", program, range_depth))

    cases.append(legal("paced_run", paced_run(vectors("paced_run")), depth))
    # Just above 2:1, where a lane that lags by eight words must still hold
    # words when the source resumes after each pause
    for name, doubled in (("lagging_204", lambda group: group % 4 != 3),
                          ("lagging_209", lambda group: group % 2 == 0)):
        program, tokens = lagging(vectors(name), doubled)
        cases.append(Case(name, tokens, model.encode(program).table, depth, program))
    cases.append(legal("parked_first", parked_first(vectors("parked_first")), depth))
    cases.append(legal("parked_next", parked_next(vectors("parked_next")), depth))

    # A hundred bare literals outrun the read-ahead window, so the bench
    # primes this stream and never strobes it.
    literals = vectors("skew_prime")
    tokens = [("literal", literals.one()) for _ in range(100)] + [("halt",)]
    cases.append(Case("skew_prime", tokens, [0] * model.TABLE_SIZE, depth))

    for offset in range(4):
        for ones in range(4):
            name = f"window_u{offset}_r{ones}"
            program, tokens = window_run(vectors(name), offset, ones)
            cases.append(Case(name, tokens, model.encode(program).table, depth, program, tables="window"))
    return cases


HEADER = "// written by model/make_cases.py from the reference model, do not edit\n"


def write_lines(path, values, digits):
    path.write_text(HEADER + "".join(f"{value:0{digits}x}\n" for value in values))


def write_case(directory, case):
    words = model.pack_words(model.token_units(case.tokens))
    wt = waveform_tables(random.Random(f"pvd-wt-{case.tables or case.name}"))
    result = model.run(words, case.table)
    if case.program is not None:
        model.check_program(case.program, case.start_line)
        if result.error or result.vectors != model.expand(case.program):
            raise SystemExit(f"{case.name}: the written descriptor table changes the pattern")
        shortfall = model.window_shortfall(result.cycle_units)
        if shortfall is not None:
            raise SystemExit(f"{case.name}: read-ahead window runs short at vector {shortfall}")
    pins, symbol_error = model.pin_words(result.vectors, wt, case.depth)
    error = result.error | (model.ERROR_SYMBOL if symbol_error else 0)
    opens_with_loop = int(case.tokens[0][0] == "begin")
    meta = [len(words), len(pins), error, result.cause, case.depth, opens_with_loop, len(pins), 0]

    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "stream.hex", words, 16)
    write_lines(directory / "desc.hex", case.table, 8)
    write_lines(directory / "wt.hex", [byte for pin in wt for byte in pin], 2)
    write_lines(directory / "expect.hex", pins, 64)
    write_lines(directory / "meta.hex", meta, 8)
    return len(words), len(pins), error, result.cause


def loop_shape(tokens):
    loops = depth = deepest = 0
    for token in tokens:
        if token[0] == "begin":
            loops += 1
            depth += 1
            deepest = max(deepest, depth)
        elif token[0] == "end":
            depth -= 1
    return loops, deepest


def main():
    parser = argparse.ArgumentParser(description="Write the pvd testbench cases.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()

    depth = read_wt_depth()
    print(f"WT_DEPTH {depth}")
    print(f"{'case':20} {'vectors':>7} {'words':>6} {'ratio':>9} {'loops':>6} {'depth':>6}  ERROR  CAUSE")
    for case in build_cases(depth):
        words, vectors, error, cause = write_case(args.out / case.name, case)
        ratio = 2 * vectors / words
        loops, deepest = loop_shape(case.tokens)
        print(f"{case.name:20} {vectors:7} {words:6} {ratio:7.2f}:1 {loops:6} {deepest:6}"
              f"  {error:#05x}  {cause:5}")


if __name__ == "__main__":
    main()

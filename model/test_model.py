#!/usr/bin/env python3
"""Checks of the pvd reference model and case generator."""

import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_cases  # noqa: E402
import nests  # noqa: E402
import pvd_model as model  # noqa: E402

A, B, C, D, E, F = (0x1111 * (n + 1) for n in range(6))


def outcome(tokens, loops):
    table = [model.descriptor_word(*fields) for fields in loops]
    words = model.pack_words(model.token_units(tokens))
    return model.run(words, table)


def test_shared_end_example():
    program = [("loop", 2, [A, ("loop", 3, [B, C])])]
    assert model.expand(program) == [A, B, C, B, C, B, C] * 2
    encoded, result = model.check_program(program)
    assert len(result.vectors) == 14
    assert encoded.table[:2] == [model.descriptor_word(0, 3, 2), model.descriptor_word(1, 2, 3)]


def test_stream_layout():
    encoded = model.encode([0x0123_4567_89AB_CDEF_0011_2233_4455_6677, ("repeat", 3)])
    assert encoded.units[:3] == [0x1000, 0x6677, 0x4455]
    assert encoded.units[9:] == [0x2003, 0x5000]
    assert encoded.words[0] == 0x2233_4455_6677_1000
    assert encoded.words[-1] == 0x0000_5000_2003_0123
    assert model.descriptor_fields(model.descriptor_word(511, 512, 4096)) == (511, 512, 4096)


def test_repeat_opening_a_body():
    program = [A, ("loop", 2, [("repeat", 1), B])]
    assert model.expand(program) == [A, A, B, A, B]
    model.check_program(program)


def test_random_programs_agree():
    rng = random.Random(7)

    def body(depth):
        items = []
        for _ in range(rng.randint(1, 4)):
            choice = rng.random()
            if choice < 0.5 or depth == model.STACK_DEPTH:
                items.append(rng.getrandbits(128))
            elif choice < 0.7:
                items.append(("repeat", rng.randint(1, 5)))
            else:
                items.append(("loop", rng.randint(1, 3), body(depth + 1)))
        return items

    checked = 0
    while checked < 300:
        program = [rng.getrandbits(128)] + body(0)
        if rng.random() < 0.3:
            program = [("loop", 2, program, rng.randint(0, 300))]
        if model.vector_count(program) > 5000:
            continue
        try:
            model.encode(program)
        except model.EncodeError:
            continue
        try:
            model.check_program(program)
        except model.ModelMismatch as mismatch:
            assert "CAUSE 6" in str(mismatch), mismatch
        checked += 1


def test_causes():
    literal = ("literal", A)
    cases = {
        1: ([literal, ("raw", 0x6000), ("halt",)], []),
        2: ([literal, ("raw", 0x2000), ("halt",)], []),
        3: ([("begin", 1), literal, ("end",), ("halt",)], [(0, 1, 1), (0, 1, 1)]),
        4: ([("begin", n) for n in range(12)] + [literal, ("halt",)], [(0, 1, 1)] * 12),
        5: ([token for n in range(9) for token in (("begin", n), literal)] + [("halt",)],
            [(n, 9 - n, 1) for n in range(9)]),
        6: ([("begin", n) for n in range(8)] + [literal] + [("end",)] * 8
            + [("begin", 8), ("begin", 9), literal, ("end",), ("end",), ("halt",)],
            [(0, 1, 1)] * 8 + [(1, 1, 1)] * 2),
        7: ([("begin", 0), literal, ("end",), ("halt",)], [(500, 20, 2)]),
        8: ([("begin", 0), literal, ("begin", 1), literal, ("end",), ("end",), ("halt",)],
            [(0, 2, 2), (0, 1, 2)]),
        9: ([("begin", 0), literal, literal, ("end",), ("halt",)], [(0, 1, 1)]),
        10: ([("begin", 0), literal, literal, ("halt",)], [(0, 3, 2)]),
    }
    # start and end lines are checked the cycle after the push, so the
    # vector carrying the loop-begin is still issued
    vectors_before = {1: 1, 2: 1, 3: 0, 4: 0, 5: 8, 6: 1, 7: 1, 8: 2, 9: 1, 10: 2}
    for cause, (tokens, loops) in cases.items():
        result = outcome(tokens, loops)
        assert (result.error, result.cause) == (model.ERROR_PATTERN, cause), (cause, result.cause)
        assert len(result.vectors) == vectors_before[cause], (cause, len(result.vectors))
    repeat_first = outcome([("repeat", 2), literal, ("halt",)], [])
    assert repeat_first.cause == model.CAUSE_REPEAT and not repeat_first.vectors


def one_line_loops(begins):
    """Each line carries its loop-begins as one-line loops of one pass."""
    program = [A]
    previous = 0
    for line, count in enumerate(begins):
        vector = ("repeat", 1) if previous + count > 11 else 0x100 + line
        body = [vector]
        for _ in range(count):
            body = [("loop", 1, body)]
        program += body
        previous = count
    return program + [B]


def window_rule(begins):
    # at most w + 5 loop-begins on any w >= 3 consecutive vectors
    padded = [0, 0] + list(begins)
    for first in range(len(padded)):
        for last in range(first + 2, len(padded)):
            if sum(padded[first:last + 1]) > last - first + 6:
                return False
    return True


def test_fetch_latency():
    for begins, accepted in (([4, 2, 3], False), ([4, 2, 2], True), ([8, 1], False), ([8, 0, 1], False),
                             ([8, 0, 0, 1], True), ([3, 3, 3, 3], False), ([3, 3, 2, 1, 1, 1, 1], True)):
        program = one_line_loops(begins)
        result = model.run(model.encode(program).words, model.encode(program).table)
        assert (result.error == 0) == accepted, (begins, result.cause)
        if accepted:
            assert result.vectors == model.expand(program), begins
        else:
            assert result.cause == model.CAUSE_QUEUE, (begins, result.cause)


def test_window_rule_while_streaming():
    rng = random.Random(11)
    for _ in range(400):
        begins = [rng.choice([0, 1, 2, 3, 4, 5, 8]) for _ in range(rng.randint(1, 8))]
        encoded = model.encode(one_line_loops(begins))
        result = model.run(encoded.words, encoded.table)
        assert (result.cause != model.CAUSE_QUEUE) == window_rule(begins), (begins, result.cause)


def test_window_rule_safe_with_replays():
    checked = 0
    for nest in nests.generate(5, 300):
        if nest.kind not in ("tree", "lines"):
            continue
        if window_rule(stream_begins(nest.tokens)):
            checked += 1
            result = nests.model_result(nest)
            assert result.cause != model.CAUSE_QUEUE, nests.line_profile(nest)
    assert checked > 100, checked


def stream_begins(tokens):
    begins = []
    pushes = 0
    for token in tokens:
        if token[0] == "begin":
            pushes += 1
        elif token[0] in ("literal", "repeat", "halt"):
            begins += [pushes] + [0] * ((token[1] if token[0] == "repeat" else 1) - 1)
            pushes = 0
    return begins


def test_long_body_flagged_after_replays():
    tokens, loops = model.program_tokens([("loop", 3, [A, B, ("repeat", 511)])])
    result = outcome(tokens, [(0, 512, 3)])
    assert result.cause == model.CAUSE_LOOP_END
    assert len(result.vectors) == 3 * 512
    assert result.vectors[512:514] == [A, B]


def test_pin_bytes():
    tables = [[0x10 + pin] * 12 + [0x90 + entry for entry in range(4)] for pin in range(32)]
    vector = 0xC << 124 | 0x3
    word, symbol_error = model.pin_out(vector, tables, 12)
    assert word >> 248 == model.SAFE_BYTE
    assert word & 0xFF == 0x10
    assert (word >> 8) & 0xFF == 0x11
    assert symbol_error
    word, symbol_error = model.pin_out(vector, tables, 16)
    assert word >> 248 == 0x90 and not symbol_error


def test_window_holds_eight_literals():
    assert model.window_shortfall([9] * 8 + [1] + [0] * 10 + [9] * 8) is None
    assert model.window_shortfall([9] * 9) == 8


class NoBoundEngine(model.Engine):
    def replay_step(self, jumper=None):
        saved = self.stream_begins
        self.stream_begins = model.TABLE_SIZE
        pushes = super().replay_step(jumper)
        self.stream_begins = saved
        return pushes


class NoRestoreEngine(model.Engine):
    def queue_cycle(self, pushes, jumper=None):
        super().queue_cycle(pushes)


class SnapshotEngine(model.Engine):
    def restore_join(self, jumper, age):
        return age <= 2


def case_outcome(name, engine=model.Engine):
    case = next(case for case in make_cases.build_cases(16) if case.name == name)
    words = model.pack_words(model.token_units(case.tokens))
    return engine(words, case.table).run(), model.expand(case.program)


def goes_wrong(name, engine):
    try:
        result, expected = case_outcome(name, engine)
    except model.ModelMismatch:
        return True
    return bool(result.error) or result.vectors != expected


def test_cases_catch_engine_faults():
    assert goes_wrong("dr1_stale", NoBoundEngine)
    assert goes_wrong("dr1_shared_start", NoRestoreEngine)
    assert goes_wrong("dr1_queue", SnapshotEngine)
    for name in ("dr1_stale", "dr1_shared_start", "dr1_queue"):
        assert not goes_wrong(name, model.Engine), name


def test_wrong_expectation_caught():
    program = [A, ("loop", 2, [B, ("loop", 3, [C])]), D]
    encoded = model.encode(program)
    wrong = list(encoded.table)
    wrong[1] = model.descriptor_word(1, 1, 2)
    result = model.run(encoded.words, wrong)
    assert result.vectors != model.expand(program)

    with tempfile.TemporaryDirectory() as folder:
        case = next(case for case in make_cases.build_cases(16) if case.name == "dr1_counts")
        directory = Path(folder) / case.name
        make_cases.write_case(directory, case)
        assert model.check_case(directory)[0] == []
        lines = (directory / "expect.hex").read_text().splitlines()
        vector = [index for index, line in enumerate(lines) if not line.startswith("//")][5]
        lines[vector] = lines[vector][:-1] + ("0" if lines[vector][-1] != "0" else "1")
        (directory / "expect.hex").write_text("\n".join(lines) + "\n")
        assert model.check_case(directory)[0] != []


def test_all_cases_written():
    names = set()
    with tempfile.TemporaryDirectory() as folder:
        for case in make_cases.build_cases(make_cases.read_wt_depth()):
            make_cases.write_case(Path(folder) / case.name, case)
            problems = model.check_case(Path(folder) / case.name)[0]
            assert problems == [], (case.name, problems)
            names.add(case.name)
    assert len(names) == 54


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for test in tests:
        try:
            test()
            passed += 1
        except AssertionError as failure:
            failed += 1
            print(f"FAIL {test.__name__}: {failure}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

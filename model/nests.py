#!/usr/bin/env python3
"""Random loop nests run through the loop engine and compared with the model."""

import argparse
import collections
import random
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pvd_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "nests" / "tb_nests.sv"
SOURCES = [
    ROOT / "tb" / "models" / "sky130_sram_1kbyte_1rw1r_32x256_8.v",
    ROOT / "rtl" / "pvd_sram_256x32.sv",
    ROOT / "rtl" / "pvd_loop_engine.sv",
    BENCH,
]
MAX_VECTORS = 1500
MAX_ITEMS = 4096


@dataclass
class Nest:
    kind: str
    tokens: list
    table: list
    program: list = None


# Generators

class Ids:
    def __init__(self):
        self.next = 1

    def __call__(self):
        self.next += 1
        return self.next - 1


def random_count(rng):
    return rng.choice([1, 2, 2, 2, 3, 3, 4])


def tree_body(rng, ids, depth):
    # loops often open a body, so that loop-begins pile up on one line
    items = []
    for position in range(rng.choice([1, 1, 2, 2, 3, 4])):
        choice = rng.random()
        opening = position == 0
        if depth < model.STACK_DEPTH and choice < (0.65 if opening else 0.3):
            items.append(("loop", random_count(rng), tree_body(rng, ids, depth + 1)))
        elif choice < 0.85 or not items:
            items.append(ids())
        else:
            items.append(("repeat", rng.randint(1, 3)))
    return items


def tree_program(rng, ids):
    program = [ids()]
    for _ in range(rng.randint(1, 3)):
        body = tree_body(rng, ids, 1)
        if rng.random() < 0.4:
            program.append(("loop", random_count(rng), body, rng.randint(0, 400)))
        else:
            program.append(("loop", random_count(rng), body))
        if rng.random() < 0.5:
            program.append(ids())
    return program


def lines_program(rng, ids):
    """Loop-begins placed line by line, mostly two to five on a line."""
    lines = rng.randint(3, 9)
    begins = [rng.choice([0, 1, 2, 2, 3, 3, 4, 4, 5, 6, 8]) for _ in range(lines)]
    root = []
    stack = [(root, lines - 1)]
    for line in range(lines):
        for _ in range(begins[line]):
            if len(stack) > model.STACK_DEPTH:
                break
            parent_end = stack[-1][1]
            end = line if rng.random() < 0.5 else rng.randint(line, parent_end)
            body = []
            stack[-1][0].append(["loop", rng.choice([1, 1, 1, 2, 2, 3]), body])
            stack.append((body, end))
        if line and rng.random() < 0.15:
            stack[-1][0].append(("repeat", rng.randint(1, 2)))
        else:
            stack[-1][0].append(ids())
        while len(stack) > 1 and stack[-1][1] == line:
            stack.pop()

    def freeze(items):
        return [("loop", item[1], freeze(item[2])) if isinstance(item, list) else item for item in items]

    program = [ids(), *freeze(root)]
    if rng.random() < 0.5:
        program = [ids(), ("loop", random_count(rng), program[1:], rng.randint(0, 300))]
    return program + [ids()]


def mutate(rng, tokens, table, loops):
    tokens = list(tokens)
    table = list(table)
    number = rng.randrange(loops)
    start, length, count = model.descriptor_fields(table[number])
    choice = rng.randrange(7)
    if choice == 0:
        start = (start + rng.choice([-1, 1])) % model.CACHE_LINES
    elif choice == 1:
        length = max(1, length + rng.choice([-1, 1]))
    elif choice == 2:
        start, length = 500, 20
    elif choice == 3:
        ends = [i for i, token in enumerate(tokens) if token[0] == "end"]
        del tokens[rng.choice(ends)]
    elif choice == 4:
        ends = [i for i, token in enumerate(tokens) if token[0] == "end"]
        tokens.insert(rng.choice(ends), ("end",))
    elif choice == 5:
        tokens.insert(len(tokens) - 1, ("begin", loops))
        table[loops] = model.descriptor_word(rng.randrange(8), 1, 2)
    else:
        count = rng.randint(1, 4)
    table[number] = model.descriptor_word(start, length, count)
    return tokens, table


def nine_deep(rng, ids):
    body = [ids()]
    for _ in range(9):
        lead = [ids()] if rng.random() < 0.7 else []
        tail = [ids()] if rng.random() < 0.5 else []
        body = [("loop", rng.randint(1, 2), lead + body + tail)]
    return [ids(), *body]


def make_nest(rng):
    ids = Ids()
    choice = rng.random()
    if choice < 0.45:
        kind, program = "tree", tree_program(rng, ids)
    elif choice < 0.85:
        kind, program = "lines", lines_program(rng, ids)
    elif choice < 0.95:
        kind, program = "mutated", tree_program(rng, ids) if rng.random() < 0.5 else lines_program(rng, ids)
    else:
        kind, program = "nine", nine_deep(rng, ids)
    if model.vector_count(program) > MAX_VECTORS:
        return None
    try:
        if kind == "nine":
            tokens, loops = model.program_tokens(program)
            table = [model.descriptor_word(*fields) for fields in loops]
        else:
            encoded = model.encode(program)
            tokens, table = encoded.tokens, encoded.table
    except model.EncodeError:
        return None
    loops = sum(token[0] == "begin" for token in tokens)
    table = list(table) + [0] * (model.TABLE_SIZE - len(table))
    if kind == "mutated":
        tokens, table = mutate(rng, tokens, table, loops)
        program = None
    return Nest(kind, tokens, table, program if kind in ("tree", "lines") else None)


def generate(seed, count):
    rng = random.Random(seed)
    nests = []
    while len(nests) < count:
        nest = make_nest(rng)
        if nest is None:
            continue
        result = model_result(nest)
        # decoder faults do not reach the engine, and the bench needs an end
        if result.cause in (model.CAUSE_OPCODE, model.CAUSE_REPEAT, model.CAUSE_ORDER, model.CAUSE_GROUP):
            continue
        if result.error & model.ERROR_UNDERRUN or len(items(nest)) > MAX_ITEMS:
            continue
        nests.append(nest)
    return nests


# Model side

def model_result(nest):
    words = model.pack_words(model.token_units(nest.tokens))
    try:
        return model.run(words, nest.table)
    except model.ModelMismatch as mismatch:
        return model.Result([], -1, str(mismatch))


def items(nest):
    """One word per vector that the decoder issues: {halt, pushes, pops, id}."""
    words = []
    pushes = pops = 0
    last = 0
    for token in nest.tokens:
        kind = token[0]
        if kind == "begin":
            pushes += 1
        elif kind == "end":
            pops += 1
        elif kind in ("literal", "repeat", "halt"):
            if kind == "literal":
                last = token[1]
            copies = token[1] if kind == "repeat" else 1
            halt = kind == "halt"
            for copy in range(copies):
                here_pushes, here_pops = (pushes, pops) if copy == 0 else (0, 0)
                words.append(halt << 31 | min(here_pushes, 15) << 24 | min(here_pops, 15) << 20 | (0 if halt else last))
            pushes = pops = 0
    return words


def line_profile(nest):
    profile = []
    pushes = 0
    for token in nest.tokens:
        if token[0] == "begin":
            pushes += 1
        elif token[0] in ("literal", "repeat", "halt"):
            profile.append(pushes)
            pushes = 0
    while profile and profile[-1] == 0:
        profile.pop()
    return profile


def write_nests(path, nests):
    lines = []
    for nest in nests:
        used = max((n + 1 for n, word in enumerate(nest.table) if word), default=0)
        words = items(nest)
        lines.append(f"{used:08x}")
        lines.append(f"{len(words):08x}")
        lines.extend(f"{word:08x}" for word in nest.table[:used])
        lines.extend(f"{word:08x}" for word in words)
    lines.append("ffffffff")
    path.write_text("\n".join(lines) + "\n")


# RTL side

def build(work):
    binary = work / "obj" / "tb_nests"
    command = [
        "verilator", "--binary", "--timing", "-j", "1", "--timescale", "1ns/1ps", "-CFLAGS", "-O1",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_nests",
        "-I" + str(ROOT / "tests" / "unit" / "loop_engine"),
        "--Mdir", str(work / "obj"), "-o", "tb_nests", *map(str, SOURCES),
    ]
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"FAIL bench build, see {work / 'build.log'}")
    return binary


def simulate(binary, nest_file, work):
    log = work / "sim.log"
    with open(log, "w") as out:
        status = subprocess.run([str(binary), f"+nests={nest_file}"], stdout=out, stderr=subprocess.STDOUT).returncode
    if status:
        raise SystemExit(f"FAIL bench exited with {status}, see {log}")
    runs = []
    ended = None
    for line in log.read_text().splitlines():
        if line.startswith("NEST "):
            words = line.split()
            fields = dict(zip(words[2::2], map(int, words[3::2])))
            fields["seen"] = []
            runs.append(fields)
        elif line.startswith("V "):
            if not runs:
                raise SystemExit(f"FAIL vector line before any nest in {log}")
            runs[-1]["seen"].extend(map(int, line.split()[1:]))
        elif line.startswith("END "):
            ended = int(line.split()[1])
        elif line.strip() and not line.startswith("- "):
            raise SystemExit(f"FAIL unread bench line: {line}")
    if ended != len(runs):
        raise SystemExit(f"FAIL bench did not finish its nests, see {log}")
    return runs


# Comparison

def verdict(error, cause):
    if error < 0:
        return f"model stopped ({cause})"
    if error & model.ERROR_PATTERN:
        return f"cause {cause}"
    if error & model.ERROR_UNDERRUN:
        return "underrun"
    return "pass"


def rtl_verdict(run):
    if run["error"]:
        return f"cause {run['cause']}"
    if run["underrun"]:
        return "underrun"
    if run["done"] == 1:
        return "pass"
    return "none"


def compare(nest, expected, run):
    problems = []
    want = verdict(expected.error, expected.cause)
    got = rtl_verdict(run)
    if want != got:
        problems.append(f"model {want}, engine {got}")
    if run["seen"] != expected.vectors:
        first = next((i for i, pair in enumerate(zip(run["seen"], expected.vectors)) if pair[0] != pair[1]),
                     min(len(run["seen"]), len(expected.vectors)))
        problems.append(f"engine {len(run['seen'])} vectors, model {len(expected.vectors)}, first difference at {first}")
    if run["vectors"] != len(run["seen"]):
        problems.append(f"bench kept {len(run['seen'])} of {run['vectors']} vectors")
    for name in ("garbled", "empty_takes", "timeout"):
        if run[name]:
            problems.append(f"{name} {run[name]}")
    if not run["primed"]:
        problems.append("never primed")
    if run["error"] > 1 or run["done"] > 1:
        problems.append(f"{run['error']} errors, {run['done']} done pulses")
    if got == "pass" and (run["holes"] or run["taken"] != run["items"] - 1):
        problems.append(f"{run['holes']} holes, {run['taken']} of {run['items'] - 1} entries taken")
    if nest.program is not None and not expected.error and expected.vectors != model.expand(nest.program):
        problems.append("model stream differs from the program's expansion")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--work", type=Path, default=Path("/var/cache/pvd-build/model/nests"))
    parser.add_argument("--wrong-verdict", type=int, metavar="N",
                        help="give nest N the opposite model verdict, to see the comparison fail")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    nests = generate(args.seed, args.count)
    expected = [model_result(nest) for nest in nests]
    if args.wrong_verdict is not None:
        wrong = expected[args.wrong_verdict]
        if wrong.error:
            wrong.error, wrong.cause = 0, 0
        else:
            wrong.error, wrong.cause = model.ERROR_PATTERN, model.CAUSE_QUEUE

    nest_file = args.work / "nests.hex"
    write_nests(nest_file, nests)
    runs = simulate(build(args.work), nest_file, args.work)
    if len(runs) != len(nests):
        raise SystemExit(f"FAIL {len(runs)} bench results for {len(nests)} nests")

    verdicts = collections.Counter()
    disagreements = 0
    for index, (nest, result, run) in enumerate(zip(nests, expected, runs)):
        verdicts[verdict(result.error, result.cause)] += 1
        problems = compare(nest, result, run)
        if problems:
            disagreements += 1
            print(f"DISAGREE nest {index} ({nest.kind}, loop-begins per line {line_profile(nest)}): "
                  + "; ".join(problems))

    summary = ", ".join(f"{name} {verdicts[name]}" for name in sorted(verdicts))
    vectors = sum(len(result.vectors) for result in expected)
    print(f"{len(nests)} nests (seed {args.seed}, {vectors} vectors): {summary}")
    print(f"{'FAIL' if disagreements else 'PASS'} {disagreements} disagreements between engine and model")
    return 1 if disagreements else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# planted faults, drawn from this fixed list of operators only
#
#   systemverilog
#     relational flip     == <-> !=, < <-> >=, > <-> <= (a <= counts only inside parentheses
#                         or in an assign, elsewhere it is a nonblocking assignment)
#     arithmetic swap     binary + <-> - (not ++, --, +=, -=, +:, -:, ->)
#     constant off-by-one integer literal n -> n+1, plain or sized, width kept (not in declared
#                         ranges, not when the value no longer fits its width)
#     logical swap        && <-> ||
#     bit-select shift    name[k] -> name[k+1] where the declared range of name holds k+1
#     reset value flip    <= '0 -> <= '1, <= 0 -> <= 1, <= N'b0 / N'd0 / N'h0 -> <= N'b1 / N'd1 / N'h1
#   pin table and lpf
#     i/o standard change LVDS -> LVCMOS25, LVCMOS33 -> LVCMOS25
#     ball swap           ball -> a bonded ball of the same bank one pitch away (jedec rows)
#     frequency change    FREQUENCY x -> x/2
#   python model
#     relational flip, arithmetic swap (binary only), constant off-by-one (integer literals),
#     as above; entry-point guards (__name__) are left alone
#
# a pin table mutant is checked with the lpf regenerated from it, so check_pins has to find the
# fault itself rather than gen_lpf --check seeing a stale file

import argparse
import csv
import fnmatch
import glob
import io
import json
import keyword
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys
import time
import tokenize
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.csv"
SCRATCH = ROOT / "build" / "mutants"
COLUMNS = ["id", "file", "line", "operator", "original", "mutated", "check", "status", "seed"]

MODEL_TEST = "make model-test"
PIN_CHECK = "python3 tools/gen_lpf.py && make pins"

# file glob, kind, check, build command ({file} is the mutated file), time-out in seconds
CHECKS = [
    ("syn/pins.csv", "pins", PIN_CHECK, None, 60),
    ("syn/*.lpf", "lpf", "make pins", None, 60),
    ("rtl/cov/*.sv", "sv", "sh tb/cov/run.sh",
     "mkdir -p build && iverilog -g2012 -o build/mutant-build.vvp rtl/cov/*.sv rtl/prims/ram_sdp.sv "
     "rtl/prims/mult18.sv tb/prims/DP16KD.sv tb/prims/MULT18X18D.sv", 240),
    ("model/uws/fixedpoint.py", "py", MODEL_TEST, "python3 -m py_compile {file}", 240),
    ("model/uws/covariance.py", "py", MODEL_TEST, "python3 -m py_compile {file}", 240),
    ("model/uws/leaf.py", "py", MODEL_TEST, "python3 -m py_compile {file}", 240),
    ("model/uws/engine.py", "py", MODEL_TEST, "python3 -m py_compile {file}", 240),
    ("model/uws/weights.py", "py", MODEL_TEST, "python3 -m py_compile {file}", 240),
    ("model/uws/solver.py", "py", MODEL_TEST, "python3 -m py_compile {file}", 240),
    ("model/uws/framing.py", "py", MODEL_TEST, "python3 -m py_compile {file}", 240),
    ("model/uws/capture.py", "py", MODEL_TEST, "python3 -m py_compile {file}", 240),
]

CONSTRAINT_KINDS = {"pins", "lpf"}
TRELLIS = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
IODB = f"{TRELLIS}/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"


def check_for(path):
    for pattern, kind, check, build, limit in CHECKS:
        if fnmatch.fnmatch(path, pattern):
            return {"kind": kind, "check": check, "build": build, "timeout": limit}
    return None


# systemverilog

SV_DECLARATION = re.compile(r"^\s*(?:(?:input|output|inout|localparam|parameter)\s+)?(?:logic|wire|reg|bit)\b")
SV_NUMBER = re.compile(r"(?<![\w$'.])(?:(\d+)\s*'\s*([sS]?)([bBdDhH])\s*([0-9a-fA-F_]+)|(\d+))(?![\w.'])")
SV_RESET = re.compile(r"<=\s*('0|0|\d+'[bdh]0+)\s*;")


def sv_mask(lines):
    """blank comments and string literals, keeping columns"""
    masked = []
    in_block = False
    for line in lines:
        out = []
        i = 0
        in_string = False
        while i < len(line):
            pair = line[i:i + 2]
            if in_block:
                if pair == "*/":
                    in_block = False
                    out.append("  ")
                    i += 2
                    continue
                out.append(" ")
            elif in_string:
                if line[i] == "\\":
                    out.append("  ")
                    i += 2
                    continue
                if line[i] == '"':
                    in_string = False
                out.append(" ")
            elif pair == "//":
                out.append(" " * (len(line) - i))
                break
            elif pair == "/*":
                in_block = True
                out.append("  ")
                i += 2
                continue
            elif line[i] == '"':
                in_string = True
                out.append(" ")
            else:
                out.append(line[i])
            i += 1
        masked.append("".join(out)[:len(line)])
    return masked


def bracket_spans(text):
    spans = []
    stack = []
    for i, ch in enumerate(text):
        if ch == "[":
            stack.append(i)
        elif ch == "]" and stack:
            spans.append((stack.pop(), i))
    return spans


def inside(spans, position):
    return any(start < position < end for start, end in spans)


def declared_spans(text, declaration):
    """brackets that declare a range, on a declaration line or after a type in any header"""
    if declaration:
        return bracket_spans(text)
    spans = []
    for match in re.finditer(r"\b(?:logic|wire|reg|bit)\b(?:\s+(?:un)?signed\b)?((?:\s*\[[^\]]*\])+)", text):
        spans.append((match.start(1), match.end(1)))
    return spans


def sv_ranges(masked):
    """first selectable range of every simply declared name, or None where it is not numeric"""
    ranges = {}
    for text in masked:
        match = SV_DECLARATION.match(text)
        if not match:
            continue
        rest = text[match.end():]
        rest = re.sub(r"^\s*signed\b", "", rest)
        packed = []
        while True:
            dim = re.match(r"\s*\[([^\]]*)\]", rest)
            if not dim:
                break
            packed.append(dim.group(1))
            rest = rest[dim.end():]
        for item in rest.split(","):
            item = item.split("=")[0]
            name = re.match(r"\s*([A-Za-z_]\w*)\s*((?:\[[^\]]*\]\s*)*)", item)
            if not name:
                continue
            unpacked = re.findall(r"\[([^\]]*)\]", name.group(2))
            dims = unpacked or packed
            bounds = None
            if dims:
                numeric = re.fullmatch(r"\s*(\d+)\s*(?::\s*(\d+)\s*)?", dims[0])
                if numeric and numeric.group(2) is not None:
                    low, high = sorted((int(numeric.group(1)), int(numeric.group(2))))
                    bounds = (low, high)
                elif numeric:
                    bounds = (0, int(numeric.group(1)) - 1)
            key = name.group(1)
            ranges[key] = None if key in ranges else bounds
    return ranges


def sv_candidates(lines):
    masked = sv_mask(lines)
    ranges = sv_ranges(masked)
    found = []
    for number, (line, text) in enumerate(zip(lines, masked), start=1):
        if not text.strip() or text.lstrip().startswith("`"):
            continue
        declaration = bool(SV_DECLARATION.match(text) or re.match(r"\s*typedef\b", text))
        spans = declared_spans(text, declaration)
        depth = []
        level = 0
        for ch in text:
            if ch == "(":
                level += 1
            depth.append(level)
            if ch == ")":
                level -= 1
        is_assign = re.match(r"\s*assign\b", text) is not None

        def add(operator, start, end, replacement):
            found.append((number, operator, line[:start] + replacement + line[end:]))

        # relational flip
        for match in re.finditer(r"[=!<>]=|<|>", text):
            start, end = match.span()
            token = match.group()
            before = text[start - 1] if start else ""
            after = text[end] if end < len(text) else ""
            if token in ("==", "!="):
                if before in "=!<>" or after in "=?":
                    continue
                add("relational flip", start, end, "!=" if token == "==" else "==")
            elif token == "<=":
                if before in "<>=!" or after in "=":
                    continue
                if depth[start] > 0 or is_assign:
                    add("relational flip", start, end, ">")
                else:
                    reset = SV_RESET.match(text, start)
                    if reset:
                        value = reset.group(1)
                        flipped = {"'0": "'1", "0": "1"}.get(value, value[:-1] + "1")
                        at = reset.start(1)
                        add("reset value flip", at, at + len(value), flipped)
            elif token == ">=":
                if before in "<>=!" or after in "=":
                    continue
                add("relational flip", start, end, "<")
            elif token == "<":
                if before in "<|" or after in "<=-":
                    continue
                add("relational flip", start, end, ">=")
            elif token == ">":
                if before in ">-=|" or after in ">=":
                    continue
                add("relational flip", start, end, "<=")

        # arithmetic swap
        for match in re.finditer(r"[+-]", text):
            start = match.start()
            token = match.group()
            before = text[:start].rstrip()
            after = text[start + 1] if start + 1 < len(text) else ""
            if after in "+-=:>" or (start and text[start - 1] in "+-"):
                continue
            if not before or not re.search(r"[\w)\]']$", before):
                continue
            if re.search(r"\d[eE]$", before) or re.search(r"\b(?:return|begin|else)$", before):
                continue
            if inside(spans, start):
                continue
            add("arithmetic swap", start, start + 1, "-" if token == "+" else "+")

        # logical swap
        for match in re.finditer(r"&&|\|\|", text):
            start, end = match.span()
            add("logical swap", start, end, "||" if match.group() == "&&" else "&&")

        # constant off-by-one
        for match in SV_NUMBER.finditer(text):
            start, end = match.span()
            if inside(spans, start):
                continue
            if text[:start].rstrip().endswith("#"):
                continue
            if match.group(5) is not None:
                value = int(match.group(5))
                add("constant off-by-one", start, end, str(value + 1))
                continue
            width = int(match.group(1))
            base = {"b": 2, "d": 10, "h": 16}[match.group(3).lower()]
            digits = match.group(4).replace("_", "")
            try:
                value = int(digits, base) + 1
            except ValueError:
                continue
            if value >= 1 << width:
                continue
            body = {2: f"{value:b}", 10: f"{value:d}", 16: f"{value:X}"}[base]
            if base != 10:
                body = body.rjust(len(digits), "0")
            if base == 16 and digits.islower():
                body = body.lower()
            if "_" in match.group(4):
                # keep the digit grouping of the original
                groups = [len(part) for part in match.group(4).split("_")]
                body = body.rjust(len(digits), "0")
                parts = []
                for size in reversed(groups[1:]):
                    parts.insert(0, body[-size:])
                    body = body[:-size]
                body = "_".join([body] + parts)
            add("constant off-by-one", start, end,
                f"{match.group(1)}'{match.group(2)}{match.group(3)}{body}")

        # bit-select shift
        for match in re.finditer(r"\b([A-Za-z_]\w*)(\s*\[\s*)(\d+)(\s*\])", text):
            name = match.group(1)
            if inside(spans, match.start(3)):
                continue
            bounds = ranges.get(name)
            index = int(match.group(3))
            if bounds is None or not bounds[0] <= index + 1 <= bounds[1]:
                continue
            add("bit-select shift", match.start(3), match.end(3), str(index + 1))
    return found


# python

def py_candidates(lines):
    source = "".join(line + "\n" for line in lines)
    found = []
    previous = None
    guarded = {number for number, line in enumerate(lines, start=1) if "__name__" in line}
    flips = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}
    for token in tokenize.generate_tokens(io.StringIO(source).readline):
        if token.type in (tokenize.COMMENT, tokenize.NL):
            continue
        row, start = token.start
        end_row, end = token.end
        if row == end_row and row <= len(lines) and row not in guarded:
            line = lines[row - 1]

            def add(operator, replacement):
                found.append((row, operator, line[:start] + replacement + line[end:]))

            if token.type == tokenize.OP and token.string in flips:
                add("relational flip", flips[token.string])
            elif token.type == tokenize.OP and token.string in "+-" and len(token.string) == 1:
                binary = previous is not None and (
                    (previous.type == tokenize.NAME and not keyword.iskeyword(previous.string))
                    or previous.type in (tokenize.NUMBER, tokenize.STRING)
                    or (previous.type == tokenize.OP and previous.string in ")]}"))
                if binary:
                    add("arithmetic swap", "-" if token.string == "+" else "+")
            elif token.type == tokenize.NUMBER:
                text = token.string.replace("_", "")
                forms = [(r"0[xX][0-9a-fA-F]+", 16, "0x{:x}"), (r"0[bB][01]+", 2, "0b{:b}"),
                         (r"0[oO][0-7]+", 8, "0o{:o}"), (r"[1-9]\d*|0+", 10, "{:d}")]
                for pattern, base, form in forms:
                    if re.fullmatch(pattern, text):
                        value = int(text, base) + 1
                        replacement = form.format(value)
                        if base == 16 and token.string[2:].isupper():
                            replacement = "0x" + replacement[2:].upper()
                        add("constant off-by-one", replacement)
                        break
        previous = token
    return found


# pin table and lpf

# ball rows skip I, O, Q, S, X and Z
JEDEC_ROWS = list("ABCDEFGHJKLMNPRTUVWY") + ["A" + letter for letter in "ABCDEFGHJKLMNPRTUVWY"]


def load_balls():
    try:
        database = json.loads(pathlib.Path(IODB).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"mutants: cannot read the I/O database {IODB}: {error}")
    sites = {(m["row"], m["col"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
    banks = {}
    for ball, location in database["packages"][PACKAGE].items():
        bank = sites.get((location["row"], location["col"], location["pio"]))
        if bank is not None:
            banks[ball] = bank
    return banks


def ball_position(ball):
    match = re.fullmatch(r"([A-Z]+)(\d+)", ball)
    if not match or match.group(1) not in JEDEC_ROWS:
        return None
    return JEDEC_ROWS.index(match.group(1)), int(match.group(2))


def neighbours(ball, banks):
    position = ball_position(ball)
    if position is None or ball not in banks:
        return []
    near = []
    for other, bank in banks.items():
        where = ball_position(other)
        if other == ball or bank != banks[ball] or where is None:
            continue
        if max(abs(where[0] - position[0]), abs(where[1] - position[1])) == 1:
            near.append(other)
    return sorted(near, key=lambda name: ball_position(name))


def csv_spans(line):
    """column spans of one csv line"""
    spans = []
    i = 0
    while True:
        start = i
        if i < len(line) and line[i] == '"':
            i += 1
            while i < len(line):
                if line[i] == '"' and line[i + 1:i + 2] == '"':
                    i += 2
                elif line[i] == '"':
                    i += 1
                    break
                else:
                    i += 1
        while i < len(line) and line[i] != ",":
            i += 1
        spans.append((start, i))
        if i >= len(line):
            return spans
        i += 1


STANDARDS = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25"}


def pins_candidates(lines, nearby):
    found = []
    header = next(csv.reader([lines[0]])) if lines else []
    if "ball" not in header or "io_type" not in header:
        sys.exit("mutants: pin table without ball and io_type columns")
    for number, line in enumerate(lines[1:], start=2):
        spans = csv_spans(line)
        if len(spans) != len(header):
            continue
        ball_start, ball_end = spans[header.index("ball")]
        ball = line[ball_start:ball_end]
        for other in nearby(ball):
            found.append((number, "ball swap", line[:ball_start] + other + line[ball_end:]))
        type_start, type_end = spans[header.index("io_type")]
        standard = line[type_start:type_end]
        if standard in STANDARDS:
            found.append((number, "i/o standard change",
                          line[:type_start] + STANDARDS[standard] + line[type_end:]))
    return found


def lpf_candidates(lines, nearby):
    found = []
    for number, line in enumerate(lines, start=1):
        if line.lstrip().startswith("#"):
            continue
        site = re.search(r'\bSITE\s+"([A-Z]+\d+)"', line)
        if site:
            for other in nearby(site.group(1)):
                found.append((number, "ball swap", line[:site.start(1)] + other + line[site.end(1):]))
        standard = re.search(r"\bIO_TYPE=(LVDS|LVCMOS33)\b", line)
        if standard:
            found.append((number, "i/o standard change",
                          line[:standard.start(1)] + STANDARDS[standard.group(1)] + line[standard.end(1):]))
        frequency = re.match(r'(\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([\d.]+)(\s*MHZ\b.*)', line)
        if frequency:
            half = float(frequency.group(2)) / 2
            text = f"{half:g}"
            found.append((number, "frequency change", frequency.group(1) + text + frequency.group(3)))
    return found


# table

def read_table():
    if not TABLE.exists():
        return []
    with open(TABLE, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"mutants: {TABLE.relative_to(ROOT)}: header must be {','.join(COLUMNS)}")
        rows = list(reader)
    seen = set()
    for row in rows:
        if not row["line"].isdigit() or not row["id"] or row["id"] in seen:
            sys.exit(f"mutants: bad or repeated row {row}")
        seen.add(row["id"])
    return rows


def append_rows(rows):
    new_file = not TABLE.exists()
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with open(TABLE, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        if new_file:
            writer.writeheader()
        writer.writerows(rows)


def read_lines(path):
    return pathlib.Path(path).read_text().split("\n")


def draw(args):
    files = []
    for pattern in args.files:
        matched = sorted(glob.glob(str(ROOT / pattern)))
        if not matched:
            sys.exit(f"mutants: {pattern} matches no file")
        for name in matched:
            relative = pathlib.Path(name).resolve().relative_to(ROOT).as_posix()
            if relative not in files:
                files.append(relative)

    balls = None
    groups = {}
    for relative in files:
        mapping = check_for(relative)
        if mapping is None:
            print(f"mutants: no check covers {relative}, not drawn from", file=sys.stderr)
            continue
        lines = read_lines(ROOT / relative)
        kind = mapping["kind"]
        if kind in CONSTRAINT_KINDS:
            if balls is None:
                balls = load_balls()
            nearby = lambda ball: neighbours(ball, balls)
            found = (pins_candidates if kind == "pins" else lpf_candidates)(lines, nearby)
        elif kind == "sv":
            found = sv_candidates(lines)
        else:
            found = py_candidates(lines)
        for number, operator, mutated in found:
            original = lines[number - 1]
            if mutated == original:
                continue
            key = (relative, number)
            groups.setdefault(key, {})[(operator, mutated)] = (original, mapping["check"])

    table = read_table()
    taken = {(row["file"], row["original"], row["mutated"]) for row in table}
    pool = []
    for key in sorted(groups):
        options = [(mutated, operator, original, check)
                   for (operator, mutated), (original, check) in sorted(groups[key].items())
                   if (key[0], original, mutated) not in taken]
        if options:
            pool.append((key, options))
    if not pool:
        sys.exit("mutants: no line in these files takes an operator")
    if args.count > len(pool):
        sys.exit(f"mutants: only {len(pool)} lines take an operator, {args.count} asked for")

    rng = random.Random(args.seed)
    numbers = [int(row["id"].lstrip("m")) for row in table if re.fullmatch(r"m\d+", row["id"])]
    next_id = max(numbers, default=0) + 1
    rows = []
    for key, options in sorted(rng.sample(pool, args.count)):
        # operator first, then one of its sites on the line
        operator = rng.choice(sorted({option[1] for option in options}))
        mutated, operator, original, check = rng.choice([option for option in options if option[1] == operator])
        rows.append({"id": f"m{next_id:03d}", "file": key[0], "line": str(key[1]), "operator": operator,
                     "original": original, "mutated": mutated, "check": check, "status": "open",
                     "seed": str(args.seed)})
        next_id += 1

    for row in rows:
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}")
        print(f"    - {row['original'].strip()}")
        print(f"    + {row['mutated'].strip()}")
    if args.append:
        append_rows(rows)
        print(f"mutants: {len(rows)} row(s) appended to {TABLE.relative_to(ROOT)}")
    else:
        print("mutants: dry run, nothing written (use --append)")


# run

def tree_files():
    try:
        listed = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                                cwd=ROOT, check=True, capture_output=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"mutants: git ls-files failed: {error}")
    names = {name for name in listed.decode().split("\0") if name}
    cases = ROOT / "tests" / "cases"
    if cases.is_dir():
        names |= {path.relative_to(ROOT).as_posix() for path in cases.rglob("*") if path.is_file()}
    return sorted(names)


def make_copy(target, files):
    if target.exists():
        shutil.rmtree(target)
    for name in files:
        source = ROOT / name
        if not source.is_file():
            continue
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, destination)


def environment(copy):
    env = {key: value for key, value in os.environ.items()
           if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    env["PYTHONPATH"] = str(copy / "model")
    env["TMPDIR"] = "/tmp"
    return env


def execute(command, copy, log, limit):
    """returns (exit code or 'timeout', seconds)"""
    began = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(["bash", "-eu", "-o", "pipefail", "-c", command], cwd=copy,
                                       env=environment(copy), stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            handle.write(f"cannot start bash: {error}\n")
            return 127, 0.0
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = "timeout"
    return code, time.monotonic() - began


def last_line(log):
    """the line that best says why a check failed"""
    try:
        lines = [line.strip() for line in pathlib.Path(log).read_text(errors="replace").splitlines()]
    except OSError:
        return ""
    lines = [line for line in lines if line and not line.startswith("make:") and "$finish" not in line]
    located = [line for line in lines if re.match(r"[\w.]+: line \d+", line)]
    verdicts = [line for line in lines if re.search(r"(?i)fail|error|violation|stale|mismatch|timeout", line)]
    chosen = located[:1] or verdicts[-1:] or lines[-1:]
    return chosen[0][:110] if chosen else ""


def not_runnable(code):
    # 126/127: bash could not find or start a tool, negative: killed by a signal
    return code == "timeout" or code in (126, 127) or (isinstance(code, int) and code < 0)


def baseline(check, index, files, limit):
    copy = SCRATCH / f"baseline{index}"
    make_copy(copy, files)
    code, seconds = execute(check, copy, SCRATCH / f"baseline{index}.log", limit)
    return check, code, seconds


def mutate(row, files, limit):
    copy = SCRATCH / row["id"]
    log = SCRATCH / f"{row['id']}.log"
    mapping = check_for(row["file"])
    make_copy(copy, files)
    target = copy / row["file"]
    if not target.is_file():
        return "line gone", f"{row['file']} no longer exists", 0.0
    lines = target.read_text().split("\n")
    number = int(row["line"])
    note = ""
    if not (number <= len(lines) and lines[number - 1] == row["original"]):
        places = [index + 1 for index, line in enumerate(lines) if line == row["original"]]
        if not places:
            return "line gone", "original text not found", 0.0
        moved = min(places, key=lambda place: (abs(place - number), place))
        note = f"line {number} now at {moved}; "
        number = moved
    lines[number - 1] = row["mutated"]
    target.write_text("\n".join(lines))

    if mapping and mapping["build"]:
        code, _ = execute(mapping["build"].format(file=row["file"]), copy, SCRATCH / f"{row['id']}.build.log", 120)
        if code != 0:
            return "does not build", note + last_line(SCRATCH / f"{row['id']}.build.log"), 0.0

    code, seconds = execute(row["check"], copy, log, limit)
    if code == "timeout":
        return "time-out", note + f"no verdict in {limit} s", seconds
    if not_runnable(code):
        return "could not run", note + f"exit {code}: {last_line(log)}", seconds
    if code == 0:
        return "SURVIVED", note + "check passed on the mutant", seconds
    return "caught", note + last_line(log), seconds


def run(args):
    table = read_table()
    if args.ids:
        unknown = set(args.ids) - {row["id"] for row in table}
        if unknown:
            sys.exit(f"mutants: no such row: {', '.join(sorted(unknown))}")
        rows = [row for row in table if row["id"] in args.ids]
    else:
        rows = table
    active = [row for row in rows if not row["status"].startswith(("equivalent", "gone"))]
    failures = 0
    if not args.ids:
        constraint = [row for row in active if check_for(row["file"]) and
                      check_for(row["file"])["kind"] in CONSTRAINT_KINDS]
        if len(active) < 3 or not constraint:
            print(f"mutants: table holds {len(active)} active rows, {len(constraint)} in constraints; "
                  "at least three with one in constraints are required")
            failures += 1
    for row in active:
        if check_for(row["file"]) is None:
            sys.exit(f"mutants: {row['id']}: no check covers {row['file']}")

    SCRATCH.mkdir(parents=True, exist_ok=True)
    files = tree_files()
    began = time.monotonic()

    def limit_for(row):
        return args.timeout or check_for(row["file"])["timeout"]

    checks = {}
    for row in active:
        checks.setdefault(row["check"], limit_for(row))
    healthy = set()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(baseline, check, index, files, limit)
                   for index, (check, limit) in enumerate(sorted(checks.items()))]
        for future in futures:
            check, code, seconds = future.result()
            if code == 0:
                healthy.add(check)
                verdict = "passes"
            elif code == "timeout":
                verdict = "TIME-OUT"
            else:
                verdict = f"FAILS (exit {code})"
            print(f"baseline {verdict:<16} {seconds:6.1f} s  {check}", flush=True)

        jobs = {}
        for row in rows:
            if row in active and row["check"] in healthy:
                jobs[row["id"]] = pool.submit(mutate, row, files, limit_for(row))

        passed = 0
        for row in rows:
            place = f"{row['file']}:{row['line']}"
            if row not in active:
                print(f"{row['id']}  {'skipped':<15} {place}  {row['operator']}  ({row['status']})")
                continue
            if row["check"] not in healthy:
                verdict, detail, seconds = "CHECK BROKEN", "the check fails on the unmutated tree", 0.0
            else:
                verdict, detail, seconds = jobs[row["id"]].result()
            if verdict == "caught":
                passed += 1
            else:
                failures += 1
            print(f"{row['id']}  {verdict:<15} {place}  {row['operator']}  [{row['check']}]  "
                  f"{seconds:.1f} s  {detail}", flush=True)

    print(f"{passed} passed, {failures} failed in {time.monotonic() - began:.0f} s, "
          f"logs in {SCRATCH.relative_to(ROOT)}/")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="draw and run planted faults")
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="append randomly drawn mutants to the table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--files", nargs="+", required=True, help="globs relative to the repository")
    drawing.add_argument("--append", action="store_true", help="write the rows (otherwise only print)")
    running = commands.add_parser("run", help="apply each open mutant to a copy and require its check to fail")
    running.add_argument("--ids", nargs="+")
    running.add_argument("--jobs", type=int, default=2)
    running.add_argument("--timeout", type=int, help="seconds per check, overriding the table in this script")
    args = parser.parse_args()
    if args.command == "draw":
        if args.count < 1:
            sys.exit("mutants: --count must be at least 1")
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())

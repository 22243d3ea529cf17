#!/usr/bin/env python3
"""Builds the capture testbench in Icarus, runs each case and checks the read-back records
against the record format of the bit-exact model."""
import argparse
import pathlib
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "model"))

import capture_cases  # noqa: E402
import numpy as np  # noqa: E402

RTL = ["rtl/link/async_fifo.sv", "rtl/capture/capture_pair.sv", "rtl/capture/capture_ram.sv",
       "rtl/capture/capture_chain.sv", "rtl/capture/capture_ctrl.sv", "rtl/capture/capture_io.sv",
       "rtl/capture/capture.sv"]
PRIMS = ["tb/prims/DP16KD.sv", "tb/prims/ODDRX1F.sv"]
BENCH = ["tb/capture/capture_tb.sv", "tb/sdram/sdram_model.sv"]
RING = 7
GROUPS = 8
CASES = ["full", "solve_reset_cov", "solve_reset_weight", "rearm", "lost", "index", "count",
         "sdram_reset", "stall", "drops"]

SEED = 7

TAP_RTL = ["rtl/prims/ram_sdp.sv", "rtl/prims/mult18.sv", "rtl/cov/cov_stage.sv",
           "tb/prims/DP16KD.sv", "tb/prims/MULT18X18D.sv"]
TAP_GROUPS = 4
TAP_REG = 0xFFFF_FFFF


def sh(command, cwd=None, timeout=180):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return 124, f"timed out after {timeout} s"
    return result.returncode, result.stdout + result.stderr


def build(out, plant=False):
    out.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / f) for f in BENCH + RTL + PRIMS]
    if plant:
        # ACTIVE to WRITE one cycle early, which the model flags as tRCD
        text = (ROOT / "rtl/capture/capture_ctrl.sv").read_text()
        planted = text.replace("wait_rcd[next_bank]  <= 3'd1;", "wait_rcd[next_bank]  <= 3'd0;")
        if planted == text:
            raise SystemExit("planted fault: line not found")
        (out / "capture_ctrl.sv").write_text(planted)
        sources = [str(out / "capture_ctrl.sv") if s.endswith("capture_ctrl.sv") else s for s in sources]
    code, text = sh(["iverilog", "-g2012", "-o", str(out / "tb.vvp"), "-s", "capture_tb"] + sources)
    if code:
        raise SystemExit(f"iverilog failed:\n{text}")


def parse(path):
    items = []
    for line in path.read_text().splitlines():
        kind, _, rest = line.partition(" ")
        items.append((kind, rest))
    return items


class Checker:
    def __init__(self, groups):
        self.groups = groups
        self.by_key = {(g["carrier"], g["seq"]): g for g in groups}
        self.errors = []

    def classify(self, words):
        c0 = words[0]
        if c0 < 0 or c0 >> 24 != 0xCA:
            return "unwritten", None
        carrier = "A" if (c0 >> 16) & 0xFF == 0x0A else "B" if (c0 >> 16) & 0xFF == 0x0B else "?"
        group = self.by_key.get((carrier, words[1]))
        if group is None:
            self.errors.append(f"record of unknown group {carrier} {words[1]:08x}")
            return "bad", None
        expected = group["expected"]
        if not c0 & 0x8000:
            if words != expected:
                bad = [k for k in range(789) if words[k] != expected[k]]
                self.errors.append(f"complete record {carrier} {words[1]:08x} differs at words "
                                   f"{bad[:8]} ({len(bad)} in all)")
                return "bad", group
            return "complete", group
        if c0 & 0x7FFF:
            self.errors.append(f"incomplete C0 {c0:08x} carries flags")
        cov = [1, 2] + list(range(5, 533))
        if all(words[k] == expected[k] for k in cov):
            return "incomplete", group
        return "cut", group

    def records(self, items):
        result, index, words, count = [], None, [], 0
        for kind, rest in items + [("I", "0 0")]:
            if kind == "R":
                words.append(int(rest, 16) if "x" not in rest and "z" not in rest else -1)
            elif kind in ("I", "E"):
                if index is not None and index >= 0:
                    for k in range(count):
                        chunk = words[789 * k:789 * (k + 1)]
                        if len(chunk) < 789:
                            self.errors.append(f"record {(index + k) % RING} short: {len(chunk)} words")
                            break
                        state, group = self.classify(chunk)
                        result.append(((index + k) % RING, state, group))
                elif index is not None and words:
                    self.errors.append(f"{len(words)} words returned where none may be")
                index, words = None, []
                if kind == "I":
                    index, count = (int(x) for x in rest.split())
        return result


def status_of(items):
    return [(int(rest, 16) & 0xFFFF, int(rest, 16) >> 16) for kind, rest in items if kind == "S"]


def expect(checker, case, items, records):
    err = checker.errors.append
    status = status_of(items)
    states = [(i, s, g and (g["carrier"], g["seq"])) for i, s, g in records]
    timeouts = [rest for kind, rest in items if kind == "T"]
    seq = {(g["carrier"], g["seq"]): int(k) for k, g in enumerate(checker.groups)}
    per_chain = len(checker.groups) // 2

    def group_of(carrier, g):
        return checker.groups[(0 if carrier == "A" else 1) * per_chain + g]

    def want(index, state, carrier=None, g=None):
        found = [r for r in records if r[0] == index]
        if not found:
            err(f"record {index} not read")
            return
        _, got, group = found[0]
        if got not in (state if isinstance(state, tuple) else (state,)):
            err(f"record {index}: {got}, expected {state}")
        if carrier is not None and (group is None or group is not group_of(carrier, g)):
            err(f"record {index}: not group {g} of carrier {carrier}")

    if case in ("full", "solve_reset_cov", "solve_reset_weight", "rearm", "lost", "count",
                "sdram_reset", "stall") and timeouts:
        err(f"read-back stopped: {timeouts}")

    if case == "full":
        total = 2 * GROUPS
        if status and status[-1] != (total, 0):
            err(f"status {status[-1]}, expected ({total}, 0)")
        order = {}
        for index, state, group in records:
            if state != "complete":
                err(f"record {index} {state}")
                continue
            written = next(n for n in range(total - RING, total) if n % RING == index)
            order.setdefault(group["carrier"], []).append((written, seq[(group["carrier"], group["seq"])]))
        for carrier, pairs in order.items():
            groups = [g for _, g in sorted(pairs)]
            if groups != sorted(groups):
                err(f"records of {carrier} out of group order: {groups}")
        if len(records) != RING:
            err(f"{len(records)} records read")
    elif case == "solve_reset_cov":
        kinds = sorted((s, g and g["carrier"]) for _, s, g in records)
        if kinds.count(("complete", "B")) != 2 or kinds.count(("complete", "A")) != 1:
            err(f"records {kinds}")
        if not any(s in ("cut", "incomplete") and g and g["carrier"] == "A" for _, s, g in records):
            err("no incomplete record of A")
        if status and status[-1] != (3, 1):
            err(f"status {status[-1]}, expected (3, 1)")
    elif case == "solve_reset_weight":
        want(0, "incomplete", "B", 0)
        want(1, "complete", "B", 1)
        if status and status[-1] != (1, 1):
            err(f"status {status[-1]}, expected (1, 1)")
    elif case == "rearm":
        want(0, "cut", "A", 0)
        want(1, "complete", "A", 1)
        if status and status[-1] != (1, 1):
            err(f"status {status[-1]}, expected (1, 1)")
    elif case == "lost":
        kinds = [s for _, s, _ in records]
        written = [s for s in kinds if s != "unwritten"]
        if any(s not in ("complete", "incomplete") for s in written) or kinds[:len(written)] != written:
            err(f"records {states}")
        done, lost = status[-1] if status else (0, 0)
        if done != kinds.count("complete") or done + lost != 6:
            err(f"status {status[-1] if status else None} against {states}")
        if lost == 0:
            err("no weight part was lost or dropped")
    elif case == "index":
        want(2, "complete", "A", 2)
        if len(timeouts) != 2:
            err(f"expected no word for an index out of range and after an sdram reset: {timeouts}")
    elif case == "count":
        want(0, "complete", "A", 0)
        want(1, "complete", "A", 1)
        if status and status[-1] != (2, 0):
            err(f"status {status[-1]}, expected (2, 0)")
    elif case == "sdram_reset":
        want(0, "complete", "A", 1)
        want(1, "complete", "A", 2)
        if status and status[-1] != (2, 0):
            err(f"status {status[-1]}, expected (2, 0)")
    elif case == "stall":
        want(0, "complete", "A", 0)
        want(1, "incomplete", "B", 0)
        if status and status[-1] != (1, 1):
            err(f"status {status[-1]}, expected (1, 1)")
    elif case == "drops":
        drops = [tuple(int(x) for x in rest.split()) for kind, rest in items if kind == "D"]
        if len(status) != 3 or not drops:
            err("status or drop count missing")
        else:
            dropped, open_a = drops[0]
            if status[0][1] != dropped:
                err(f"drops {status[0][1]} counted, the tap dropped {dropped}")
            if status[1][1] != dropped + open_a:
                err(f"after the solve reset {status[1][1]}, expected {dropped + open_a}")
            if status[2] != (1, dropped + open_a):
                err(f"after the next group {status[2]}, expected (1, {dropped + open_a})")
            if dropped != 1 or open_a != 8:
                err(f"the case made {dropped} drops with {open_a} records open, expected 1 and 8")


def tap_stimulus(out):
    """Receive frames for the covariance stage and the tap stream that the capture bench assumes
    for them: large and saturating pilots, which reach the top bits, a zero group and small ones."""
    from uws import covariance as cv
    from uws import framing as fr
    rng = np.random.default_rng(SEED + 1)
    kinds = ["full", "saturated", "zero", "small"]
    lines, expected = [f"{TAP_REG:08x} {TAP_GROUPS}"], []
    for g in range(TAP_GROUPS):
        kind = kinds[g % len(kinds)]
        if kind == "full":
            pilots = rng.integers(-32768, 32768, size=(16, 32, 2))
        elif kind == "saturated":
            pilots = rng.choice([-32768, 32767], size=(16, 32, 2))
        elif kind == "zero":
            pilots = np.zeros((16, 32, 2), dtype=np.int64)
        else:
            pilots = rng.integers(-3, 4, size=(16, 32, 2))
        seq = int(rng.integers(0, 1 << 32))
        estimates = rng.integers(-32768, 32768, size=(8, 32, 2))
        body = fr.rx_frame("A", seq, pilots, estimates)[1:]
        lines.append("6000")
        lines += [f"1 {body[0]:08x}"] + [f"0 {w:08x}" for w in body[1:-1]] + [f"2 {body[-1]:08x}", "f 0"]
        matrix = cv.covariance(pilots, TAP_REG)
        expected += [capture_cases.cov_line(*entry) for entry in capture_cases.block_stream(matrix)]
        expected.append(f"S {seq:08x}")
    (out / "stim.txt").write_text("\n".join(lines) + "\n")
    return expected


def tap_check(out, plant=False):
    """Runs the covariance stage with its tap and compares the stream line by line."""
    out.mkdir(parents=True, exist_ok=True)
    expected = tap_stimulus(out)
    sources = [str(ROOT / f) for f in ["tb/capture/tap_tb.sv"] + TAP_RTL]
    if plant:
        # the top bit taken from the stored value, without the sign correction
        text = (ROOT / "rtl/cov/cov_stage.sv").read_text()
        planted = text.replace("assign tap_value  = {held_top, held_value};",
                               "assign tap_value  = {held_value[35], held_value};")
        if planted == text:
            raise SystemExit("planted fault: line not found")
        (out / "cov_stage.sv").write_text(planted)
        sources = [str(out / "cov_stage.sv") if s.endswith("cov_stage.sv") else s for s in sources]
    code, text = sh(["iverilog", "-g2012", "-o", str(out / "tap.vvp"), "-s", "tap_tb"] + sources)
    if code:
        return [f"iverilog failed: {text[:400]}"]
    code, text = sh(["vvp", "-n", str(out / "tap.vvp"), f"+stim={out / 'stim.txt'}"], cwd=out, timeout=300)
    (out / "log.txt").write_text(text)
    dump = out / "tap.txt"
    if code or not dump.exists() or "tap_tb:" not in text:
        return [f"simulation failed (rc {code}): {text[-300:]}"]
    got = dump.read_text().split()
    got = [" ".join(got[k:k + 2]) if got[k] == "S" else got[k] for k in range(len(got))
           if k == 0 or got[k - 1] != "S"]
    errors = []
    if " 0 frames dropped" not in text:
        errors.append("a frame was dropped or bad: " + text.strip().splitlines()[-1])
    if len(got) != len(expected):
        errors.append(f"{len(got)} tap lines, {len(expected)} expected")
    bad = [k for k, (a, b) in enumerate(zip(got, expected)) if a != b]
    if bad:
        errors.append(f"{len(bad)} lines differ, the first at {bad[0]}: {got[bad[0]]} against {expected[bad[0]]}")
    return errors


def figures(items):
    for kind, rest in items:
        if kind == "B":
            values = dict(zip(rest.split()[0::2], (int(x) for x in rest.split()[1::2])))
            return values
    return {}


def run_case(out, case):
    folder = out / case
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("cov.hex", "frame.hex"):
        (folder / name).write_bytes((out / name).read_bytes())
    start = time.time()
    code, text = sh(["vvp", "-n", str(out / "tb.vvp"), f"+case={case}", f"+groups={GROUPS}"], cwd=folder)
    (folder / "log.txt").write_text(text)
    return code, text, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--cases", nargs="*", default=CASES)
    args = parser.parse_args()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    groups = capture_cases.make_groups(SEED, GROUPS)
    capture_cases.write_files(groups, out)
    build(out / "icarus")
    build(out / "planted", plant=True)
    for name in ("cov.hex", "frame.hex"):
        for sub in ("icarus", "planted"):
            (out / sub / name).write_bytes((out / name).read_bytes())

    failures = 0
    with ThreadPoolExecutor(args.jobs) as pool:
        tap = pool.submit(tap_check, out / "tap")
        tap_planted = pool.submit(tap_check, out / "tap_planted", True)
        jobs = {case: pool.submit(run_case, out / "icarus", case) for case in args.cases}
        planted = pool.submit(run_case, out / "planted", "count")
        for case, job in jobs.items():
            code, text, seconds = job.result()
            checker = Checker(groups)
            dump = out / "icarus" / case / "dump.txt"
            if code or "no violations" not in text or not dump.exists():
                checker.errors.append(f"simulation failed (rc {code}): "
                                      + " | ".join(l for l in text.splitlines() if "sdram_model" in l or "rror" in l)[:400])
            else:
                items = parse(dump)
                records = checker.records(items)
                expect(checker, case, items, records)
                bus = figures(items)
                if bus.get("gap", 0) > 757:
                    checker.errors.append(f"refresh interval of {bus['gap']} cycles")
                if case == "full" and bus.get("cycles"):
                    mbps = bus["writes"] * 32 / (bus["cycles"] * 10e-9) / 1e6
                    print(f"  full: {bus['writes']} WRITEs in {bus['cycles']} cycles, {mbps:.0f} Mb/s, "
                          f"parts {100 * bus['busy'] / bus['cycles']:.1f}% of the bus, refresh "
                          f"{100 * bus['refresh'] / bus['cycles']:.1f}%, longest refresh interval "
                          f"{bus['gap']} cycles")
            verdict = "FAIL" if checker.errors else "pass"
            failures += bool(checker.errors)
            print(f"{verdict} {case} ({seconds:.0f} s)")
            for line in checker.errors[:10]:
                print(f"    {line}")
        errors = tap.result()
        print(f"{'FAIL' if errors else 'pass'} covariance stage tap against the assumed stream")
        for line in errors[:5]:
            print(f"    {line}")
        failures += bool(errors)
        caught = bool(tap_planted.result())
        print(f"{'pass' if caught else 'FAIL'} planted tap sign fault {'caught' if caught else 'not caught'}")
        failures += not caught
        code, text, seconds = planted.result()
        caught = code != 0 and "tRCD" in text
        print(f"{'pass' if caught else 'FAIL'} planted tRCD fault {'caught' if caught else 'not caught'} "
              f"({seconds:.0f} s)")
        failures += not caught
    print(f"{failures} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from uws import covariance, engine, schedule, weights  # noqa: E402
from uws.fixedpoint import BLOCK_WIDTH, COPY_WIDTH  # noqa: E402

RTL_FILES = ["engine_pkg.sv", "engine_schedule.sv", "engine_lane.sv", "engine_bank.sv", "engine_copy.sv",
             "engine.sv"]
PRIMITIVES = ["rtl/prims/ram_sdp.sv", "rtl/prims/mult18.sv"]
MODELS = ["tb/prims/DP16KD.sv", "tb/prims/MULT18X18D.sv"]
EZ = -128


def bits(value, width):
    return int(value) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def word(re, im, exp, width=BLOCK_WIDTH, exp_width=8):
    return (bits(exp, exp_width) << (2 * width)) | (bits(im, width) << width) | bits(re, width)


# Each lane as yosys reads it, one module per lane behind a wrapper with the lane's own ports, so
# the bench also covers what the synthesis front end makes of the lane (memory contents included).
def lane_netlists(rtl, out):
    lane = open(os.path.join(ROOT, rtl, "engine_lane.sv")).read()
    ports = re.search(r"module engine_lane #\(.*?\) \((.*?)\n\);", lane, re.S).group(1)
    names = [re.findall(r"(\w+),?\s*$", line)[0] for line in ports.splitlines() if line.strip()]
    connections = ", ".join(f".{name}({name})" for name in names)
    text = f"module engine_lane #(parameter int LANE = 0) ({ports}\n);\n"
    for m in range(9):
        text += f"  if (LANE == {m}) begin : lane_{m}\n    engine_lane_{m} netlist ({connections});\n  end\n"
    text += "endmodule\n"
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    cells = os.path.join(datdir, "ecp5", "cells_bb.v")
    sources = " ".join([os.path.join(rtl, name) for name in ("engine_pkg.sv", "engine_schedule.sv", "engine_lane.sv")]
                       + PRIMITIVES + ["rtl/prims/dp16kd_cell.sv", cells])
    for m in range(9):
        netlist = os.path.join(out, f"lane_{m}.v")
        script = (f"read_slang -D SYNTHESIS --empty-blackboxes {sources} --top engine_lane -G LANE={m}; "
                  f"proc; opt_clean; "
                  f"rename engine_lane engine_lane_{m}; write_verilog -noattr {netlist}")
        subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, check=True, stdout=subprocess.DEVNULL,
                       env=dict(os.environ, TMPDIR="/tmp"))
        text += open(netlist).read()
    path = os.path.join(out, "engine_lane_netlist.v")
    open(path, "w").write(text)
    return path


def build(out, simulator, rtl, netlist=False):
    sources = [os.path.join(rtl, name) for name in RTL_FILES] + PRIMITIVES + MODELS + ["tb/engine/engine_tb.sv"]
    obj = os.path.join(out, "obj")
    os.makedirs(obj, exist_ok=True)
    if netlist:
        sources[RTL_FILES.index("engine_lane.sv")] = lane_netlists(rtl, obj)
    if simulator == "icarus":
        image = os.path.join(obj, "engine_tb.vvp")
        subprocess.run(["iverilog", "-g2012", "-o", image] + (["-DLANE_NETLIST"] if netlist else []) + sources,
                       cwd=ROOT, check=True,
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        return ["vvp", "-n", image]
    cmd = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
           "--top-module", "engine_tb", "-Mdir", obj, "-o", "engine_tb"] + sources
    # the front end writes some multi-bit nets whose bits feed each other, which Verilator flags
    if netlist:
        cmd.append("-Wno-UNOPTFLAT")
    if netlist:
        cmd.append("+define+LANE_NETLIST")
    subprocess.run(cmd, cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    return [os.path.join(obj, "engine_tb")]


def covariance_case(rng, reg, scale=32767):
    pilots = rng.integers(-scale, scale + 1, size=(16, 32, 2), dtype=np.int64)
    return covariance.to_blocks(covariance.covariance(pilots, reg))


def general_case(rng):
    a = rng.normal(size=(32, 32)) + 1j * rng.normal(size=(32, 32)) + 12 * np.eye(32)
    top_bits = BLOCK_WIDTH - 2
    a *= np.exp2(rng.integers(-8, 8, size=(32, 1)))
    a[0:4, 8:12] = 0
    a[20:24, 4:8] = 0
    a[12:16, 28:32] = 0
    mant = np.zeros((8, 8, 4, 4, 2), dtype=np.int64)
    exp = np.full((8, 8), EZ, dtype=np.int64)
    for bi in range(8):
        for bj in range(8):
            block = a[4 * bi:4 * bi + 4, 4 * bj:4 * bj + 4]
            top = max(np.abs(block.real).max(), np.abs(block.imag).max())
            if top == 0:
                continue
            e = int(np.floor(np.log2(top))) - top_bits
            mant[bi, bj, ..., 0] = np.round(block.real / 2.0 ** e)
            mant[bi, bj, ..., 1] = np.round(block.imag / 2.0 ** e)
            exp[bi, bj] = e
    return mant, exp


def write_case(path, mant, exp):
    os.makedirs(path, exist_ok=True)
    result = engine.invert(mant, exp)
    with open(os.path.join(path, "load.hex"), "w") as handle:
        for bi in range(8):
            for bj in range(8):
                for e in range(16):
                    re, im = mant[bi, bj, e // 4, e % 4]
                    handle.write(f"{word(re, im, exp[bi, bj]):014x}\n")
    with open(os.path.join(path, "pinv.hex"), "w") as handle, \
            open(os.path.join(path, "pivots.hex"), "w") as pivots:
        for level in result.levels:
            for e in range(16):
                re, im = level.pinv.mant[e // 4, e % 4]
                value = (level.pinv.flag << 80) | (bits(level.pinv.exp, 10) << 70) | \
                        (bits(im, 35) << 35) | bits(re, 35)
                handle.write(f"{value:021x}\n")
                re, im = level.pivot_mant[e // 4, e % 4]
                pivots.write(f"{word(re, im, level.pivot_exp, 18, 10):012x}\n")
    return result


def plant(path):
    name = os.path.join(path, "pinv.hex")
    lines = open(name).read().split("\n")
    line = 3 * 16 + 5
    lines[line] = f"{int(lines[line], 16) ^ (1 << 65):021x}"
    open(name, "w").write("\n".join(lines))


def compare(path, result):
    failures = []
    copy_mant, copy_exp = weights.inverse_copy(result.mant, result.exp)
    lines = open(os.path.join(path, "inverse.txt")).read().split("\n")
    head = lines[0].split()
    figures = dict(zip(head[0::2], map(int, head[1::2])))
    for line in lines[1:]:
        if not line.strip():
            continue
        n, data, exp = line.split()
        n, data, exp = int(n), int(data, 16), signed(int(exp, 16), 8)
        bi, bj, e = n // 128, (n // 16) % 8, n % 16
        want_re, want_im = copy_mant[bi, bj, e // 4, e % 4]
        got = (signed(data, COPY_WIDTH), signed(data >> COPY_WIDTH, COPY_WIDTH))
        if got != (want_re, want_im) or exp != copy_exp[bi, bj]:
            failures.append(f"inverse ({bi},{bj})[{e}]: got {got} e{exp}, "
                            f"want {(int(want_re), int(want_im))} e{int(copy_exp[bi, bj])}")
    if figures["pivot_errors"]:
        failures.append(f"{figures['pivot_errors']} pivot elements differ at the leaf port")
    want_flags = result.flags
    if figures["flags"] != want_flags:
        failures.append(f"flags {figures['flags']} want {want_flags}")
    seen = 0
    first = {}
    for line in open(os.path.join(path, "writebacks.txt")):
        cycle, lane, block, version, e, exp, data = line.split()
        block, version, e = int(block), int(version), int(e)
        bi, bj = block >> 3, block & 7
        level = result.levels[version - 1]
        want_re, want_im = level.store_mant[bi, bj, e // 4, e % 4]
        data = int(data, 16)
        got = (signed(data, BLOCK_WIDTH), signed(data >> BLOCK_WIDTH, BLOCK_WIDTH))
        gexp = signed(int(exp, 16), 8)
        seen += 1
        if got != (want_re, want_im) or gexp != level.store_exp[bi, bj]:
            key = (version, block)
            if key not in first:
                first[key] = (f"write-back level {version - 1} ({bi},{bj})[{e}] at {cycle}: got {got} "
                              f"e{gexp}, want {(int(want_re), int(want_im))} "
                              f"e{int(level.store_exp[bi, bj])}")
    failures.extend(sorted(first.values())[:20])
    if seen != 8 * 64 * 16:
        failures.append(f"{seen} write-back elements, want {8 * 64 * 16}")
    return figures, failures


# the schedule model's pipeline figures, which the bench counts in the RTL
FIGURES = ["READ_LATENCY", "WRITEBACK_OFFSET", "FORWARD_LATENCY", "CAPTURE_LATENCY", "DIRECT_CAPTURE_LATENCY",
           "OPERAND_READ_DELAY", "D_READ_DELAY", "PIVOT_READ_AHEAD", "PIVOT_LATENCY", "PIVOT_SETUP"]
COUNTED = ["read", "forward", "writeback", "operand", "d read", "x capture", "direct capture", "pivot capture",
           "pivot read", "pivot port"]
COUNTED_NETLIST = ["read", "forward", "pivot read", "pivot port"]


def run_case(binary, paths, results, leaf, busy, reset_at=0, figures=None, netlist=False):
    figures = dict((name, getattr(schedule, name)) for name in FIGURES) | (figures or {})
    args = binary + [f"+case={paths[0]}", f"+leaf={leaf}", f"+busy={busy}", f"+reset_at={reset_at}"]
    args += [f"+{name.lower()}={value}" for name, value in figures.items()]
    if len(paths) > 1:
        args.append(f"+second={paths[1]}")
    run = subprocess.run(args, capture_output=True, text=True, cwd=ROOT)
    if run.returncode != 0 or "done cycles" not in run.stdout:
        print(run.stdout[-2000:], run.stderr[-2000:])
        return None
    outcome = [compare(path, result) for path, result in zip(paths, results)]
    counts = dict(re.findall(r"^latency check (.+): (\d+)$", run.stdout, re.M))
    faults = re.search(r"^latency faults (\d+)$", run.stdout, re.M)
    lines = [line for line in run.stdout.splitlines() if ": " in line and not line.startswith("latency")]
    problems = [f"pipeline figure never counted: {name}" for name in (COUNTED_NETLIST if netlist else COUNTED)
                if int(counts.get(name, 0)) == 0]
    # every op cycle of every lane has its operand addresses counted
    busy = sum(figures["busy"] for figures, _ in outcome)
    if not netlist and int(counts.get("operand", 0)) < busy:
        problems.append(f"operand addresses of {counts.get('operand', 0)} op cycles counted, {busy} ran")
    if leaf > schedule.LEAF_LATENCY and int(counts.get("pivot setup", 0)) == 0:
        problems.append("pipeline figure never counted: pivot setup")
    if faults is None or int(faults.group(1)):
        problems.append(f"{faults.group(1) if faults else 'no'} pipeline figure faults")
        problems += lines[:10]
    outcome[0][1].extend(problems)
    if not problems:
        print("pipeline figures: " + ", ".join(f"{name} {counts[name]}" for name in sorted(counts)))
    return outcome


def report(label, outcome):
    if outcome is None:
        print(f"{label}: simulation failed")
        return 1
    status = 0
    for index, (figures, failures) in enumerate(outcome):
        busy = figures["busy"] / (9 * max(figures["cycles"], 1))
        print(f"{label}{'' if len(outcome) == 1 else f' problem {index}'}: cycles {figures['cycles']}, "
              f"lane busy {100 * busy:.1f}%, pivot stall {figures['pivot_stall']}, "
              f"copy stall {figures['copy_stall']}, flags {figures['flags']}, "
              f"{'pass' if not failures else 'FAIL'}")
        for text in failures[:25]:
            print("  " + text)
        status |= 1 if failures else 0
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "engine", "bench"))
    parser.add_argument("--leaf", type=int, action="append", default=[])
    parser.add_argument("--busy", type=int, default=0)
    parser.add_argument("--cases", default="cov,rank16,general")
    parser.add_argument("--pair", action="store_true", help="also run two problems back to back")
    parser.add_argument("--reset-at", type=int, default=0, help="also reset mid-inversion")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--rtl", default="rtl/engine", help="engine sources, relative to the repository")
    parser.add_argument("--netlist", action="store_true",
                        help="run the lanes as the yosys front end reads them")
    parser.add_argument("--plant", action="store_true",
                        help="flip one bit of a level-3 P' the leaf stand-in returns; the run must fail")
    parser.add_argument("--shift", choices=[name.lower() for name in FIGURES],
                        help="tell the bench a pipeline figure one cycle longer than the model's; the run must fail")
    args = parser.parse_args()
    binary = build(os.path.join(args.out, args.simulator), args.simulator, args.rtl, args.netlist)
    rng = np.random.default_rng(7)
    makers = {
        "cov": lambda: covariance_case(rng, 0x00010000),
        "rank16": lambda: covariance_case(rng, 0),
        "general": lambda: general_case(rng),
        "small": lambda: covariance_case(rng, 0x40000000, scale=300),
    }
    status = 0
    prepared = []
    for name in args.cases.split(","):
        mant, exp = makers[name]()
        path = os.path.join(args.out, name)
        prepared.append((name, path, write_case(path, mant, exp)))
        if args.plant:
            plant(path)
    for name, path, result in prepared:
        shifted = {args.shift.upper(): getattr(schedule, args.shift.upper()) + 1} if args.shift else None
        for leaf in args.leaf or [400]:
            status |= report(f"{name} leaf {leaf}",
                             run_case(binary, [path], [result], leaf, args.busy, figures=shifted,
                                      netlist=args.netlist))
    if args.pair and len(prepared) >= 2:
        (a, pa, ra), (b, pb, rb) = prepared[0], prepared[1]
        status |= report(f"{a} then {b}", run_case(binary, [pa, pb], [ra, rb], 400, args.busy,
                                                            netlist=args.netlist))
    if args.reset_at:
        name, path, result = prepared[0]
        status |= report(f"{name} after a reset at cycle {args.reset_at}",
                         run_case(binary, [path], [result], 400, args.busy, args.reset_at,
                                  netlist=args.netlist))
    return status


if __name__ == "__main__":
    sys.exit(main())

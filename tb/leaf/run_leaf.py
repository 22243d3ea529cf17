import argparse
import pathlib
import subprocess
import sys

import numpy as np

from uws import leaf as model
from uws.vectors import leaf_corner_cases

from leaf_directed import directed_cases

ROOT = pathlib.Path(__file__).resolve().parents[2]


def signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def cases_from_file(path, limit):
    words = [int(line, 16) for line in open(path) if line.strip() and not line.startswith("//")]
    blocks = []
    for c in range(min(len(words) // 33, limit)):
        record = words[33 * c:33 * c + 33]
        mant = np.array([[signed(record[1 + 2 * n], 18), signed(record[2 + 2 * n], 18)]
                         for n in range(16)]).reshape(4, 4, 2)
        blocks.append((mant, signed(record[0], 32)))
    return blocks


def random_cases(rng, count):
    blocks = []
    for _ in range(count):
        kind = rng.integers(4)
        if kind == 0:
            g = rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))
            m = g @ g.conj().T + rng.uniform(1e-4, 1) * np.eye(4)
        elif kind == 1:
            m = rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))
        elif kind == 2:
            g = rng.normal(size=(4, 2)) + 1j * rng.normal(size=(4, 2))
            m = g @ g.conj().T
        else:
            m = np.diag(rng.uniform(-1, 1, 4)).astype(complex)
        scale = (1 << 17) - 1
        m = m / np.max(np.abs(np.concatenate([m.real, m.imag]))) * scale
        mant = np.stack([np.rint(m.real), np.rint(m.imag)], axis=-1).astype(np.int64)
        blocks.append((mant, int(rng.integers(-121, 134))))
    return blocks


def write_inputs(path, blocks):
    with open(path, "w") as handle:
        for mant, e in blocks:
            handle.write(f"{e & 0xffffffff:08x}\n")
            for n in range(16):
                handle.write(f"{int(mant.reshape(16, 2)[n, 0]) & 0xffffffff:08x}\n")
                handle.write(f"{int(mant.reshape(16, 2)[n, 1]) & 0xffffffff:08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=int, default=200,
                        help="random blocks after the corner blocks, or the most taken from --file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--file", help="leaf_in.hex style input instead of random blocks")
    parser.add_argument("--rtl", default=str(ROOT / "rtl/leaf/leaf.sv"), help="design file under test")
    parser.add_argument("--sim", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--limit", type=int, default=379,
                        help="most cycles from the last pivot element to the last result")
    parser.add_argument("--out", default=str(ROOT / "build/leaf"))
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.file:
        blocks = cases_from_file(args.file, args.cases)
    else:
        # the corner and directed blocks go first, since random blocks miss their paths
        blocks = [(mant, exp) for _, mant, exp in leaf_corner_cases() + directed_cases()]
        blocks += random_cases(np.random.default_rng(args.seed), args.cases)
    write_inputs(out / "in.hex", blocks)

    sources = [str(ROOT / "tb/leaf/leaf_tb.sv"), args.rtl] + [str(ROOT / name) for name in (
        "rtl/prims/ram_sdp.sv", "rtl/prims/mult18.sv", "tb/prims/DP16KD.sv", "tb/prims/MULT18X18D.sv")]
    values = {"CASES": len(blocks), "IN_FILE": f'"{out / "in.hex"}"', "OUT_FILE": f'"{out / "out.txt"}"'}
    if args.sim == "verilator":
        subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Mdir", str(out / "obj"),
                        "--top-module", "leaf_tb"] + [f"-G{k}={v}" for k, v in values.items()] + sources,
                       check=True, stdout=subprocess.DEVNULL)
        subprocess.run([str(out / "obj/Vleaf_tb")], check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
    else:
        subprocess.run(["iverilog", "-g2012", "-o", str(out / "leaf.vvp"), "-s", "leaf_tb"]
                       + [f"-Pleaf_tb.{k}={v}" for k, v in values.items()] + sources,
                       check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        subprocess.run(["vvp", "-n", str(out / "leaf.vvp")], check=True, cwd=ROOT, stdout=subprocess.DEVNULL)

    results, cycles, seeds = {}, [], {}
    case = 0
    for line in open(out / "out.txt"):
        field = line.split()
        if field[0] == "S":
            seeds[int(field[1])] = int(field[2])
        elif field[0] == "O":
            results.setdefault(case, {})[int(field[1])] = tuple(int(v) for v in field[2:])
        elif field[0] == "C":
            cycles.append(int(field[2]))
            case += 1

    # the seed table that the RTL computes must be the model's
    failed = 0
    if [seeds.get(i) for i in range(len(model.SEEDS))] != model.SEEDS:
        failed += 1
        print("leaf: the seed table of the RTL differs from the model")
    for c, (mant, e) in enumerate(blocks):
        try:
            expected = model.leaf(mant, e)
        except OverflowError as error:
            failed += 1
            print(f"case {c}: the model gives no result ({error})")
            continue
        got = results.get(c, {})
        bad = [n for n in range(16) if got.get(n) != (expected.exp, expected.flag,
               int(expected.mant.reshape(16, 2)[n, 0]), int(expected.mant.reshape(16, 2)[n, 1]))]
        if bad:
            failed += 1
            if failed <= 5:
                n = bad[0]
                print(f"case {c}: {len(bad)} elements differ, element {n} got {got.get(n)} expected "
                      f"{(expected.exp, expected.flag, *expected.mant.reshape(16, 2)[n])}")
    print(f"leaf: {len(blocks) - failed} of {len(blocks)} cases match, cycles {min(cycles)} to {max(cycles)}")
    if len(cycles) != len(blocks) or max(cycles) > args.limit:
        print(f"leaf: {len(cycles)} cases timed, the slowest above the limit of {args.limit} cycles or missing")
        failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

import argparse
import pathlib
import subprocess
import sys

import numpy as np

from uws import framing, weights

ROOT = pathlib.Path(__file__).resolve().parents[2]
EZ = -128


def random_case(rng, kind):
    mant = rng.integers(-(1 << 23), 1 << 23, size=(8, 8, 4, 4, 2))
    exp = rng.integers(-40, -20, size=(8, 8))
    scale = rng.integers(0, 24, size=(8, 8))
    mant = mant >> scale[..., None, None, None]
    est = rng.integers(-(1 << 15), 1 << 15, size=(8, 32, 2))
    if kind == 1:
        exp[rng.random((8, 8)) < 0.3] = EZ
    elif kind == 2:
        mant[...] = -(1 << 23)
        est[...] = -(1 << 15)
        est[..., 1] = (1 << 15) - 1
    elif kind == 3:
        exp = rng.integers(100, 128, size=(8, 8))
    elif kind == 4:
        exp = rng.integers(-127, -110, size=(8, 8))
    elif kind == 5:
        est[rng.integers(8)] = 0
        exp[rng.integers(8)] = EZ
    elif kind == 6:
        exp = rng.integers(-127, 128, size=(8, 8))
    elif kind == 7:
        mant[...] = rng.integers(-2, 2, size=mant.shape)
    mant[exp == EZ] = 0
    return mant.astype(np.int64), exp.astype(np.int64), est.astype(np.int64)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ready", type=int, default=80)
    parser.add_argument("--rtl", default=str(ROOT / "rtl/wprod/wprod.sv"), help="design file under test")
    parser.add_argument("--sim", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--out", default=str(ROOT / "build/wprod"))
    parser.add_argument("--timeout", type=int, default=900, help="wall-clock limit of the simulation in seconds")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    cases = [random_case(rng, c % 8) for c in range(args.cases)]

    with open(out / "copy.hex", "w") as copy_file, open(out / "est.hex", "w") as est_file:
        for mant, exp, est in cases:
            copy_mant, copy_exp = weights.inverse_copy(mant, exp)
            for b in range(64):
                copy_file.write(f"{int(copy_exp.flat[b]) & 0xffffffff:08x}\n")
            flat = copy_mant.reshape(64, 16, 2)
            for b in range(64):
                for n in range(16):
                    copy_file.write(f"{int(flat[b, n, 0]) & 0xffffffff:08x}\n")
                    copy_file.write(f"{int(flat[b, n, 1]) & 0xffffffff:08x}\n")
            for l in range(8):
                for a in range(32):
                    est_file.write(f"{((int(est[l, a, 1]) & 0xffff) << 16) | (int(est[l, a, 0]) & 0xffff):08x}\n")

    prims = ["rtl/prims/ram_sdp.sv", "rtl/prims/mult18.sv", "tb/prims/DP16KD.sv", "tb/prims/MULT18X18D.sv"]
    sources = [str(ROOT / "tb/wprod/wprod_tb.sv"), args.rtl] + [str(ROOT / name) for name in prims]
    values = {"CASES": len(cases), "READY_PERCENT": args.ready, "COPY_FILE": f'"{out / "copy.hex"}"',
              "EST_FILE": f'"{out / "est.hex"}"', "OUT_FILE": f'"{out / "out.txt"}"'}
    if args.sim == "verilator":
        subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Mdir", str(out / "obj"),
                        "--top-module", "wprod_tb"] + [f"-G{k}={v}" for k, v in values.items()] + sources,
                       check=True, stdout=subprocess.DEVNULL)
        subprocess.run([str(out / "obj/Vwprod_tb")], check=True, cwd=ROOT, stdout=subprocess.DEVNULL,
                       timeout=args.timeout)
    else:
        subprocess.run(["iverilog", "-g2012", "-o", str(out / "wprod.vvp"), "-s", "wprod_tb"]
                       + [f"-Pwprod_tb.{k}={v}" for k, v in values.items()] + sources,
                       check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        subprocess.run(["vvp", "-n", str(out / "wprod.vvp")], check=True, cwd=ROOT, stdout=subprocess.DEVNULL,
                       timeout=args.timeout)

    frames = {c: [] for c in range(len(cases))}
    frees, cycles, busy = {}, [], []
    for line in open(out / "out.txt"):
        field = line.split()
        if field[0] == "W":
            frames[int(field[1])].append(int(field[2], 16))
        elif field[0] == "F":
            frees[int(field[1])] = frees.get(int(field[1]), 0) + 1
        elif field[0] == "X":
            frames[int(field[1])] = []
            frees[int(field[1])] = 0
        elif field[0] == "C":
            cycles.append(int(field[2]))
            busy.append(int(field[3]))

    failed = 0
    for c, (mant, exp, est) in enumerate(cases):
        q, el, flags = weights.weight_product(mant, exp, est)
        engine_flags = 0x000D if c % 3 == 1 else 0
        expected = framing.weight_frame("B", 0x1000 + c, engine_flags | flags, el, q, 0x10000 + c)[1:]
        got = frames[c]
        problems = []
        if got != expected:
            bad = [n for n in range(min(len(got), len(expected))) if got[n] != expected[n]]
            problems.append(f"{len(got)} words, {len(bad)} differ, first {bad[:1]}"
                            + (f" got {got[bad[0]]:08x} expected {expected[bad[0]]:08x}" if bad else ""))
        if frees.get(c) != 1:
            problems.append(f"{frees.get(c)} estimate releases")
        if problems:
            failed += 1
            if failed <= 6:
                print(f"case {c} (kind {c % 8}): " + ", ".join(problems))
    print(f"wprod: {len(cases) - failed} of {len(cases)} frames match, cycles {min(cycles)} to {max(cycles)}, "
          f"copy held {min(busy)} to {max(busy)} cycles")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import re
import resource
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "syn" / "netlist.ys"
# the paths that the netlist script names, replaced by those of the build folder
SCRIPT_JSON = "build/synth/uws_top.json"
SCRIPT_NETLIST = "build/smoke/uws_top.v"
CELL_MODELS = ["common_sim.vh", "ccu2c_sim.vh"]
WEIGHTS = re.compile(r"^weight ([AB]): (\d+) frames expected, (\d+) received, (\d+) matched, "
                     r"(\d+) missing, (\d+) unexpected", re.M)


def fail(message):
    sys.exit(f"netlist_smoke.py: {message}")


def plant(source, target, cell):
    # the lowest set bit of the first non-zero word of the cell's INITVAL is cleared
    text = source.read_text()
    name = re.escape(cell)
    match = re.search(r"DP16KD #\((?:(?!\);).)*?\)\s*\\?" + name + r"\s+\(", text, re.S)
    if not match:
        fail(f"no DP16KD named {cell} in {source}")
    block = text[match.start():match.end()]
    for word in re.finditer(r"\.INITVAL_([0-9A-F]{2})\(320'h([0-9a-f]{80})\)", block):
        value = int(word.group(2), 16)
        for field in range(16):
            content = (value >> (20 * field)) & 0x3FFFF
            if content:
                bit = (content & -content).bit_length() - 1
                value ^= 1 << (20 * field + bit)
                changed = block[:word.start(2)] + f"{value:080x}" + block[word.end(2):]
                target.write_text(text[:match.start()] + changed + text[match.end():])
                print(f"netlist_smoke.py: planted bit {bit} of word "
                      f"{16 * int(word.group(1), 16) + field} of {cell} cleared")
                return
    fail(f"{cell} holds no non-zero word")


def main():
    parser = argparse.ArgumentParser(
        description="Write the synthesized netlist as Verilog and run the top-level testbench's "
                    "short run on it in Verilator.")
    parser.add_argument("--build", type=Path, default=Path(os.environ.get("B") or ROOT / "build"),
                        help="build folder that holds synth/uws_top.json (default $B, else build)")
    parser.add_argument("--out", type=Path, help="output folder (default smoke in the build folder)")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=5400,
                        help="wall-clock limit in seconds of the build and the run together")
    parser.add_argument("--plant", metavar="CELL",
                        help="invert one bit of the initial contents of this DP16KD first, "
                             "which must make the run fail")
    args = parser.parse_args()
    build = (args.build if args.build.is_absolute() else ROOT / args.build).resolve()
    out = (args.out or build / "smoke").resolve()
    json_path = build / "synth" / "uws_top.json"

    for tool in ["yosys", "yosys-config", "verilator"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not json_path.is_file():
        fail(f"{json_path} not found, run make synth first")
    models = Path(subprocess.run(["yosys-config", "--datdir"], check=True, capture_output=True,
                                 text=True).stdout.strip()) / "lattice"
    for name in CELL_MODELS:
        if not (models / name).is_file():
            fail(f"{models / name} not found")

    # netlist, by the netlist script with the paths of this build folder
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / "uws_top.v"
    script = SCRIPT.read_text()
    if script.count(SCRIPT_JSON) != 1 or script.count(SCRIPT_NETLIST) != 1:
        fail(f"{SCRIPT.relative_to(ROOT)} no longer reads {SCRIPT_JSON} and writes {SCRIPT_NETLIST}")
    (out / "netlist.ys").write_text(script.replace(SCRIPT_JSON, str(json_path))
                                    .replace(SCRIPT_NETLIST, str(netlist)))
    netlist.unlink(missing_ok=True)
    start = time.monotonic()
    environment = dict(os.environ, TMPDIR="/tmp")
    status = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-s", str(out / "netlist.ys")],
                            cwd=ROOT, env=environment).returncode
    if status != 0 or not netlist.is_file():
        fail(f"yosys failed with status {status}, see {out / 'yosys.log'}")
    print(f"netlist_smoke.py: netlist written in {time.monotonic() - start:.0f} s")
    simulation = out / ("planted" if args.plant else "sim")
    simulation.mkdir(parents=True, exist_ok=True)
    if args.plant:
        planted = simulation / "uws_top.v"
        plant(netlist, planted, args.plant)
        netlist = planted

    # the same primitive models as the RTL runs, block RAM and multiplier included
    files = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb" / "prims").glob("*.sv"))
    files += [str(models / name) for name in CELL_MODELS]
    files += [str(netlist)]
    file_list = simulation / "netlist.f"
    file_list.write_text("\n".join(files) + "\n")

    # simulation, in its own session so that a time-out stops the compilers too
    command = [sys.executable, str(ROOT / "tb" / "top" / "run.py"), "--short",
               "--design", str(file_list), "--out", str(simulation), "--jobs", str(args.jobs),
               "--timeout", str(args.timeout),
               f"--verilator-option=-I{models}",
               "--verilator-option=--timescale", "--verilator-option=1ps/1ps",
               "--verilator-option=-Wno-PINMISSING"]
    start = time.monotonic()
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        text, _ = process.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        fail(f"no verdict within {args.timeout} s")
    seconds = time.monotonic() - start
    sys.stdout.write(text)
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0
    print(f"netlist_smoke.py: build and run took {seconds:.0f} s, largest process {peak:.0f} MB")

    # every weight frame of both carriers must have matched
    weights = WEIGHTS.findall(text)
    complete = len(weights) == 2 and {carrier for carrier, *_ in weights} == {"A", "B"} and all(
        int(expected) > 0 and expected == received == matched and missing == unexpected == "0"
        for _, expected, received, matched, missing, unexpected in weights)
    if process.returncode != 0 or not complete:
        fail(f"netlist run FAILED (run.py status {process.returncode}, "
             f"{'all' if complete else 'not all'} weight frames matched)")
    print("netlist_smoke.py: netlist run passed")


if __name__ == "__main__":
    main()

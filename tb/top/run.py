#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ["uws_top_tb_pkg.sv", "front_end.sv", "weight_receiver.sv", "sdram_board.sv", "uws_top_tb.sv"]
SDRAM_MODEL = ROOT / "tb" / "sdram" / "sdram_model.sv"
# a ring of seven records wraps within a few groups of both carriers
CAPTURE_RING = 7
CAPTURE_GROUPS = 34
VERDICT = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


def file_list(path):
    if not path.is_file():
        sys.exit(f"run.py: file list {path} not found")
    files = []
    for line in path.read_text().splitlines():
        for word in line.split("#", 1)[0].split():
            source = (ROOT / word).resolve()
            if not source.is_file():
                sys.exit(f"run.py: {word} in {path} not found")
            files.append(str(source))
    if not files:
        sys.exit(f"run.py: {path} lists no files")
    return files


def report_coverage(path):
    # a line counts as covered when any coverage point on it was reached
    if not path.is_file():
        print(f"run.py: no coverage data in {path}")
        return False
    lines = {}
    point = re.compile(r"^C '(.*)' (\d+)$")
    for text in path.read_text(errors="replace").splitlines():
        match = point.match(text)
        if not match:
            continue
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
        source = Path(fields.get("f", ""))
        if not source.is_absolute():
            source = ROOT / source
        try:
            relative = source.resolve().relative_to(ROOT / "rtl")
        except ValueError:
            continue
        key = (str(relative), int(fields.get("l", 0)))
        lines[key] = lines.get(key, False) or int(match.group(2)) > 0
    if not lines:
        print("run.py: the coverage data holds no line under rtl/")
        return False
    files = sorted({name for name, _ in lines})
    for name in files:
        total = [hit for (other, _), hit in lines.items() if other == name]
        print(f"coverage rtl/{name}: {sum(total)} of {len(total)} lines")
    print(f"coverage rtl/ total: {sum(lines.values())} of {len(lines)} lines, "
          f"{100.0 * sum(lines.values()) / len(lines):.1f}%")
    return True


def packages_first(files):
    # a package must be compiled before its users, which Icarus needs and files.f need not keep
    def is_package(path):
        for line in Path(path).read_text(errors="replace").splitlines():
            text = line.split("//", 1)[0].strip()
            if text and not text.startswith("`"):
                return text.startswith("package ")
        return False
    return sorted(files, key=lambda path: not is_package(path))


def build_verilator(args, out, design, plusargs):
    bench = [str(ROOT / "tb" / "top" / name) for name in BENCH]
    bench[-1:-1] = [str(SDRAM_MODEL)]
    # lint is a step of its own, so warnings are kept in build.txt but do not stop the run
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(args.jobs),
               "--top-module", "uws_top_tb", "-Mdir", str(out / "obj"), "-o", "uws_top_tb",
               f"-I{ROOT / 'tb' / 'top'}"] \
        + args.verilator_options + [bench[0]] + design + bench[1:]
    if args.coverage:
        command[1:1] = ["--coverage-line"]
        plusargs += ["+finish_on_failure", f"+verilator+coverage+file+{out / 'coverage.dat'}"]
    # the sdram model reports each violation with $error, and the bench counts them at the end
    return command, [str(out / "obj" / "uws_top_tb"), "+verilator+error+limit+1000"] + plusargs


def build_icarus(out, design, plusargs):
    bench = str(ROOT / "tb" / "top" / "uws_top_reset_tb.sv")
    command = ["iverilog", "-g2012", "-s", "uws_top_reset_tb", "-o", str(out / "tb.vvp")]
    return command + design + [bench], ["vvp", "-n", str(out / "tb.vvp")] + plusargs


def main():
    parser = argparse.ArgumentParser(
        description="Build a top-level testbench and run it. --short, --long, --resets, "
                    "--clocks, --locks and --capture use Verilator, and all but --short write "
                    "the long set into the run's folder first (--capture a shorter one, with a "
                    f"capture ring of {CAPTURE_RING} records). --four-state runs the reset bench "
                    "in Icarus. Arguments that start with + go to the simulation.")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--short", action="store_const", dest="mode", const="short")
    mode.add_argument("--long", action="store_const", dest="mode", const="long")
    mode.add_argument("--resets", action="store_const", dest="mode", const="resets")
    mode.add_argument("--clocks", action="store_const", dest="mode", const="clocks")
    mode.add_argument("--locks", action="store_const", dest="mode", const="locks")
    mode.add_argument("--capture", action="store_const", dest="mode", const="capture")
    mode.add_argument("--four-state", action="store_const", dest="mode", const="four-state")
    parser.add_argument("--out", type=Path)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--design", type=Path, default=ROOT / "rtl" / "files.f",
                        help="list of design and primitive model files (default rtl/files.f "
                             "and tb/prims)")
    source.add_argument("--rtl", type=Path,
                        help="list of RTL files in place of rtl/files.f, to which tb/prims is "
                             "added and with which every mode runs, the probe modes included")
    parser.add_argument("--coverage", action="store_true",
                        help="collect line coverage and report it for the files under rtl/")
    parser.add_argument("--timeout", type=int, default=10800, help="wall-clock limit in seconds")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verilator-option", action="append", default=[], dest="verilator_options",
                        metavar="OPTION", help="further Verilator option, given as "
                        "--verilator-option=OPTION and repeatable (a netlist run needs the "
                        "include folder of the cell models)")
    args, plusargs = parser.parse_known_args()
    mode = args.mode or "short"
    out = (args.out or ROOT / "build" / f"sim-{mode}").resolve()

    unknown = [arg for arg in plusargs if not arg.startswith("+")]
    if unknown:
        parser.error(f"unrecognized arguments: {' '.join(unknown)}")
    if args.coverage and mode == "four-state":
        parser.error("--coverage needs a Verilator mode")
    tools = ["iverilog", "vvp"] if mode == "four-state" else ["verilator"]
    for tool in tools:
        if shutil.which(tool) is None:
            sys.exit(f"run.py: {tool} not found")

    rtl = args.rtl is not None or args.design == ROOT / "rtl" / "files.f"
    design = file_list(args.rtl or args.design)
    if rtl:
        design = sorted(str(path) for path in (ROOT / "tb" / "prims").glob("*.sv")) + design
    design = packages_first(design)

    # the reset, clock and lock events time their first-cycle accesses with probes into the
    # RTL's hierarchy, which a netlist lacks
    if mode in ("resets", "clocks", "locks", "capture"):
        if not rtl:
            parser.error(f"--{mode} needs the RTL design")
        args.verilator_options.append("+define+RTL_PROBES")
    if mode == "capture":
        args.verilator_options.append(f"+define+CAPTURE_RING={CAPTURE_RING}")

    # the short and capture runs place the SDRAM clock at the early end of its pin delay, the
    # others at the late end
    if mode in ("short", "capture"):
        plusargs = ["+sdram_early"] + plusargs

    if mode in ("long", "resets", "clocks", "locks", "capture"):
        # written every time and into this run's folder, since vectors from an older model
        # would be wrong and runs can go side by side
        vectors = out.resolve() / "vectors"
        plusargs = ["+long", f"+vectors={vectors}"] + ([f"+{mode}"] if mode != "long" else []) \
            + plusargs
        env = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
        groups = ["--groups", str(CAPTURE_GROUPS)] if mode == "capture" else []
        subprocess.run([sys.executable, "-m", "uws.vectors", "--set", "long", "--out",
                        str(vectors)] + groups, cwd=ROOT, env=env, check=True)

    out.mkdir(parents=True, exist_ok=True)
    if mode == "four-state":
        build, run = build_icarus(out, design, plusargs)
    else:
        build, run = build_verilator(args, out, design, plusargs)
    with open(out / "build.txt", "w") as log:
        status = subprocess.run(build, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.stdout.write("".join((out / "build.txt").read_text().splitlines(True)[-40:]))
        sys.exit(f"run.py: {build[0]} failed with status {status}")

    # the simulation runs from the repository root, where the vector paths start
    start = time.monotonic()
    try:
        result = subprocess.run(run, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
        text = result.stdout.decode(errors="replace")
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace")
        text += f"\nrun.py: no verdict within {args.timeout} s\n"
        status = None
    seconds = time.monotonic() - start
    (out / "log.txt").write_text(text)
    sys.stdout.write(text)

    verdict = VERDICT.findall(text)
    passed = (status == 0 and len(verdict) == 1 and verdict[0][1] == "0"
              and int(verdict[0][0]) > 0)
    print(f"run.py: {mode} run {'passed' if passed else 'FAILED'} in {seconds:.0f} s "
          f"(exit status {status})")
    if args.coverage and not report_coverage(out / "coverage.dat"):
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

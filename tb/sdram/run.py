#!/usr/bin/env python3
"""Self-test of the SDRAM model in Icarus and Verilator."""

import argparse
import concurrent.futures
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
MODEL = HERE / "sdram_model.sv"
BENCH = HERE / "sdram_model_tb.sv"
TIMEOUT = 120

CHECK = re.compile(r"sdram_model: ([A-Za-z0-9 -]+): at ")
BENCH_FAULTS = {
    "read data": "sdram_model_tb: read data mismatch at edge",
    "bus release": "where it must be released",
}

LEGAL = [
    ("legal_10ns_cl2", "+test=legal +cl=2"),
    ("legal_10ns_cl3", "+test=legal +cl=3"),
    ("legal_11ns_cl2", "+test=legal +cl=2 +period=11"),
    ("legal_12ns_cl2", "+test=legal +cl=2 +period=12"),
    ("legal_9ns_cl3", "+test=legal +cl=3 +period=9"),
    ("legal_7.5ns_cl3", "+test=legal +cl=3 +period=7.5"),
    ("legal_7ns_cl3", "+test=legal +cl=3 +period=7"),
    ("lapse", "+test=lapse"),
]

# name, plusargs, the check it must trip, other checks the same fault trips
PLANTED = [
    ("power_up", "+test=power_up", "power-up", ()),
    ("init_order", "+test=init_order", "initialization", ()),
    ("trcd", "+test=trcd", "tRCD", ()),
    ("trp", "+test=trp", "tRP", ()),
    ("tras_min", "+test=tras_min", "tRAS min", ()),
    ("tras_auto", "+test=tras_auto", "tRAS min", ()),
    # no row stays open past T_RAS_MAX without a refresh falling due
    ("tras_max", "+test=tras_max", "tRAS max", ("refresh interval",)),
    # tRC is tRAS plus tRP, so a short tRC also cuts tRAS
    ("trc", "+test=trc", "tRC", ("tRAS min",)),
    ("trrd", "+test=trrd", "tRRD", ()),
    ("trfc", "+test=trfc", "tRFC", ()),
    ("twr", "+test=twr", "tWR", ()),
    ("twr_auto", "+test=twr_auto", "tWR", ()),
    ("tmrd", "+test=tmrd", "tMRD", ()),
    ("cas_latency", "+test=cas_latency +period=8 +cl=2", "CAS latency", ()),
    ("cas_reserved", "+test=cas_reserved", "CAS latency", ()),
    ("mode_reserved", "+test=mode_reserved", "mode register", ()),
    ("read_idle", "+test=read_idle", "bank state", ()),
    ("write_idle", "+test=write_idle", "bank state", ()),
    ("active_open", "+test=active_open", "bank state", ()),
    ("refresh_open", "+test=refresh_open", "bank state", ()),
    ("refresh", "+test=refresh", "refresh interval", ()),
    ("conflict_write", "+test=conflict_write", "bus conflict", ()),
    # the same value on both drivers, seen only from the command sequence
    ("conflict_same", "+test=conflict_same", "bus conflict", ()),
    ("conflict_drive", "+test=conflict_drive", "bus conflict", ()),
    ("a12", "+test=a12", "A12", ()),
    ("cke", "+test=cke", "CKE", ()),
    ("tis", "+test=tis +launch=9", "tIS", ()),
    ("tih", "+test=tih +launch=0.5", "tIH", ()),
    ("late_capture", "+test=late_capture +capture=3", "read data", ("bus release",)),
]

# Verilator has no unknown values, and a second Verilator build would cost more than the rest
ICARUS_ONLY = [
    ("unknown", "+test=unknown", "unknown input", ()),
]
# the postponed build also shortens the power-up wait, which the model must announce
POSTPONED_LEGAL = [("postpone", "+test=postpone")]
POSTPONED_PLANTED = [("postpone_over", "+test=postpone_over", "refresh interval", ())]
POSTPONED_PARAMETERS = ["-Psdram_model_tb.REFRESH_POSTPONE=8", "-Psdram_model_tb.POWER_UP=20000.0"]
SHORTENED = "sdram_model: power-up wait shortened to 20000.00 ns"


def run(command, log, cwd=None):
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIMEOUT)
        text, code = result.stdout, result.returncode
    except FileNotFoundError as error:
        text, code = f"cannot run {command[0]}: {error}\n", 127
    except subprocess.TimeoutExpired as error:
        text, code = f"{error.output or ''}\ntimed out after {TIMEOUT} s\n", 124
    log.write_text(text)
    return code, text, time.monotonic() - start


def judge(code, text, expected, allowed):
    """Return None when the run behaved as intended, else the reason."""
    found = set(CHECK.findall(text))
    for name, marker in BENCH_FAULTS.items():
        if marker in text:
            found.add(name)
    if expected is None:
        if code != 0 or found:
            return f"exit {code}, flagged {sorted(found)}"
        if "sdram_model: no violations" not in text or "sdram_model_tb: PASS" not in text:
            return "no clean summary"
        return None
    if code == 0:
        return "exit 0"
    if expected not in found:
        return f"{expected} not flagged, flagged {sorted(found)}"
    if not found <= {expected, *allowed}:
        return f"also flagged {sorted(found - {expected, *allowed})}"
    if expected in CHECK.findall(text) and not re.search(r"sdram_model: \d+ violations:", text):
        return "no run-end summary"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "sdram")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    out = args.out.resolve()
    start = time.monotonic()
    failures = []

    for folder in ("icarus", "icarus_postponed", "verilator"):
        (out / folder).mkdir(parents=True, exist_ok=True)

    # model lint
    code, text, _ = run(["verilator", "--lint-only", "-Wall", "-Wno-BLKSEQ", "-Wno-PROCASSINIT",
                         "-Wno-SYNCASYNCNET", str(MODEL)], out / "lint.log")
    if code != 0:
        print(text)
        failures.append("lint")

    # builds
    builds = {
        "icarus": ["iverilog", "-g2012", "-o", str(out / "icarus" / "tb.vvp"), "-s", "sdram_model_tb",
                   str(MODEL), str(BENCH)],
        "icarus_postponed": ["iverilog", "-g2012", "-o", str(out / "icarus_postponed" / "tb.vvp"),
                             "-s", "sdram_model_tb", *POSTPONED_PARAMETERS, str(MODEL), str(BENCH)],
    }
    for name, command in builds.items():
        code, text, _ = run(command, out / name / "build.log")
        if code != 0:
            print(text)
            failures.append(f"{name} build")

    verilator_build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "-j", str(max(1, args.jobs - 1)), "-CFLAGS", "-O0", "--top-module", "sdram_model_tb",
                       "-Mdir", str(out / "verilator" / "obj"), str(MODEL), str(BENCH)]

    runs = []
    for simulator, folder, legal, planted in (
            ("icarus", "icarus", LEGAL, PLANTED + ICARUS_ONLY),
            ("icarus", "icarus_postponed", POSTPONED_LEGAL, POSTPONED_PLANTED),
            ("verilator", "verilator", LEGAL, PLANTED)):
        for name, plusargs in legal:
            runs.append((simulator, folder, name, plusargs, None, ()))
        for name, plusargs, expected, allowed in planted:
            runs.append((simulator, folder, name, plusargs, expected, allowed))

    # Icarus runs on one core while Verilator builds on the others, then the runs share all of them
    permits = threading.Semaphore(1)
    printing = threading.Lock()

    def simulate(job):
        with permits:
            return simulate_now(job)

    def simulate_now(job):
        simulator, folder, name, plusargs, expected, allowed = job
        if simulator == "icarus":
            command = ["vvp", "-n", str(out / folder / "tb.vvp")]
        else:
            command = [str(out / folder / "obj" / "Vsdram_model_tb"), "+verilator+error+limit+1000"]
        code, text, seconds = run(command + plusargs.split(), out / folder / f"{name}.log")
        reason = judge(code, text, expected, allowed)
        if reason is None and folder == "icarus_postponed" and SHORTENED not in text:
            reason = "shortened power-up wait not announced"
        kind = "legal" if expected is None else f"planted, {expected}"
        status = "ok  " if reason is None else "FAIL"
        with printing:
            print(f"{status} {folder:17} {name:16} {kind:28} {seconds:5.1f} s"
                  + ("" if reason is None else f"  {reason}"), flush=True)
        return None if reason is None else f"{folder} {name}: {reason}"

    icarus_runs = [job for job in runs if job[0] == "icarus"]
    verilator_runs = [job for job in runs if job[0] == "verilator"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = [pool.submit(simulate, job) for job in icarus_runs]
        code, text, seconds = run(verilator_build, out / "verilator" / "build.log")
        for _ in range(args.jobs - 1):
            permits.release()
        with printing:
            print(f"verilator build {seconds:.1f} s, exit {code}", flush=True)
        if code != 0 or not (out / "verilator" / "obj" / "Vsdram_model_tb").exists():
            print(text[-3000:])
            failures.append("verilator build")
        else:
            results += [pool.submit(simulate, job) for job in verilator_runs]
        failures += [reason for reason in (future.result() for future in results) if reason]

    total = len(icarus_runs) + len(verilator_runs)
    if failures:
        print(f"sdram model self-test: FAIL, {len(failures)} of {total} runs and steps not as intended "
              f"({time.monotonic() - start:.1f} s)")
        for reason in failures:
            print(f"  {reason}")
        return 1
    print(f"sdram model self-test: PASS, {total} runs as intended ({time.monotonic() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

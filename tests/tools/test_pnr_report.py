import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "pnr_report.py"

LPF = 'FREQUENCY NET "solve_clk" 90 MHZ;\nFREQUENCY NET "ctrl_clk" 50 MHZ;\n'


def report(tmp_path, fmax, sections=("utilization", "fmax", "critical_paths")):
    data = {"utilization": {"TRELLIS_COMB": {"used": 10, "available": 100}},
            "fmax": {name: {"achieved": value, "constraint": 0} for name, value in fmax.items()},
            "critical_paths": []}
    path = tmp_path / "report.json"
    path.write_text(json.dumps({key: data[key] for key in sections}))
    lpf = tmp_path / "top.lpf"
    lpf.write_text(LPF)
    return path, lpf


def run(*args):
    result = subprocess.run([sys.executable, str(TOOL), *map(str, args)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_met_clocks_pass(tmp_path):
    path, lpf = report(tmp_path, {"$glbnet$solve_clk": 95.0, "$glbnet$ctrl_clk": 80.0})
    log = tmp_path / "log"
    log.write_text("Info: Routing complete.\n")
    status, output = run(path, lpf, "--log", log, "--require-met")
    assert status == 0, output
    assert "hold violations: 0" in output


def test_missed_clock_fails_when_required(tmp_path):
    path, lpf = report(tmp_path, {"$glbnet$solve_clk": 85.0, "$glbnet$ctrl_clk": 80.0})
    log = tmp_path / "log"
    log.write_text("Info: Routing complete.\n")
    assert run(path, lpf, "--log", log)[0] == 0
    status, output = run(path, lpf, "--log", log, "--require-met")
    assert status != 0 and "below target" in output


def test_hold_violation_fails(tmp_path):
    path, lpf = report(tmp_path, {"$glbnet$solve_clk": 95.0, "$glbnet$ctrl_clk": 80.0})
    log = tmp_path / "log"
    log.write_text("Info: Routing complete.\nInfo: 3 Hold/min time violations (showing 3 worst paths):\n")
    status, output = run(path, lpf, "--log", log, "--require-met")
    assert status != 0 and "3 hold violation" in output


def test_unrouted_log_fails(tmp_path):
    path, lpf = report(tmp_path, {"$glbnet$solve_clk": 95.0, "$glbnet$ctrl_clk": 80.0})
    log = tmp_path / "log"
    log.write_text("Info: Routing..\n")
    status, output = run(path, lpf, "--log", log)
    assert status != 0 and "routing did not complete" in output


def test_missing_clock_and_section_fail(tmp_path):
    path, lpf = report(tmp_path, {"$glbnet$solve_clk": 95.0})
    status, output = run(path, lpf)
    assert status != 0 and "missing" in output
    path, lpf = report(tmp_path, {"$glbnet$solve_clk": 95.0}, sections=("utilization", "fmax"))
    status, output = run(path, lpf)
    assert status != 0 and "critical_paths" in output


def test_met_clock_needs_hold_check(tmp_path):
    path, lpf = report(tmp_path, {"$glbnet$solve_clk": 95.0, "$glbnet$ctrl_clk": 80.0})
    status, output = run(path, lpf, "--require-met")
    assert status != 0 and "needs --log" in output


def netlist(tmp_path, clock_sink):
    cells = {"pll": {"type": "EHXPLLL", "connections": {"CLKI": [5]}},
             "flop": {"type": "TRELLIS_FF", "connections": {"CLK": [6 if not clock_sink else 5]}}}
    data = {"modules": {"top": {"cells": cells,
                                "netnames": {"ref_clk$TRELLIS_IO_IN": {"bits": [5]},
                                             "$glbnet$solve_clk": {"bits": [6]}}}}}
    path = tmp_path / "routed.json"
    path.write_text(json.dumps(data))
    return path


def test_clock_without_registers_is_not_timed(tmp_path):
    path, lpf = report(tmp_path, {"$glbnet$solve_clk": 95.0, "$glbnet$ctrl_clk": 80.0})
    lpf.write_text(LPF + 'FREQUENCY PORT "ref_clk" 25 MHZ;\n')
    status, output = run(path, lpf)
    assert status != 0 and "missing" in output
    status, output = run(path, lpf, "--netlist", netlist(tmp_path, clock_sink=False))
    assert status == 0, output
    assert "clocks no fabric register" in output


def test_clock_with_registers_missing_from_report_fails(tmp_path):
    path, lpf = report(tmp_path, {"$glbnet$solve_clk": 95.0, "$glbnet$ctrl_clk": 80.0})
    lpf.write_text(LPF + 'FREQUENCY PORT "ref_clk" 25 MHZ;\n')
    status, output = run(path, lpf, "--netlist", netlist(tmp_path, clock_sink=True))
    assert status != 0 and "missing" in output


def test_clock_absent_from_netlist_fails(tmp_path):
    path, lpf = report(tmp_path, {"$glbnet$solve_clk": 95.0, "$glbnet$ctrl_clk": 80.0})
    lpf.write_text(LPF + 'FREQUENCY PORT "other_clk" 25 MHZ;\n')
    status, output = run(path, lpf, "--netlist", netlist(tmp_path, clock_sink=False))
    assert status != 0 and "not found in the netlist" in output

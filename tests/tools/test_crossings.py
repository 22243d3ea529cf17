import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

TOOL = Path(__file__).resolve().parents[2] / "tools" / "crossings.py"

LPF = """\
FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 50 MHZ;
LOCATE COMP "clk_a" SITE "A2";
"""


class Design:
    """A flattened netlist in the form yosys writes after synth_ecp5."""

    def __init__(self, routed=False):
        self.routed = routed
        self.cells = {}
        self.ports = {}
        self.netnames = {}
        self.next_bit = 2

    def bit(self, name=None):
        bit = self.next_bit
        self.next_bit += 1
        if name:
            self.netnames[name] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        return bit

    def port(self, name, direction="input"):
        bit = self.bit(name)
        self.ports[name] = {"direction": direction, "bits": [bit]}
        return bit

    def cell(self, name, kind, connections, directions, parameters=None):
        attributes = {"NEXTPNR_BEL": f"X1/Y{len(self.cells)}/SLICEA.FF0"} if self.routed else {}
        self.cells[name] = {
            "hide_name": 0, "type": kind, "parameters": parameters or {}, "attributes": attributes,
            "port_directions": directions,
            "connections": {port: [bit] if not isinstance(bit, list) else bit
                            for port, bit in connections.items()},
        }

    def ff(self, name, clock, data, reset=None):
        q = self.bit(name)
        connections = {"CLK": clock, "DI" if not self.routed else "M": data, "Q": q}
        directions = {"CLK": "input", "DI" if not self.routed else "M": "input", "Q": "output"}
        parameters = {"SRMODE": "ASYNC", "CLKMUX": "CLK"}
        if reset is not None:
            connections["LSR"] = reset
            directions["LSR"] = "input"
        self.cell(f"{name}_TRELLIS_FF_Q", "TRELLIS_FF", connections, directions, parameters)
        return q

    def lut(self, name, *inputs):
        z = self.bit(name)
        pins = dict(zip("ABCD", inputs))
        connections = {pin: pins.get(pin, "0") for pin in "ABCD"}
        connections["Z"] = z
        directions = {pin: "input" for pin in "ABCD"}
        directions["Z"] = "output"
        self.cell(f"{name}_LUT4_Z", "LUT4", connections, directions, {"INIT": "0110011001100110"})
        return z

    def write(self, path):
        data = {"creator": "test", "modules": {"top": {
            "attributes": {"top": "00000000000000000000000000000001"},
            "ports": self.ports, "cells": self.cells, "netnames": self.netnames}}}
        path.write_text(json.dumps(data))
        return path


def run(tmp_path, design, entries, report=None, lpf=LPF):
    netlist = design.write(tmp_path / "netlist.json")
    (tmp_path / "clocks.lpf").write_text(lpf)
    (tmp_path / "crossings.txt").write_text(entries)
    command = [sys.executable, str(TOOL), str(netlist), "--lpf", str(tmp_path / "clocks.lpf"),
               "--list", str(tmp_path / "crossings.txt")]
    if report is not None:
        (tmp_path / "report.json").write_text(json.dumps(report))
        command += ["--report", str(tmp_path / "report.json")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def synchronizer(design, logic=False, tap=False):
    clock_a = design.port("clk_a")
    clock_b = design.port("clk_b")
    source = design.ff("flag", clock_a, design.bit())
    first_input = design.lut("flag_gated", source, clock_b) if logic else source
    first = design.ff("flag_meta", clock_b, first_input)
    design.ff("flag_sync", clock_b, first)
    if tap:
        design.ff("flag_early", clock_b, design.lut("flag_edge", first))
    return design


SYNC_LIST = "flag  sync  flag*  flag_meta*  destination\n"


# synchronizers

def test_two_stage_synchronizer_passes(tmp_path):
    status, output = run(tmp_path, synchronizer(Design()), SYNC_LIST)
    assert status == 0, output
    assert "PASS" in output
    assert "clk_a: 100 MHz" in output


def test_logic_before_first_stage_fails(tmp_path):
    status, output = run(tmp_path, synchronizer(Design(), logic=True), SYNC_LIST)
    assert status == 1, output
    assert "1 logic cell(s) before the first stage: flag_gated_LUT4_Z" in output


def test_first_stage_fanout_fails(tmp_path):
    status, output = run(tmp_path, synchronizer(Design(), tap=True), SYNC_LIST)
    assert status == 1, output
    assert "not only the second stage" in output


def test_unlisted_crossing_fails(tmp_path):
    design = synchronizer(Design())
    clock_a = design.ports["clk_a"]["bits"][0]
    clock_b = design.ports["clk_b"]["bits"][0]
    other = design.ff("other", clock_a, design.bit())
    design.ff("other_meta", clock_b, other)
    status, output = run(tmp_path, design, SYNC_LIST)
    assert status == 1, output
    assert "unlisted: data crossing clk_a -> clk_b: other -> other_meta" in output


def test_entry_matching_nothing_fails(tmp_path):
    entries = SYNC_LIST + "ghost  sync  nothing*  nowhere*  destination\n"
    status, output = run(tmp_path, synchronizer(Design()), entries)
    assert status == 1, output
    assert "entry ghost (nothing* -> nowhere*) matches no crossing" in output


def test_wrong_kind_for_reset_fails(tmp_path):
    design = Design()
    clock_b = design.port("clk_b")
    design.port("clk_a")
    reset = design.port("arst")
    first = design.ff("chain0", clock_b, "0", reset=reset)
    design.ff("chain1", clock_b, first, reset=reset)
    status, output = run(tmp_path, design, "rst  sync  arst  chain*  destination\n")
    assert status == 1, output
    assert "is a reset crossing, listed as sync" in output


def handshake_design(enable=True):
    design = Design()
    clock_a = design.port("clk_a")
    clock_b = design.port("clk_b")
    held = design.ff("send_data", clock_a, design.bit())
    request = design.ff("req_seen", clock_b, design.bit())
    settings = design.bit("settings")
    connections = {"CLK": clock_b, "DI": held, "Q": settings}
    directions = {"CLK": "input", "DI": "input", "Q": "output"}
    if enable:
        connections["CE"] = request
        directions["CE"] = "input"
    design.cell("settings_TRELLIS_FF_Q", "TRELLIS_FF", connections, directions, {"SRMODE": "ASYNC"})
    return design


def test_handshake_with_enable_passes(tmp_path):
    status, output = run(tmp_path, handshake_design(), "data  handshake  send_data*  settings*  faster\n")
    assert status == 0, output


def test_handshake_without_enable_fails(tmp_path):
    status, output = run(tmp_path, handshake_design(enable=False), "data  handshake  send_data*  settings*  faster\n")
    assert status == 1, output
    assert "has no clock enable" in output


# reset synchronizers

def reset_design(bad=False):
    design = Design()
    clock_b = design.port("clk_b")
    design.port("clk_a")
    reset = design.port("arst")
    first = design.ff("chain0", clock_b, "0", reset=reset)
    design.ff("chain1", clock_b, first, reset=reset)
    if bad:
        design.ff("counter", clock_b, design.lut("count_next", first), reset=reset)
    return design


def test_reset_synchronizer_passes(tmp_path):
    status, output = run(tmp_path, reset_design(), "rst  reset  arst  chain*  none\n")
    assert status == 0, output


def test_reset_outside_synchronizer_fails(tmp_path):
    status, output = run(tmp_path, reset_design(bad=True), "rst  reset  arst  *  none\n")
    assert status == 1, output
    assert "counter: flip-flop is not in a reset synchronizer chain" in output


# memories and derived clocks

def memory_design():
    design = Design()
    clock_a = design.port("clk_a")
    clock_b = design.port("clk_b")
    write_data = design.ff("w_data", clock_a, design.bit())
    read_address = design.ff("r_addr", clock_b, design.bit())
    out = design.bit("ram_do0")
    connections = {"CLKA": clock_a, "CLKB": clock_b, "DIA0": write_data, "ADB5": read_address,
                   "WEA": "1", "WEB": "0", "DOA0": out}
    directions = {"CLKA": "input", "CLKB": "input", "DIA0": "input", "ADB5": "input", "WEA": "input",
                  "WEB": "input", "DOA0": "output"}
    design.cell("fifo.memory.0.0", "DP16KD", connections, directions, {"DATA_WIDTH_A": "36"})
    design.ff("r_data", clock_b, out)
    return design


def test_memory_crossing_listed_passes(tmp_path):
    status, output = run(tmp_path, memory_design(), "fifo  memory  fifo.memory*  fifo.memory*  none\n")
    assert status == 0, output


def test_memory_crossing_unlisted_fails(tmp_path):
    status, output = run(tmp_path, memory_design(), SYNC_LIST)
    assert status == 1, output
    assert "unlisted: memory crossing clk_a -> clk_b: fifo.memory.0.0.write -> fifo.memory.0.0.read" in output


def test_true_dual_port_memory_crossing_found(tmp_path):
    design = Design()
    clock_a = design.port("clk_a")
    clock_b = design.port("clk_b")
    write_enable = design.ff("w_accept", clock_a, design.bit())
    out = design.bit("ram_dob0")
    connections = {"CLKA": clock_a, "CLKB": clock_b, "WEA": write_enable, "WEB": "0", "DOB0": out}
    directions = {port: "input" for port in connections}
    directions["DOB0"] = "output"
    design.cell("fifo.memory.0.1", "DP16KD", connections, directions, {"DATA_WIDTH_A": "18"})
    design.ff("r_data", clock_b, out)
    status, output = run(tmp_path, design, "fifo  memory  fifo.memory*  fifo.memory*  none\n")
    assert status == 0, output
    assert "fifo                   memory     clk_a            clk_b                1" in output


def test_divided_clock_is_followed_to_its_source(tmp_path):
    design = Design()
    clock_a = design.port("clk_a")
    design.port("clk_b")
    divided = design.bit("word_clk")
    design.cell("u_div", "CLKDIVF", {"CLKI": clock_a, "RST": "0", "ALIGNWD": "0", "CDIVX": divided},
                {"CLKI": "input", "RST": "input", "ALIGNWD": "input", "CDIVX": "output"}, {"DIV": "2.0"})
    source = design.ff("flag", clock_a, design.bit())
    first = design.ff("flag_meta", divided, source)
    design.ff("flag_sync", divided, first)
    status, output = run(tmp_path, design, SYNC_LIST)
    assert status == 0, output
    assert "clock clk_a/2: 50 MHz" in output


def test_divided_clock_constraint_must_match_its_source(tmp_path):
    design = Design()
    clock_a = design.port("clk_a")
    design.port("clk_b")
    divided = design.bit("word_clk")
    design.cell("u_div", "CLKDIVF", {"CLKI": clock_a, "RST": "0", "ALIGNWD": "0", "CDIVX": divided},
                {"CLKI": "input", "RST": "input", "ALIGNWD": "input", "CDIVX": "output"}, {"DIV": "2.0"})
    source = design.ff("flag", clock_a, design.bit())
    first = design.ff("flag_meta", divided, source)
    design.ff("flag_sync", divided, first)
    status, output = run(tmp_path, design, SYNC_LIST, lpf=LPF + 'FREQUENCY NET "word_clk" 60 MHZ;\n')
    assert status == 2, output
    assert "word_clk is constrained to 60 MHz, but its source gives 50 MHz" in output


# routed delays

def gray_design():
    design = Design(routed=True)
    clock_a = design.port("clk_a")
    clock_b = design.port("clk_b")
    for index in range(2):
        source = design.ff(f"w_gray[{index}]", clock_a, design.bit())
        first = design.ff(f"r_write_meta[{index}]", clock_b, source)
        design.ff(f"r_write_sync[{index}]", clock_b, first)
    return design


GRAY_LIST = "pointer  gray  w_gray*  r_write_meta*  faster\n"


def gray_report(delays):
    nets = []
    for index, delay in enumerate(delays):
        nets.append({"net": f"w_gray[{index}]", "driver": f"w_gray[{index}]_TRELLIS_FF_Q", "port": "Q",
                     "event": "posedge clk_a", "sources": [],
                     "endpoints": [{"cell": f"r_write_meta[{index}]_TRELLIS_FF_Q", "port": "M",
                                    "event": "posedge clk_b", "delay": [delay * 0.9, delay]}]})
    worst = max(delays)
    paths = [{"from": "posedge clk_a", "to": "posedge clk_b", "path": [
        {"type": "clk-to-q", "delay": 0.4}, {"type": "routing", "delay": worst - 0.4}]}]
    return {"utilization": {}, "fmax": {}, "critical_paths": paths, "detailed_net_timings": nets}


def test_gray_pointer_within_faster_period_passes(tmp_path):
    status, output = run(tmp_path, gray_design(), GRAY_LIST, report=gray_report([1.2, 3.5]))
    assert status == 0, output
    assert "3.50     10.00  yes" in output


def test_gray_pointer_delay_beyond_faster_period_fails(tmp_path):
    # 10.5 ns is inside the 20 ns destination period but not the 10 ns of the faster clock
    status, output = run(tmp_path, gray_design(), GRAY_LIST, report=gray_report([1.2, 10.5]))
    assert status == 1, output
    assert "routed delay 10.50 ns exceeds 10.00 ns" in output


def test_ambiguous_arrival_takes_worst_path_of_clock_pair(tmp_path):
    report = gray_report([1.2, 3.5])
    endpoint = report["detailed_net_timings"][1]["endpoints"][0]
    report["detailed_net_timings"][1]["endpoints"].append(dict(endpoint, delay=[9.0, 14.0]))
    status, output = run(tmp_path, gray_design(), GRAY_LIST, report=report)
    assert status == 0, output


def test_report_without_net_timings_fails(tmp_path):
    report = gray_report([1.2, 3.5])
    del report["detailed_net_timings"]
    status, output = run(tmp_path, gray_design(), GRAY_LIST, report=report)
    assert status == 2, output
    assert "no detailed_net_timings section" in output


def test_endpoint_missing_from_report_fails(tmp_path):
    report = gray_report([1.2, 3.5])
    report["detailed_net_timings"].pop()
    status, output = run(tmp_path, gray_design(), GRAY_LIST, report=report)
    assert status == 1, output
    assert "no routed delay in the report" in output


def test_report_needs_routed_netlist(tmp_path):
    status, output = run(tmp_path, synchronizer(Design()), SYNC_LIST, report=gray_report([1.0]))
    assert status == 2, output
    assert "is not placed" in output


# inputs that cannot be read

def test_missing_netlist_fails(tmp_path):
    (tmp_path / "clocks.lpf").write_text(LPF)
    (tmp_path / "crossings.txt").write_text(SYNC_LIST)
    result = subprocess.run([sys.executable, str(TOOL), str(tmp_path / "absent.json"),
                             "--lpf", str(tmp_path / "clocks.lpf"), "--list", str(tmp_path / "crossings.txt")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert "FAIL" in result.stdout


@pytest.mark.parametrize("lpf", [LPF + 'FREQUENCY NET "clk_c" fast;\n', LPF + "FREQENCY PORT \"clk_c\" 10 MHZ;\n",
                                 "LOCATE COMP \"x\" SITE \"A2\";\n"])
def test_unreadable_lpf_fails(tmp_path, lpf):
    status, output = run(tmp_path, synchronizer(Design()), SYNC_LIST, lpf=lpf)
    assert status == 2, output


@pytest.mark.parametrize("entries", ["flag sync flag* flag_meta*\n", "flag fast flag* flag_meta* destination\n",
                                     "flag sync flag* flag_meta* faster\n", "# nothing listed\n"])
def test_unreadable_list_fails(tmp_path, entries):
    status, output = run(tmp_path, synchronizer(Design()), entries)
    assert status == 2, output


def test_period_constraint_is_read(tmp_path):
    lpf = 'PERIOD PORT "clk_a" 10 NS;\nFREQUENCY PORT "clk_b" 50 MHZ;\n'
    status, output = run(tmp_path, synchronizer(Design()), SYNC_LIST, lpf=lpf)
    assert status == 0, output
    assert "clock clk_a: 100 MHz" in output


def test_unconstrained_clock_fails(tmp_path):
    lpf = 'FREQUENCY PORT "clk_a" 100 MHZ;\n'
    status, output = run(tmp_path, synchronizer(Design()), SYNC_LIST, lpf=lpf)
    assert status == 2, output
    assert "flag_meta_TRELLIS_FF_Q.CLK has no FREQUENCY constraint" in output


def test_unknown_cell_fails(tmp_path):
    design = synchronizer(Design())
    design.cell("u_dsp", "ALU54B", {"A0": design.bit()}, {"A0": "input"})
    status, output = run(tmp_path, design, SYNC_LIST)
    assert status == 2, output
    assert "type ALU54B, which this check does not model" in output


# end to end on synthesized RTL

ROOT = Path(__file__).resolve().parents[2]

WRAPPER = """
module crossing_top (
  input  logic        clk_a, clk_b, arst,
  input  logic [7:0]  values,
  input  logic        flag, enable,
  output logic [7:0]  held,
  output logic        flag_seen
);
  logic rst_a, rst_b, req, ack, req_seen, ack_seen, flag_q;
  logic [7:0] shadow;

  reset_sync u_rst_a (.clk(clk_a), .arst, .rst(rst_a));
  reset_sync u_rst_b (.clk(clk_b), .arst, .rst(rst_b));

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) req <= 1'b0;
    else if (ack_seen == req) req <= ~req;

  always_ff @(posedge clk_a)
    if (ack_seen == req) shadow <= values;

  ctrl_sync u_req (.clk(clk_b), .rst(rst_b), .d(req), .q(req_seen));
  ctrl_sync u_ack (.clk(clk_a), .rst(rst_a), .d(ack), .q(ack_seen));

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b) ack <= 1'b0;
    else ack <= req_seen;

  always_ff @(posedge clk_b)
    if (req_seen != ack) held <= shadow;

  always_ff @(posedge clk_a) flag_q <= flag;

  ctrl_sync u_flag (.clk(clk_b), .rst(rst_b), .d(GATED ? flag_q & enable : flag_q), .q(flag_seen));
endmodule
"""

E2E_LIST = """\
request   sync       req*         u_req.chain*                 destination
ack       sync       ack*         u_ack.chain*                 destination
data      handshake  shadow*      held*                        faster
flag      sync       flag_q*      u_flag.chain*                destination
resets    reset      arst         u_rst_?.chain*|rst_?*        none
"""


def synthesize(tmp_path, gated):
    (tmp_path / "crossing_top.sv").write_text(WRAPPER.replace("GATED", "1'b1" if gated else "1'b0"))
    sources = f"{ROOT / 'rtl' / 'ctrl' / 'ctrl_sync.sv'} {ROOT / 'rtl' / 'clk' / 'reset_sync.sv'}"
    script = f"""
read_slang -D SYNTHESIS --top crossing_top {sources} {tmp_path / 'crossing_top.sv'}
hierarchy -check -top crossing_top
synth_ecp5 -top crossing_top -nowidelut -run begin:map_luts
setattr -set keep 1 t:TRELLIS_FF %co:+[Q] w:* %i
synth_ecp5 -top crossing_top -nowidelut -run map_luts: -json {tmp_path / 'netlist.json'}
"""
    (tmp_path / "synth.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-s", str(tmp_path / "synth.ys")], capture_output=True, text=True,
                            timeout=300, env=dict(os.environ, TMPDIR="/tmp"))
    assert result.returncode == 0, result.stdout + result.stderr
    (tmp_path / "clocks.lpf").write_text(LPF)
    (tmp_path / "crossings.txt").write_text(E2E_LIST)
    command = [sys.executable, str(TOOL), str(tmp_path / "netlist.json"), "--lpf", str(tmp_path / "clocks.lpf"),
               "--list", str(tmp_path / "crossings.txt"), "--port-domain", "values*=clk_a",
               "--port-domain", "flag=clk_a", "--port-domain", "enable=clk_b"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_synthesized_handshake_and_synchronizers_pass(tmp_path):
    status, output = synthesize(tmp_path, gated=False)
    assert status == 0, output
    assert "data                   handshake  clk_a            clk_b                8" in output
    assert "resets                 reset      <async>          clk_a,clk_b          6" in output


def test_synthesized_gate_before_synchronizer_fails(tmp_path):
    status, output = synthesize(tmp_path, gated=True)
    assert status == 1, output
    # slang packs an unpacked array from its last element, so the first stage is chain[1] here
    assert "flag: flag_q -> u_flag.chain[1]: 1 logic cell(s) before the first stage: u_flag.d_LUT4_Z" in output
    assert "first stage drives" not in output

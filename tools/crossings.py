#!/usr/bin/env python3
"""Check the clock crossings of an ECP5 netlist against the crossing list."""

import argparse
import json
import re
import sys
import threading
from collections import defaultdict

KINDS = {
    "sync": "destination",
    "gray": "faster",
    "handshake": "faster",
    "memory": "none",
    "reset": "none",
    "edge": "none",
}

# a crossing's class follows from its ends and limits the kinds it can take
CLASS_KINDS = {
    "data": ("sync", "gray", "handshake"),
    "memory": ("memory",),
    "reset": ("reset",),
    "edge": ("edge",),
}

FF_DATA_PORTS = ("DI", "M", "CE")
CLOCK_BUFFERS = {
    "DCCA": ("CLKI", "CLKO"),
    "ECLKSYNCB": ("ECLKI", "ECLKO"),
    "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
    "TRELLIS_IO": ("B", "O"),
}
ASYNC = "<async>"


class CheckError(Exception):
    pass


def glob_regex(pattern):
    # only * and ? are wildcards, so bus indices in brackets match literally.
    # | separates alternatives, because yosys and nextpnr name some cells apart
    choices = [re.escape(choice).replace(r"\*", ".*").replace(r"\?", ".") for choice in pattern.split("|")]
    return re.compile("(?:" + "|".join(choices) + r")\Z")


def param_int(value):
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if re.fullmatch(r"[01]+", text) and len(text) > 8:
        return int(text, 2)
    return int(text)


# lpf

LPF_STATEMENTS = ("LOCATE", "IOBUF", "BLOCK", "SYSCONFIG", "USERCODE", "BANK", "MAXDELAY", "MULTICYCLE",
                  "INPUT_SETUP", "CLOCK_TO_OUT", "PROHIBIT", "UGROUP", "REGION", "VOLTAGE", "COMMERCIAL",
                  "INDUSTRIAL", "DEFINE", "OUTPUT", "PGROUP")


def read_lpf(path):
    nets, ports = {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text = re.sub(r"(#|//).*", "", line).strip()
        if not text:
            continue
        keyword = text.split()[0].upper()
        if keyword in ("FREQUENCY", "PERIOD"):
            match = re.fullmatch(r'(FREQUENCY|PERIOD)\s+(NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*(MHZ|NS)\s*;',
                                 text, re.I)
            if not match or (match.group(1).upper() == "FREQUENCY") != (match.group(5).upper() == "MHZ"):
                raise CheckError(f"{path}:{number}: cannot parse: {line.strip()}")
            value = float(match.group(4))
            target = nets if match.group(2).upper() == "NET" else ports
            target[match.group(3)] = value if match.group(5).upper() == "MHZ" else 1000.0 / value
        elif keyword not in LPF_STATEMENTS:
            raise CheckError(f"{path}:{number}: cannot parse: {line.strip()}")
    if not nets and not ports:
        raise CheckError(f"{path}: no FREQUENCY constraint")
    return nets, ports


# crossing list

class Entry:
    def __init__(self, line, group, kind, source, destination, bound):
        self.line = line
        self.group = group
        self.kind = kind
        self.source = source
        self.destination = destination
        self.bound = bound
        self.source_regex = glob_regex(source)
        self.destination_regex = glob_regex(destination)
        self.crossings = []


def read_list(path):
    entries = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 5:
            raise CheckError(f"{path}:{number}: expected group, kind, source, destination, bound: {line.strip()}")
        group, kind, source, destination, bound = fields
        if kind not in KINDS:
            raise CheckError(f"{path}:{number}: unknown kind {kind}")
        if bound != KINDS[kind]:
            raise CheckError(f"{path}:{number}: the bound of kind {kind} is {KINDS[kind]}, not {bound}")
        entries.append(Entry(number, group, kind, source, destination, bound))
    if not entries:
        raise CheckError(f"{path}: no entries")
    return entries


# netlist

class Cell:
    def __init__(self, name, data):
        self.name = name
        self.type = data.get("type")
        self.parameters = data.get("parameters", {})
        self.attributes = data.get("attributes", {})
        if "port_directions" not in data or "connections" not in data:
            raise CheckError(f"cell {name} has no port directions or connections")
        self.directions = {}
        self.connections = {}
        # a bus port (the LUT RAM's DI, WAD, RAD, DO) becomes one port per bit
        for port, bits in data["connections"].items():
            direction = data["port_directions"].get(port)
            if len(bits) > 1:
                for index, bit in enumerate(bits):
                    self.connections[f"{port}{index}"] = bit
                    self.directions[f"{port}{index}"] = direction
            else:
                self.connections[port] = bits[0] if bits else None
                self.directions[port] = direction

    def net(self, port):
        bit = self.connections.get(port)
        return bit if isinstance(bit, int) else None


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: not JSON: {error}")


class Netlist:
    def __init__(self, path):
        data = load_json(path)
        modules = data.get("modules")
        if not modules:
            raise CheckError(f"{path}: no modules")
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            tops = [name for name, module in modules.items() if module.get("cells")]
            if len(tops) != 1:
                raise CheckError(f"{path}: cannot tell the top module among {sorted(modules)}")
        module = modules[tops[0]]
        self.path = path
        self.cells = {name: Cell(name, cell) for name, cell in module.get("cells", {}).items()}
        self.routed = any("NEXTPNR_BEL" in cell.attributes for cell in self.cells.values())
        if self.routed:
            unplaced = [cell.name for cell in self.cells.values() if "NEXTPNR_BEL" not in cell.attributes]
            if unplaced:
                raise CheckError(f"{path}: {len(unplaced)} cells without a placement, e.g. {unplaced[0]}")

        self.driver = {}
        self.sinks = defaultdict(list)
        self.input_ports = {}
        for name, port in module.get("ports", {}).items():
            bits = port.get("bits", [])
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                label = name if len(bits) == 1 else f"{name}[{index}]"
                if port.get("direction") == "input":
                    self.input_ports[bit] = label
                    self.driver[bit] = (None, label)
                else:
                    self.sinks[bit].append((None, label))
        for cell in self.cells.values():
            cell.netlist = self
            for port, bit in cell.connections.items():
                if not isinstance(bit, int):
                    continue
                direction = cell.directions.get(port)
                if direction == "output":
                    if bit in self.driver and self.driver[bit][0] is not None:
                        raise CheckError(f"net {bit} has two drivers: {self.driver[bit][0].name} and {cell.name}")
                    self.driver[bit] = (cell, port)
                elif direction in ("input", "inout"):
                    self.sinks[bit].append((cell, port))
                else:
                    raise CheckError(f"cell {cell.name} port {port} has no direction")

        self.names = defaultdict(list)
        self.all_names = defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            for bit in net.get("bits", []):
                if isinstance(bit, int) and len(net["bits"]) == 1:
                    self.all_names[bit].append(name)
            if str(net.get("hide_name", 0)) not in ("0", "False", "false") or name.startswith("$"):
                continue
            bits = net.get("bits", [])
            offset = int(net.get("offset", 0))
            upto = str(net.get("upto", 0)) not in ("0", "False", "false")
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if len(bits) == 1 and offset == 0:
                    self.names[bit].append(name)
                else:
                    position = offset + (len(bits) - 1 - index if upto else index)
                    self.names[bit].append(f"{name}[{position}]")

    def constant(self, bit):
        # nextpnr ties constants to a LUT with no inputs ($PACKER_GND, $PACKER_VCC)
        cell, port = self.driver.get(bit, (None, None))
        if cell is None or cell.type not in ("TRELLIS_COMB", "LUT4"):
            return False
        return all(cell.net(name) is None for name, direction in cell.directions.items() if direction == "input")

    def level(self, value):
        """0 or 1 for a constant bit or a net tied to one, None for a signal."""
        if value in ("0", "1"):
            return int(value)
        if not isinstance(value, int) or not self.constant(value):
            return None
        cell = self.driver[value][0]
        init = str(cell.parameters.get("INITVAL", cell.parameters.get("INIT", ""))).strip()
        return 1 if init.strip("0x") else 0


# clocks

class Domain:
    def __init__(self, index, name, mhz):
        self.index = index
        self.name = name
        self.mhz = mhz
        self.aliases = {name}
        self.used = False

    @property
    def period(self):
        return 1000.0 / self.mhz if self.mhz else None


class Clocks:
    def __init__(self, netlist, lpf_nets, lpf_ports):
        self.netlist = netlist
        self.lpf_nets = lpf_nets
        self.lpf_ports = lpf_ports
        self.domains = [Domain(0, ASYNC, None)]
        self.by_name = {ASYNC: self.domains[0]}
        self.by_root = {}
        self.by_bit = {}

    def domain(self, root, name, mhz):
        if root not in self.by_root:
            domain = Domain(len(self.domains), name, mhz)
            self.domains.append(domain)
            self.by_root[root] = domain
            self.by_name[name] = domain
        return self.by_root[root]

    def of(self, cell, port):
        bit = cell.connections.get(port)
        if not isinstance(bit, int):
            raise CheckError(f"cell {cell.name} has no clock on {port}")
        domain = self.resolve(bit, f"{cell.name}.{port}")
        domain.used = True
        return domain

    def constraint(self, bit):
        for name in self.netlist.names.get(bit, []):
            if name in self.lpf_nets:
                return name, self.lpf_nets[name]
        port = self.netlist.input_ports.get(bit)
        if port in self.lpf_ports:
            return port, self.lpf_ports[port]
        return None

    def resolve(self, bit, user):
        """Follow a clock net back through buffers and dividers to its source."""
        if bit in self.by_bit:
            return self.by_bit[bit]
        path = []
        constrained = None
        current = bit
        while True:
            path.append(current)
            constrained = constrained or self.constraint(current)
            if current in self.netlist.input_ports:
                root, derived = ("port", current), None
                break
            source, source_port = self.netlist.driver.get(current, (None, None))
            if source is None:
                raise CheckError(f"clock of {user} has no driver")
            if source.type in CLOCK_BUFFERS and source_port == CLOCK_BUFFERS[source.type][1]:
                current = source.net(CLOCK_BUFFERS[source.type][0])
                if current is None or len(path) > 64:
                    raise CheckError(f"clock buffer {source.name} has no input")
                continue
            if source.type == "CLKDIVF" and source_port == "CDIVX":
                divide = float(str(source.parameters.get("DIV", "2.0")).strip())
                upstream = self.resolve(source.net("CLKI"), source.name)
                root = ("divider", upstream.index, divide)
                derived = (f"{upstream.name}/{divide:g}", upstream.mhz / divide) if upstream.mhz else None
                break
            if source.type == "EHXPLLL" and source_port.startswith("CLKO"):
                root = ("pll", source.name, source_port)
                frequency = source.attributes.get(f"FREQUENCY_PIN_{source_port}")
                derived = (f"{source.name}.{source_port}", float(frequency)) if frequency else None
                break
            raise CheckError(f"clock of {user} comes from {source.type} {source.name}.{source_port}, "
                             "which is neither a clock source nor a clock buffer")
        if constrained and derived and abs(constrained[1] - derived[1]) > 1e-3 * derived[1]:
            raise CheckError(f"clock {constrained[0]} is constrained to {constrained[1]:g} MHz, "
                             f"but its source gives {derived[1]:g} MHz")
        named = constrained or derived
        if named is None:
            raise CheckError(f"clock of {user} has no FREQUENCY constraint and no known source frequency")
        domain = self.domain(root, *named)
        for step in path:
            self.by_bit[step] = domain
            domain.aliases.update(self.netlist.names.get(step, []))
            domain.aliases.update(self.netlist.all_names.get(step, []))
        return domain


# cell models

class Model:
    """Launch points, capture points and combinational arcs of one cell."""

    def __init__(self):
        self.launch = []     # (port, domain, source kind)
        self.capture = []    # (port, domain, role)
        self.arcs = {}       # output port -> input ports
        self.inner = []      # (write domain, read domain) inside a memory


def ff_model(cell, clocks):
    model = Model()
    domain = clocks.of(cell, "CLK")
    model.launch.append(("Q", domain, "register"))
    for port in FF_DATA_PORTS:
        if cell.net(port) is not None:
            model.capture.append((port, domain, "data"))
    if cell.net("LSR") is not None:
        role = "reset" if str(cell.parameters.get("SRMODE", "LSR_OVER_CE")).strip() == "ASYNC" else "data"
        model.capture.append(("LSR", domain, role))
    return model


def dp16kd_model(cell, clocks):
    model = Model()
    pseudo = param_int(cell.parameters.get("DATA_WIDTH_A", 18)) == 36
    sides = {}
    for side in "AB":
        if cell.net(f"CLK{side}") is not None:
            sides[side] = clocks.of(cell, f"CLK{side}")

    def clock_of(port, side):
        if side not in sides:
            raise CheckError(f"{cell.name}.{port} is used without a clock on port {side}")
        return sides[side]

    for port in cell.connections:
        if cell.net(port) is None or port in ("CLKA", "CLKB"):
            continue
        if cell.directions[port] == "output":
            if not port.startswith("DO"):
                raise CheckError(f"{cell.name}: unknown output {port}")
            if not cell.netlist.sinks.get(cell.net(port)):
                continue
            model.launch.append((port, clock_of(port, "B" if pseudo else port[2]), "memory"))
            continue
        if port.startswith("DI"):
            side = "A" if pseudo else port[2]
        elif port.startswith(("OCE", "RST")):
            side = port[-1]
        elif port.startswith(("AD", "CE", "WE", "CS")):
            side = port[2]
        else:
            raise CheckError(f"{cell.name}: unknown input {port}")
        role = "data"
        if port.startswith("RST") and str(cell.parameters.get("RESETMODE", "SYNC")).strip() == "ASYNC":
            role = "reset"
        model.capture.append((port, clock_of(port, side), role))

    def writes_on(side):
        level = cell.netlist.level(cell.connections.get(f"WE{side}"))
        if level is not None and str(cell.parameters.get(f"WE{side}MUX", "")).strip() == "INV":
            level = 1 - level
        return level != 0 and cell.connections.get(f"WE{side}") is not None

    writes = ["A"] if pseudo else [side for side in sides if writes_on(side)]
    reads = {"B"} if pseudo else {port[2] for port, _, _ in model.launch}
    for write in writes:
        for read in reads:
            if write in sides and read in sides and sides[write] is not sides[read]:
                model.inner.append((sides[write], sides[read]))
    return model


def mult_model(cell, clocks):
    model = Model()
    registers = {}
    for stage in ("INPUTA", "INPUTB", "INPUTC", "PIPELINE", "OUTPUT"):
        value = str(cell.parameters.get(f"REG_{stage}_CLK", "NONE")).strip()
        if value != "NONE":
            registers[stage] = clocks.of(cell, value)
    output_domain = registers.get("OUTPUT") or registers.get("PIPELINE")
    groups = {"A": "INPUTA", "B": "INPUTB", "C": "INPUTC", "SIGNEDA": "INPUTA", "SOURCEA": "INPUTA",
              "SIGNEDB": "INPUTB", "SOURCEB": "INPUTB"}
    comb_inputs = []
    for port in cell.connections:
        if cell.net(port) is None or cell.directions[port] == "output":
            continue
        if re.fullmatch(r"CLK\d", port):
            continue
        match = re.fullmatch(r"(CE|RST)(\d)", port)
        if match:
            clock_port = f"CLK{match.group(2)}"
            if cell.net(clock_port) is not None:
                model.capture.append((port, clocks.of(cell, clock_port), "data"))
            continue
        group = groups.get(port) or groups.get(re.sub(r"\d+$", "", port))
        stage = registers.get(group) if group else None
        if stage is not None:
            model.capture.append((port, stage, "data"))
        elif output_domain is not None:
            model.capture.append((port, output_domain, "data"))
        else:
            comb_inputs.append(port)
    launch_domains = {output_domain} if output_domain else \
        {registers[stage] for stage in ("INPUTA", "INPUTB", "INPUTC") if stage in registers}
    for port in cell.connections:
        if cell.net(port) is not None and cell.directions[port] == "output":
            for domain in launch_domains:
                model.launch.append((port, domain, "register"))
            if comb_inputs and output_domain is None:
                model.arcs[port] = comb_inputs
    return model


def lutram_model(cell, clocks):
    model = Model()
    domain = clocks.of(cell, "WCK")
    for port in cell.connections:
        if cell.net(port) is None:
            continue
        if port.startswith(("DI", "WAD", "WRE")):
            model.capture.append((port, domain, "data"))
        elif port.startswith("DO"):
            model.launch.append((port, domain, "memory"))
            model.arcs[port] = [f"RAD{i}" for i in range(4)]
    return model


def comb_model(cell, clocks):
    model = Model()
    mode = str(cell.parameters.get("MODE", "LOGIC")).strip()
    lut_inputs = ["A", "B", "C", "D"]
    if mode == "DPRAM":
        domain = clocks.of(cell, "WCK")
        for port in ("WRE", "WAD0", "WAD1", "WAD2", "WAD3", "WD"):
            if cell.net(port) is not None:
                model.capture.append((port, domain, "data"))
        model.launch.append(("F", domain, "memory"))
        model.arcs["F"] = lut_inputs
    elif mode == "CCU2":
        model.arcs["F"] = lut_inputs + ["FCI"]
        model.arcs["FCO"] = lut_inputs + ["FCI"]
    elif mode == "RAMW_BLOCK":
        pass
    else:
        model.arcs["F"] = lut_inputs
    model.arcs["OFX"] = ["FXA", "FXB", "M", "F1"]
    return model


def edge_model(cell, clocks, clock_inputs):
    model = Model()
    for port in cell.connections:
        if cell.net(port) is not None and cell.directions[port] == "input" and port not in clock_inputs:
            model.capture.append((port, clocks.domains[0], "edge"))
    return model


def gearbox_model(cell, clocks):
    model = Model()
    domain = clocks.of(cell, "SCLK")
    for port in cell.connections:
        if cell.net(port) is None:
            continue
        if re.fullmatch(r"Q\d", port) and cell.type == "IDDRX2F":
            model.launch.append((port, domain, "register"))
        elif re.fullmatch(r"D\d", port) and cell.type in ("ODDRX2F", "ODDRX1F"):
            model.capture.append((port, domain, "data"))
        elif port in ("RST", "ALIGNWD"):
            model.capture.append((port, clocks.domains[0], "edge"))
    return model


def iologic_model(cell, clocks):
    # nextpnr packs IDDRX2F and ODDRX2F into the I/O logic of their pin
    model = Model()
    domain = None
    for port in cell.connections:
        bit = cell.net(port)
        if bit is None or port in ("CLK", "ECLK", "DI", "PADDI", "DQSR90", "DQSW", "DQSW270") or \
                cell.directions[port] == "output" and not port.startswith("RXDATA"):
            continue
        if domain is None:
            domain = clocks.of(cell, "CLK")
        if port.startswith("RXDATA"):
            model.launch.append((port, domain, "register"))
        elif port.startswith(("TXDATA", "TSDATA")):
            model.capture.append((port, domain, "data"))
        else:
            model.capture.append((port, clocks.domains[0], "edge"))
    return model


def pll_model(cell, clocks):
    model = Model()
    if cell.net("LOCK") is not None:
        model.launch.append(("LOCK", clocks.domains[0], "asynchronous"))
    for port in cell.connections:
        if cell.directions.get(port) == "input" and port not in ("CLKI", "CLKFB") and cell.net(port) is not None:
            model.capture.append((port, clocks.domains[0], "edge"))
    return model


def io_model(cell, clocks):
    model = Model()
    if cell.net("O") is not None:
        model.launch.append(("O", clocks.domains[0], "asynchronous"))
    return model


def cell_model(cell, clocks):
    kind = cell.type
    if kind == "TRELLIS_FF":
        return ff_model(cell, clocks)
    if kind == "LUT4":
        model = Model()
        model.arcs["Z"] = ["A", "B", "C", "D"]
        return model
    if kind == "CCU2C":
        model = Model()
        half0 = ["A0", "B0", "C0", "D0", "CIN"]
        model.arcs["S0"] = half0
        model.arcs["S1"] = half0 + ["A1", "B1", "C1", "D1"]
        model.arcs["COUT"] = model.arcs["S1"]
        return model
    if kind == "TRELLIS_COMB":
        return comb_model(cell, clocks)
    if kind == "TRELLIS_RAMW":
        model = Model()
        inputs = [port for port, direction in cell.directions.items() if direction == "input"]
        for port, direction in cell.directions.items():
            if direction == "output":
                model.arcs[port] = inputs
        return model
    if kind == "TRELLIS_DPR16X4":
        return lutram_model(cell, clocks)
    if kind == "DP16KD":
        return dp16kd_model(cell, clocks)
    if kind == "MULT18X18D":
        return mult_model(cell, clocks)
    if kind == "EHXPLLL":
        return pll_model(cell, clocks)
    if kind in ("ECLKSYNCB", "CLKDIVF", "DCCA", "TRELLIS_ECLKBUF"):
        clock_input = {"ECLKSYNCB": "ECLKI", "CLKDIVF": "CLKI", "DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI"}[kind]
        return edge_model(cell, clocks, {clock_input})
    if kind in ("IDDRX2F", "ODDRX2F", "ODDRX1F"):
        return gearbox_model(cell, clocks)
    if kind == "TRELLIS_IO":
        return io_model(cell, clocks)
    if kind in ("IOLOGIC", "SIOLOGIC"):
        return iologic_model(cell, clocks)
    raise CheckError(f"cell {cell.name} has type {kind}, which this check does not model")


# crossings

class Crossing:
    def __init__(self, source, destination, source_domain, destination_domain, kind, depth, via):
        self.source = source                  # (cell or None, port or label)
        self.destination = destination        # (cell, port)
        self.source_domain = source_domain
        self.destination_domain = destination_domain
        self.kind = kind                      # class: data, memory, reset, edge
        self.depth = depth                    # combinational cells on the longest path
        self.via = via                        # cells of one such path
        self.delay = None
        self.problems = []


class Analysis:
    def __init__(self, netlist, clocks, port_domains=()):
        self.netlist = netlist
        self.clocks = clocks
        self.models = {}
        self.launch_at = {}    # bit -> (cell, port, domain, source kind)
        self.arcs_from = defaultdict(list)
        for cell in netlist.cells.values():
            model = cell_model(cell, clocks)
            self.models[cell.name] = model
            for port, domain, kind in model.launch:
                self.launch_at[cell.net(port)] = (cell, port, domain, kind)
            for output, inputs in model.arcs.items():
                if cell.net(output) is None:
                    continue
                for port in inputs:
                    if cell.net(port) is not None:
                        self.arcs_from[(cell.name, port)].append(output)
        # a clock port reaches only clock pins, which capture nothing
        for bit, label in netlist.input_ports.items():
            domain = clocks.domains[0]
            for pattern, clock in port_domains:
                if glob_regex(pattern).match(label):
                    if clock not in clocks.by_name:
                        raise CheckError(f"--port-domain names clock {clock}, which clocks nothing")
                    domain = clocks.by_name[clock]
                    break
            self.launch_at.setdefault(bit, (None, label, domain, "port"))

    def propagate(self):
        mask = defaultdict(int)
        work = []
        for bit, (_, _, domain, _) in self.launch_at.items():
            mask[bit] |= 1 << domain.index
            work.append(bit)
        while work:
            bit = work.pop()
            value = mask[bit]
            for cell, port in self.netlist.sinks.get(bit, []):
                if cell is None:
                    continue
                for output in self.arcs_from.get((cell.name, port), []):
                    target = cell.net(output)
                    if mask[target] | value != mask[target]:
                        mask[target] |= value
                        work.append(target)
        self.mask = mask

    def sources(self, bit, foreign, memo):
        """Launch points of the foreign domains behind a net: {launch: (depth, via)}."""
        if bit in memo:
            return memo[bit]
        memo[bit] = {}
        found = {}
        launch = self.launch_at.get(bit)
        if launch and foreign & (1 << launch[2].index):
            found[(launch[0].name if launch[0] else None, launch[1])] = (0, [])
        cell, port = self.netlist.driver.get(bit, (None, None))
        if cell is not None:
            inputs = self.models[cell.name].arcs.get(port, [])
            for input_port in inputs:
                upstream = cell.net(input_port)
                if upstream is None or not self.mask.get(upstream, 0) & foreign:
                    continue
                for key, (depth, via) in self.sources(upstream, foreign, memo).items():
                    if key not in found or found[key][0] < depth + 1:
                        found[key] = (depth + 1, [cell.name] + via)
        memo[bit] = found
        return found

    def crossings(self):
        self.propagate()
        result = []
        memos = {}
        for cell in self.netlist.cells.values():
            model = self.models[cell.name]
            for write, read in model.inner:
                result.append(Crossing((cell, "write"), (cell, "read"), write, read, "memory", 0, []))
            for port, domain, role in model.capture:
                bit = cell.net(port)
                value = self.mask.get(bit, 0)
                foreign = value if role == "edge" else value & ~(1 << domain.index)
                if not foreign:
                    continue
                memo = memos.setdefault(foreign, {})
                for (source_cell, source_port), (depth, via) in self.sources(bit, foreign, memo).items():
                    source = (self.netlist.cells[source_cell] if source_cell else None, source_port)
                    launch = self.launch_at[source[0].net(source_port) if source[0] else self.port_bit(source_port)]
                    if launch[2] is domain and role != "edge":
                        continue
                    kind = role
                    if role == "data" and launch[3] == "memory":
                        kind = "memory"
                    result.append(Crossing(source, (cell, port), launch[2], domain, kind, depth, via))
        return result

    def port_bit(self, label):
        for bit, name in self.netlist.input_ports.items():
            if name == label:
                return bit
        raise CheckError(f"no input port {label}")


# naming

# yosys autoname names cells and lost wires after their neighbours, so such
# names say nothing about the signal and are kept out of matching
AUTONAME = re.compile(r"_(TRELLIS_FF|TRELLIS_DPR16X4|TRELLIS_COMB|LUT4|CCU2C|DP16KD|MULT18X18D)_")


def element_names(netlist, cell, port):
    if cell is None:
        return [port]
    names = []
    base = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell.name) if cell.type == "TRELLIS_FF" else cell.name
    if not AUTONAME.search(base):
        names.append(cell.name)
    for output, direction in cell.directions.items():
        if direction == "output" and (cell.type != "DP16KD" or output == port):
            bit = cell.net(output)
            if bit is not None:
                names.extend(name for name in netlist.names.get(bit, []) if not AUTONAME.search(name))
    return names or [cell.name]


def display(netlist, cell, port):
    if cell is None:
        return port
    if cell.type == "TRELLIS_FF":
        names = [name for name in netlist.names.get(cell.net("Q"), [])
                 if "$" not in name and not AUTONAME.search(name)]
        if names:
            return min(names, key=lambda text: (len(text), text))
        return cell.name
    return f"{cell.name}.{port}"


def matches(regex, names):
    return any(regex.match(name) for name in names)


# structure

def check_structure(netlist, analysis, crossing, kind):
    cell, port = crossing.destination
    problems = []
    if kind in ("sync", "gray"):
        if crossing.depth:
            problems.append(f"{crossing.depth} logic cell(s) before the first stage: " + ", ".join(crossing.via))
        if cell.type != "TRELLIS_FF" or port not in ("DI", "M"):
            problems.append(f"ends at {cell.type}.{port}, not at a flip-flop's data input")
        else:
            sinks = netlist.sinks.get(cell.net("Q"), [])
            stage = [sink for sink in sinks if sink[0] is not None and sink[0].type == "TRELLIS_FF"
                     and sink[1] in ("DI", "M")]
            if len(sinks) != 1 or len(stage) != 1:
                names = ", ".join(f"{sink[0].name}.{sink[1]}" if sink[0] else sink[1] for sink in sinks[:4])
                problems.append(f"first stage drives {len(sinks)} input(s) ({names}), not only the second stage")
            elif analysis.clocks.of(stage[0][0], "CLK") is not crossing.destination_domain:
                problems.append("second stage is on another clock")
    elif kind == "handshake":
        if cell.type != "TRELLIS_FF" or port not in ("DI", "M"):
            problems.append(f"ends at {cell.type}.{port}, not at a flip-flop's data input")
        elif cell.net("CE") is None or netlist.constant(cell.net("CE")):
            problems.append("capturing flip-flop has no clock enable, so it does not wait for the request")
    elif kind == "reset":
        if cell.type != "TRELLIS_FF":
            problems.append(f"asynchronous reset ends at {cell.type}, not in a reset synchronizer")
        else:
            reset_net = cell.net("LSR")
            data = cell.net("DI") if cell.net("DI") is not None else cell.net("M")
            if data is not None and not netlist.constant(data):
                upstream, upstream_port = netlist.driver.get(data, (None, None))
                if upstream is None or upstream.type != "TRELLIS_FF" or upstream.net("LSR") != reset_net \
                        or analysis.clocks.of(upstream, "CLK") is not crossing.destination_domain:
                    problems.append("flip-flop is not in a reset synchronizer chain (its data input is "
                                    "neither constant nor the previous stage)")
    return problems


# routed delays

class Report:
    def __init__(self, path):
        data = load_json(path)
        for section in ("detailed_net_timings", "critical_paths"):
            if section not in data:
                raise CheckError(f"{path}: no {section} section (run nextpnr with --report and --detailed-timing-report)")
        self.arrival = defaultdict(list)
        for net in data["detailed_net_timings"]:
            try:
                for endpoint in net["endpoints"]:
                    delay = endpoint["delay"]
                    worst = max(delay) if isinstance(delay, list) else float(delay)
                    self.arrival[(endpoint["cell"], endpoint["port"])].append(
                        (worst, event_clock(endpoint["event"])))
            except (KeyError, TypeError, ValueError) as error:
                raise CheckError(f"{path}: cannot read the timing of net {net.get('net')}: {error}")
        self.worst_pair = {}
        for path_data in data["critical_paths"]:
            try:
                pair = (event_clock(path_data["from"]), event_clock(path_data["to"]))
                total = sum(float(segment["delay"]) for segment in path_data["path"])
            except (KeyError, TypeError, ValueError) as error:
                raise CheckError(f"{path}: cannot read a critical path: {error}")
            self.worst_pair[pair] = max(total, self.worst_pair.get(pair, 0.0))

    def delay(self, crossing, destination_port):
        cell, _ = crossing.destination
        entries = self.arrival.get((cell.name, destination_port))
        if not entries:
            return None
        worst = max(value for value, _ in entries)
        if len(entries) == 1:
            return worst
        # the report does not say which launching clock an arrival belongs to,
        # so the largest arrival, or the worst path of the clock pair if lower
        pair_worst = None
        for (launch, capture), value in self.worst_pair.items():
            if launch in crossing.source_domain.aliases and capture in crossing.destination_domain.aliases:
                pair_worst = value if pair_worst is None else max(pair_worst, value)
        return worst if pair_worst is None else min(worst, pair_worst)


def event_clock(event):
    text = str(event)
    if text == ASYNC:
        return ASYNC
    match = re.fullmatch(r"(posedge|negedge) (.+)", text)
    if not match:
        raise ValueError(f"unknown clock event {text}")
    return match.group(2)


def bound_of(kind, crossing):
    # a source without a clock (a pin, a PLL's lock) has no launching edge to bound
    rule = KINDS[kind]
    if rule == "none" or crossing.source_domain.period is None:
        return None
    destination = crossing.destination_domain.period
    if rule == "destination":
        return destination
    periods = [period for period in (crossing.source_domain.period, destination) if period]
    return min(periods)


# main

def run(arguments):
    lpf_nets, lpf_ports = read_lpf(arguments.lpf)
    entries = read_list(arguments.list)
    netlist = Netlist(arguments.netlist)
    report = None
    if arguments.report:
        if not netlist.routed:
            raise CheckError(f"{arguments.netlist} is not placed, so the report cannot be used with it")
        report = Report(arguments.report)
    clocks = Clocks(netlist, lpf_nets, lpf_ports)
    port_domains = []
    for text in arguments.port_domain:
        if "=" not in text:
            raise CheckError(f"--port-domain {text}: expected PORT=CLOCK")
        port_domains.append(tuple(text.split("=", 1)))
    analysis = Analysis(netlist, clocks, port_domains)
    crossings = analysis.crossings()

    failures = []
    unlisted = []
    for crossing in crossings:
        source_names = element_names(netlist, *crossing.source)
        destination_names = element_names(netlist, *crossing.destination)
        entry = next((entry for entry in entries if matches(entry.source_regex, source_names)
                      and matches(entry.destination_regex, destination_names)), None)
        if entry is None:
            unlisted.append(crossing)
            continue
        entry.crossings.append(crossing)
        if entry.kind not in CLASS_KINDS[crossing.kind]:
            crossing.problems.append(f"is a {crossing.kind} crossing, listed as {entry.kind}")
        crossing.problems.extend(check_structure(netlist, analysis, crossing, entry.kind))
        crossing.bound = bound_of(entry.kind, crossing)
        if report and crossing.destination[1] != "read":
            crossing.delay = report.delay(crossing, crossing.destination[1])
            if crossing.delay is None and crossing.bound is not None:
                crossing.problems.append("no routed delay in the report")
            elif crossing.bound is not None and crossing.delay > crossing.bound:
                crossing.problems.append(f"routed delay {crossing.delay:.2f} ns exceeds {crossing.bound:.2f} ns")

    out = sys.stdout
    used = [domain for domain in clocks.domains[1:] if domain.used]
    print(f"netlist {netlist.path}: {len(netlist.cells)} cells, {len(used)} clocks, "
          f"{len(crossings)} crossing paths", file=out)
    for domain in used:
        print(f"  clock {domain.name}: {domain.mhz:g} MHz", file=out)
    print(file=out)

    groups = defaultdict(list)
    order = []
    for entry in entries:
        if entry.group not in groups:
            order.append(entry.group)
        groups[entry.group].append(entry)
    header = f"{'group':<22} {'kind':<10} {'from':<16} {'to':<16} {'bits':>5} {'logic':>5} " \
             f"{'worst ns':>9} {'bound ns':>9}  pass"
    print(header, file=out)
    for group in order:
        members = [crossing for entry in groups[group] for crossing in entry.crossings]
        kinds = sorted({entry.kind for entry in groups[group]})
        sources = sorted({crossing.source_domain.name for crossing in members}) or ["-"]
        destinations = sorted({crossing.destination_domain.name for crossing in members}) or ["-"]
        bits = len({(crossing.destination[0].name, crossing.destination[1]) for crossing in members})
        logic = max((crossing.depth for crossing in members), default=0)
        delays = [crossing.delay for crossing in members if crossing.delay is not None]
        bounds = [crossing.bound for crossing in members if crossing.bound is not None]
        worst = f"{max(delays):.2f}" if delays else "-"
        bound = f"{min(bounds):.2f}" if bounds else "-"
        empty = [entry for entry in groups[group] if not entry.crossings]
        ok = members and not empty and not any(crossing.problems for crossing in members)
        print(f"{group:<22} {'/'.join(kinds):<10} {','.join(sources):<16} {','.join(destinations):<16} "
              f"{bits:>5} {logic:>5} {worst:>9} {bound:>9}  {'yes' if ok else 'NO'}", file=out)
        for entry in empty:
            failures.append((group, f"{arguments.list}:{entry.line}: entry {entry.group} ({entry.source} -> "
                                    f"{entry.destination}) matches no crossing"))
        for crossing in members:
            for problem in crossing.problems:
                failures.append((group, f"{display(netlist, *crossing.source)} -> "
                                        f"{display(netlist, *crossing.destination)}: {problem}"))
    for crossing in unlisted:
        failures.append(("unlisted", f"{crossing.kind} crossing {crossing.source_domain.name} -> "
                                     f"{crossing.destination_domain.name}: {display(netlist, *crossing.source)} -> "
                                     f"{display(netlist, *crossing.destination)}"
                                     + (f" through {crossing.depth} logic cell(s)" if crossing.depth else "")))

    print(file=out)
    if report is None:
        print("routed delays not checked (no report given)", file=out)
    if failures:
        print(f"{len(failures)} failure(s):", file=out)
        shown = defaultdict(int)
        for group, failure in failures:
            shown[group] += 1
            if shown[group] <= arguments.limit:
                print(f"  {group}: {failure}", file=out)
        for group, count in shown.items():
            if count > arguments.limit:
                print(f"  {group}: {count - arguments.limit} more", file=out)
        print("FAIL", file=out)
        return 1
    print("PASS", file=out)
    return 0


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="yosys or nextpnr JSON netlist")
    parser.add_argument("--lpf", required=True, help="constraints with the FREQUENCY of every clock")
    parser.add_argument("--list", required=True, help="crossing list")
    parser.add_argument("--report", help="nextpnr JSON report written with --detailed-timing-report")
    parser.add_argument("--port-domain", action="append", default=[], metavar="PORT=CLOCK",
                        help="input ports (a pattern) launched by a clock, for a unit placed out of context")
    parser.add_argument("--limit", type=int, default=4, help="failures printed per group")
    arguments = parser.parse_args()
    outcome = []
    # deep carry chains need more stack than the main thread has
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=lambda: outcome.append(guarded(arguments)))
    worker.start()
    worker.join()
    return outcome[0] if outcome else 2


def guarded(arguments):
    try:
        return run(arguments)
    except CheckError as error:
        print(f"error: {error}", file=sys.stderr)
        print("FAIL", file=sys.stdout)
        return 2
    except RecursionError:
        print("error: logic too deep to trace", file=sys.stderr)
        print("FAIL", file=sys.stdout)
        return 2


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 report against the clock targets of the LPF.

Every FREQUENCY constraint of the LPF must appear in the report; a missing clock, a missing report
section or an unparsed constraint line is an error, never a pass. The one exception is a clock
that the routed netlist (--netlist) shows clocking no register of the fabric, such as a PLL
reference or a forwarded clock into an edge-clock buffer: nextpnr reports no frequency for it,
and it is listed as not timed.
"""
import argparse
import json
import re
import sys

HOLD = re.compile(r"(\d+) Hold/min time violations")
FREQ = re.compile(r'^\s*FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.I)


def lpf_targets(path):
    targets = {}
    for number, line in enumerate(open(path), 1):
        if "FREQUENCY" not in line.upper() or line.lstrip().startswith("#"):
            continue
        match = FREQ.match(line)
        if not match:
            sys.exit(f"pnr_report: {path}:{number}: unparsed FREQUENCY line: {line.strip()}")
        targets[match.group(2)] = float(match.group(3))
    if not targets:
        sys.exit(f"pnr_report: {path}: no FREQUENCY constraints")
    return targets


def find_clock(fmax, net):
    if net in fmax:
        return fmax[net]
    # nextpnr names a promoted clock $glbnet$<net>, and a net inside a unit <path>.<net>
    hits = [name for name in fmax if name.endswith("$" + net) or name.endswith("." + net)]
    return fmax[hits[0]] if len(hits) == 1 else None


# clock inputs of the fabric's registers and memories
CLOCK_PINS = {"TRELLIS_FF": ("CLK",), "TRELLIS_COMB": ("WCK",), "DP16KD": ("CLKA", "CLKB"),
              "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"), "IOLOGIC": ("CLK", "SCLK"),
              "SIOLOGIC": ("CLK", "SCLK")}


def fabric_clock_bits(path):
    module = next(iter(json.load(open(path))["modules"].values()))
    bits = set()
    for cell in module["cells"].values():
        for pin in CLOCK_PINS.get(cell["type"], ()):
            bits.update(bit for bit in cell["connections"].get(pin, []) if isinstance(bit, int))
    return module["netnames"], bits


def clocks_registers(netnames, bits, net):
    # the LPF names the net before its input buffer or global buffer
    names = [name for name in netnames if name == net or name.startswith(net + "$")
             or name == "$glbnet$" + net]
    if not names:
        sys.exit(f"pnr_report: clock net {net} not found in the netlist")
    return any(bit in bits for name in names for bit in netnames[name]["bits"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("lpf")
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("--log", help="nextpnr log, read for routing completion and hold violations")
    parser.add_argument("--require-met", action="store_true")
    parser.add_argument("--netlist", help="routed nextpnr JSON, to tell clocks that clock no register")
    args = parser.parse_args()

    report = json.load(open(args.report))
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            sys.exit(f"pnr_report: {args.report}: no '{section}' section")
    targets = lpf_targets(args.lpf)

    print("| resource | used | available | share |")
    print("|---|---|---|---|")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
                 "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "IDDRX2F", "ODDRX2F", "TRELLIS_IO"):
        item = report["utilization"].get(name)
        if item:
            share = 100.0 * item["used"] / item["available"] if item["available"] else 0.0
            print(f"| {name} | {item['used']} | {item['available']} | {share:.1f}% |")

    print()
    print("| clock | target MHz | achieved MHz | slack ns | met |")
    print("|---|---|---|---|---|")
    failed = missing = 0
    netnames, bits = fabric_clock_bits(args.netlist) if args.netlist else ({}, set())
    for net, target in sorted(targets.items()):
        clock = find_clock(report["fmax"], net)
        if clock is None and args.netlist and not clocks_registers(netnames, bits, net):
            print(f"| {net} | {target:.1f} | clocks no fabric register, not timed | - | - |")
            continue
        if clock is None:
            print(f"| {net} | {target:.1f} | not in report | - | no |")
            missing += 1
            continue
        achieved = clock["achieved"]
        slack = 1000.0 / target - 1000.0 / achieved
        met = achieved >= target
        failed += not met
        print(f"| {net} | {target:.1f} | {achieved:.1f} | {slack:.2f} | {'yes' if met else 'no'} |")

    print()
    for path in report["critical_paths"][: args.paths * 8]:
        steps = path.get("path", [])
        if not steps:
            continue
        total = sum(step.get("delay", 0.0) for step in steps)
        first = steps[0].get("from", {}).get("cell", "?")
        last = steps[-1].get("to", {}).get("cell", "?")
        print(f"- {path.get('from', '?')} -> {path.get('to', '?')}: {total:.2f} ns, "
              f"{len(steps)} steps, {first} -> {last}")

    hold = None
    if args.log:
        text = open(args.log).read()
        if "Routing complete" not in text:
            sys.exit(f"pnr_report: {args.log}: routing did not complete")
        # nextpnr 0.11 prints this line only when a hold check fails
        found = HOLD.search(text)
        hold = int(found.group(1)) if found else 0
        print()
        print(f"hold violations: {hold}")

    if missing:
        sys.exit(f"pnr_report: {missing} constrained clock(s) missing from the report")
    if args.require_met and failed:
        sys.exit(f"pnr_report: {failed} clock(s) below target")
    if args.require_met and hold is None:
        sys.exit("pnr_report: --require-met needs --log for the hold check")
    if args.require_met and hold:
        sys.exit(f"pnr_report: {hold} hold violation(s)")


if __name__ == "__main__":
    main()

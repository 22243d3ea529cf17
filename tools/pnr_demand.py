# nextpnr-ecp5 --pre-route script: the wire demand of the placed design, written next to the run.
#
#   <prefix>_units.txt    half-perimeter wire length (HPWL) and connections by unit, to three
#                         levels of hierarchy, and the nets of more than 64 sinks
#   <prefix>_signals.txt  HPWL by signal, bit indices folded, the lanes of both engines folded
#   <prefix>_rudy.csv     RUDY map (rectangular uniform wire density): each net spreads
#                         (w + h) / (w * h) over the tiles of its bounding box, one row per Y
#   <prefix>_pairs.txt    flip-flop data inputs by source: DI (the logic cell beside it, packed
#                         as a pair) or M (general routing), by the kind of cell that drives M
#   <prefix>_summary.txt  total HPWL, RUDY peak and percentiles, and the share of tiles whose RUDY
#                         is above each of THRESHOLDS
#   <prefix>_blocks.txt   block RAM and multiplier sites by unit, with their bounding box
#
# The prefix is the environment variable PNR_DEMAND, default "demand" in the working folder.
# Global clock nets are left out. Every file is written or the script raises, which stops nextpnr.
import collections
import os
import re

prefix = os.environ.get("PNR_DEMAND", "demand")
INDEX = re.compile(r"\[\d+\]")
CELL_SUFFIX = re.compile(r"_(TRELLIS|LUT4|CCU2C|MULT18|DP16|PFUMX|L6MUX).*$")
HARD_BLOCKS = ("DP16KD", "MULT18X18D")

# A tile offers about 170 tile lengths of general wire (x01, x02 and x06 in both directions), so
# 120 is about 70% of it before detours and pin access are counted.
THRESHOLDS = (100, 120, 140)

width = height = 0
for cell_name, cell in ctx.cells:
    loc = ctx.getBelLocation(cell.bel)
    width = max(width, loc.x + 1)
    height = max(height, loc.y + 1)
if width == 0:
    raise RuntimeError("pnr_demand: no placed cell")


def location(cell):
    loc = ctx.getBelLocation(cell.bel)
    return (loc.x, loc.y)

rudy = [[0.0] * width for _ in range(height)]
by_unit = collections.Counter()
arcs_by_unit = collections.Counter()
by_signal = collections.Counter()
arcs_by_signal = collections.Counter()
high_fanout = []
total = 0
arcs = 0


def signal_of(net_name):
    if ".g_lane[" in net_name:
        rest = net_name.split(".g_lane[", 1)[1]
        name = "lane." + (rest.split(".", 1)[1] if "." in rest else rest)
    else:
        name = net_name
    name = re.sub(r"u_chain_[ab]\.", "chain.", name)
    return CELL_SUFFIX.sub("*", INDEX.sub("[]", name))


for net_name, net in ctx.nets:
    if net_name.startswith("$glbnet$") or net.driver.cell is None:
        continue
    points = [location(net.driver.cell)]
    for user in net.users:
        points.append(location(user.cell))
    sinks = len(points) - 1
    if sinks == 0:
        continue
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    w = max(xs) - min(xs) + 1
    h = max(ys) - min(ys) + 1
    hpwl = w + h - 2
    total += hpwl
    arcs += sinks
    driver = net.driver.cell.name.split(".")
    for depth in (1, 2, 3):
        unit = ".".join(driver[:depth])
        by_unit[unit] += hpwl
        arcs_by_unit[unit] += sinks
    signal = signal_of(net_name)
    by_signal[signal] += hpwl
    arcs_by_signal[signal] += sinks
    if sinks > 64:
        high_fanout.append((sinks, hpwl, net_name))
    density = (w + h) / (w * h)
    for y in range(min(ys), max(ys) + 1):
        row = rudy[y]
        for x in range(min(xs), max(xs) + 1):
            row[x] += density

with open(prefix + "_units.txt", "w") as out:
    out.write("total HPWL %d over %d connections\n" % (total, arcs))
    out.write("%10s %8s  unit\n" % ("HPWL", "sinks"))
    for unit, value in sorted(by_unit.items(), key=lambda kv: -kv[1])[:120]:
        out.write("%10d %8d  %s\n" % (value, arcs_by_unit[unit], unit))
    out.write("\nnets of more than 64 sinks: sinks, HPWL, name\n")
    for sinks, hpwl, name in sorted(high_fanout, reverse=True)[:80]:
        out.write("%6d %5d  %s\n" % (sinks, hpwl, name))

with open(prefix + "_signals.txt", "w") as out:
    out.write("%10s %8s  signal\n" % ("HPWL", "sinks"))
    for signal, value in sorted(by_signal.items(), key=lambda kv: -kv[1])[:300]:
        out.write("%10d %8d  %s\n" % (value, arcs_by_signal[signal], signal))

with open(prefix + "_rudy.csv", "w") as out:
    for row in rudy:
        out.write(",".join("%.2f" % value for value in row) + "\n")

paired = 0
routed = collections.Counter()
for net_name, net in ctx.nets:
    driver = net.driver.cell
    for user in net.users:
        if str(user.cell.type) != "TRELLIS_FF":
            continue
        if str(user.port) == "DI":
            paired += 1
        elif str(user.port) == "M":
            routed[str(driver.type) if driver is not None else "none"] += 1
with open(prefix + "_pairs.txt", "w") as out:
    out.write("flip-flop data inputs: %d from the logic cell beside them (DI), %d over general routing (M)\n"
              % (paired, sum(routed.values())))
    for kind, count in routed.most_common():
        out.write("  M from %-14s %d\n" % (kind, count))

values = sorted(value for row in rudy for value in row)
peak_y, peak_x = max(((y, x) for y in range(height) for x in range(width)), key=lambda p: rudy[p[0]][p[1]])


def percentile(share):
    return values[min(len(values) - 1, int(share * len(values)))]


over = {limit: sum(1 for value in values if value > limit) / len(values) for limit in THRESHOLDS}
with open(prefix + "_summary.txt", "w") as out:
    out.write("total HPWL %d over %d connections\n" % (total, arcs))
    out.write("RUDY peak %.1f at X%d/Y%d, 99th percentile %.1f, 95th %.1f, mean %.1f over %d tiles\n"
              % (rudy[peak_y][peak_x], peak_x, peak_y, percentile(0.99), percentile(0.95),
                 sum(values) / len(values), len(values)))
    for limit in THRESHOLDS:
        out.write("tiles over RUDY %d: %.2f%%\n" % (limit, 100.0 * over[limit]))

blocks = collections.defaultdict(list)
for cell_name, cell in ctx.cells:
    if str(cell.type) in HARD_BLOCKS:
        unit = ".".join(cell_name.split(".")[:-1][:3]) or cell_name
        blocks[unit].append((str(cell.type), location(cell)))
with open(prefix + "_blocks.txt", "w") as out:
    out.write("%-40s %5s %5s  %-9s %-9s  rows\n" % ("unit", "RAM", "MULT", "X", "Y"))
    for unit, placed in sorted(blocks.items()):
        xs = [p[1][0] for p in placed]
        ys = [p[1][1] for p in placed]
        out.write("%-40s %5d %5d  %3d-%-5d %3d-%-5d  %s\n"
                  % (unit, sum(1 for p in placed if p[0] == "DP16KD"), sum(1 for p in placed if p[0] != "DP16KD"),
                     min(xs), max(xs), min(ys), max(ys), " ".join(str(y) for y in sorted(set(ys)))))

print("pnr_demand: total HPWL %d over %d connections, RUDY peak %.1f, %.2f%% of tiles over %d, files %s_*"
      % (total, arcs, rudy[peak_y][peak_x], 100.0 * over[120], 120, prefix))

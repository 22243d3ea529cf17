import argparse
from dataclasses import dataclass, field, replace
import sys

BLOCKS = 8
LANES = 9
LEVELS = 8
TICK = 16
FINAL = LEVELS

SCHUR, ROW, COLUMN, DIAG = 0, 1, 2, 3
KIND_NAMES = {SCHUR: "schur", ROW: "row", COLUMN: "column", DIAG: "diag"}
DURATION = {SCHUR: 4, ROW: 8, COLUMN: 8, DIAG: 8}

# pipeline figures of the engine RTL, in solver cycles
# Every block RAM is read through its output register and every multiplier through its input and
# output registers, and the crossbar holds a group bus register between the bank and lane ends.
READ_LATENCY = 3        # bank read issued -> element on the bank bus
WRITEBACK_OFFSET = 18   # op end -> bank write of element 0
FORWARD_LATENCY = 1     # bank write -> the same element on the bank bus
CAPTURE_LATENCY = 5     # element on a bus -> written into X/P' memory (shares its port with P')
DIRECT_CAPTURE_LATENCY = 3  # element on a bus -> written into the S or D memory
OPERAND_READ_DELAY = 1  # op cycle -> its X, P' or S read address enters the block
PIVOT_LATENCY = 1       # element on bank 0's bus -> piv port
LEAF_LATENCY = 379      # last piv element -> last inv element; the leaf took 360 before its reads were registered
PIVOT_SETUP = 2         # last inv element -> earliest start of the broadcast tick
PIVOT_READ_AHEAD = 3    # shared pivot buffer address -> word on the pivot bus
D_READ_DELAY = 5        # a Schur op addresses D element e at cycle 4e + 5, three cycles before its combine
CAPTURE_SWITCH = READ_LATENCY  # op start -> lane captures for its following op, in bus time
ROM_WORDS = 512
FIRST_START = 2         # lanes learn of an op start two ticks ahead


def bank_of(bi, bj):
    return (bj - bi) % LANES


def bank_blocks(bank):
    return [(bi, bj) for bi in range(BLOCKS) for bj in range(BLOCKS) if bank_of(bi, bj) == bank]


def copy_bank_of(block):
    """Copy half of a block: banks 0 to 3 and the lower part of bank 4 go to half 0, so each
    half takes its buses from five banks and holds 32 blocks."""
    bank = bank_of(*block)
    if bank == 4:
        return 0 if block[0] >= 4 else 1
    return 0 if bank < 4 else 1


# The crossbar reaches the banks through three shared group buses, bank b on bus b % 3, and each
# group bus carries one bank's transfer per tick.
GROUPS = 3


def group_of(bank):
    return bank % GROUPS


def copy_index():
    """Place of every block in its copy half, row-major within the half."""
    index = {}
    for half in (0, 1):
        blocks = [(bi, bj) for bi in range(BLOCKS) for bj in range(BLOCKS) if copy_bank_of((bi, bj)) == half]
        index.update({block: place for place, block in enumerate(blocks)})
    return index


COPY_INDEX = copy_index()

LOCAL = {block: index for bank in range(LANES) for index, block in enumerate(bank_blocks(bank))}
assert all(LOCAL[(bi, bj)] == (bi if bj >= bi else bi - 1) for bi, bj in LOCAL)


@dataclass(frozen=True)
class Op:
    kind: int
    level: int
    block: tuple

    @property
    def lane(self):
        return bank_of(*self.block)

    @property
    def duration(self):
        return DURATION[self.kind]

    def roles(self):
        """(role, block, version) of every block operand."""
        k, (bi, bj) = self.level, self.block
        if self.kind == SCHUR:
            return [("X", (bi, k), k), ("S", (k, bj), k + 1), ("D", (bi, bj), k)]
        if self.kind in (ROW, COLUMN):
            return [("S", (bi, bj), k)]
        return []

    def uses_pivot(self):
        return self.kind != SCHUR

    def __str__(self):
        return f"{KIND_NAMES[self.kind]}{self.block}@{self.level}"


def level_ops(k):
    ops = [Op(ROW, k, (k, j)) for j in range(BLOCKS) if j != k]
    ops += [Op(SCHUR, k, (i, j)) for i in range(BLOCKS) for j in range(BLOCKS) if i != k and j != k]
    ops += [Op(COLUMN, k, (i, k)) for i in range(BLOCKS) if i != k]
    ops.append(Op(DIAG, k, (k, k)))
    return ops


def all_ops():
    return [op for k in range(LEVELS) for op in level_ops(k)]


@dataclass
class Schedule:
    starts: dict                     # Op -> start tick
    reads: dict                      # (bank, tick) -> (block, version)
    pivot_ticks: list                # level -> first tick of the pivot broadcast
    copy_ports: dict                 # tick -> list of up to two banks whose bus the copy takes
    copy_begin: int                  # tick of the first copy write
    end: int                         # first tick after the last copy write
    leaf_latency: int = LEAF_LATENCY
    captures: dict = field(default_factory=dict)   # (lane, tick) -> role a lane takes off a bus

    def ops_of_lane(self, lane):
        return sorted((op for op in self.starts if op.lane == lane), key=lambda op: self.starts[op])


# operand reads of a lane operation, (cycle from start, memory, role, element)
def operand_reads(op):
    reads = []
    two_pass = op.kind != SCHUR
    if op.kind == SCHUR:
        for r in range(4):
            for c in range(4):
                for k in range(4):
                    reads.append((16 * r + 4 * c + k + OPERAND_READ_DELAY, "Y", "S", 4 * k + c))
        for e in range(16):
            reads.append((4 * e + D_READ_DELAY, "D", "D", e))
        for r in range(4):
            for c in range(4):
                for k in range(4):
                    reads.append((16 * r + 4 * c + k + OPERAND_READ_DELAY, "XP", "X", 4 * r + k))
        return reads
    for outer in range(4):
        for inner in range(4):
            r, c = (inner, outer) if op.kind == COLUMN else (outer, inner)
            for p in range(2):
                for k in range(4):
                    cycle = 8 * (4 * outer + inner) + 4 * p + k + OPERAND_READ_DELAY
                    if op.kind == COLUMN:
                        reads.append((cycle, "Y", "S", 4 * r + k))
                    elif op.kind == ROW:
                        reads.append((cycle, "Y", "S", 4 * k + c))
    for outer in range(4):
        for inner in range(4):
            for p in range(2):
                for k in range(4):
                    element = 4 * k + outer if op.kind == COLUMN else 4 * outer + k
                    reads.append((8 * (4 * outer + inner) + 4 * p + k + OPERAND_READ_DELAY, "XP", "P",
                                  16 * p + element))
    assert two_pass
    return reads


# formed on every check, so that the read figures above can be changed for a test
def kind_reads():
    return {kind: operand_reads(Op(kind, 0, (0, 1) if kind != DIAG else (0, 0))) for kind in DURATION}


def pivot_arrival(send_tick, leaf_latency):
    last = TICK * send_tick + READ_LATENCY + 15 + PIVOT_LATENCY
    return last + leaf_latency


def writeback_tick(op, start):
    return start + op.duration + 1


# generator

class Generator:
    def __init__(self, leaf_latency=LEAF_LATENCY):
        self.leaf_latency = leaf_latency
        self.ops = all_ops()
        self.start = {}
        self.reads = {}
        self.bus = {}                       # (bank, tick) -> (block, version)
        self.xp = set()                     # (lane, tick) capture write ports busy
        self.dport = set()
        self.y = set()
        self.mux = set()                    # (lane, tick) crossbar input busy
        self.written = {}                   # (block, version) -> write-back tick
        self.readers = {}                   # (block, version) -> ops reading it
        self.pivot_ticks = [None] * LEVELS
        self.lane_free = [FIRST_START] * LANES
        self.lane_last = [None] * LANES     # start tick of the previous op on the lane
        self.pending = {lane: [] for lane in range(LANES)}
        self.pivot_sent = [None] * LEVELS
        self.pivot_last_use = [0] * LEVELS
        self.captures = {}
        self.group_bus = {}                 # (group, tick) -> [bank on that group bus, captures]
        for op in self.ops:
            self.pending[op.lane].append(op)
            for _, block, version in op.roles():
                self.readers.setdefault((block, version), []).append(op)
        for bi in range(BLOCKS):
            for bj in range(BLOCKS):
                self.written[((bi, bj), 0)] = -1

    def priority(self, op):
        k = op.level
        nxt = k + 1
        if op.kind == ROW and op.block == (k, nxt):
            rank = 0
        elif op.kind == SCHUR and op.block == (nxt, nxt):
            rank = 1
        elif op.kind == SCHUR and op.block[0] == nxt:
            rank = 2
        elif op.kind == COLUMN and op.block[0] == nxt:
            rank = 3
        elif op.kind == ROW:
            rank = 4
        elif op.kind == SCHUR:
            rank = 5 + abs(op.block[0] - nxt) % BLOCKS
        elif op.kind == COLUMN:
            rank = 14
        else:
            rank = 15
        critical = rank <= 1
        return (0 if critical else 1, k, rank, op.block)

    def ready(self, op, tick):
        for _, block, version in op.roles():
            written = self.written.get((block, version))
            if written is None or written > tick - 1:
                return False
        if op.uses_pivot():
            p = self.pivot_ticks[op.level]
            if p is None or tick < p + (3 if op.kind == COLUMN else 2):
                return False
        # write after read: every other reader of the version being replaced has started
        replaced = (op.block, op.level)
        for reader in self.readers.get(replaced, []):
            if reader != op and reader not in self.start:
                return False
        if op.kind == DIAG and self.pivot_sent[op.level] is None:
            return False
        # the pivot of level k+2 reuses this level's pivot region
        later = op.level + 2
        if op.uses_pivot() and later < LEVELS and self.pivot_ticks[later] is not None:
            if tick + op.duration > self.pivot_ticks[later]:
                return False
        return True

    def transfers(self, op, tick):
        """Plan the captures of op starting at tick; None if impossible."""
        lane = op.lane
        low = self.lane_last[lane] if self.lane_last[lane] is not None else 0
        high = tick - 1
        plan = []
        mux_after = None
        for role, block, version in op.roles():
            bank = bank_of(*block)
            # only D comes over the lane's own bus, a panel's S uses the crossbar like any other
            own = role == "D"
            port = self.port(role)
            written = self.written[(block, version)]
            overwrite = self.written.get((block, version + 1))
            chosen = None
            first = max(low, written)
            if mux_after is not None and not own:
                first = max(first, mux_after + 1)
            for u in range(first, high + 1):
                if (lane, u) in port:
                    continue
                if not own and (lane, u) in self.mux:
                    continue
                if not own and self.group_bus.get((group_of(bank), u), [bank])[0] != bank:
                    continue
                if overwrite is not None and u >= overwrite:
                    break
                busy = self.bus.get((bank, u))
                if busy == (block, version):
                    chosen = (u, False)
                    break
                if busy is None and u > written:
                    chosen = (u, True)
                    break
            if chosen is None:
                self.undo(op, plan)
                return None
            u, new = chosen
            plan.append((role, bank, block, version, u, new, own))
            if not own:
                mux_after = u
            # reserve tentatively so the next role sees the ports
            port.add((lane, u))
            if not own:
                self.mux.add((lane, u))
                self.group_bus.setdefault((group_of(bank), u), [bank, 0])[1] += 1
            if new:
                self.bus[(bank, u)] = (block, version)
        self.undo(op, plan)
        return plan

    def port(self, role):
        return {"S": self.y, "X": self.xp, "D": self.dport}[role]

    def undo(self, op, plan):
        lane = op.lane
        for role, bank, block, version, u, new, own in plan:
            self.port(role).discard((lane, u))
            if not own:
                self.mux.discard((lane, u))
                entry = self.group_bus[(group_of(bank), u)]
                entry[1] -= 1
                if entry[1] == 0:
                    del self.group_bus[(group_of(bank), u)]
            if new:
                del self.bus[(bank, u)]

    def commit(self, op, tick, plan):
        lane = op.lane
        for role, bank, block, version, u, new, own in plan:
            self.port(role).add((lane, u))
            self.captures[(lane, u, "own" if own else "cross")] = role
            if not own:
                self.mux.add((lane, u))
                self.group_bus.setdefault((group_of(bank), u), [bank, 0])[1] += 1
            if new:
                self.bus[(bank, u)] = (block, version)
                self.reads[(bank, u)] = (block, version)
        self.start[op] = tick
        self.lane_last[lane] = tick
        self.lane_free[lane] = tick + op.duration
        w = writeback_tick(op, tick)
        self.bus[(lane, w)] = (op.block, op.level + 1)
        self.written[(op.block, op.level + 1)] = w
        if op.uses_pivot():
            self.pivot_last_use[op.level] = max(self.pivot_last_use[op.level], tick + op.duration)
        self.pending[lane].remove(op)

    def writeback_free(self, op, tick):
        return (op.lane, writeback_tick(op, tick)) not in self.bus

    def place_pivot(self, level, send_tick):
        self.pivot_sent[level] = send_tick
        arrival = pivot_arrival(send_tick, self.leaf_latency)
        p = -(-(arrival + PIVOT_SETUP) // TICK)
        if level >= 2:
            p = max(p, self.pivot_last_use[level - 2])
        while any((lane, q) in self.xp for lane in range(LANES) for q in (p, p + 1)):
            p += 1
        for lane in range(LANES):
            self.xp.add((lane, p))
            self.xp.add((lane, p + 1))
        self.pivot_ticks[level] = p

    def run(self, limit=1000):
        # level 0 pivot is read from bank 0 at tick 0
        self.bus[(0, 0)] = ((0, 0), 0)
        self.reads[(0, 0)] = ((0, 0), 0)
        self.place_pivot(0, 0)
        for tick in range(limit):
            for lane in range(LANES):
                if self.lane_free[lane] > tick or not self.pending[lane]:
                    continue
                candidates = sorted((op for op in self.pending[lane] if self.ready(op, tick)),
                                    key=self.priority)
                if self.hold(lane, tick, candidates):
                    continue
                for op in candidates:
                    if not self.writeback_free(op, tick):
                        continue
                    plan = self.transfers(op, tick)
                    if plan is None:
                        continue
                    self.commit(op, tick, plan)
                    self.after_commit(op, tick)
                    break
            if not any(self.pending.values()):
                break
        else:
            raise RuntimeError("schedule did not complete")
        return self.finish()

    def hold(self, lane, tick, candidates):
        """Keep a lane free for a critical op that becomes ready before a long op would end."""
        critical = [op for op in self.pending[lane] if self.priority(op)[0] == 0]
        if not critical:
            return False
        op = min(critical, key=self.priority)
        if candidates and candidates[0] == op:
            return False
        eta = self.eta(op)
        if eta is None:
            return False
        longest = candidates[0].duration if candidates else 0
        return eta < tick + longest

    def eta(self, op):
        tick = 0
        for _, block, version in op.roles():
            written = self.written.get((block, version))
            if written is None:
                return None
            tick = max(tick, written + 1)
        if op.uses_pivot():
            p = self.pivot_ticks[op.level]
            if p is None:
                return None
            tick = max(tick, p + 2)
        return tick

    def after_commit(self, op, tick):
        nxt = op.level + 1
        if op.kind == SCHUR and op.block == (nxt, nxt):
            self.place_pivot(nxt, writeback_tick(op, tick))

    def finish(self):
        # inverse copy: two copy banks take final blocks from the bank buses
        copy_ports = {}
        final = [(op.block, self.written[(op.block, FINAL)]) for op in self.ops if op.level == LEVELS - 1]
        pending = []
        for block, w in sorted(final, key=lambda item: item[1]):
            ports = copy_ports.setdefault(w, [None, None])
            if ports[copy_bank_of(block)] is None:
                ports[copy_bank_of(block)] = bank_of(*block)
            else:
                pending.append(block)
        for block in pending:
            bank = bank_of(*block)
            u = self.written[(block, FINAL)] + 1
            while (bank, u) in self.bus or copy_ports.get(u, [None, None])[copy_bank_of(block)] is not None:
                u += 1
            self.bus[(bank, u)] = (block, FINAL)
            self.reads[(bank, u)] = (block, FINAL)
            copy_ports.setdefault(u, [None, None])[copy_bank_of(block)] = bank
        end = max(copy_ports) + 2
        return Schedule(dict(self.start), dict(self.reads), list(self.pivot_ticks), copy_ports,
                        min(copy_ports), end, self.leaf_latency, dict(self.captures))


def generate(leaf_latency=LEAF_LATENCY):
    return Generator(leaf_latency).run()


# checker: replays the schedule cycle by cycle with the RTL's capture and port rules

@dataclass
class Result:
    violations: list
    cycles: int
    stall: int
    busy: int
    level_cycles: list
    pivot_slack: list


def check(schedule, leaf_latency=None):
    leaf_latency = schedule.leaf_latency if leaf_latency is None else leaf_latency
    violations = []

    def fault(text):
        if len(violations) < 200:
            violations.append(text)

    ops = all_ops()
    missing = [op for op in ops if op not in schedule.starts]
    for op in missing:
        fault(f"{op} is never started")
    extra = [op for op in schedule.starts if op not in set(ops)]
    for op in extra:
        fault(f"{op} is not an operation of the inversion")

    for op, tick in schedule.starts.items():
        if tick < FIRST_START:
            fault(f"{op} starts at tick {tick}, before its lane can be told")
    if schedule.end + 1 > ROM_WORDS:
        fault(f"schedule of {schedule.end + 1} ticks exceeds the {ROM_WORDS}-word ROM")

    lanes = {lane: schedule.ops_of_lane(lane) for lane in range(LANES)}
    for lane, seq in lanes.items():
        for a, b in zip(seq, seq[1:]):
            if schedule.starts[b] < schedule.starts[a] + a.duration:
                fault(f"lane {lane}: {b} starts while {a} runs")

    # bus contents: (bank, cycle) -> (block, version, element, source)
    bus = {}
    bank_writes = {}
    bank_reads = {}
    for (bank, tick), (block, version) in schedule.reads.items():
        if bank_of(*block) != bank:
            fault(f"bank {bank} tick {tick}: block {block} is not stored there")
            continue
        for e in range(16):
            cycle = TICK * tick + e
            bank_reads.setdefault(bank, {})[cycle] = (block, version, e)
            slot = (bank, cycle + READ_LATENCY)
            if slot in bus:
                fault(f"bank {bank} bus cycle {slot[1]}: two transfers")
            bus[slot] = (block, version, e, "read")
    for op, tick in schedule.starts.items():
        base = TICK * tick + TICK * op.duration + WRITEBACK_OFFSET
        for e in range(16):
            cycle = base + e
            bank_writes.setdefault(op.lane, {})
            if cycle in bank_writes[op.lane]:
                fault(f"bank {op.lane} cycle {cycle}: two writes")
            bank_writes[op.lane][cycle] = (op.block, op.level + 1, e)
            slot = (op.lane, cycle + FORWARD_LATENCY)
            if slot in bus:
                fault(f"bank {op.lane} bus cycle {slot[1]}: write-back meets a read ({op})")
            bus[slot] = (op.block, op.level + 1, e, "write")

    # store: replay writes and check the version every read returns
    history = {}
    for bank, writes in bank_writes.items():
        for cycle, (block, version, e) in writes.items():
            history.setdefault((block, e), []).append((cycle, version))
    for key in history:
        history[key].sort()
        versions = [v for _, v in history[key]]
        if versions != sorted(versions):
            fault(f"block {key[0]} element {key[1]}: versions written out of order {versions}")

    def stored(block, e, cycle):
        version = 0
        for written, v in history.get((block, e), []):
            if written < cycle:
                version = v
        return version

    for bank, reads in bank_reads.items():
        for cycle, (block, version, e) in reads.items():
            have = stored(block, e, cycle)
            if have != version:
                fault(f"bank {bank} cycle {cycle}: read of {block}[{e}] returns version {have}, "
                      f"tagged {version}")
            for written, v in history.get((block, e), []):
                if written == cycle:
                    fault(f"bank {bank} cycle {cycle}: read and write of {block}[{e}] collide")

    # pivot broadcast and the leaf
    pivot_bus = {}
    send = [None] * LEVELS
    sent = 0
    count = 0
    for cycle in sorted(c for (b, c) in bus if b == 0):
        block, version, e, _ = bus[(0, cycle)]
        if sent < LEVELS and block == (sent, sent) and version == sent and e == count:
            count += 1
            if count == 16:
                send[sent] = cycle + PIVOT_LATENCY
                sent += 1
                count = 0
    arrival = [None] * LEVELS
    for k in range(LEVELS):
        if send[k] is None:
            fault(f"pivot block of level {k} never reaches the leaf")
            continue
        arrival[k] = send[k] + leaf_latency
        p = schedule.pivot_ticks[k]
        for q in range(32):
            pivot_bus[TICK * p + q + PIVOT_READ_AHEAD] = (k, q)

    # The shared pivot buffer holds one P', element i as one word with its high half read at
    # entry i and its low half at entry 16 + i. The leaf writes element i 2 (15 - i) cycles before
    # its last, and must not overwrite a word the previous broadcast still reads.
    for k in range(LEVELS - 1):
        if arrival[k + 1] is not None and schedule.pivot_ticks[k] is not None:
            for i in range(16):
                last_read = TICK * schedule.pivot_ticks[k] + 16 + i
                written = arrival[k + 1] - 2 * (15 - i)
                if written <= last_read:
                    fault(f"P' element {i} of level {k + 1} is written at {written}, before the "
                          f"broadcast of level {k} has read it ({last_read})")
                    break

    # a group bus carries one bank per tick
    for (group, tick), banks in sorted(group_selects(schedule).items()):
        if len(banks) > 1:
            fault(f"tick {tick}: group bus {group} is wanted by banks {sorted(banks)}")

    # lanes: capture rules and operand reads
    busy = 0
    for lane, seq in lanes.items():
        busy += sum(TICK * op.duration for op in seq)
        for text in lane_reads(lane, seq, schedule, bus, pivot_bus):
            fault(text)

    # inverse copy
    copied = {}
    for tick, ports in schedule.copy_ports.items():
        for port, bank in enumerate(ports):
            if bank is None:
                continue
            for e in range(16):
                value = bus.get((bank, TICK * tick + READ_LATENCY + e))
                if value is None:
                    fault(f"tick {tick}: copy takes an empty bus {bank}")
                    break
                block, version, element, _ = value
                if version != FINAL:
                    fault(f"tick {tick}: copy takes {block} version {version}")
                if copy_bank_of(block) != port:
                    fault(f"tick {tick}: copy bank {port} takes {block}")
                copied[(block, element)] = tick
    for bi in range(BLOCKS):
        for bj in range(BLOCKS):
            for e in range(16):
                if ((bi, bj), e) not in copied:
                    fault(f"inverse copy misses {(bi, bj)}[{e}]")
    last_event = max([TICK * t + READ_LATENCY + 16 for t in schedule.copy_ports] +
                     [TICK * (t + op.duration) + WRITEBACK_OFFSET + 16 for op, t in schedule.starts.items()])
    if TICK * schedule.end <= last_event:
        fault(f"end tick {schedule.end} comes before the last transfer at cycle {last_event}")
    if schedule.copy_begin != min(schedule.copy_ports):
        fault("copy begin tick is not the first copy write")

    # real time: the engine stops at a pivot broadcast whose P' has not arrived
    stall = 0
    slack = []
    level_cycles = []
    shift = 0
    starts_real = []
    for k in range(LEVELS):
        p = schedule.pivot_ticks[k]
        if arrival[k] is None:
            continue
        # arrival is measured in engine time shifted by earlier stalls
        real_arrival = arrival[k] + shift
        broadcast = TICK * p + shift
        wait = max(0, real_arrival + PIVOT_SETUP - broadcast)
        shift += wait
        stall += wait
        slack.append(broadcast + wait - real_arrival - PIVOT_SETUP)
        starts_real.append(TICK * p + shift)
        # The buffer read is disabled only while the leaf writes the word it addresses, so a
        # broadcast must never address a word in the cycle the leaf writes it.
        for i in range(16):
            written = real_arrival - 2 * (15 - i)
            if written in (TICK * p + shift + i, TICK * p + shift + 16 + i):
                fault(f"P' element {i} of level {k} is written at {written}, as the broadcast "
                      f"reads it")
    cycles = TICK * schedule.end + shift
    for k in range(len(starts_real)):
        nxt = starts_real[k + 1] if k + 1 < len(starts_real) else cycles
        level_cycles.append(nxt - starts_real[k])
    return Result(violations, cycles, stall, busy, level_cycles, slack)


def strobe_banks(schedule):
    """Bank of every capture strobe, as the lane's capture context at that tick decodes it."""
    banks = {}
    for lane in range(LANES):
        seq = schedule.ops_of_lane(lane)
        starts = [schedule.starts[op] for op in seq]
        for (strobe_lane, tick, path), role in schedule.captures.items():
            if strobe_lane != lane:
                continue
            for i, op in enumerate(seq):
                low = starts[i - 1] if i > 0 else 0
                need = {r: block for r, block, _ in op.roles()}
                if low <= tick < starts[i] and role in need:
                    banks[(lane, tick, path)] = bank_of(*need[role])
    return banks


def group_selects(schedule):
    """(group, tick) -> the banks whose transfers the lanes take over that group bus."""
    use = {}
    for (lane, tick, path), bank in strobe_banks(schedule).items():
        if path == "cross":
            use.setdefault((group_of(bank), tick), set()).add(bank)
    return use


def lane_reads(lane, seq, schedule, bus, pivot_bus):
    """Replay one lane's captures and reads; reports every operand read that sees a wrong tag."""
    found = []
    own = lane
    writes = []          # (cycle, memory, slot, tag)
    starts = [schedule.starts[op] * TICK for op in seq]
    for cycle, (level, entry) in pivot_bus.items():
        writes.append((cycle + CAPTURE_LATENCY - 1, "P", (level % 2, entry), ("pivot", level)))

    port_use = {}
    for cycle, (level, entry) in pivot_bus.items():
        port_use[("XP", cycle + CAPTURE_LATENCY - 1)] = f"pivot {level}"

    # A strobe takes the 16 elements of one bus transfer. The lane's capture context at that
    # time, the operation after the one running, decides the bank and the memory slot.
    strobes = sorted((tick, path, role) for (strobe_lane, tick, path), role in schedule.captures.items()
                     if strobe_lane == lane)
    taken = set()
    for tick, path, role in strobes:
        first = TICK * tick + READ_LATENCY
        index = None
        for i in range(len(seq)):
            low = starts[i - 1] + CAPTURE_SWITCH if i > 0 else 0
            if low <= first and first + 15 < starts[i] + CAPTURE_SWITCH:
                index = i
        if index is None:
            found.append(f"lane {lane} tick {tick}: {path} capture of {role} lies outside every capture window")
            continue
        op = seq[index]
        need = {r: (block, version) for r, block, version in op.roles()}
        if role not in need:
            found.append(f"lane {lane} tick {tick}: {op} has no {role} operand to capture")
            continue
        bank = bank_of(*need[role][0])
        if (role == "D") != (path == "own"):
            found.append(f"lane {lane} tick {tick}: {role} of {op} cannot come over the {path} path")
        taken.add((index, role))
        parity = index % 2
        port = {"S": "Y", "X": "XP", "D": "D"}[role]
        for e in range(16):
            value = bus.get((bank, first + e))
            tag = None if value is None else (value[0], value[1])
            if value is None or value[2] != e:
                found.append(f"lane {lane} cycle {first + e}: {role} capture for {op} finds no element {e} "
                             f"on bus {bank}")
            written = first + e + (CAPTURE_LATENCY if role == "X" else DIRECT_CAPTURE_LATENCY) - 1
            key = (port, written)
            if key in port_use:
                found.append(f"lane {lane} cycle {written}: {role} capture for {op} "
                             f"meets {port_use[key]}")
            port_use[key] = f"{role} of {op}"
            writes.append((written, role, (parity, e), tag))
    for index, op in enumerate(seq):
        for role, _, _ in op.roles():
            if (index, role) not in taken:
                found.append(f"lane {lane}: {role} of {op} is never captured")

    writes.sort(key=lambda w: w[0])
    reads = []
    kinds = kind_reads()
    for index, op in enumerate(seq):
        start = starts[index]
        parity = index % 2
        xd_cycles = set()
        for offset, memory, role, element in kinds[op.kind]:
            cycle = start + offset
            if memory in ("XP", "D"):
                key = (memory + "-read", cycle)
                if key in port_use:
                    found.append(f"lane {lane} cycle {cycle}: two reads of the X/D memory")
                port_use[key] = str(op)
            if role == "P":
                tag = ("pivot", op.level)
                reads.append((cycle, "P", (op.level % 2, element), tag, op, role, element))
            else:
                tag = dict((r, (b, v)) for r, b, v in op.roles())[role]
                reads.append((cycle, role, (parity, element), tag, op, role, element))

    # A block RAM word is never read and written in one cycle, even where the read would see the
    # right version.
    written_at = {(cycle, memory, slot) for cycle, memory, slot, _ in writes}
    for cycle, memory, slot, _, op, role, element in reads:
        if (cycle, memory, slot) in written_at:
            found.append(f"lane {lane} cycle {cycle}: {op} reads {role}[{element}] as it is written")

    # replay: a read at cycle c sees writes made at cycles up to c - 1
    reads.sort(key=lambda r: r[0])
    content = {}
    w = 0
    for cycle, memory, slot, tag, op, role, element in reads:
        while w < len(writes) and writes[w][0] < cycle:
            _, wmem, wslot, wtag = writes[w]
            content[(wmem, wslot)] = wtag
            w += 1
        have = content.get((memory, slot))
        if have != tag:
            found.append(f"lane {lane} cycle {cycle}: {op} reads {role}[{element}] "
                         f"as {have}, needs {tag}")
    return found[:50]


# ROM images for the RTL

LANE_ROM_WORDS = 128


def op_code(op):
    return (op.kind << 9) | (op.level << 6) | (op.block[0] << 3) | op.block[1]


# Fields of a tick word, lowest first, with their widths. A bank read is {valid, local, version},
# but only bank 0 carries the version, since the RTL reads the tag of no other bus. The pivot,
# copy-begin and end flags are adjacent and in this order.
TICK_FIELDS = [
    ("READ", 8 + 4 * (LANES - 1)),
    ("PRESTART", LANES),
    ("COPY", 10),
    ("PIVOT", 1),
    ("COPY_BEGIN", 1),
    ("END", 1),
    ("COPY_INDEX", 12),
    ("CAPTURE", 3 * LANES),
    ("GROUP", 2 * GROUPS),
]


def tick_fields():
    place, position = {}, 0
    for name, width in TICK_FIELDS:
        place[name] = position
        position += width
    return place, position


FIELD, TICK_BITS = tick_fields()


def read_field(bank):
    """Position and width of a bank's read field."""
    return (FIELD["READ"], 8) if bank == 0 else (FIELD["READ"] + 8 + 4 * (bank - 1), 4)


def tick_word(schedule, tick, lane_starts, writebacks, groups):
    word = 0
    for bank in range(LANES):
        entry = schedule.reads.get((bank, tick))
        if entry is not None:
            block, version = entry
            position, width = read_field(bank)
            field_value = (((1 << 3) | LOCAL[block]) << 4) | version
            word |= (field_value >> (8 - width)) << position
    for lane in range(LANES):
        if tick + FIRST_START in lane_starts[lane]:
            word |= 1 << (FIELD["PRESTART"] + lane)
    ports = schedule.copy_ports.get(tick, [None, None])
    for port, bank in enumerate(ports):
        if bank is not None:
            word |= ((1 << 4) | bank) << (FIELD["COPY"] + 5 * port)
            block, _ = schedule.reads.get((bank, tick)) or writebacks[(bank, tick)]
            word |= COPY_INDEX[block] << (FIELD["COPY_INDEX"] + 6 * port)
    for lane in range(LANES):
        cross = schedule.captures.get((lane, tick, "cross"))
        if cross is not None:
            word |= (1 if cross == "X" else 2) << (FIELD["CAPTURE"] + 3 * lane)
        if (lane, tick, "own") in schedule.captures:
            word |= 4 << (FIELD["CAPTURE"] + 3 * lane)
    for group in range(GROUPS):
        banks = groups.get((group, tick))
        if banks:
            word |= (min(banks) // GROUPS) << (FIELD["GROUP"] + 2 * group)
    if tick in schedule.pivot_ticks:
        word |= 1 << FIELD["PIVOT"]
    if tick == schedule.copy_begin:
        word |= 1 << FIELD["COPY_BEGIN"]
    if tick == schedule.end:
        word |= 1 << FIELD["END"]
    return word


def rom_images(schedule):
    lane_starts = {lane: {schedule.starts[op] for op in schedule.ops_of_lane(lane)}
                   for lane in range(LANES)}
    writebacks = {(op.lane, writeback_tick(op, start)): (op.block, op.level + 1)
                  for op, start in schedule.starts.items()}
    groups = group_selects(schedule)
    ticks = [tick_word(schedule, tick, lane_starts, writebacks, groups) for tick in range(schedule.end + 1)]
    lanes = []
    for lane in range(LANES):
        seq = schedule.ops_of_lane(lane)
        lanes.append([op_code(op) for op in seq])
    return ticks, lanes


def write_roms(schedule, tick_path, package_path):
    ticks, lanes = rom_images(schedule)
    if len(ticks) > ROM_WORDS:
        raise ValueError(f"schedule of {len(ticks)} ticks exceeds the {ROM_WORDS}-word ROM")
    command = "python3 -m uws.schedule --rom rtl/engine/engine_ticks.hex rtl/engine/engine_schedule.sv"
    with open(tick_path, "w") as handle:
        handle.write(f"// generated by {command}, do not edit\n")
        for word in ticks:
            handle.write(f"{word:0{(TICK_BITS + 3) // 4}x}\n")
    with open(package_path, "w") as handle:
        handle.write(f"// generated by {command}, do not edit\n")
        handle.write("package engine_schedule;\n\n")
        handle.write(f"  localparam int TICKS = {len(ticks)};\n")
        handle.write(f"  localparam int TICK_BITS = {TICK_BITS};\n\n")
        handle.write("  // every tick word, word t at t * TICK_BITS, for the initial contents of the tick ROM\n")
        image = sum(word << (TICK_BITS * tick) for tick, word in enumerate(ticks))
        handle.write(f"  localparam logic [{len(ticks) * TICK_BITS - 1}:0] TICK_IMAGE =\n")
        handle.write(f"    {len(ticks) * TICK_BITS}'h{image:0{(len(ticks) * TICK_BITS + 3) // 4}x};\n\n")
        handle.write("  // tick word fields\n")
        for name, _ in TICK_FIELDS:
            handle.write(f"  localparam int FIELD_{name} = {FIELD[name]};\n")
        handle.write("\n")
        handle.write("  // {valid, kind, level, bi, bj} of the index-th op of a lane\n")
        handle.write("  function automatic logic [11:0] lane_op(input int lane, input int index);\n")
        handle.write("    case (lane)\n")
        for lane in range(LANES):
            codes = lanes[lane]
            if len(codes) > LANE_ROM_WORDS:
                raise ValueError(f"lane {lane} has {len(codes)} operations")
            handle.write(f"      {lane}:\n")
            handle.write("        case (index)\n")
            for index, code in enumerate(codes):
                handle.write(f"          {index}: return 12'h{0x800 | code:03x};\n")
            handle.write("          default: return 12'h000;\n")
            handle.write("        endcase\n")
        handle.write("      default: return 12'h000;\n")
        handle.write("    endcase\n")
        handle.write("  endfunction\n\n")
        handle.write("  // {copy half, index in the half} of block bi * 8 + bj\n")
        handle.write("  function automatic logic [5:0] copy_slot(input logic [5:0] block);\n")
        handle.write("    case (block)\n")
        for bi in range(BLOCKS):
            for bj in range(BLOCKS):
                slot = (copy_bank_of((bi, bj)) << 5) | COPY_INDEX[(bi, bj)]
                handle.write(f"      6'd{8 * bi + bj}: return 6'd{slot};\n")
        handle.write("      default: return 6'd0;\n")
        handle.write("    endcase\n")
        handle.write("  endfunction\n\n")
        handle.write("endpackage\n")


# planted hazard: the first Schur op that takes a forwarded row panel result starts a tick early

def plant_hazard(schedule):
    starts = dict(schedule.starts)
    for op in sorted(starts, key=lambda op: starts[op]):
        if op.kind == SCHUR and op.level == 1:
            starts[op] -= 1
            return replace(schedule, starts=starts), op
    raise RuntimeError("no operation to move")


def report(schedule, result):
    lines = []
    lines.append(f"inversion: {result.cycles} cycles, {len(schedule.starts)} lane operations, "
                 f"{schedule.end} ticks of {TICK} cycles")
    busy = result.busy / (LANES * result.cycles)
    lines.append(f"lane busy: {result.busy} lane cycles, {100 * busy:.1f}% of {LANES} lanes")
    useful = BLOCKS * 63 * 64
    lines.append(f"useful work: {useful} CMAC, {100 * useful / (LANES * result.cycles):.1f}% of the lanes")
    lines.append(f"leaf latency {schedule.leaf_latency} cycles, stall {result.stall} cycles")
    for k, (cycles, slack) in enumerate(zip(result.level_cycles, result.pivot_slack)):
        lines.append(f"level {k}: pivot broadcast tick {schedule.pivot_ticks[k]}, "
                     f"{cycles} cycles, leaf slack {slack}")
    reads = len(schedule.reads)
    lines.append(f"bank reads: {reads} blocks, copy begins at tick {schedule.copy_begin}")
    lines.append(f"violations: {len(result.violations)}")
    lines.extend("  " + text for text in result.violations[:20])
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m uws.schedule")
    parser.add_argument("--report", action="store_true", help="print cycles and lane use")
    parser.add_argument("--leaf-latency", type=int, default=LEAF_LATENCY,
                        help="leaf latency the schedule is generated for")
    parser.add_argument("--check-latency", type=int, action="append", default=[],
                        help="also replay with this leaf latency")
    parser.add_argument("--plant-hazard", action="store_true",
                        help="check a copy with a Schur op moved a tick early; fails")
    parser.add_argument("--rom", nargs=2, metavar=("TICKS", "LANES"),
                        help="write the tick and lane ROM images")
    args = parser.parse_args(argv)

    schedule = generate(args.leaf_latency)
    if args.plant_hazard:
        schedule, moved = plant_hazard(schedule)
        print(f"planted: {moved} starts one tick early")
    result = check(schedule)
    status = 0 if not result.violations else 1
    if args.report or args.plant_hazard or status:
        print(report(schedule, result))
    for latency in args.check_latency:
        other = check(schedule, latency)
        print(f"leaf latency {latency}: {other.cycles} cycles, stall {other.stall}, "
              f"violations {len(other.violations)}")
        status |= 1 if other.violations else 0
    if args.rom and not status:
        write_roms(schedule, *args.rom)
    return status


if __name__ == "__main__":
    sys.exit(main())

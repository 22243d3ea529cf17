from dataclasses import replace

import pytest

from uws import schedule as sc


@pytest.fixture(scope="module")
def generated():
    return sc.generate()


def in_order(schedule):
    return sorted(schedule.starts, key=lambda op: (schedule.starts[op], op.lane))


def test_generated_schedule_is_clean(generated):
    result = sc.check(generated)
    assert result.violations == []
    assert len(generated.starts) == 8 * 64
    assert set(generated.starts) == set(sc.all_ops())


def test_every_block_stays_in_its_bank(generated):
    for (bank, _), (block, _) in generated.reads.items():
        assert sc.bank_of(*block) == bank
    for op in generated.starts:
        assert op.lane == sc.bank_of(*op.block)


def test_inversion_keeps_lanes_half_busy(generated):
    result = sc.check(generated)
    useful = 8 * 63 * 64
    assert useful == 32256
    assert result.cycles <= 7168
    assert useful / (9 * result.cycles) >= 0.5


def test_inversion_meets_cycle_budget(generated):
    # the budget of 6,000 cycles leaves a fifth of the 7,500-cycle group period
    assert sc.check(generated).cycles <= 6000


def test_nominal_leaf_does_not_stall(generated):
    result = sc.check(generated, sc.LEAF_LATENCY)
    assert result.stall == 0
    assert min(result.pivot_slack) >= 0


def test_slow_leaf_stalls_but_stays_correct(generated):
    fast = sc.check(generated)
    slow = sc.check(generated, sc.LEAF_LATENCY + 100)
    assert slow.violations == []
    assert slow.stall > 0
    assert slow.cycles == fast.cycles + slow.stall


# tick ROM image

def test_tick_word_fits_three_block_ram_columns():
    position = 0
    for name, width in sc.TICK_FIELDS:
        assert sc.FIELD[name] == position
        position += width
    assert position == sc.TICK_BITS <= 3 * 36
    # the RTL reads the pivot, copy-begin and end flags as one three-bit slice
    assert [sc.FIELD[name] for name in ("PIVOT", "COPY_BEGIN", "END")] == [sc.FIELD["PIVOT"] + i for i in range(3)]


def test_tick_words_carry_every_bank_read(generated):
    ticks, _ = sc.rom_images(generated)
    assert all(word >> sc.TICK_BITS == 0 for word in ticks)
    for tick, word in enumerate(ticks):
        for bank in range(sc.LANES):
            position, width = sc.read_field(bank)
            value = (word >> position) & ((1 << width) - 1)
            valid, local = value >> (width - 1), (value >> (width - 4)) & 7
            entry = generated.reads.get((bank, tick))
            if entry is None:
                assert valid == 0
                continue
            block, version = entry
            assert (valid, local) == (1, sc.LOCAL[block])
            if bank == 0:
                assert value & 15 == version


# planted hazards

def test_missing_operation_is_reported(generated):
    starts = dict(generated.starts)
    op = in_order(generated)[200]
    del starts[op]
    violations = sc.check(replace(generated, starts=starts)).violations
    assert any(str(op) in text for text in violations)


def test_planted_read_before_write(generated):
    # the first Schur reader of a row panel result starts before the result is written back
    k = 2
    row = sc.Op(sc.ROW, k, (k, k + 1))
    written = generated.starts[row] + row.duration + 1
    readers = [op for op in generated.starts
               if op.kind == sc.SCHUR and op.level == k and op.block[1] == k + 1]
    first = min(readers, key=lambda op: generated.starts[op])
    starts = dict(generated.starts)
    starts[first] = written - 2
    violations = sc.check(replace(generated, starts=starts)).violations
    need = str(((k, k + 1), k + 1))
    assert any(str(first) in text and need in text for text in violations), violations[:5]


def test_planted_bank_port_conflict(generated):
    # a bank read placed on the tick whose bus carries another operation's write-back
    op = in_order(generated)[100]
    tick = generated.starts[op] + op.duration + 1
    reads = dict(generated.reads)
    assert (op.lane, tick) not in reads
    reads[(op.lane, tick)] = (sc.bank_blocks(op.lane)[0], 0)
    violations = sc.check(replace(generated, reads=reads)).violations
    assert any(f"bank {op.lane}" in text for text in violations), violations[:5]


def test_planted_column_panel_before_schur_read(generated):
    # the column panel of (5, 3) writes its new version before the bank read of the old one
    k, i = 3, 5
    block = (i, k)
    column = sc.Op(sc.COLUMN, k, block)
    read_ticks = [tick for (bank, tick), (b, version) in generated.reads.items()
                  if b == block and version == k]
    assert read_ticks
    starts = dict(generated.starts)
    starts[column] = max(read_ticks) - column.duration - 3
    violations = sc.check(replace(generated, starts=starts)).violations
    assert any(str(block) in text and "version" in text for text in violations), violations[:5]


def test_planted_copy_overload(generated):
    ports = dict(generated.copy_ports)
    tick = min(ports)
    ports[tick] = list(ports[tick]) + [b for b in range(9) if b not in ports[tick]][:2]
    violations = sc.check(replace(generated, copy_ports=ports)).violations
    assert any(f"tick {tick}" in text for text in violations)


def test_planted_missing_copy_write(generated):
    ports = dict(generated.copy_ports)
    tick = max(ports)
    ports[tick] = [None] * len(ports[tick])
    violations = sc.check(replace(generated, copy_ports=ports)).violations
    assert any("misses" in text for text in violations), violations[:5]


def test_leaf_budget_is_the_last_latency_before_a_tick(generated):
    # one cycle more than the budget moves every broadcast to the next tick
    result = sc.check(generated, sc.LEAF_LATENCY + 1)
    assert result.violations == []
    assert result.stall == sc.LEVELS


def test_planted_late_direct_capture(monkeypatch, generated):
    # S and D captures written three cycles late land on the reads of the op before
    monkeypatch.setattr(sc, "DIRECT_CAPTURE_LATENCY", sc.DIRECT_CAPTURE_LATENCY + 3)
    violations = sc.check(generated).violations
    assert any("as it is written" in text for text in violations), violations[:5]


def test_planted_pivot_buffer_overwrite(generated):
    # the broadcast of level 2 moved to just before the P' of level 3 arrives
    ticks = list(generated.pivot_ticks)
    ticks[2] = ticks[3] - 3
    violations = sc.check(replace(generated, pivot_ticks=ticks)).violations
    assert any("P' element" in text and "level 3" in text for text in violations), violations[:5]


def test_planted_longer_pivot_read(monkeypatch, generated):
    # a P' buffer read a cycle longer puts P' on the lanes' X and P' port with the X captures
    monkeypatch.setattr(sc, "PIVOT_READ_AHEAD", sc.PIVOT_READ_AHEAD + 1)
    violations = sc.check(generated).violations
    assert any("meets pivot" in text for text in violations), violations[:5]


def test_planted_broadcast_during_leaf_write(monkeypatch, generated):
    # a broadcast of level 3 two ticks early, with no stall, addresses element 0 as it is written
    monkeypatch.setattr(sc, "PIVOT_SETUP", -40)
    ticks = list(generated.pivot_ticks)
    ticks[3] -= 2
    violations = sc.check(replace(generated, pivot_ticks=ticks)).violations
    assert any("of level 3" in text and "as the broadcast reads it" in text for text in violations), violations[:5]


def test_planted_early_operand_reads(monkeypatch, generated):
    # operand reads three cycles early find captures that have not been written
    monkeypatch.setattr(sc, "OPERAND_READ_DELAY", sc.OPERAND_READ_DELAY - 3)
    violations = sc.check(generated).violations
    assert any("reads" in text for text in violations), violations[:5]

#!/usr/bin/env python3
# Reference model unit checks

import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import merbabu_model as model  # noqa: E402
from merbabu_model import Hit  # noqa: E402

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def grid(cells, rows=32):
    """An event whose sums are zero except for the given cells."""
    sums = [[0] * rows for _ in range(model.COLUMNS)]
    for (column, row), value in cells.items():
        sums[column][row] = value
    return model.Event(tag=0x5A5, hits=0, touched=list(range(model.COLUMNS)), sums=sums)


def peaks(cells, threshold=1):
    event = grid(cells)
    model.scan(event, threshold)
    return [(column, row) for column, row, _, _, _ in event.peaks]


@check
def window_base_column():
    config = model.Config()
    config.write(model.WINDOW, 4 << 16 | 100)
    assert config.base_column(0, 99) == 0
    assert config.base_column(0, 100) == 0
    assert config.base_column(0, 116) == 1
    assert config.base_column(0, 100 + 28 * 16) == 28
    assert config.base_column(0, 100 + 29 * 16) == 28
    assert config.base_column(0, 0xFFFF) == 28

    # reset value: offset 0, shift 11
    assert config.base_column(1, 2048) == 1
    assert config.base_column(1, 0xFFFF) == 28


@check
def vote_arithmetic():
    config = model.Config()
    config.write(model.WEIGHT_CFG, 2 << 8 | 96)
    config.write(model.TABLE + 4 * 6, 100)
    config.write(model.intercept_address(3, model.intercept_index(0, 1, 7)), model.intercept_word(1000, 2000))

    # du = 3, dz = -4, d2 = 25, k = 25 >> 2 = 6, vote = 100 * 96 >> 6
    assert config.vote(3, 1, 7, Hit(u=1003, z=1996, layer=0, tag=0)) == 150


@check
def difference_saturation_and_shift():
    config = model.Config()
    for k in range(model.TABLE_SIZE):
        config.write(model.TABLE + 4 * k, k + 1)
    config.write(model.intercept_address(0, 0), model.intercept_word(5000, 0))
    hit = Hit(u=0, z=0xFFFF, layer=0, tag=0)

    # both magnitudes clamp to 1023, so d2 = 2 * 1023 * 1023 = 2,093,058
    for dist_shift, k in ((0, 31), (16, 31), (17, 15), (20, 1), (21, 0), (31, 0)):
        config.write(model.WEIGHT_CFG, dist_shift << 8 | 64)
        assert config.vote(0, 0, 0, hit) == k + 1, (dist_shift, config.vote(0, 0, 0, hit))

    # largest vote
    config.write(model.WEIGHT_CFG, 255)
    config.write(model.TABLE, 255)
    config.write(model.intercept_address(0, 0), model.intercept_word(0, 0xFFFF))
    assert config.vote(0, 0, 0, hit) == 1016


def single_cell_engine():
    """Every hit at (100, 100) on layer 0 votes 1016 in cell (0, 0) only."""
    config = model.Config()
    config.write(model.WEIGHT_CFG, 255)
    config.write(model.TABLE, 255)
    for lane in range(model.LANES):
        for row_bit in (0, 1):
            for column in range(4):
                config.write(model.intercept_address(lane, model.intercept_index(0, row_bit, column)),
                             model.intercept_word(60000, 60000))
    config.write(model.intercept_address(0, 0), model.intercept_word(100, 100))
    return model.Engine(config)


@check
def sum_saturation_and_count():
    engine = single_cell_engine()
    for n in range(66):
        engine.accept(Hit(u=100, z=100, layer=0, tag=1, last=n == 65).encode())
    event = engine.events[0]

    # 64 * 1016 = 65,024, the 65th hit overflows and the 66th adds to 65,535
    assert event.sums[0][0] == 65535
    assert engine.counters[model.SAT_COUNT] == 2
    assert event.borderline_updates == 0
    assert event.peaks == [(0, 0, 0, 0, 65535)]

    # the next event starts from zero
    engine.accept(Hit(u=100, z=100, layer=0, tag=2, last=True).encode())
    assert engine.events[1].sums[0][0] == 1016
    assert engine.counters[model.SAT_COUNT] == 2
    assert engine.counters[model.HIT_COUNT] == 67
    assert engine.counters[model.EVENT_COUNT] == 2
    assert engine.counters[model.CAND_COUNT] == 2


@check
def open_event_waits():
    engine = single_cell_engine()
    assert engine.accept(Hit(u=100, z=100, layer=0, tag=7).encode()) is None
    assert engine.counters[model.EVENT_COUNT] == 0
    event = engine.accept(Hit(u=100, z=100, layer=0, tag=9, last=True).encode())
    assert event.tag == 9 and event.sums[0][0] == 2032


@check
def plateau_ties():
    assert peaks({(5, 5): 10, (6, 5): 10}) == [(5, 5)]
    assert peaks({(5, 5): 10, (5, 6): 10}) == [(5, 5)]
    assert peaks({(5, 5): 10, (6, 6): 10}) == [(5, 5)]
    assert peaks({(5, 6): 10, (6, 5): 10}) == [(5, 6)]
    assert peaks({(5, 5): 10, (6, 5): 10, (5, 6): 10, (6, 6): 10}) == [(5, 5)]

    # a plateau that is not convex gives two peaks
    assert peaks({(5, 5): 10, (6, 6): 10, (5, 7): 10}) == [(5, 5), (5, 7)]

    # a higher later neighbour wins
    assert peaks({(5, 5): 10, (6, 6): 11}) == [(6, 6)]


@check
def threshold_rule():
    assert peaks({(3, 3): 256}, threshold=256) == [(3, 3)]
    assert peaks({(3, 3): 255}, threshold=256) == []
    assert peaks({}, threshold=0) == []
    assert peaks({(3, 3): 1}, threshold=0) == [(3, 3)]


@check
def grid_edges():
    corners = {(0, 0): 10, (31, 0): 10, (0, 31): 10, (31, 31): 10}
    assert peaks(corners) == [(0, 0), (0, 31), (31, 0), (31, 31)]

    # outside cells add nothing: S = 15, Mx = 5, x = trunc(640 / 15)
    event = grid({(0, 0): 10, (1, 0): 5})
    assert model.centroid(event, 0, 0) == (15, 42, 0)


@check
def division_toward_zero():
    assert model.divide(5, 15) == 42
    assert model.divide(-5, 15) == -42
    assert model.divide(-1, 3) == -42
    assert model.divide(1, 1) == 128
    assert model.divide(-1, 1) == -128
    assert model.divide(0, 7) == 0

    # Mx = -5 and My = 3 over S = 18
    event = grid({(10, 10): 10, (9, 10): 5, (10, 11): 3})
    assert model.centroid(event, 10, 10) == (18, -35, 21)


@check
def candidate_format():
    word = model.candidate_word(tag=0xABC, column=31, row=0, x=-42, y=128, total=70000, number=300)
    assert word == 0xFFFF_FF40_7581_FABC, hex(word)
    fields = model.candidate_fields(word)
    assert fields == dict(tag=0xABC, column=31, row=0, x=-42, y=128, total=65535, number=255)


@check
def candidate_number_reaches_255():
    event = grid({(c, r): 1 for c in range(0, 32, 2) for r in range(0, 32, 2)})
    model.scan(event, 1)
    numbers = [model.candidate_fields(word)["number"] for word in event.candidates]
    assert numbers == list(range(256))


@check
def hit_fields():
    word = 1 << 47 | 1 << 46 | 0xABC << 34 | 3 << 32 | 0x1234 << 16 | 0xFEDC
    hit = Hit.decode(word)
    assert (hit.u, hit.z, hit.layer, hit.tag, hit.last, hit.reserved) == (0xFEDC, 0x1234, 3, 0xABC, True, 1)
    assert hit.encode() == word


@check
def register_responses():
    registers = model.Registers(model.Config())
    assert registers.transfer(model.ID, False) == ("OKAY", 0x4D54_0010)
    assert registers.transfer(model.THRESHOLD, False) == ("OKAY", 0x100)
    assert registers.transfer(model.WINDOW + 8, False) == ("OKAY", 0x000B_0000)
    assert registers.transfer(model.ID, True, 1)[0] == "ERROR"
    assert registers.transfer(model.HIT_COUNT, True, 1)[0] == "ERROR"
    assert registers.transfer(0x0034, False)[0] == "ERROR"
    assert registers.transfer(model.THRESHOLD + 2, False)[0] == "ERROR"
    assert registers.transfer(model.THRESHOLD, False, size=1)[0] == "ERROR"
    assert registers.transfer(model.THRESHOLD, False, in_reset=True)[0] == "ERROR"

    # settings are locked while the engine runs or is busy
    address = model.intercept_address(15, 255)
    assert registers.transfer(address, True, 0x1234_5678) == ("OKAY", 0)
    assert registers.transfer(model.CTRL, True, 1) == ("OKAY", 0)
    assert registers.transfer(address, False)[0] == "ERROR"
    assert registers.transfer(address, True, 0)[0] == "ERROR"
    assert registers.transfer(model.TABLE, True, 9)[0] == "ERROR"
    assert registers.transfer(model.TABLE, False) == ("OKAY", 0)
    assert registers.transfer(model.THRESHOLD, True, 7) == ("OKAY", 0)
    assert registers.transfer(model.CTRL, True, 0) == ("OKAY", 0)
    assert registers.transfer(model.WINDOW, True, 5, idle=False)[0] == "ERROR"
    assert registers.transfer(address, False) == ("OKAY", 0x1234_5678)

    # clear reads back as 0
    registers.engine.count(model.HIT_COUNT, 5)
    assert registers.transfer(model.CTRL, True, 3) == ("OKAY", 0)
    assert registers.transfer(model.CTRL, False) == ("OKAY", 1)
    assert registers.transfer(model.HIT_COUNT, False) == ("OKAY", 0)


@check
def masked_lane_votes_zero():
    engine = single_cell_engine()
    engine.config.write(model.LANE_MASK, 1)
    for n in range(66):
        engine.accept(Hit(u=100, z=100, layer=0, tag=1, last=n == 65).encode())

    # lane 0 holds the only voting word, so nothing adds up and nothing saturates
    event = engine.events[0]
    assert event.sums[0][0] == 0
    assert event.touched == [0, 1, 2, 3]
    assert engine.counters[model.SAT_COUNT] == 0
    assert engine.counters[model.CAND_COUNT] == 0

    # the masked lane still reads its words
    del engine.config.intercept[(0, model.intercept_index(0, 1, 3))]
    try:
        engine.accept(Hit(u=100, z=100, layer=0, tag=2, last=True).encode())
    except model.UndefinedIntercept:
        pass
    else:
        raise AssertionError("a masked lane's unwritten word went unnoticed")


def track_between_rows_6_and_7(column=10):
    cells = {}
    for row, value in zip(range(4, 10), (40, 400, 1000, 1000, 400, 40)):
        cells[(column, row)] = value
        cells[(column - 1, row)] = cells[(column + 1, row)] = value // 2
    return cells


@check
def track_across_masked_lane():
    # without a mask: one peak, the first of the two equal cells
    assert peaks(track_between_rows_6_and_7(), threshold=256) == [(10, 6)]

    # lane 3 masked: rows 6 and 7 read 0
    cells = {cell: v for cell, v in track_between_rows_6_and_7().items() if cell[1] not in (6, 7)}
    event = grid(cells)
    model.scan(event, 256)
    assert [(c, r, y) for c, r, _, y, _ in event.peaks] == [(10, 5, -11), (10, 8, 11)]

    # the rule drops both, and they take no candidate number
    event = grid(cells)
    model.scan(event, 256, lane_mask=1 << 3)
    assert event.peaks == [] and event.candidates == []
    assert event.dropped == [(10, 5), (10, 8)]


@check
def masked_rows_at_grid_edges():
    # peaks on every even row of column 4 and every odd row of column 8
    cells = {(4, r): 50 for r in range(0, 32, 2)}
    cells.update({(8, r): 50 for r in range(1, 32, 2)})
    for lane_mask, dropped in ((1, {0, 1, 2}), (1 << 15, {29, 30, 31}), (1 << 7, {13, 14, 15, 16}),
                               (0b11 << 4, {7, 8, 9, 10, 11, 12})):
        event = grid(cells)
        model.scan(event, 1, lane_mask)
        assert {row for _, row in event.dropped} == dropped, (lane_mask, event.dropped)
        kept = [(column, row) for column, row, _, _, _ in event.peaks]
        assert kept == sorted(cell for cell in cells if cell[1] not in dropped)
        numbers = [model.candidate_fields(word)["number"] for word in event.candidates]
        assert numbers == list(range(32 - len(dropped)))


@check
def lane_mask_register():
    registers = model.Registers(model.Config())
    engine = registers.engine
    assert registers.transfer(model.LANE_MASK, False) == ("OKAY", 0)
    assert registers.transfer(model.LANE_MASK, True, 0xFFFF_FFFF) == ("OKAY", 0)
    assert registers.transfer(model.LANE_MASK, False) == ("OKAY", 0xFFFF)
    assert registers.transfer(model.LANE_MASK, True, 0x0008) == ("OKAY", 0)

    # refused while running or busy, read at any time
    assert registers.transfer(model.CTRL, True, 1) == ("OKAY", 0)
    assert registers.transfer(model.LANE_MASK, True, 0)[0] == "ERROR"
    assert registers.transfer(model.LANE_MASK, False, idle=False) == ("OKAY", 0x0008)
    assert registers.transfer(model.CTRL, True, 0) == ("OKAY", 0)
    assert registers.transfer(model.LANE_MASK, True, 0, idle=False)[0] == "ERROR"

    # refused while an event is open, even stopped and idle
    engine.config.intercept.update({(lane, index): 0 for lane in range(model.LANES) for index in range(256)})
    engine.accept(Hit(u=100, z=100, layer=0, tag=1).encode())
    assert registers.transfer(model.STATUS, False) == ("OKAY", 0x0001_0002)
    assert registers.transfer(model.LANE_MASK, True, 0)[0] == "ERROR"
    assert registers.transfer(model.LANE_MASK, False) == ("OKAY", 0x0008)

    # taken once the event's last hit is in
    engine.accept(Hit(u=100, z=100, layer=0, tag=1, last=True).encode())
    assert registers.transfer(model.STATUS, False) == ("OKAY", 0x0000_0002)
    assert registers.transfer(model.LANE_MASK, True, 0) == ("OKAY", 0)
    assert registers.transfer(model.LANE_MASK, False) == ("OKAY", 0)


@check
def counters_wrap():
    engine = model.Engine(model.Config())
    engine.count(model.SAT_COUNT, 0xFFFF_FFFF)
    engine.count(model.SAT_COUNT, 2)
    assert engine.counters[model.SAT_COUNT] == 1


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"PASS {function.__name__}")
    print(f"model: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

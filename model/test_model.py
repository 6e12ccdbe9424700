# Paihia-PEC reference model tests

import os
import random
import time

import pytest

import gen_cases
import pec_model as pm
import raster_cycles


def params(cols=1, rows=1, back=(2048,), mid=(1024,), back_weight=4096, mid_weight=2048,
           forward=16, dose_min=0, dose_max=511, target=300):
    return pm.TileParams(cols, rows, back, mid, back_weight, mid_weight, forward, dose_min, dose_max, target)


def record(x, y, width_m1=15, height_m1=15, start_dose=64, excluded=False):
    return pm.ShotRecord.from_word(pm.shot_word(x, y, width_m1, height_m1, start_dose), excluded)


def program(engine, back=(2048,), mid=(1024,), back_weight=4096, mid_weight=2048, forward=16,
            dose_min=0, dose_max=511, targets=(300, 300, 300, 300)):
    for slot in range(pm.COEF_SLOTS):
        engine.reg_write(pm.REG_BACK_COEF + slot, back[slot] if slot < len(back) else 0)
        engine.reg_write(pm.REG_MID_COEF + slot, mid[slot] if slot < len(mid) else 0)
    engine.reg_write(pm.REG_BACK_WEIGHT, back_weight)
    engine.reg_write(pm.REG_MID_WEIGHT, mid_weight)
    engine.reg_write(pm.REG_FORWARD, forward)
    engine.reg_write(pm.REG_DOSE_MIN, dose_min)
    engine.reg_write(pm.REG_DOSE_MAX, dose_max)
    for slot, target in enumerate(targets):
        engine.reg_write(pm.REG_TARGET + slot, target)


def send_tile(engine, cols, rows, shots, target_select=0):
    engine.word(pm.header_word(cols, rows, target_select))
    for shot in shots:
        engine.word(shot)
    engine.word(pm.end_word())


def words_of(engine):
    return [item for item in engine.expected if item != "flush"]


# one shot in a 1 x 1 tile

def test_one_shot_in_one_sample_tile():
    # d = 128 * 16 * 16 / 64 = 512, f_back = 256, g_back = 128, f_mid = 128, g_mid = 32,
    # e = 128 + 32 / 2 = 144, E = 144 + 16 * 128 / 16 = 272, q = 128 * 300 / 272 = 141
    trace = []
    words = pm.tile_words([record(0, 0)], params(), 11, trace=trace)
    assert trace[0]["density"] == [[512]]
    assert trace[0]["exposure"] == [[144]]
    assert trace[0]["new"] == [141]

    # d = 564, g_back = 141, g_mid = 35, e = 141 + 17 = 158, E = 299, q = 42300 / 299 = 141
    assert trace[1]["density"] == [[564]]
    assert trace[1]["exposure"] == [[158]]
    assert trace[1]["new"] == [141]
    assert words == [pm.output_word(0, 71, last=True)]
    assert words == [0x147000]


# words and records

def test_header_and_shot_fields():
    assert pm.header_word(128, 64, 3) == (1 << 62) | (3 << 16) | (63 << 8) | 127
    shot = pm.shot_word(0x7FF, 0x3FF, 0xA, 0x5, 0xC3)
    assert shot == (2 << 62) | (0xC3 << 48) | (0x5 << 36) | (0xA << 32) | (0x3FF << 16) | 0x7FF
    assert pm.end_word() == 3 << 62


def test_record_layout_and_starting_dose():
    shot = pm.ShotRecord.from_word(pm.shot_word(0x5A5, 0x2C3, 9, 6, 200), True)
    assert shot.dose == 400
    packed = shot.pack()
    assert packed == 0x5A5 | (0x2C3 << 11) | (9 << 21) | (6 << 25) | (400 << 29) | (1 << 38)
    assert packed < 1 << 39
    again = pm.ShotRecord.unpack(packed)
    assert (again.x, again.y, again.width_m1, again.height_m1, again.dose, again.excluded) == \
        (0x5A5, 0x2C3, 9, 6, 400, True)


def test_ignored_bits_of_a_shot_word():
    engine = pm.Engine()
    program(engine)
    plain = pm.shot_word(3, 4, 15, 15, 64)
    noisy = plain | (0xF << 11) | (0x3F << 26) | (0xFF << 40) | (0x3F << 56)
    send_tile(engine, 1, 1, [plain])
    send_tile(engine, 1, 1, [noisy])
    assert engine.expected[0] == engine.expected[1]


def test_output_word_fields():
    assert pm.output_word(5, 0xAB, last=True) == 0x1AB005
    assert pm.output_word(0xFFF, 0xFF, error=True) == 0x2FFFFF
    assert pm.EMPTY_TILE_WORD == 0x500000
    fields = pm.decode_output(0x3AB005)
    assert fields == {"sequence": 5, "dose_class": 0xAB, "last": 1, "error": 1, "empty": 0, "spare": 0}


# rasterization

def test_overlap_within_one_column():
    assert pm.overlaps(16 * 3 + 4, 12, 128) == [(3, 12)]
    assert pm.overlaps(16 * 3, 16, 128) == [(3, 16)]


def test_overlap_across_two_columns():
    assert pm.overlaps(16 * 3 + 15, 2, 128) == [(3, 1), (4, 1)]
    assert pm.overlaps(16 * 3 + 8, 16, 128) == [(3, 8), (4, 8)]


def test_area_beyond_last_column_and_row_dropped():
    # x = 127.5 of width 1 keeps half of its area, in column 127 only
    assert pm.overlaps(127 * 16 + 8, 16, 128) == [(127, 8)]
    assert pm.overlaps(63 * 16 + 8, 16, 64) == [(63, 8)]
    shot = record(127 * 16 + 8, 63 * 16 + 8, start_dose=255)
    density = pm.rasterize([shot], [shot.dose], 128, 64)
    assert density[63][127] == 510 * 8 * 8 // 64
    assert sum(map(sum, density)) == 510


def test_sample_value_truncates_each_sample():
    # dose 7 over 3 x 5 sixteenths gives 105 / 64 = 1, and 7 over 13 x 5 gives 455 / 64 = 7
    shot = pm.ShotRecord(13, 0, 15, 4, 7, False)
    density = pm.rasterize([shot], [7], 2, 1)
    assert density == [[1, 7]]


def test_density_saturates_in_sequence():
    shots = [record(48, 48, start_dose=255) for _ in range(33)]
    density = pm.rasterize(shots, [shot.dose for shot in shots], 8, 8)
    assert density[3][3] == 0xFFFF
    shots = shots[:32]
    density = pm.rasterize(shots, [shot.dose for shot in shots], 8, 8)
    assert density[3][3] == 32 * 2040


def test_excluded_shot_left_out_of_rasterization():
    shots = [record(0, 0), record(16, 0, excluded=True)]
    density = pm.rasterize(shots, [128, 500], 2, 1)
    assert density == [[512, 0]]


# filters

def test_row_filter_spreads_an_impulse():
    grid = [[0, 0, 1000, 0, 0]]
    assert pm.row_filter(grid, [2048, 1024, 512, 0, 0, 0], 5) == [[125, 250, 500, 250, 125]]


def test_row_filter_zero_outside_the_tile():
    assert pm.row_filter([[1000]], [2048, 4095, 4095, 4095, 4095, 4095], 5) == [[500]]
    assert pm.row_filter([[1000, 0]], [0, 4095, 0, 0, 0, 0], 5) == [[0, 999]]


def test_row_filter_saturates():
    assert pm.row_filter([[0xFFFF, 0xFFFF]], [4095, 4095, 0, 0, 0, 0], 5) == [[0xFFFF, 0xFFFF]]
    # 4095 * 16 + 4095 * 16 = 131040, / 4096 = 31
    assert pm.row_filter([[16, 16]], [4095, 4095, 0, 0, 0, 0], 5) == [[31, 31]]


def test_column_filter_spreads_and_clips():
    grid = [[0], [1000], [0]]
    assert pm.column_filter(grid, [2048, 1024, 0, 0, 0, 0], 5) == [[250], [500], [250]]
    assert pm.column_filter([[0xFFFF], [0xFFFF]], [4095, 4095, 0, 0, 0, 0], 5) == [[0xFFFF], [0xFFFF]]


def test_exposure_weights_and_saturation():
    tile = params(cols=1, rows=1, back=(4096 // 2,), mid=(4095,), back_weight=2048, mid_weight=1024)
    # d = 400: g_back = 100, g_mid = 399 * 4095 / 4096 = 398, e = 50 + 99 = 149
    assert pm.exposure_grid([[400]], tile, 5) == [[149]]
    loud = params(back=(4095,), mid=(4095,), back_weight=0xFFFF, mid_weight=0xFFFF)
    assert pm.exposure_grid([[0xFFFF]], loud, 5) == [[0xFFFF]]


# dose update

EXPOSURE_2X2 = [[100, 200], [300, 400]]


def test_bilinear_at_the_corner_of_four_samples():
    tile = params(cols=2, rows=2, forward=32, target=900)
    shot = record(8, 8, 15, 15)
    # E_i = (16 * (16 * 100 + 16 * 200) + 16 * (16 * 300 + 16 * 400)) / 1024 = 250, plus 32 * 100 / 16
    assert pm.shot_exposure(shot, 100, EXPOSURE_2X2, tile) == 450
    assert pm.new_dose(shot, 100, EXPOSURE_2X2, tile) == 200


def test_bilinear_weights_nearer_samples_more():
    tile = params(cols=2, rows=2, forward=0)
    # u = 8 gives fx = 8: (16 * (24 * 100 + 8 * 200) + 16 * (24 * 300 + 8 * 400)) / 1024 = 225
    assert pm.shot_exposure(record(4, 8, 15, 15), 100, EXPOSURE_2X2, tile) == 225
    # v = 4 gives fy = 4: (28 * (32 * 100) + 4 * (32 * 300)) / 1024 = 125
    assert pm.shot_exposure(record(0, 2, 15, 15), 100, [[100, 100], [300, 300]], tile) == 125


def test_bilinear_clamps_before_the_first_column():
    tile = params(cols=2, rows=2, forward=0)
    # u = -6 gives i0 = -1 and fx = 26, both columns clamp to 0; v = 25 gives fy = 25
    shot = record(4, 20, 1, 0)
    assert pm.shot_exposure(shot, 100, EXPOSURE_2X2, tile) == (7 * 32 * 100 + 25 * 32 * 300) // 1024


def test_bilinear_clamps_after_the_last_row_and_column():
    tile = params(cols=2, rows=2, forward=0)
    shot = record(31, 31, 0, 0)
    assert pm.shot_exposure(shot, 100, EXPOSURE_2X2, tile) == 400


def test_forward_term_truncates():
    tile = params(cols=2, rows=2, forward=3)
    zero = [[0, 0], [0, 0]]
    assert pm.shot_exposure(record(0, 0), 5, zero, tile) == 0
    assert pm.shot_exposure(record(0, 0), 6, zero, tile) == 1


def test_zero_exposure_gives_dose_max():
    tile = params(cols=2, rows=2, forward=0, dose_min=20, dose_max=300, target=1000)
    zero = [[0, 0], [0, 0]]
    assert pm.new_dose(record(0, 0), 100, zero, tile) == 300
    assert pm.new_dose(record(0, 0), 0, zero, tile) == 300


def test_dose_limits():
    exposure = [[1000, 1000], [1000, 1000]]
    shot = record(0, 0)
    assert pm.new_dose(shot, 100, exposure, params(2, 2, forward=0, target=2000)) == 200
    assert pm.new_dose(shot, 100, exposure, params(2, 2, forward=0, target=2000, dose_min=250)) == 250
    assert pm.new_dose(shot, 100, exposure, params(2, 2, forward=0, target=2000, dose_max=150)) == 150
    assert pm.new_dose(shot, 511, exposure, params(2, 2, forward=0, target=0xFFFF)) == 511

    # DOSE_MIN above DOSE_MAX gives DOSE_MAX, because the lower limit is applied first
    assert pm.new_dose(shot, 100, exposure, params(2, 2, forward=0, target=2000, dose_min=300, dose_max=120)) == 120


def test_passes_write_back_twice():
    rng = random.Random(5)
    shots = [record(rng.randrange(8 * 16), row * 16 + rng.randrange(16), rng.randrange(16), rng.randrange(16),
                    rng.randint(10, 255)) for row in range(6) for _ in range(4)]
    tile = params(8, 6, back=(900, 700, 400, 200, 90, 30), mid=(2000, 900, 150), forward=12, target=420)
    trace = []
    words = pm.tile_words(shots, tile, 11, trace=trace)
    assert [step["pass"] for step in trace] == [1, 2, 3]
    assert trace[0]["doses"] == [shot.dose for shot in shots]
    assert trace[1]["doses"] == trace[0]["new"]
    assert trace[2]["doses"] == trace[1]["new"]
    assert [pm.decode_output(word)["dose_class"] for word in words] == [min(255, (dose + 1) >> 1) for dose in trace[2]["new"]]


# taps

def test_nine_taps_ignore_the_sixth_coefficient():
    impulse = [[0] * 5 + [1000] + [0] * 5]
    coef = [0, 0, 0, 0, 0, 4095]
    assert pm.row_filter(impulse, coef, pm.half_width(11))[0][0] == 999
    assert pm.row_filter(impulse, coef, pm.half_width(9))[0][0] == 0

    rng = random.Random(9)
    shots = [record(rng.randrange(24 * 16), row * 16 + rng.randrange(16), rng.randrange(16), rng.randrange(16),
                    rng.randint(10, 255)) for row in range(10) for _ in range(8)]
    first = params(24, 10, back=(700, 600, 450, 300, 150, 0), mid=(1800, 900, 200, 20, 5, 0), target=450)
    second = params(24, 10, back=(700, 600, 450, 300, 150, 2000), mid=(1800, 900, 200, 20, 5, 1000), target=450)
    assert pm.tile_words(shots, first, 9) == pm.tile_words(shots, second, 9)
    assert pm.tile_words(shots, first, 11) != pm.tile_words(shots, second, 11)


@pytest.mark.parametrize("taps", [9, 11])
def test_full_tile_at_each_tap_count(taps):
    rng = random.Random(taps)
    engine = pm.Engine(taps)
    program(engine, back=gen_cases.WORKLOAD_BACK, mid=gen_cases.WORKLOAD_MID, back_weight=2458,
            mid_weight=1024, forward=16, dose_min=32, dose_max=496, targets=(400, 0, 0, 0))
    shots = gen_cases.row_shots(rng, 128, 64, 64)
    began = time.time()
    send_tile(engine, 128, 64, shots)
    elapsed = time.time() - began
    words = words_of(engine)
    assert len(words) == 4096
    assert [word & 0xFFF for word in words] == list(range(4096))
    assert elapsed < 5.0
    classes = [pm.decode_output(word)["dose_class"] for word in words]
    assert 16 <= min(classes) and max(classes) <= 248
    assert len(set(classes)) > 50


def test_taps_out_of_range():
    with pytest.raises(ValueError):
        pm.Engine(13)


# tile rules

def test_exclusion_by_row_order():
    engine = pm.Engine()
    program(engine)
    rows = [5, 30, 6, 7, 31]
    shots = [pm.shot_word(16, row * 16, 15, 15, 40 + row) for row in rows]
    send_tile(engine, 4, 40, shots)
    flags = [pm.decode_output(word)["error"] for word in words_of(engine)]
    assert flags == [0, 0, 1, 1, 0]
    assert engine.reg_read(pm.REG_EXCLUDED) == 2


def test_outside_shot_leaves_the_row_alone():
    engine = pm.Engine()
    program(engine)
    shots = [pm.shot_word(0, 30 * 16, 15, 15, 50), pm.shot_word(0, 60 * 16, 15, 15, 51),
             pm.shot_word(0, 31 * 16, 15, 15, 52)]
    send_tile(engine, 2, 40, shots)
    assert [pm.decode_output(word)["error"] for word in words_of(engine)] == [0, 1, 0]


def test_exclusion_by_column_and_row():
    engine = pm.Engine()
    program(engine)
    shots = [pm.shot_word(3 * 16, 0, 15, 15, 50), pm.shot_word(2 * 16 + 15, 0, 15, 15, 51),
             pm.shot_word(0, 2 * 16, 15, 15, 52), pm.shot_word(0, 16 + 15, 15, 15, 53)]
    send_tile(engine, 3, 2, shots)
    assert [pm.decode_output(word)["error"] for word in words_of(engine)] == [1, 0, 1, 0]


def test_row_order_restarts_at_each_header():
    engine = pm.Engine()
    program(engine)
    send_tile(engine, 2, 40, [pm.shot_word(0, 30 * 16, 15, 15, 50)])
    send_tile(engine, 2, 40, [pm.shot_word(0, 2 * 16, 15, 15, 50)])
    assert [pm.decode_output(word)["error"] for word in words_of(engine)] == [0, 0]


def test_excluded_shot_keeps_its_starting_dose():
    engine = pm.Engine()
    program(engine, targets=(900, 0, 0, 0))
    shots = [pm.shot_word(0, 0, 15, 15, 100), pm.shot_word(16 * 5, 0, 15, 15, 0xA7)]
    send_tile(engine, 2, 1, shots)
    alone = pm.Engine()
    program(alone, targets=(900, 0, 0, 0))
    send_tile(alone, 2, 1, shots[:1])
    words = words_of(engine)
    assert words[1] == pm.output_word(1, 0xA7, last=True, error=True)
    assert pm.decode_output(words[0])["dose_class"] == pm.decode_output(words_of(alone)[0])["dose_class"]


def test_shot_after_the_4096th_is_discarded():
    engine = pm.Engine()
    program(engine)
    shots = [pm.shot_word(0, 0, 15, 15, 30)] * 4096
    send_tile(engine, 1, 1, shots)
    assert pm.decode_output(words_of(engine)[-1])["error"] == 0

    # the 4097th is outside the tile too, but only DISCARDED counts it
    engine.word(pm.header_word(1, 1))
    for shot in shots:
        engine.word(shot)
    engine.word(pm.shot_word(16 * 9, 0, 15, 15, 200))
    engine.word(pm.end_word())
    words = words_of(engine)[4096:]
    assert len(words) == 4096
    assert words[-1] & 0xFFF == 4095
    fields = pm.decode_output(words[-1])
    assert fields["last"] == 1 and fields["error"] == 1
    assert sum(pm.decode_output(word)["error"] for word in words) == 1
    assert engine.reg_read(pm.REG_DISCARDED) == 1
    assert engine.reg_read(pm.REG_EXCLUDED) == 0


def test_empty_tile():
    engine = pm.Engine()
    program(engine)
    send_tile(engine, 8, 8, [])
    engine.drain()
    assert engine.expected == [0x500000]
    assert engine.reg_read(pm.REG_TILES) == 1


def test_protocol_errors():
    engine = pm.Engine()
    program(engine)
    engine.word(pm.shot_word(0, 0, 15, 15, 40))
    engine.word(pm.end_word())
    engine.word(pm.idle_word())
    engine.word(pm.header_word(2, 1))
    engine.word(pm.shot_word(0, 0, 15, 15, 40))
    engine.word(pm.header_word(128, 64))
    engine.word(pm.shot_word(16, 0, 15, 15, 40))
    engine.word(pm.shot_word(16 * 5, 0, 15, 15, 40))
    engine.word(pm.end_word())
    assert engine.reg_read(pm.REG_PROTOCOL) == 3
    assert [pm.decode_output(word)["error"] for word in words_of(engine)] == [0, 0, 1]


def test_counters_wrap():
    engine = pm.Engine()
    program(engine)
    for word in (pm.end_word(), pm.shot_word(0, 0, 15, 15, 9), pm.header_word(1, 1)):
        engine.protocol = 0xFFFF
        if word >> 62 == pm.WORD_HEADER:
            engine.word(pm.header_word(1, 1))
        engine.word(word)
        assert engine.reg_read(pm.REG_PROTOCOL) == 0
    engine.excluded = 0xFFFF
    engine.word(pm.shot_word(16, 0, 15, 15, 9))
    assert engine.reg_read(pm.REG_EXCLUDED) == 0
    engine.discarded = 0xFFFF
    for _ in range(pm.MAX_SHOTS):
        engine.word(pm.shot_word(0, 0, 15, 15, 9))
    assert engine.reg_read(pm.REG_DISCARDED) == 0
    engine.tiles = 0xFFFF
    engine.word(pm.end_word())
    engine.drain()
    assert engine.reg_read(pm.REG_TILES) == 0


# registers

def test_register_reset_values_and_masks():
    engine = pm.Engine()
    assert engine.reg_read(pm.REG_DOSE_MAX) == 0x1FF
    assert engine.reg_read(pm.REG_STATUS) == 1
    for address in (pm.REG_CONTROL, pm.REG_EXCLUDED, pm.REG_TILES, pm.REG_BACK_COEF + 5, pm.REG_TARGET + 3):
        assert engine.reg_read(address) == 0
    engine.reg_write(pm.REG_FORWARD, 0xFFFFFFFF)
    engine.reg_write(pm.REG_BACK_COEF, 0xFFFFFFFF)
    engine.reg_write(pm.REG_DOSE_MIN, 0xFFFFFFFF)
    engine.reg_write(pm.REG_CONTROL, 0xFFFFFFFE)
    assert engine.reg_read(pm.REG_FORWARD) == 0xFF
    assert engine.reg_read(pm.REG_BACK_COEF) == 0xFFF
    assert engine.reg_read(pm.REG_DOSE_MIN) == 0x1FF
    assert engine.reg_read(pm.REG_CONTROL) == 0


def test_read_only_and_unlisted_registers():
    engine = pm.Engine()
    for address in (pm.REG_STATUS, pm.REG_EXCLUDED, 0x06, 0x0E, 0x1D, 0x24, 0xFF):
        engine.reg_write(address, 0x1234)
    assert engine.reg_read(pm.REG_STATUS) == 1
    assert engine.reg_read(pm.REG_EXCLUDED) == 0
    for address in (0x06, 0x07, 0x0E, 0x0F, 0x16, 0x17, 0x1D, 0x1F, 0x24, 0xFF):
        assert engine.reg_read(address) == 0


def test_write_applies_from_the_next_header():
    shots = [pm.shot_word(16 * column, 0, 15, 15, 90 + column) for column in range(4)]
    engine = pm.Engine()
    program(engine, targets=(300, 0, 0, 0))
    engine.word(pm.header_word(4, 1))
    engine.word(shots[0])
    engine.reg_write(pm.REG_TARGET, 450)
    engine.reg_write(pm.REG_FORWARD, 40)
    for shot in shots[1:]:
        engine.word(shot)
    engine.word(pm.end_word())
    send_tile(engine, 4, 1, shots)

    old = pm.Engine()
    program(old, targets=(300, 0, 0, 0))
    send_tile(old, 4, 1, shots)
    new = pm.Engine()
    program(new, forward=40, targets=(450, 0, 0, 0))
    send_tile(new, 4, 1, shots)
    assert engine.expected == old.expected + new.expected
    assert old.expected != new.expected


def test_header_selects_the_target():
    shots = [pm.shot_word(0, 0, 15, 15, 90)]
    engine = pm.Engine()
    program(engine, targets=(100, 200, 300, 400))
    for select in range(4):
        send_tile(engine, 1, 1, shots, select)
    single = pm.Engine()
    program(single, targets=(300, 300, 300, 300))
    send_tile(single, 1, 1, shots)
    assert engine.expected[2] == single.expected[0]
    assert len(set(engine.expected)) == 4


def test_hold_keeps_the_header_waiting():
    shots = [pm.shot_word(16 * column, 0, 15, 15, 90 + column) for column in range(4)]
    engine = pm.Engine()
    program(engine, targets=(300, 0, 0, 0))
    engine.word(pm.header_word(4, 1))
    engine.word(shots[0])
    engine.reg_write(pm.REG_CONTROL, 1)
    engine.word(shots[1])
    engine.word(pm.end_word())
    engine.word(pm.header_word(4, 1))
    engine.reg_write(pm.REG_TARGET, 450)
    with pytest.raises(pm.ModelError):
        engine.word(shots[0])
    assert engine.reg_read(pm.REG_CONTROL) == 1
    engine.reg_write(pm.REG_CONTROL, 0)
    for shot in shots:
        engine.word(shot)
    engine.word(pm.end_word())

    # the same order of writes and headers without hold gives the same words
    plain = pm.Engine()
    program(plain, targets=(300, 0, 0, 0))
    send_tile(plain, 4, 1, shots[:2])
    plain.reg_write(pm.REG_TARGET, 450)
    send_tile(plain, 4, 1, shots)
    assert engine.expected == plain.expected


def test_status_and_tiles_need_a_drain():
    engine = pm.Engine()
    program(engine)
    engine.word(pm.header_word(1, 1))
    assert engine.reg_read(pm.REG_STATUS) == 0
    engine.word(pm.end_word())
    with pytest.raises(pm.ModelError):
        engine.reg_read(pm.REG_STATUS)
    with pytest.raises(pm.ModelError):
        engine.reg_read(pm.REG_TILES)
    engine.drain()
    assert engine.reg_read(pm.REG_STATUS) == 1
    assert engine.reg_read(pm.REG_TILES) == 1


def test_write_after_a_header_that_may_wait_for_a_bank():
    engine = pm.Engine()
    program(engine)
    send_tile(engine, 1, 1, [pm.shot_word(0, 0, 15, 15, 9)])
    send_tile(engine, 1, 1, [pm.shot_word(0, 0, 15, 15, 9)])
    engine.word(pm.header_word(1, 1))
    with pytest.raises(pm.ModelError):
        engine.reg_write(pm.REG_TARGET, 1)
    with pytest.raises(pm.ModelError):
        engine.reg_read(pm.REG_EXCLUDED)
    for _ in range(pm.Engine.SETTLE_WORDS):
        engine.word(pm.shot_word(0, 0, 15, 15, 9))
    engine.reg_write(pm.REG_TARGET, 1)


# ECO 2: STATUS bit 1, a header waiting at the shot input

def held_tile(engine, count=pm.Engine.STALL_HELD_WORDS):
    send_tile(engine, 4, 1, [pm.shot_word(4 * shot, 0, 3, 3, 9) for shot in range(count)])


def test_status_shows_a_header_waiting_on_hold():
    engine = pm.Engine()
    program(engine)
    engine.reg_write(pm.REG_CONTROL, 1)
    assert engine.reg_read(pm.REG_STATUS) == 1
    engine.word(pm.header_word(1, 1))
    assert engine.reg_read(pm.REG_STATUS) == 3
    engine.reg_write(pm.REG_CONTROL, 0)
    assert engine.reg_read(pm.REG_STATUS) == 0
    engine.word(pm.end_word())
    engine.drain()
    assert engine.reg_read(pm.REG_STATUS) == 1


def test_status_on_hold_needs_a_drain():
    engine = pm.Engine()
    program(engine)
    send_tile(engine, 1, 1, [pm.shot_word(0, 0, 15, 15, 9)])
    engine.reg_write(pm.REG_CONTROL, 1)
    engine.word(pm.header_word(1, 1))
    with pytest.raises(pm.ModelError):
        engine.reg_read(pm.REG_STATUS)


def test_status_shows_a_third_header_waiting_for_a_bank():
    engine = pm.Engine()
    program(engine)
    engine.outstall()
    held_tile(engine)
    held_tile(engine)
    engine.word(pm.header_word(1, 1))
    assert engine.reg_read(pm.REG_STATUS) == 2
    assert engine.reg_read(pm.REG_STATUS) == 2
    engine.drain()
    assert engine.reg_read(pm.REG_STATUS) == 0


def test_hold_cleared_while_both_banks_are_in_use():
    engine = pm.Engine()
    program(engine)
    engine.outstall()
    held_tile(engine)
    held_tile(engine)
    engine.reg_write(pm.REG_CONTROL, 1)
    engine.word(pm.header_word(1, 1))
    assert engine.reg_read(pm.REG_STATUS) == 2
    engine.reg_write(pm.REG_CONTROL, 0)
    assert engine.reg_read(pm.REG_STATUS) == 2
    with pytest.raises(pm.ModelError):
        engine.reg_write(pm.REG_TARGET, 1)


@pytest.mark.parametrize("case", ["no stall", "stall after a tile", "short tile"])
def test_bank_wait_needs_two_tiles_held_by_a_stall(case):
    engine = pm.Engine()
    program(engine)
    if case == "stall after a tile":
        held_tile(engine)
        engine.outstall()
    else:
        if case == "short tile":
            engine.outstall()
        held_tile(engine, pm.Engine.STALL_HELD_WORDS - (case == "short tile"))
    held_tile(engine)
    engine.word(pm.header_word(1, 1))
    with pytest.raises(pm.ModelError):
        engine.reg_read(pm.REG_STATUS)


def test_header_inside_a_tile_does_not_wait():
    engine = pm.Engine()
    program(engine)
    engine.word(pm.header_word(1, 1))
    engine.reg_write(pm.REG_CONTROL, 1)
    engine.word(pm.header_word(1, 1))
    assert engine.reg_read(pm.REG_STATUS) == 0
    assert engine.reg_read(pm.REG_PROTOCOL) == 1


def test_core_reset_drops_a_waiting_header():
    engine = pm.Engine()
    program(engine)
    engine.reg_write(pm.REG_CONTROL, 1)
    engine.word(pm.header_word(1, 1))
    assert engine.reg_read(pm.REG_STATUS) == 3
    engine.reset(True, 8)
    assert engine.reg_read(pm.REG_STATUS) == 1
    assert engine.reg_read(pm.REG_CONTROL) == 0


def test_passed_read_of_status():
    lines = [
        f"word {pm.header_word(1, 1):016x}",
        "reg W 00 00000001",
        "pass",
        f"word {pm.header_word(2, 2):016x}",
        f"word {pm.shot_word(0, 0, 15, 15, 9):016x}",
        "reg R 01 00000000",
        "reg R 04 00000001",
    ]
    assert pm.run_commands(lines) == ([], [])

    # a read that the passed words can change, a passed write and a passed drain are refused
    refused = [
        lines[:3] + [f"word {pm.end_word():016x}", "reg R 01 00000000"],
        lines[:3] + ["reg R 04 00000000"],
        lines[:3] + ["reg W 1a 00000001"],
        lines[:3] + ["drain"],
        ["pass", "reg R 01 00000001"],
    ]
    for case in refused:
        with pytest.raises(pm.ModelError):
            pm.run_commands(case)


# resets

def test_core_reset_drops_tiles_and_registers():
    engine = pm.Engine()
    program(engine, forward=40)
    send_tile(engine, 1, 1, [pm.shot_word(0, 0, 15, 15, 9)])
    engine.word(pm.header_word(1, 1))
    engine.word(pm.shot_word(0, 0, 15, 15, 9))
    engine.reset(True, 8)
    assert engine.expected[-1] == "flush"
    assert engine.reg_read(pm.REG_FORWARD) == 0
    assert engine.reg_read(pm.REG_DOSE_MAX) == 0x1FF
    assert engine.reg_read(pm.REG_STATUS) == 1
    engine.word(pm.shot_word(0, 0, 15, 15, 9))
    engine.word(pm.end_word())
    assert engine.reg_read(pm.REG_PROTOCOL) == 2

    # every coefficient is 0 after reset, so E = 0 and every dose becomes DOSE_MAX
    send_tile(engine, 1, 1, [pm.shot_word(0, 0, 15, 15, 9)])
    assert engine.expected[-1] == pm.output_word(0, 0xFF, last=True)


def test_register_port_reset_leaves_the_core_alone():
    engine = pm.Engine()
    program(engine, forward=40)
    engine.word(pm.header_word(1, 1))
    engine.reset(False, 8)
    engine.word(pm.shot_word(0, 0, 15, 15, 9))
    engine.word(pm.end_word())
    assert engine.reg_read(pm.REG_FORWARD) == 40
    assert engine.expected[0] == "flush" and len(engine.expected) == 2
    with pytest.raises(pm.ModelError):
        engine.reset(False, 8)
    engine.drain()
    engine.reset(False, 8)


def test_reset_shorter_than_the_minimum():
    with pytest.raises(pm.ModelError):
        pm.Engine().reset(True, 7)


# command files

def test_command_file_round_trip():
    lines = [
        "# small case",
        "reg W 1a 00000010",
        "reg R 1a 00000010",
        "reg W 08 00000800",
        "reg W 10 00000400",
        "reg W 18 00001000",
        "reg W 19 00000800",
        "reg W 20 0000012c",
        f"word {pm.header_word(1, 1):016x}",
        f"word {pm.shot_word(0, 0, 15, 15, 64):016x}",
        "idle 5",
        f"word {pm.end_word():016x}",
        "outstall 30",
        "drain",
        "reg R 05 00000001",
        "reset core 8",
        "reg R 1a 00000000",
        "figure tile_cycles",
    ]
    expected, mismatches = pm.run_commands(lines)
    assert pm.expected_lines(expected) == ["00147000", "flush"]
    assert mismatches == []
    expected, mismatches = pm.run_commands(lines[:2] + ["reg R 1a 00000011"])
    assert len(mismatches) == 1
    with pytest.raises(pm.ModelError):
        pm.run_commands(["jump 3"])
    with pytest.raises(pm.ModelError):
        pm.run_commands(["reset core 4"])


def test_generated_cases_are_current(tmp_path):
    folder = os.path.join(gen_cases.ROOT, "tests", "cases")
    assert gen_cases.main(["--out", str(tmp_path)]) == 0
    for name in gen_cases.RUNS:
        for file_name in ("commands.txt", "expected.txt"):
            with open(os.path.join(tmp_path, name, file_name)) as handle:
                fresh = handle.read()
            with open(os.path.join(folder, name, file_name)) as handle:
                assert handle.read() == fresh, f"tests/cases/{name}/{file_name} is out of date"


# Figures of the testbench on the RTL of 6d99f9c, before the carry store, which the baseline models.
@pytest.mark.parametrize("pattern, measured", [("straddled", 31512), ("uniform", 26498)])
def test_throughput_model_matches_the_testbench(pattern, measured):
    cycles, _ = raster_cycles.steady_cycles(raster_cycles.pattern_tiles(pattern))
    print(f"{pattern}: model {cycles}, testbench {measured}")
    assert abs(cycles - measured) <= measured // 100


def test_carry_keeps_straddled_tiles_at_the_floor():
    cycles, _ = raster_cycles.steady_cycles(raster_cycles.pattern_tiles("straddled"), carry=True)
    assert cycles <= 3 * 69 * 128 + 8


# Class-limit tiles of the edges_class run: every word of the written case is checked against the
# rounded class, and each targeted dose must occur.
CLASS_TARGETS = ["odd new", "new 0", "new 1", "new 510", "new 511", "new at DOSE_MIN above 0",
                 "excluded shot", "empty tile", "class changed from truncation"]


class TracedEngine(pm.Engine):
    def __init__(self, taps):
        super().__init__(taps)
        self.shots = []

    # the corrected dose of every output word, in output order, None for an empty tile
    def close_tile(self):
        tile = self.tile
        super().close_tile()
        if not tile.records:
            self.shots.append(None)
            return
        final = pm.run_passes(tile.records, tile.params, self.taps)
        self.shots.extend(zip(tile.records, final, [tile.params] * len(final)))


def rounded_class(dose):
    return min(255, (dose + 1) >> 1)


def class_target_counts(words, shots):
    counts = dict.fromkeys(CLASS_TARGETS, 0)
    wrong = []
    if len(words) != len(shots):
        wrong.append(f"{len(words)} words, {len(shots)} traced")
    for index, (word, shot) in enumerate(zip(words, shots)):
        dose_class = (word >> 12) & 0xFF
        if shot is None:
            if word != pm.EMPTY_TILE_WORD:
                wrong.append(f"word {index} is {word:08x} for an empty tile")
            counts["empty tile"] += 1
            continue
        record, new, tile_params = shot
        if dose_class != rounded_class(new):
            wrong.append(f"word {index} has class {dose_class} for a dose of {new}")
        if dose_class != (new >> 1) & 0xFF:
            counts["class changed from truncation"] += 1
        if record.excluded:
            if new != record.dose or dose_class != record.dose >> 1:
                wrong.append(f"word {index} is an excluded shot with class {dose_class}")
            counts["excluded shot"] += 1
            continue
        counts["odd new"] += new & 1
        for value in (0, 1, 510, 511):
            counts[f"new {value}"] += new == value
        counts["new at DOSE_MIN above 0"] += 0 < tile_params.dose_min == new
    return counts, wrong


def traced_edges_class():
    function, seed = gen_cases.RUNS["edges_class"]
    case = gen_cases.Case("edges_class", 11)
    case.engine = TracedEngine(11)
    function(case, random.Random(seed))
    path = os.path.join(gen_cases.ROOT, "tests", "cases", "edges_class", "expected.txt")
    words = [int(line, 16) for line in pm.read_expected(path) if line != "flush"]
    return words, case.engine.shots


def test_class_limit_tiles_reach_every_target():
    words, shots = traced_edges_class()
    counts, wrong = class_target_counts(words, shots)
    print(counts)
    assert wrong == []
    assert [target for target, count in counts.items() if not count] == []


# the same count must reject words that carry release 1.2's truncated class
def test_class_limit_count_rejects_truncated_classes():
    words, shots = traced_edges_class()
    truncated = [(word & ~(0xFF << 12)) | ((((shot[1] >> 1) & 0xFF) if shot else 0) << 12)
                 for word, shot in zip(words, shots)]
    _, wrong = class_target_counts(truncated, shots)
    assert len(wrong) > 0

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from kingklip_roi import (  # noqa: E402
    FIELD_BEATS, MAP_BEATS, REG_ERROR, REG_ID, REG_INTERVAL, REG_INTRA_THRESHOLD, REG_STATUS, SLVERR,
    KingklipRoi, channel_word, corner_weights, detection_beat, feature_beats, feature_coordinate, lower_median,
    motion_beat, motion_half, pool_round, pool_round_array)


# ROUNDING
def test_ties_go_to_even():
    assert pool_round(512) == 0
    assert pool_round(1536) == 2
    assert pool_round(2560) == 2
    assert pool_round(-512) == 0
    assert pool_round(-1536) == -2
    assert pool_round(-2560) == -2


def test_rounding_off_the_tie():
    assert pool_round(511) == 0
    assert pool_round(513) == 1
    assert pool_round(-513) == -1
    assert pool_round(-511) == 0
    assert pool_round(1023) == 1


def test_saturation():
    assert pool_round(127 * 1024) == 127
    assert pool_round(127 * 1024 + 512) == 127
    assert pool_round(127 * 258 * 4) == 127
    assert pool_round(-128 * 1024) == -128
    assert pool_round(-128 * 258 * 4) == -128
    assert pool_round(-128 * 1024 - 513) == -128


def test_array_rounding_matches_scalar():
    totals = np.arange(-140000, 140000, 97)
    assert list(pool_round_array(totals)) == [pool_round(int(t)) for t in totals]


# WEIGHTS
def test_weights_at_the_corners():
    assert corner_weights(0, 0) == (256, 0, 0, 0)
    assert corner_weights(256, 0) == (0, 256, 0, 0)
    assert corner_weights(0, 256) == (0, 0, 256, 0)
    assert corner_weights(256, 256) == (0, 0, 0, 256)
    assert corner_weights(128, 128) == (64, 64, 64, 64)


def test_weights_round_half_up():
    # 128 * 255 / 256 = 127.5 rounds up, 1 * 255 / 256 rounds to 1
    assert corner_weights(128, 1) == (128, 128, 1, 1)
    assert sum(corner_weights(1, 128)) == 258
    assert corner_weights(3, 3)[0] == 250


# FEATURE POSITION CLAMPS
def test_feature_clamps():
    assert feature_coordinate(256, 58) == (0, 0)
    assert feature_coordinate(255, 58) == (0, 0)
    assert feature_coordinate(-100000, 58) == (0, 0)
    assert feature_coordinate(258, 58) == (0, 1)
    assert feature_coordinate(2 * 15104 + 256, 58) == (58, 256)
    assert feature_coordinate(2 * 15103 + 256, 58) == (58, 255)
    assert feature_coordinate(2 * 8448 + 256, 32) == (32, 256)
    assert feature_coordinate(2 * 8447 + 256, 32) == (32, 255)
    assert feature_coordinate(10 ** 6, 32) == (32, 256)


def test_feature_positions_are_cell_centres():
    # Feature position n is the centre of its 32-pel cell, at pel 32n + 16.
    # With 0 at position 0 and 100 at position 1, pel 16 samples 0, pel 32
    # samples 50 and pel 48 samples 100.
    pel = 16
    assert feature_coordinate(16 * pel, 58) == (0, 0)
    assert feature_coordinate(16 * 32, 58) == (0, 128)
    assert feature_coordinate(16 * 48, 58) == (1, 0)
    for position, expected in ((16 * 16, 0), (16 * 32, 50), (16 * 48, 100)):
        x0, ax = feature_coordinate(position, 58)
        w00, w10, _, _ = corner_weights(ax, 0)
        values = (0, 100, 100)
        assert (w00 * values[x0] + w10 * values[x0 + 1] + 128) >> 8 == expected


def test_feature_positions_are_cell_corners():
    # With FEATURE_ORIGIN set, position n sits at pel 32n, so pel 16 is halfway between positions 0 and 1
    assert feature_coordinate(0, 58, corner=True) == (0, 0)
    assert feature_coordinate(16 * 16, 58, corner=True) == (0, 128)
    assert feature_coordinate(16 * 32, 58, corner=True) == (1, 0)
    assert feature_coordinate(16 * 48, 58, corner=True) == (1, 128)


def test_feature_clamps_at_both_origins():
    # left and top edges: pel 8 and pel 4
    assert feature_coordinate(16 * 8, 58) == (0, 0)
    assert feature_coordinate(16 * 8, 58, corner=True) == (0, 64)
    assert feature_coordinate(16 * 4, 32) == (0, 0)
    assert feature_coordinate(16 * 4, 32, corner=True) == (0, 32)
    assert feature_coordinate(-1, 58, corner=True) == (0, 0)
    assert feature_coordinate(1, 58, corner=True) == (0, 0)
    assert feature_coordinate(2, 58, corner=True) == (0, 1)

    # right edge: position 59 is at pel 1904 or pel 1888
    assert feature_coordinate(16 * 1896, 58) == (58, 192)
    assert feature_coordinate(16 * 1896, 58, corner=True) == (58, 256)
    assert feature_coordinate(16 * 1888 - 1, 58, corner=True) == (58, 255)
    assert feature_coordinate(16 * 1888, 58, corner=True) == (58, 256)
    assert feature_coordinate(16 * 1904, 58) == (58, 256)

    # bottom edge: position 33 is at pel 1072 or pel 1056
    assert feature_coordinate(16 * 1060, 32) == (32, 160)
    assert feature_coordinate(16 * 1060, 32, corner=True) == (32, 256)
    assert feature_coordinate(16 * 1056 - 1, 32, corner=True) == (32, 255)
    assert feature_coordinate(16 * 1919, 58, corner=True) == (58, 256)


# MEDIAN
def test_lower_median():
    assert lower_median(list(range(16))) == 7
    assert lower_median(list(range(15, -1, -1))) == 7
    assert lower_median([5] * 16) == 5
    assert lower_median([1] * 8 + [2] * 8) == 1
    assert lower_median([2] * 8 + [1] * 8) == 1
    assert lower_median([1] * 7 + [2] * 9) == 2
    assert lower_median([-32768] * 9 + [32767] * 7) == -32768


# MOTION
def field(block_vectors, key=False):
    halves = [0] * (2 * FIELD_BEATS)
    for block, (dx, dy, intra) in block_vectors.items():
        halves[block] = motion_half(dx, dy, intra)
    return [(motion_beat(halves[2 * b], halves[2 * b + 1]), int(key and b == 0)) for b in range(FIELD_BEATS)]


def test_displacement_saturates():
    engine = KingklipRoi()
    engine.motion_field(field({}, key=True))
    for _ in range(3):
        engine.motion_field(field({5: (16383, -16384, False)}))
    assert engine.dx[5] == 32767 and engine.dy[5] == -32768
    for _ in range(2):
        engine.motion_field(field({5: (-16383, 16383, False)}))
    assert engine.dx[5] == 1 and engine.dy[5] == -2


def test_intra_count_saturates_and_keeps_displacement():
    engine = KingklipRoi()
    engine.motion_field(field({}, key=True))
    engine.motion_field(field({7: (40, -3, False)}))
    for _ in range(130):
        engine.motion_field(field({7: (1000, 1000, True)}))
    assert engine.intra[7] == 127
    assert engine.dx[7] == 40 and engine.dy[7] == -3


def test_keyframe_zeroes_store():
    engine = KingklipRoi()
    engine.motion_field(field({}, key=True))
    engine.motion_field(field({9: (3, 4, False), 10: (0, 0, True)}))
    engine.motion_field(field({9: (100, 100, False)}, key=True))
    assert engine.dx[9] == 0 and engine.intra[10] == 0


def test_fields_before_keyframe_are_dropped():
    engine = KingklipRoi()
    engine.motion_field(field({3: (50, 50, False)}))
    assert engine.dx[3] == 0
    assert engine.pulses == 1 and engine.cause == 1


def test_short_field_sets_error_and_keeps_rest():
    engine = KingklipRoi()
    engine.motion_field(field({}, key=True))
    engine.motion_field(field({0: (8, 8, False), 4000: (8, 8, False)})[:10])
    assert engine.dx[0] == 8 and engine.dx[4000] == 0
    assert engine.errors & 1


# TRACKS AND PASSES
def loaded_engine(boxes):
    engine = KingklipRoi()
    engine.motion_field(field({}, key=True))
    rng = np.random.default_rng(1)
    engine.feature_map(feature_beats(rng.integers(-128, 128, size=(34, 60, 32))))
    engine.detection_list([detection_beat(*box, 0x80, 0x123) for box in boxes])
    return engine


def test_load_clips_and_skips_unloadable():
    engine = loaded_engine([(2047, 2047, 2047, 2047), (10, 10, 5, 20), (0, 0, 0, 0)])
    assert engine.track_count == 2
    assert engine.tracks[0].box == (1919, 1087, 1919, 1087)
    assert engine.tracks[0].current == (16 * 1919, 16 * 1087, 16 * 1919, 16 * 1087)


def test_pass_beats():
    engine = loaded_engine([(100, 200, 300, 400), (1900, 1000, 2000, 2000)])
    assert engine.motion_field(field({}))
    assert len(engine.roi) == 2 * 99
    user, last, header = engine.roi[99]
    assert user == 1 and last == 0
    assert header >> 80 == 1
    assert (header >> 68) & 0xFFF == 0x123
    assert engine.roi[98][1] == 1
    assert engine.passes == 1


def test_box_clamps_at_frame():
    engine = loaded_engine([(1800, 1000, 1919, 1087)])
    engine.motion_field(field({block: (16383, 16383, False) for block in range(8160)}))
    assert engine.tracks[0].current == (30719, 17407, 30719, 17407)


def test_empty_list_stops_passes():
    engine = loaded_engine([(5, 5, 4, 4)])
    assert engine.track_count == 0
    assert not engine.motion_field(field({}))


def test_unexpected_loads_are_dropped():
    engine = loaded_engine([(100, 100, 200, 200)])
    before = engine.features.copy()
    engine.feature_map([0] * MAP_BEATS)
    engine.detection_list([detection_beat(0, 0, 10, 10, 1, 1)])
    assert (engine.features == before).all()
    assert engine.track_count == 1 and engine.tracks[0].box == (100, 100, 200, 200)
    assert engine.errors == (1 << 4) | (1 << 6)


# REGISTERS
def test_registers():
    engine = KingklipRoi()
    assert engine.read(REG_ID)[0] == 0x4B520110
    engine.write(REG_INTERVAL, 0xABCD1234, 0b0010)
    assert engine.read(REG_INTERVAL)[0] == 0x121E
    engine.write(REG_INTRA_THRESHOLD, 0xFF)
    assert engine.read(REG_INTRA_THRESHOLD)[0] == 0x1F
    engine.write(REG_STATUS, 0xFFFFFFFF)
    assert engine.read(REG_STATUS)[0] == 0
    assert engine.write(0x24, 1) == SLVERR and engine.read(0x24)[2] == SLVERR
    engine.errors = 0x45
    engine.write(REG_ERROR, 0x04, 0b1110)
    assert engine.read(REG_ERROR)[0] == 0x45
    engine.write(REG_ERROR, 0x04, 0b0001)
    assert engine.read(REG_ERROR)[0] == 0x41


# FEATURE ORIGIN
def origin_engine(boxes, origin):
    engine = loaded_engine(boxes)
    engine.version = 2
    engine.write(REG_INTRA_THRESHOLD, 8 | origin << 5, 0x1)
    assert engine.motion_field(field({}))
    return engine


def bins(engine, track):
    beats = engine.roi[99 * track + 1:99 * track + 99]
    return [data for _, _, data in beats]


def test_corner_origin_reads_the_last_position_alone():
    # every point of this box lies at or beyond pel 1888 and 1056, so at the corner origin each bin is
    # position (59, 33) itself, while at the centre origin the points between pel 1888 and 1904 blend
    # in position 58
    box = (1888, 1056, 1919, 1087)
    corner = origin_engine([box], 1)
    centre = origin_engine([box], 0)
    last = corner.features[33, 59]
    assert bins(corner, 0) == [channel_word(last[:16]), channel_word(last[16:])] * 49
    assert bins(centre, 0) != bins(corner, 0)


def test_corner_origin_is_a_shift_by_half_a_position():
    # away from the clamps, a box at the corner origin samples what the same box 16 pel to the
    # right and below samples at the centre origin
    boxes = [(100, 200, 300, 400), (640, 96, 700, 140)]
    corner = origin_engine(boxes, 1)
    centre = origin_engine([(x0 + 16, y0 + 16, x1 + 16, y1 + 16) for x0, y0, x1, y1 in boxes], 0)
    for track in range(2):
        assert bins(corner, track) == bins(centre, track)
    assert bins(origin_engine(boxes, 0), 0) != bins(corner, 0)


def test_origin_register():
    engine = KingklipRoi(version=2)
    assert engine.read(REG_ID)[0] == 0x4B520210
    assert engine.read(REG_INTRA_THRESHOLD)[0] == 0x08
    engine.write(REG_INTRA_THRESHOLD, 0xFFFFFFFF)
    assert engine.read(REG_INTRA_THRESHOLD)[0] == 0x3F
    assert engine.feature_origin == 1 and engine.intra_threshold == 0x1F
    engine.write(REG_INTRA_THRESHOLD, 0x00, 0b1110)
    assert engine.read(REG_INTRA_THRESHOLD)[0] == 0x3F
    engine.write(REG_INTRA_THRESHOLD, 0x24, 0b0001)
    assert engine.read(REG_INTRA_THRESHOLD)[0] == 0x24
    assert engine.intra_threshold == 4
    engine.reset()
    assert engine.read(REG_INTRA_THRESHOLD)[0] == 0x08 and engine.feature_origin == 0


def test_release_1_2_has_no_origin():
    engine = KingklipRoi()
    engine.write(REG_INTRA_THRESHOLD, 0x25)
    assert engine.read(REG_INTRA_THRESHOLD)[0] == 0x05 and engine.feature_origin == 0


def test_origin_holds_for_a_whole_pass():
    engine = origin_engine([(100, 200, 300, 400)], 1)
    engine.write(REG_INTRA_THRESHOLD, 0x08)
    assert engine.origin_copy == 1
    assert engine.motion_field(field({}))
    assert engine.origin_copy == 0
    assert bins(engine, 0) != bins(engine, 1)


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} model tests passed")

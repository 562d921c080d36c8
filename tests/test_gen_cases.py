import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numpy as np  # noqa: E402

from gen_cases import (  # noqa: E402
    DETECTION, FEATURE, MOTION, OP_CFG_READ, OP_EXPECT_TAKEN, OP_RESUME, OP_ROI_WAIT, OP_SEND, OP_WAIT, Case,
    key_before_reopen, map_after_key, map_to_pass, random_map, spot_cell, stale_read_shows)


# SPOTS OF THE RELOAD CASE
def test_still_point_reads_one_cell():
    assert spot_cell((320, 320, 320, 320)) == (9, 9)


def test_tiny_box_inside_a_cell():
    assert spot_cell((330, 330, 332, 331)) == (9, 9)


def test_box_across_cells_is_refused():
    assert spot_cell((100, 100, 200, 150)) is None


def test_point_on_a_cell_centre_is_refused():
    # x = 16 pel falls on the centre of cell 0, so the corners to its right get no weight
    assert spot_cell((16, 320, 16, 320)) is None


def test_corner_origin_moves_the_spot():
    assert spot_cell((1870, 1045, 1870, 1045), corner=True) == (58, 32)
    assert spot_cell((1870, 1045, 1870, 1045)) == (57, 32)


# LAST WORDS OF THE MAP-TO-PASS CASE
LAST_SPOT = (1888, 1056, 1888, 1056)


def flipped_last_row(features):
    before = features.copy()
    before[33, 58:] = np.where(features[33, 58:] >= 0, -128, 127)
    return before


def test_stale_last_word_changes_every_channel():
    features = random_map(np.random.default_rng(1))
    assert spot_cell(LAST_SPOT) == (58, 32)
    assert stale_read_shows(features, flipped_last_row(features), LAST_SPOT)


def test_stale_read_of_an_equal_word_is_refused():
    features = random_map(np.random.default_rng(1))
    assert not stale_read_shows(features, features.copy(), LAST_SPOT)


def test_one_equal_channel_is_refused():
    features = random_map(np.random.default_rng(1))
    before = flipped_last_row(features)
    before[33, 59, 5] = features[33, 59, 5]
    assert not stale_read_shows(features, before, LAST_SPOT)


def test_last_beats_are_released_after_a_blocking_read():
    # both streams aligned to rising clk_cfg edges, released on the two cycles after the read,
    # and the one released second checked on the next cycle
    commands = map_to_pass().commands
    resumes = [n for n, command in enumerate(commands) if command[0] == OP_RESUME]
    assert len(resumes) == 12
    for first in resumes[::2]:
        read, released, second, checked, other = commands[first - 1:first + 4]
        assert read[0] == OP_CFG_READ and not read[1] >> 16 & 1
        assert second[0] == OP_RESUME and {released[1], second[1]} == {MOTION, FEATURE}
        assert checked[0] == OP_EXPECT_TAKEN and checked[1] == second[1] and checked[2] == 4080
        assert other[0] == OP_EXPECT_TAKEN and other[1] == released[1]
    sends = [command for command in commands if command[0] == OP_SEND and command[4] == 4079]
    assert len(sends) == 12 and all(command[1] >> 8 == 1 for command in sends)


# KEYFRAME LOADS IN ORDER
def sends(commands, first, count):
    return [(command[1] & 0xF, command[1] >> 8) for command in commands[first:first + count]]


def is_blocking_read(command):
    return command[0] == OP_CFG_READ and not command[1] >> 16 & 1


def test_late_map_and_list_follow_the_field_on_opposite_phases():
    commands = map_after_key().commands
    first = next(n for n, command in enumerate(commands) if command[0] == OP_SEND and command[1] == MOTION | 1 << 8)
    assert is_blocking_read(commands[first - 1])
    assert all(command[0] == OP_SEND for command in commands[first:first + 3])
    assert sends(commands, first, 3) == [(MOTION, 1), (FEATURE, 2), (DETECTION, 0)]


def test_second_map_is_sent_back_to_back():
    orders = {1: [(MOTION, 2), (FEATURE, 0), (DETECTION, 0)], 2: [(FEATURE, 0), (MOTION, 0), (DETECTION, 0)]}
    for idle_edges, order in orders.items():
        commands = map_after_key(idle_edges).commands
        resume = next(n for n, command in enumerate(commands) if command[0] == OP_RESUME)
        held = [command for command in commands[:resume] if command[0] == OP_SEND and command[4] == 4079]
        assert len(held) == 1 and held[0][1] == FEATURE | 1 << 8
        assert is_blocking_read(commands[resume - 1]) and commands[resume][1] == FEATURE
        assert all(command[0] == OP_SEND for command in commands[resume + 1:resume + 4])
        assert sends(commands, resume + 1, 3) == order


def test_keyframe_leads_hold_at_every_lanes(monkeypatch):
    for lanes in (4, 8, 16):
        monkeypatch.setattr(Case, "lanes", lanes)
        commands = key_before_reopen().commands
        leads = []
        for n, command in enumerate(commands):
            if command[0] == OP_SEND and command[1] == MOTION and commands[n - 1][0] == OP_WAIT:
                roi_wait = commands[n - 2]
                assert roi_wait[0] == OP_ROI_WAIT and roi_wait[1] == 99 * (len(leads) + 1) - 4
                header_wait = commands[n - 5]
                assert header_wait[0] == OP_ROI_WAIT and header_wait[1] == 99 * len(leads) + 1
                assert [entry[:2] for entry in commands[n - 4:n - 2]] == [(OP_SEND, FEATURE), (OP_SEND, DETECTION)]
                leads.append(8 * 32 // lanes - 4 - commands[n - 1][1])
        assert leads == [6, 5, 4, 3, 2, 1]

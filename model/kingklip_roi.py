from collections import Counter

import numpy as np

# FRAME AND MAP SIZES
FRAME_WIDTH = 1920
FRAME_HEIGHT = 1088
BLOCK_COLUMNS = 120
BLOCK_ROWS = 68
BLOCKS = BLOCK_COLUMNS * BLOCK_ROWS
FIELD_BEATS = BLOCKS // 2
MAP_COLUMNS = 60
MAP_ROWS = 34
CHANNELS = 32
MAP_BEATS = MAP_COLUMNS * MAP_ROWS * 2
TRACKS = 256
BINS = 7
POINT_STEP = 2341
X_LIMIT = 30719
Y_LIMIT = 17407
PENDING_MAX = 15

# REGISTER ADDRESSES
REG_ID = 0x00
REG_INTERVAL = 0x04
REG_INTRA_THRESHOLD = 0x08
REG_STATUS = 0x0C
REG_ERROR = 0x10
REG_CAUSE = 0x14
REG_FIELDS = 0x18
REG_PASSES = 0x1C
REG_REQUESTS = 0x20
OKAY = 0
SLVERR = 2

# ERROR BITS
ERROR_SHORT_FIELD = 0
ERROR_LONG_FIELD = 1
ERROR_SHORT_MAP = 2
ERROR_LONG_MAP = 3
ERROR_UNEXPECTED_MAP = 4
ERROR_LONG_LIST = 5
ERROR_UNEXPECTED_LIST = 6

# CAUSE BITS
CAUSE_START = 0
CAUSE_INTERVAL = 1
CAUSE_INTRA = 2
CAUSE_REPEAT = 3


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def lower_median(values):
    return sorted(values)[7]


def feature_coordinate(position, last_cell, corner=False):
    # position in 1/16 pel after the local displacement, result in cells and u1.8
    half = 0 if corner else 256
    fraction_position = (position - half) >> 1
    if fraction_position < 0:
        return 0, 0
    if fraction_position >= (last_cell + 1) * 256:
        return last_cell, 256
    return fraction_position >> 8, fraction_position & 255


def corner_weights(ax, ay):
    w00 = ((256 - ax) * (256 - ay) + 128) >> 8
    w10 = (ax * (256 - ay) + 128) >> 8
    w01 = ((256 - ax) * ay + 128) >> 8
    w11 = (ax * ay + 128) >> 8
    return w00, w10, w01, w11


def pool_round(total):
    # divide by 1024, ties to even, saturate to INT8
    quotient = total >> 10
    remainder = total & 1023
    if remainder > 512 or (remainder == 512 and quotient & 1):
        quotient += 1
    return clamp(quotient, -128, 127)


def pool_round_array(totals):
    totals = np.asarray(totals, dtype=np.int64)
    quotient = totals >> 10
    remainder = totals & 1023
    up = (remainder > 512) | ((remainder == 512) & ((quotient & 1) == 1))
    return np.clip(quotient + up, -128, 127)


def point_offset(size, index):
    return (size * POINT_STEP * (2 * index + 1)) >> 16


def grid_offset(size, index):
    return (size * (2 * index + 1)) >> 3


def merge_bytes(old, data, strobe):
    for lane in range(4):
        if strobe >> lane & 1:
            mask = 0xFF << (8 * lane)
            old = (old & ~mask) | (data & mask)
    return old


# BEAT FORMATS

def motion_half(dx, dy, intra=False, spare=0):
    return (int(intra) << 31) | ((spare & 1) << 30) | ((dy & 0x7FFF) << 15) | (dx & 0x7FFF)


def motion_beat(first, second):
    return first | (second << 32)


def detection_beat(x0, y0, x1, y1, confidence, ident):
    return ((ident & 0xFFF) << 52) | ((confidence & 0xFF) << 44) | ((y1 & 0x7FF) << 33) \
        | ((x1 & 0x7FF) << 22) | ((y0 & 0x7FF) << 11) | (x0 & 0x7FF)


def feature_beats(features):
    # features: int array (34, 60, 32), returns the 4080 beat words of a map
    beats = []
    raw = (np.asarray(features, dtype=np.int64) & 0xFF).reshape(-1, CHANNELS)
    for position in raw:
        for half in range(2):
            word = 0
            for channel in range(16):
                word |= int(position[half * 16 + channel]) << (8 * channel)
            beats.append(word)
    return beats


def channel_word(values):
    word = 0
    for channel, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * channel)
    return word


# ENGINE

class Track:
    def __init__(self, x0, y0, x1, y1, confidence, ident):
        self.box = (x0, y0, x1, y1)
        self.current = (16 * x0, 16 * y0, 16 * x1, 16 * y1)
        self.confidence = confidence
        self.ident = ident


class KingklipRoi:
    # version 1 is release 1.2, version 2 adds FEATURE_ORIGIN (release 1.2.1)
    def __init__(self, lanes=16, version=1):
        self.lanes = lanes
        self.version = version
        self.dx = np.zeros(BLOCKS, dtype=np.int64)
        self.dy = np.zeros(BLOCKS, dtype=np.int64)
        self.intra = np.zeros(BLOCKS, dtype=np.int64)
        self.features = np.zeros((MAP_ROWS, MAP_COLUMNS, CHANNELS), dtype=np.int64)
        self.tracks = [None] * TRACKS
        self.roi = []           # (user, last, data) of every ROI beat
        self.pulses = 0         # infer_req pulses
        self.pulse_causes = []
        self.coverage = Counter()  # corner cases met in passes
        self.reset()

    # RESET
    def reset(self):
        self.interval = 30
        self.intra_threshold = 8
        self.interval_copy = 30
        self.threshold_copy = 8
        self.feature_origin = 0
        self.origin_copy = 0
        self.keyframe_seen = False
        self.outstanding = False
        self.maps_pending = 0
        self.lists_pending = 0
        self.map_valid = False
        self.track_count = 0
        self.errors = 0
        self.unknown_errors = 0
        self.cause = 0
        self.fields = 0
        self.fields_since_pulse = 0
        self.passes = 0
        self.requests = 0

    # REQUESTS
    def _pulse(self, causes):
        self.pulses += 1
        self.pulse_causes.append(causes)
        self.cause = causes
        self.requests = (self.requests + 1) & 0xFFFF
        self.outstanding = True
        self.fields_since_pulse = 0

    def _error(self, bit, known=True):
        if known:
            self.errors |= 1 << bit
        else:
            self.unknown_errors |= 1 << bit

    # MOTION FIELD
    def motion_field(self, beats):
        """beats: list of (data, user) taken by the block as one field, the last with tlast"""
        key = bool(beats[0][1])
        if key:
            self.maps_pending = min(self.maps_pending + 1, PENDING_MAX)
            self.lists_pending = min(self.lists_pending + 1, PENDING_MAX)
            self.outstanding = False
        if len(beats) < FIELD_BEATS:
            self._error(ERROR_SHORT_FIELD)
        elif len(beats) > FIELD_BEATS:
            self._error(ERROR_LONG_FIELD)
        kept = beats[:FIELD_BEATS]

        if key:
            self.dx[:] = 0
            self.dy[:] = 0
            self.intra[:] = 0
        elif self.keyframe_seen:
            self._accumulate([data for data, _ in kept])
        return self._field_end(key)

    def _accumulate(self, words):
        for beat, data in enumerate(words):
            for half in range(2):
                block = 2 * beat + half
                value = (data >> (32 * half)) & 0xFFFFFFFF
                if value >> 31:
                    self.intra[block] = min(self.intra[block] + 1, 127)
                else:
                    vx = signed(value, 15)
                    vy = signed(value >> 15, 15)
                    self.dx[block] = clamp(self.dx[block] + vx, -32768, 32767)
                    self.dy[block] = clamp(self.dy[block] + vy, -32768, 32767)

    def _field_end(self, key):
        self.interval_copy = self.interval
        self.threshold_copy = self.intra_threshold
        if key:
            self.keyframe_seen = True
            self.fields = 0
        elif self.keyframe_seen:
            self.fields = min(self.fields + 1, 0xFFFF)
        if self.outstanding:
            self.fields_since_pulse = min(self.fields_since_pulse + 1, 0xFFFF)

        # triggers at the field end
        causes = 0
        if not self.keyframe_seen and not self.outstanding:
            causes |= 1 << CAUSE_START
        if (not key and not self.outstanding and self.interval_copy != 0
                and self.fields >= self.interval_copy):
            causes |= 1 << CAUSE_INTERVAL
        if (self.outstanding and self.interval_copy != 0
                and self.fields_since_pulse >= self.interval_copy):
            causes |= 1 << CAUSE_REPEAT
        if causes:
            self._pulse(causes)

        if (not key and self.keyframe_seen and self.maps_pending == 0
                and self.lists_pending == 0 and self.map_valid and self.track_count != 0):
            self._run_pass()
            return True
        return False

    # FEATURE MAP
    def feature_map(self, beats):
        """beats: list of data words taken as one map, the last with tlast"""
        if self.maps_pending == 0:
            self._error(ERROR_UNEXPECTED_MAP)
            if len(beats) < MAP_BEATS:
                self._error(ERROR_SHORT_MAP, known=False)
            elif len(beats) > MAP_BEATS:
                self._error(ERROR_LONG_MAP, known=False)
            return False
        kept = beats[:MAP_BEATS]
        for position in range(len(kept) // 2):
            low, high = kept[2 * position], kept[2 * position + 1]
            values = [signed(low >> (8 * c), 8) for c in range(16)]
            values += [signed(high >> (8 * c), 8) for c in range(16)]
            self.features[position // MAP_COLUMNS, position % MAP_COLUMNS, :] = values
        # a short map ends its keyframe's wait like a complete one, but its
        # features are not valid for a pass
        self.maps_pending -= 1
        if len(beats) < MAP_BEATS:
            self._error(ERROR_SHORT_MAP)
            self.map_valid = False
            return False
        if len(beats) > MAP_BEATS:
            self._error(ERROR_LONG_MAP)
        self.map_valid = True
        return True

    # DETECTION LIST
    def detection_list(self, beats):
        """beats: list of data words taken as one list, the last with tlast"""
        loadable = []
        for data in beats:
            x0 = data & 0x7FF
            y0 = (data >> 11) & 0x7FF
            x1 = (data >> 22) & 0x7FF
            y1 = (data >> 33) & 0x7FF
            if x1 >= x0 and y1 >= y0:
                loadable.append((x0, y0, x1, y1, (data >> 44) & 0xFF, (data >> 52) & 0xFFF))
        if self.lists_pending == 0:
            self._error(ERROR_UNEXPECTED_LIST)
            if len(loadable) > TRACKS:
                self._error(ERROR_LONG_LIST, known=False)
            return False
        if len(loadable) > TRACKS:
            self._error(ERROR_LONG_LIST)
        loadable = loadable[:TRACKS]
        for slot, (x0, y0, x1, y1, confidence, ident) in enumerate(loadable):
            self.tracks[slot] = Track(min(x0, FRAME_WIDTH - 1), min(y0, FRAME_HEIGHT - 1),
                                      min(x1, FRAME_WIDTH - 1), min(y1, FRAME_HEIGHT - 1),
                                      confidence, ident)
        self.track_count = len(loadable)
        self.lists_pending -= 1
        return True

    # PASS
    def _run_pass(self):
        # a write during the pass acts from the next pass
        self.origin_copy = self.feature_origin
        for index in range(self.track_count):
            track = self.tracks[index]
            share = self._propagate(track)
            if self.threshold_copy != 0 and share >= self.threshold_copy and not self.outstanding:
                self._pulse(1 << CAUSE_INTRA)
            self.roi.extend(self._align(index, track))
        self.passes = (self.passes + 1) & 0xFFFF

    def _propagate(self, track):
        x0, y0, x1, y1 = track.box
        samples = []
        for j in range(4):
            gy = y0 + grid_offset(y1 - y0, j)
            for i in range(4):
                gx = x0 + grid_offset(x1 - x0, i)
                samples.append((gy >> 4) * BLOCK_COLUMNS + (gx >> 4))
        mdx = lower_median([int(self.dx[b]) for b in samples])
        mdy = lower_median([int(self.dy[b]) for b in samples])
        track.current = (clamp(16 * x0 + 4 * mdx, 0, X_LIMIT),
                         clamp(16 * y0 + 4 * mdy, 0, Y_LIMIT),
                         clamp(16 * x1 + 4 * mdx, 0, X_LIMIT),
                         clamp(16 * y1 + 4 * mdy, 0, Y_LIMIT))

        # coverage
        for values in ([int(self.dx[b]) for b in samples], [int(self.dy[b]) for b in samples]):
            ordered = sorted(values)
            if ordered[7] in (ordered[6], ordered[8]):
                self.coverage["median with duplicates"] += 1
        for raw, limit in ((16 * x0 + 4 * mdx, X_LIMIT), (16 * x1 + 4 * mdx, X_LIMIT),
                           (16 * y0 + 4 * mdy, Y_LIMIT), (16 * y1 + 4 * mdy, Y_LIMIT)):
            if raw < 0:
                self.coverage["box clamped low"] += 1
            elif raw > limit:
                self.coverage["box clamped high"] += 1
        if x0 == x1 or y0 == y1:
            self.coverage["zero-size box"] += 1
        if x1 == FRAME_WIDTH - 1 or y1 == FRAME_HEIGHT - 1 or x0 == 0 or y0 == 0:
            self.coverage["box on a frame edge"] += 1
        return sum(1 for b in samples if self.intra[b] != 0)

    def sample_point(self, box, u, v):
        """feature cell, fractions and weights of point (u, v) of a current box"""
        left, top, right, bottom = box
        x = left + point_offset(right - left, u)
        y = top + point_offset(bottom - top, v)
        block = (y >> 8) * BLOCK_COLUMNS + (x >> 8)
        xs = x - 4 * int(self.dx[block])
        ys = y - 4 * int(self.dy[block])
        corner = bool(self.origin_copy)
        x0, ax = feature_coordinate(xs, MAP_COLUMNS - 2, corner)
        y0, ay = feature_coordinate(ys, MAP_ROWS - 2, corner)

        # coverage
        self.coverage[f"parity x{x0 & 1} y{y0 & 1}"] += 1
        for position, cell, fraction, name in ((xs, x0, ax, "x"), (ys, y0, ay, "y")):
            if position < (0 if corner else 256):
                self.coverage[f"{name} below the map"] += 1
            elif fraction == 256:
                self.coverage[f"{name} beyond the map"] += 1
        weights = corner_weights(ax, ay)
        if sum(weights) != 256:
            self.coverage["weights sum to 258"] += 1
        return x0, y0, weights

    def pool_bin(self, box, bx, by):
        total = np.zeros(CHANNELS, dtype=np.int64)
        for py in range(2):
            for px in range(2):
                x0, y0, (w00, w10, w01, w11) = self.sample_point(box, 2 * bx + px, 2 * by + py)
                total += w00 * self.features[y0, x0] + w10 * self.features[y0, x0 + 1] \
                    + w01 * self.features[y0 + 1, x0] + w11 * self.features[y0 + 1, x0 + 1]

        # coverage
        quotient = total >> 10
        tie = (total & 1023) == 512
        self.coverage["tie, quotient even"] += int(np.sum(tie & (quotient % 2 == 0)))
        self.coverage["tie, quotient odd"] += int(np.sum(tie & (quotient % 2 == 1)))
        rounded = quotient + ((total & 1023) > 512) + (tie & (quotient % 2 == 1))
        self.coverage["saturated high"] += int(np.sum(rounded > 127))
        self.coverage["saturated low"] += int(np.sum(rounded < -128))
        return pool_round_array(total)

    def _align(self, index, track):
        left, top, right, bottom = track.current
        header = left | (top << 15) | (right << 30) | (bottom << 45) \
            | (track.confidence << 60) | (track.ident << 68) | (index << 80)
        beats = [(1, 0, header)]
        for by in range(BINS):
            for bx in range(BINS):
                pooled = self.pool_bin(track.current, bx, by)
                last = bx == BINS - 1 and by == BINS - 1
                beats.append((0, 0, channel_word(pooled[:16])))
                beats.append((0, int(last), channel_word(pooled[16:])))
        return beats

    # REGISTERS
    def write(self, address, data, strobe=0xF):
        word = (address >> 2) & 0x3F
        if word > REG_REQUESTS >> 2:
            return SLVERR
        if word == REG_INTERVAL >> 2:
            self.interval = merge_bytes(self.interval, data, strobe) & 0xFFFF
        elif word == REG_INTRA_THRESHOLD >> 2:
            value = merge_bytes(self.threshold_word(), data, strobe)
            self.intra_threshold = value & 0x1F
            if self.version >= 2:
                self.feature_origin = (value >> 5) & 1
        elif word == REG_ERROR >> 2 and strobe & 1:
            self.errors &= ~(data & 0x7F)
            self.unknown_errors &= ~(data & 0x7F)
        return OKAY

    def threshold_word(self):
        return self.intra_threshold | (self.feature_origin << 5)

    def status(self, pass_running=False):
        return int(self.keyframe_seen) | (int(pass_running) << 1) | (int(self.outstanding) << 2) \
            | (self.maps_pending << 4) | (self.lists_pending << 8) | (self.track_count << 16)

    def read(self, address, pass_running=False):
        """returns (data, mask of the bits that are defined, response)"""
        word = (address >> 2) & 0x3F
        mask = 0xFFFFFFFF
        if word > REG_REQUESTS >> 2:
            return 0, mask, SLVERR
        if word == REG_ID >> 2:
            data = 0x4B520000 | (self.version << 8) | self.lanes
        elif word == REG_INTERVAL >> 2:
            data = self.interval
        elif word == REG_INTRA_THRESHOLD >> 2:
            data = self.threshold_word()
        elif word == REG_STATUS >> 2:
            data = self.status(pass_running)
        elif word == REG_ERROR >> 2:
            data = self.errors
            mask &= ~self.unknown_errors
        elif word == REG_CAUSE >> 2:
            data = self.cause
        elif word == REG_FIELDS >> 2:
            data = self.fields
        elif word == REG_PASSES >> 2:
            data = (self.passes - int(pass_running)) & 0xFFFF
        else:
            data = self.requests
        return data & mask, mask, OKAY

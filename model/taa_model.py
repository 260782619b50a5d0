#!/usr/bin/env python3
# =============================================================================
# taa_model.py : bit-exact reference model of the resolve engine
# =============================================================================

import argparse
import os
import random
import sys

# -----------------------------------------------------------------------------
# Geometry and limits
# -----------------------------------------------------------------------------

STRIPE = 384
BAND = 96
BANDS = 4
HALO = 16
LANE_COLS = 128
WINDOW_COLS = 128
WINDOW_ROWS = 16

MAX_DISPARITY = 16
MIN_DY = -6
MAX_DY = 5

RG_MANTISSA = 6
B_MANTISSA = 5
U16_MAX = 65535

# -----------------------------------------------------------------------------
# R11G11B10 and U8.8 channels
# -----------------------------------------------------------------------------


def unpack_channel(code, mantissa_bits):
    exponent = code >> mantissa_bits
    mantissa = code & ((1 << mantissa_bits) - 1)
    if exponent == 0:
        return 0
    if exponent == 31:
        return U16_MAX

    significand = (1 << mantissa_bits) + mantissa
    shift = exponent - 7 - mantissa_bits
    if shift >= 0:
        value = significand << shift
    else:
        value = significand >> -shift
    return min(value, U16_MAX)


def pack_channel(value, mantissa_bits):
    if not 0 <= value <= U16_MAX:
        raise ValueError("channel value %d outside U8.8" % value)
    if value == 0:
        return 0

    lead = value.bit_length() - 1
    below = value - (1 << lead)
    if lead >= mantissa_bits:
        mantissa = below >> (lead - mantissa_bits)
    else:
        mantissa = below << (mantissa_bits - lead)
    return ((lead + 7) << mantissa_bits) | mantissa


def unpack_colour(word):
    return (unpack_channel(word & 0x7FF, RG_MANTISSA),
            unpack_channel((word >> 11) & 0x7FF, RG_MANTISSA),
            unpack_channel((word >> 22) & 0x3FF, B_MANTISSA))


def pack_colour(rgb):
    red, green, blue = rgb
    return (pack_channel(red, RG_MANTISSA)
            | pack_channel(green, RG_MANTISSA) << 11
            | pack_channel(blue, B_MANTISSA) << 22)


def clamp_u16(value):
    return min(max(value, 0), U16_MAX)


# -----------------------------------------------------------------------------
# Scaled YCoCg
# -----------------------------------------------------------------------------


def rgb_to_ycocg(rgb):
    red, green, blue = rgb
    return (red + 2 * green + blue,
            2 * (red - blue),
            2 * green - red - blue)


def ycocg_to_rgb(ycocg):
    luma, orange, green = ycocg
    return (clamp_u16((luma + orange - green) >> 2),
            clamp_u16((luma + green) >> 2),
            clamp_u16((luma - orange - green) >> 2))


# -----------------------------------------------------------------------------
# Lane words
# -----------------------------------------------------------------------------


def signed8(value):
    return value - 256 if value & 0x80 else value


def motion_vector(motion):
    return signed8(motion & 0xFF), signed8(motion >> 8)


def lane_word(left, right):
    """Both eyes of one column, each given as (colour, depth, motion)."""
    word = 0
    for eye, (colour, depth, motion) in enumerate((left, right)):
        word |= (colour | depth << 32 | motion << 48) << (64 * eye)
    return word


class Band:
    """Lane data of one band in one stripe, addressed by band column -16..111."""

    def __init__(self, transfers, stripe, index, height):
        self.stripe = stripe
        self.index = index
        self.bx = STRIPE * stripe + BAND * index
        self.height = height
        self.colour = ([], [])
        self.depth = ([], [])
        self.motion = ([], [])

        for y in range(height):
            row = transfers[y * LANE_COLS:(y + 1) * LANE_COLS]
            for eye in (0, 1):
                fields = [(word >> (64 * eye)) & ((1 << 64) - 1) for word in row]
                self.colour[eye].append([field & 0xFFFFFFFF for field in fields])
                self.depth[eye].append([(field >> 32) & 0xFFFF for field in fields])
                self.motion[eye].append([(field >> 48) & 0xFFFF for field in fields])

    def _row(self, y):
        return min(max(y, 0), self.height - 1)

    def colour_at(self, eye, column, y):
        return self.colour[eye][self._row(y)][column + HALO]

    def depth_at(self, eye, column, y):
        return self.depth[eye][self._row(y)][column + HALO]

    def motion_at(self, eye, column, y):
        return self.motion[eye][self._row(y)][column + HALO]


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------


class FrameConfig:
    """Active configuration set of one frame of a test case."""

    def __init__(self, words, frame):
        self.frames = words[0]
        self.stripes = words[1]
        self.height = words[2]
        self.pitch = words[3]
        self.width = STRIPE * self.stripes
        self.number = (words[22] + frame) % 4

        if frame == 0:
            self.disp_scale = words[4]
            self.depth_tol = words[5]
            self.alpha = words[6]
            self.history_en = words[7] & 1
            self.hist_base = (words[9], words[10])
            self.result_base = (words[11], words[12])
        else:
            self.alpha = words[19]
            self.disp_scale = words[20]
            self.depth_tol = words[21]
            self.history_en = words[8] & 1
            self.hist_base = (words[13], words[14])
            self.result_base = (words[15], words[16])

    @property
    def rows(self):
        return self.stripes * self.height

    @property
    def transfers(self):
        return self.rows * LANE_COLS

    def buffer_span(self, base):
        return base, base + (self.height - 1) * self.pitch + 4 * self.width


# -----------------------------------------------------------------------------
# Reprojection
# -----------------------------------------------------------------------------


def dilate(window):
    """Motion of the nearest of nine (depth, motion) pairs in scan order."""
    best_depth, best_motion = window[0]
    for depth, motion in window[1:]:
        if depth > best_depth:
            best_depth, best_motion = depth, motion
    return best_motion


def footprint_position(x, motion):
    """Left window column, fractions and row offset in eighths of a pixel."""
    mx, my = motion_vector(motion)
    hx = 8 * (x + HALO) - mx
    hy = -my
    return hx >> 3, hx & 7, hy >> 3, hy & 7


def footprint_valid(x0, dy, y, bx, width, height, history_en):
    frame_column = bx - HALO + x0
    return bool(history_en
                and 0 <= x0 <= WINDOW_COLS - 2
                and MIN_DY <= dy <= MAX_DY
                and frame_column >= 0
                and frame_column + 1 <= width - 1
                and y + dy >= 0
                and y + dy + 1 <= height - 1)


def disparity(depth, disp_scale):
    return (depth * disp_scale) >> 16


def partner_offset(eye, d):
    return -d if eye == 0 else d


def gather_command(band, cfg, eye, x, y):
    window = [(band.depth_at(eye, x + i, y + j), band.motion_at(eye, x + i, y + j))
              for j in (-1, 0, 1) for i in (-1, 0, 1)]
    motion = dilate(window)
    own_x0, fx, dy, fy = footprint_position(x, motion)
    own_valid = footprint_valid(own_x0, dy, y, band.bx, cfg.width, cfg.height,
                                cfg.history_en)

    # Cross check on the pixel's own depth, never the dilated one
    depth = band.depth_at(eye, x, y)
    d = disparity(depth, cfg.disp_scale)
    partner = x + partner_offset(eye, d)
    check = (d <= MAX_DISPARITY
             and 0 <= band.bx + partner <= cfg.width - 1
             and abs(band.depth_at(1 - eye, partner, y) - depth) <= cfg.depth_tol)
    cross_x0 = own_x0 + partner_offset(eye, d)
    cross_valid = check and footprint_valid(cross_x0, dy, y, band.bx, cfg.width,
                                            cfg.height, cfg.history_en)

    g = band.stripe * cfg.height + y
    used = own_valid or cross_valid
    return {
        "eye": eye,
        "x": x,
        "y": y,
        "g": g,
        "dy": dy,
        "own_valid": int(own_valid),
        "cross_valid": int(cross_valid),
        "own_x0": own_x0 if own_valid else 0,
        "cross_x0": cross_x0 if cross_valid else 0,
        "slot": (g + dy) % WINDOW_ROWS if used else 0,
        "fx": fx if used else 0,
        "fy": fy if used else 0,
        "last_row": int(y == cfg.height - 1),
        "frame_start": int(band.stripe == 0 and y == 0 and x == 0 and eye == 0),
    }


def band_commands(band, cfg):
    for y in range(cfg.height):
        for x in range(BAND):
            for eye in (0, 1):
                yield gather_command(band, cfg, eye, x, y)


def encode_command(command):
    return (command["eye"]
            | command["x"] << 1
            | command["own_valid"] << 8
            | command["cross_valid"] << 9
            | command["own_x0"] << 10
            | command["cross_x0"] << 17
            | command["slot"] << 24
            | command["fx"] << 28
            | command["fy"] << 31
            | command["y"] << 34
            | command["last_row"] << 46
            | command["frame_start"] << 47)


# -----------------------------------------------------------------------------
# Resolve
# -----------------------------------------------------------------------------


def bilinear_weights(fx, fy):
    return ((8 - fx) * (8 - fy), fx * (8 - fy), (8 - fx) * fy, fx * fy)


def filter_footprint(taps, fx, fy):
    """Bilinear filter of four unpacked taps P00, P10, P01, P11."""
    weights = bilinear_weights(fx, fy)
    return tuple((sum(weight * tap[k] for weight, tap in zip(weights, taps)) + 32) >> 6
                 for k in range(3))


def merge_history(own, cross):
    if own is None:
        return cross
    if cross is None:
        return own
    return tuple((a + b + 1) >> 1 for a, b in zip(own, cross))


def neighbourhood_bounds(colours):
    points = [rgb_to_ycocg(colour) for colour in colours]
    low = tuple(min(point[k] for point in points) for k in range(3))
    high = tuple(max(point[k] for point in points) for k in range(3))
    return low, high


def clamp_history(history, low, high):
    point = rgb_to_ycocg(history)
    clamped = tuple(min(max(point[k], low[k]), high[k]) for k in range(3))
    return ycocg_to_rgb(clamped)


def blend(current, history, alpha):
    return tuple((c * alpha + h * (256 - alpha) + 128) >> 8
                 for c, h in zip(current, history))


def resolve_pixel(current, neighbours, own_taps, cross_taps, fx, fy, alpha):
    """One eye-pixel from packed words; taps are None for an unused footprint."""
    own = None
    cross = None
    if own_taps is not None:
        own = filter_footprint([unpack_colour(word) for word in own_taps], fx, fy)
    if cross_taps is not None:
        cross = filter_footprint([unpack_colour(word) for word in cross_taps], fx, fy)
    history = merge_history(own, cross)

    colour = unpack_colour(current)
    if history is None:
        return pack_colour(colour)

    low, high = neighbourhood_bounds([unpack_colour(word) for word in neighbours])
    return pack_colour(blend(colour, clamp_history(history, low, high), alpha))


# -----------------------------------------------------------------------------
# Memory
# -----------------------------------------------------------------------------


class Memory:
    """Byte image of the AXI memory in 256-bit words."""

    def __init__(self, words):
        self.words = words
        self.data = bytearray(32 * words)

    @classmethod
    def load(cls, path):
        with open(path) as stream:
            lines = [line.strip() for line in stream if line.strip()]
        memory = cls(len(lines))
        for index, line in enumerate(lines):
            memory.set_word(index, int(line, 16))
        return memory

    def save(self, path):
        with open(path, "w") as stream:
            for index in range(self.words):
                stream.write("%064x\n" % self.word(index))

    def word(self, index):
        return int.from_bytes(self.data[32 * index:32 * index + 32], "little")

    def set_word(self, index, value):
        self.data[32 * index:32 * index + 32] = value.to_bytes(32, "little")

    def read32(self, address):
        return int.from_bytes(self.data[address:address + 4], "little")

    def write32(self, address, value):
        self.data[address:address + 4] = value.to_bytes(4, "little")

    def copy(self):
        other = Memory(self.words)
        other.data[:] = self.data
        return other


# -----------------------------------------------------------------------------
# Frames
# -----------------------------------------------------------------------------


def history_taps(memory, cfg, band, eye, x0, row):
    base = cfg.hist_base[eye]
    taps = []
    for r in (row, row + 1):
        for column in (x0, x0 + 1):
            frame_column = band.bx - HALO + column
            taps.append(memory.read32(base + r * cfg.pitch + 4 * frame_column))
    return taps


def resolve_command(memory, cfg, band, command):
    eye = command["eye"]
    x = command["x"]
    y = command["y"]
    row = y + command["dy"]

    own_taps = None
    cross_taps = None
    if command["own_valid"]:
        own_taps = history_taps(memory, cfg, band, eye, command["own_x0"], row)
    if command["cross_valid"]:
        cross_taps = history_taps(memory, cfg, band, 1 - eye, command["cross_x0"], row)

    neighbours = [band.colour_at(eye, x + i, y + j) for j in (-1, 0, 1) for i in (-1, 0, 1)]
    return resolve_pixel(band.colour_at(eye, x, y), neighbours, own_taps, cross_taps,
                         command["fx"], command["fy"], cfg.alpha)


def check_buffers(cfg, memory):
    """Reject a frame whose result depends on the order of reads and writes."""
    spans = [cfg.buffer_span(base) for base in cfg.hist_base + cfg.result_base]
    for start, end in spans:
        if start % 64 or end > 32 * memory.words:
            raise ValueError("buffer 0x%x..0x%x misplaced" % (start, end))
    if cfg.pitch % 64 or cfg.pitch < 4 * cfg.width:
        raise ValueError("pitch %d too small or unaligned" % cfg.pitch)
    results = spans[2:]
    if results[0][0] < results[1][1] and results[1][0] < results[0][1]:
        raise ValueError("result buffers overlap")
    for result in results:
        for history in spans[:2]:
            if result[0] < history[1] and history[0] < result[1]:
                raise ValueError("result buffer overlaps a history buffer")


def run_frame(memory, cfg, lanes, commands=None):
    """Resolve one frame from the four lanes' transfers; returns the new memory."""
    check_buffers(cfg, memory)
    results = []
    for index in range(BANDS):
        for stripe in range(cfg.stripes):
            span = cfg.height * LANE_COLS
            band = Band(lanes[index][stripe * span:(stripe + 1) * span],
                        stripe, index, cfg.height)
            for command in band_commands(band, cfg):
                if commands is not None:
                    commands[index].append(command)
                value = resolve_command(memory, cfg, band, command)
                address = (cfg.result_base[command["eye"]] + command["y"] * cfg.pitch
                           + 4 * (band.bx + command["x"]))
                results.append((address, value))

    output = memory.copy()
    for address, value in results:
        output.write32(address, value)
    return output


def split_frames(transfers, configs):
    """Cut one lane's transfers into frames and check sof and frame numbers."""
    frames = []
    start = 0
    for cfg in configs:
        chunk = transfers[start:start + cfg.transfers]
        if len(chunk) != cfg.transfers:
            raise ValueError("lane stream ends inside frame %d" % cfg.number)
        for position, (number, sof, _) in enumerate(chunk):
            if sof != (position == 0):
                raise ValueError("sof misplaced at transfer %d" % (start + position))
            if position == 0 and number != cfg.number:
                raise ValueError("frame number %d, expected %d" % (number, cfg.number))
        frames.append([data for _, _, data in chunk])
        start += cfg.transfers
    return frames


def run_case(config_words, lane_streams, memory, commands=None):
    configs = [FrameConfig(config_words, frame) for frame in range(config_words[0])]
    frames_by_lane = [split_frames(stream, configs) for stream in lane_streams]
    for frame, cfg in enumerate(configs):
        lanes = [frames_by_lane[index][frame] for index in range(BANDS)]
        memory = run_frame(memory, cfg, lanes, commands)
    return memory


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------


def read_hex_lines(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip()]


def read_lane(path):
    transfers = []
    for value in read_hex_lines(path):
        data = value & ((1 << 128) - 1)
        sof = (value >> 128) & 1
        number = (value >> 129) & 3
        transfers.append((number, sof, data))
    return transfers


def load_case(folder):
    config_words = read_hex_lines(os.path.join(folder, "config.hex"))
    lanes = [read_lane(os.path.join(folder, "lane%d.hex" % index)) for index in range(BANDS)]
    memory = Memory.load(os.path.join(folder, "mem_init.hex"))
    check = read_hex_lines(os.path.join(folder, "check.hex"))
    return config_words, lanes, memory, check


def compare_case(folder, memory_path, command_folder):
    config_words, lanes, memory, check = load_case(folder)
    commands = [[] for _ in range(BANDS)] if command_folder else None
    expected = run_case(config_words, lanes, memory, commands)
    actual = Memory.load(memory_path)

    if command_folder:
        os.makedirs(command_folder, exist_ok=True)
        for index in range(BANDS):
            path = os.path.join(command_folder, "cmd_band%d.hex" % index)
            with open(path, "w") as stream:
                for command in commands[index]:
                    stream.write("%012x\n" % encode_command(command))

    mismatches = 0
    for index, flag in enumerate(check):
        if not flag or expected.word(index) == actual.word(index):
            continue
        mismatches += 1
        if mismatches <= 10:
            print("word %d (0x%08x): expected %064x" % (index, 32 * index, expected.word(index)))
            print("%28s got      %064x" % ("", actual.word(index)))
    print("%s: %d checked words, %d mismatches: %s"
          % (folder, sum(check), mismatches, "PASS" if mismatches == 0 else "FAIL"))
    return mismatches == 0


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------


def round_trip_ok(mantissa_bits):
    exact_low = 7 + mantissa_bits
    for code in range(1 << (5 + mantissa_bits)):
        exponent = code >> mantissa_bits
        value = unpack_channel(code, mantissa_bits)
        repacked = pack_channel(value, mantissa_bits)
        if value != U16_MAX and unpack_channel(repacked, mantissa_bits) != value:
            return False
        if (code == 0 or exact_low <= exponent <= 22) and repacked != code:
            return False

    for value in range(U16_MAX + 1):
        code = pack_channel(value, mantissa_bits)
        back = unpack_channel(code, mantissa_bits)
        lead = max(value.bit_length() - 1, 0)
        step = 1 << max(lead - mantissa_bits, 0)
        if value and not 7 <= code >> mantissa_bits <= 22:
            return False
        if not back <= value < back + step:
            return False
    return True


def ycocg_inverts():
    values = [0, 1, 2, 3, 255, 256, 257, 32767, 32768, 65534, 65535]
    triples = [(r, g, b) for r in values for g in values for b in values]
    rng = random.Random(11)
    triples += [tuple(rng.randrange(U16_MAX + 1) for _ in range(3)) for _ in range(20000)]
    for rgb in triples:
        luma, orange, green = rgb_to_ycocg(rgb)
        if not (0 <= luma < 1 << 18 and -(1 << 18) <= orange < 1 << 18
                and -(1 << 18) <= green < 1 << 18):
            return False
        if ycocg_to_rgb((luma, orange, green)) != rgb:
            return False
    return True


def uniform_band(stripe, index, height, colour, depth, motion):
    word = lane_word((colour, depth, motion), (colour, depth, motion))
    return Band([word] * (height * LANE_COLS), stripe, index, height)


def command_example():
    words = [0] * 32
    words[0:4] = [1, 1, 16, 1536]
    words[4:8] = [22, 0, 26, 1]
    cfg = FrameConfig(words, 0)
    band = uniform_band(0, 1, 16, 0, 30000, 0xFB0D)
    left = gather_command(band, cfg, 0, 10, 5)
    right = gather_command(band, cfg, 1, 10, 5)
    return ((left["own_x0"], left["cross_x0"], left["fx"], left["fy"], left["slot"],
             left["own_valid"], left["cross_valid"]),
            (right["own_x0"], right["cross_x0"], right["cross_valid"]))


def self_test():
    grey = 960 | 960 << 11 | 480 << 22
    word = 965 | 1024 << 11 | 337 << 22
    blended = 966 | 833 << 11 | 344 << 22
    dim = 511 | 0 << 11 | 992 << 22
    checks = [
        ("R/G pack and unpack, all 2^11 codes", lambda: round_trip_ok(RG_MANTISSA)),
        ("B pack and unpack, all 2^10 codes", lambda: round_trip_ok(B_MANTISSA)),
        ("YCoCg inversion", ycocg_inverts),
        ("unpack R e=15 m=5", lambda: unpack_channel(965, RG_MANTISSA) == 276),
        ("pack 276 as R", lambda: pack_channel(276, RG_MANTISSA) == 965),
        ("unpack B e=10 m=17", lambda: unpack_channel(337, B_MANTISSA) == 12),
        ("pack 12 as B", lambda: pack_channel(12, B_MANTISSA) == 336),
        ("unpack G e=23 saturates", lambda: unpack_channel(23 << 6, RG_MANTISSA) == U16_MAX),
        ("pack 65535 as R", lambda: pack_channel(U16_MAX, RG_MANTISSA) == 1471),
        ("unpack colour word", lambda: unpack_colour(word) == (276, 512, 12)),
        ("YCoCg of (300, 1000, 20)", lambda: rgb_to_ycocg((300, 1000, 20)) == (2320, 560, 1680)),
        ("RGB of (2320, 560, 1680)", lambda: ycocg_to_rgb((2320, 560, 1680)) == (300, 1000, 20)),
        ("RGB of (100, -300, 0) clamps", lambda: ycocg_to_rgb((100, -300, 0)) == (0, 25, 100)),
        ("dilation, first of tied depths",
         lambda: dilate(list(zip([5, 9, 3, 9, 7, 9, 1, 2, 8], range(10, 19)))) == 11),
        ("footprint x=10 m=(1.625,-0.625)", lambda: footprint_position(10, 0xFB0D) == (24, 3, 0, 5)),
        ("footprint x=0 m=(-16,2.5)", lambda: footprint_position(0, 0x1480) == (32, 0, -3, 4)),
        ("validity inside band 1", lambda: footprint_valid(24, 0, 5, 96, 384, 16, 1)),
        ("validity x0=127", lambda: not footprint_valid(127, 0, 5, 96, 384, 16, 1)),
        ("validity dy=-6 at rows 0, 1", lambda: footprint_valid(24, -6, 6, 96, 384, 16, 1)),
        ("validity dy=-6 at row -1", lambda: not footprint_valid(24, -6, 5, 96, 384, 16, 1)),
        ("validity dy=6", lambda: not footprint_valid(24, 6, 5, 96, 384, 16, 1)),
        ("validity left frame edge",
         lambda: not footprint_valid(15, 0, 5, 0, 384, 16, 1) and footprint_valid(16, 0, 5, 0, 384, 16, 1)),
        ("validity right frame edge",
         lambda: not footprint_valid(111, 0, 5, 288, 384, 16, 1)
         and footprint_valid(110, 0, 5, 288, 384, 16, 1)),
        ("validity without history", lambda: not footprint_valid(24, 0, 5, 96, 384, 16, 0)),
        ("disparity 30000 x 22", lambda: disparity(30000, 22) == 10),
        ("disparity 60000 x 22", lambda: disparity(60000, 22) == 20),
        ("gather command, both eyes",
         lambda: command_example() == ((24, 14, 3, 5, 5, 1, 1), (24, 34, 1))),
        ("command encoding", lambda: encode_command({
            "eye": 1, "x": 5, "own_valid": 1, "cross_valid": 0, "own_x0": 20, "cross_x0": 0,
            "slot": 3, "fx": 2, "fy": 7, "y": 9, "last_row": 0, "frame_start": 0}) == 0x27A300510B),
        ("weights fx=3 fy=5", lambda: bilinear_weights(3, 5) == (15, 9, 25, 15)),
        ("bilinear filter",
         lambda: filter_footprint([(100, 64, 0), (200, 64, 0), (300, 64, 0), (400, 64, 64)], 3, 5)
         == (263, 64, 15)),
        ("own and cross merge", lambda: merge_history((263, 64, 15), (270, 65, 16)) == (267, 65, 16)),
        ("clamp to neighbourhood",
         lambda: clamp_history((267, 65, 16), (400, 0, -100), (500, 400, 100)) == (228, 78, 28)),
        ("blend alpha 26", lambda: blend((400, 64, 0), (267, 65, 16), 26) == (281, 65, 14)),
        ("pack (281, 65, 14)", lambda: pack_colour((281, 65, 14)) == blended),
        ("resolve, flat neighbourhood",
         lambda: resolve_pixel(grey, [grey] * 9, [word] * 4, None, 3, 5, 26) == grey),
        ("resolve, no footprint",
         lambda: resolve_pixel(dim, [grey] * 9, None, None, 0, 0, 26) == (448 | 735 << 22)),
    ]

    failures = 0
    for name, check in checks:
        passed = bool(check())
        failures += not passed
        print("%-4s %s" % ("PASS" if passed else "FAIL", name))
    print("%s: %d of %d checks passed" % ("PASS" if failures == 0 else "FAIL",
                                          len(checks) - failures, len(checks)))
    return failures == 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Batiste-TAA reference model")
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    parser.add_argument("--case", help="test case folder to run")
    parser.add_argument("--memory", help="memory image to compare (default mem_expect.hex)")
    parser.add_argument("--commands", help="folder for the gather commands of each band")
    args = parser.parse_args()

    passed = True
    if args.self_test:
        passed = self_test() and passed
    if args.case:
        memory_path = args.memory or os.path.join(args.case, "mem_expect.hex")
        passed = compare_case(args.case, memory_path, args.commands) and passed
    if not args.self_test and not args.case:
        parser.print_help()
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

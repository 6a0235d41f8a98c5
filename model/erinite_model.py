#!/usr/bin/env python3
# Erinite-MRC reference model

import argparse
import bisect
import random
import sys
from collections import namedtuple

TILE_SIDE = 16
TILE_PIXELS = 256
CHUNK_BITS = 128

LIMIT_RANGE = (16, 32)
RESET_RANGE = (4, 32)

PixelStep = namedtuple(
    "PixelStep",
    "context prediction error k mapped word a_sum bias correction count")


# Context quantizers

def quantize8(difference):
    if difference <= -21:
        return 0
    if difference <= -7:
        return 1
    if difference <= -3:
        return 2
    if difference <= 0:
        return 3
    if difference <= 2:
        return 4
    if difference <= 6:
        return 5
    if difference <= 20:
        return 6
    return 7


def quantize4(difference):
    if difference <= -3:
        return 0
    if difference <= 0:
        return 1
    if difference <= 2:
        return 2
    return 3


# Neighbourhood and prediction

def neighbours(pixels, row, column):
    if row == 0:
        left = pixels[column - 1] if column > 0 else 0
        return left, 0, 0, 0

    above_start = (row - 1) * TILE_SIDE
    above = pixels[above_start + column]
    if column == 0:
        left = above
        above_left = above
    else:
        left = pixels[row * TILE_SIDE + column - 1]
        above_left = pixels[above_start + column - 1]
    if column == TILE_SIDE - 1:
        above_right = above
    else:
        above_right = pixels[above_start + column + 1]
    return left, above, above_left, above_right


def context_of(a, b, c, d):
    return 32 * quantize8(d - b) + 4 * quantize8(b - c) + quantize4(c - a)


def predict(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def tile_contexts(pixels):
    contexts = []
    for position in range(TILE_PIXELS):
        a, b, c, d = neighbours(pixels, position // TILE_SIDE, position % TILE_SIDE)
        contexts.append(context_of(a, b, c, d))
    return contexts


# Golomb code

def golomb_parameter(a_sum, count):
    k = 0
    while (count << k) < a_sum:
        k += 1
    return k


def map_error(error, k, bias, count):
    if k == 0 and 2 * bias <= -count:
        return 2 * error + 1 if error >= 0 else -2 * error - 2
    return 2 * error if error >= 0 else -2 * error - 1


def code_word(mapped, k, limit):
    unary_limit = limit - 9
    quotient = mapped >> k
    if quotient < unary_limit:
        low_bits = format(mapped & ((1 << k) - 1), "0%db" % k) if k else ""
        return "0" * quotient + "1" + low_bits
    return "0" * unary_limit + "1" + format(mapped - 1, "08b")


# From release 1.1 a field below its range is stored as the lower bound and one above it
# as 32, the upper bound of both ranges.
def stored_limits(value):
    limit = min(max(value & 0x3F, LIMIT_RANGE[0]), LIMIT_RANGE[1])
    reset = min(max((value >> 8) & 0x3F, RESET_RANGE[0]), RESET_RANGE[1])
    return limit, reset


def check_limits(limit, reset):
    if not LIMIT_RANGE[0] <= limit <= LIMIT_RANGE[1]:
        raise ValueError("LIMIT %d outside %d to %d" % (limit, *LIMIT_RANGE))
    if not RESET_RANGE[0] <= reset <= RESET_RANGE[1]:
        raise ValueError("RESET %d outside %d to %d" % (reset, *RESET_RANGE))


# Context statistics

class ContextStatistics:
    __slots__ = ("a_sum", "bias", "correction", "count")

    def __init__(self):
        self.a_sum = 4
        self.bias = 0
        self.correction = 0
        self.count = 1

    def update(self, error, reset):
        self.bias += error
        self.a_sum += abs(error)
        if self.count == reset:
            self.a_sum //= 2
            self.bias //= 2
            self.count //= 2
        self.count += 1

        # Correct the bias
        if self.bias <= -self.count:
            self.bias += self.count
            if self.correction > -128:
                self.correction -= 1
            if self.bias <= -self.count:
                self.bias = -self.count + 1
        elif self.bias > 0:
            self.bias -= self.count
            if self.correction < 127:
                self.correction += 1
            if self.bias > 0:
                self.bias = 0


# Tile coder

class TileCoder:
    def __init__(self, limit, reset):
        check_limits(limit, reset)
        self.limit = limit
        self.reset = reset
        self.pixels = []
        self.statistics = {}

    def peek(self):
        position = len(self.pixels)
        row, column = divmod(position, TILE_SIDE)
        padded = self.pixels + [0] * (TILE_PIXELS - position)
        a, b, c, d = neighbours(padded, row, column)
        context = context_of(a, b, c, d)
        statistics = self.statistics.get(context) or ContextStatistics()
        prediction = min(max(predict(a, b, c) + statistics.correction, 0), 255)
        return context, prediction, statistics

    def code(self, pixel):
        context, prediction, statistics = self.peek()
        self.statistics[context] = statistics

        # Reduce the error into -128 to 127
        error = (pixel - prediction + 128) % 256 - 128

        # Code with the statistics before the update
        k = golomb_parameter(statistics.a_sum, statistics.count)
        mapped = map_error(error, k, statistics.bias, statistics.count)
        word = code_word(mapped, k, self.limit)

        statistics.update(error, self.reset)
        self.pixels.append(pixel)
        return PixelStep(context, prediction, error, k, mapped, word,
                         statistics.a_sum, statistics.bias,
                         statistics.correction, statistics.count)


def code_tile_steps(pixels, limit, reset):
    if len(pixels) != TILE_PIXELS:
        raise ValueError("a tile has %d pixels, not %d" % (TILE_PIXELS, len(pixels)))
    coder = TileCoder(limit, reset)
    return [coder.code(pixel) for pixel in pixels]


def code_tile(pixels, limit, reset):
    return "".join(step.word for step in code_tile_steps(pixels, limit, reset))


# Chunks

def split_chunks(bits):
    chunks = []
    for start in range(0, len(bits), CHUNK_BITS):
        piece = bits[start:start + CHUNK_BITS]
        data = int(piece.ljust(CHUNK_BITS, "0"), 2)
        chunks.append((data, len(piece) % CHUNK_BITS))
    return chunks


# Decoder

# Keep the decoder apart from the coder's functions, so that the two check each other.
Q8_UPPER_BOUNDS = (-21, -7, -3, 0, 2, 6, 20)
Q4_UPPER_BOUNDS = (-3, 0, 2)


class BitReader:
    def __init__(self, bits):
        if set(bits) - {"0", "1"}:
            raise ValueError("bit string holds characters other than 0 and 1")
        self.bits = bits
        self.position = 0

    def take(self, width):
        if self.position + width > len(self.bits):
            raise ValueError("code ends inside a code word at bit %d" % self.position)
        field = self.bits[self.position:self.position + width]
        self.position += width
        return int(field, 2) if width else 0

    def zeros_before_one(self, most):
        zeros = 0
        while self.take(1) == 0:
            zeros += 1
            if zeros > most:
                raise ValueError("more than %d leading zeros at bit %d" % (most, self.position))
        return zeros


def decode_tile(bits, limit, reset):
    check_limits(limit, reset)
    reader = BitReader(bits)
    a_sums = [4] * 256
    biases = [0] * 256
    corrections = [0] * 256
    counts = [1] * 256
    unary_limit = limit - 9
    image = [[0] * TILE_SIDE for _ in range(TILE_SIDE)]

    for row in range(TILE_SIDE):
        for column in range(TILE_SIDE):

            # Gather the neighbours
            if row == 0:
                b = c = d = 0
                a = image[0][column - 1] if column else 0
            else:
                b = image[row - 1][column]
                d = image[row - 1][min(column + 1, TILE_SIDE - 1)]
                if column == 0:
                    a = c = b
                else:
                    a = image[row][column - 1]
                    c = image[row - 1][column - 1]

            # Find the context and the corrected prediction
            q = (32 * bisect.bisect_left(Q8_UPPER_BOUNDS, d - b)
                 + 4 * bisect.bisect_left(Q8_UPPER_BOUNDS, b - c)
                 + bisect.bisect_left(Q4_UPPER_BOUNDS, c - a))
            median = sorted((a, b, a + b - c))[1]
            prediction = median + corrections[q]
            prediction = 0 if prediction < 0 else 255 if prediction > 255 else prediction

            # Read the code word
            ratio = max(-(-a_sums[q] // counts[q]), 1)
            k = (ratio - 1).bit_length()
            zeros = reader.zeros_before_one(unary_limit)
            if zeros < unary_limit:
                mapped = (zeros << k) | reader.take(k)
            else:
                mapped = reader.take(8) + 1

            # Undo the error mapping
            if k == 0 and 2 * biases[q] <= -counts[q]:
                error = (mapped - 1) // 2 if mapped % 2 else -(mapped // 2) - 1
            else:
                error = mapped // 2 if mapped % 2 == 0 else -(mapped + 1) // 2
            if not -128 <= error <= 127:
                raise ValueError("mapped error %d out of range at row %d column %d"
                                 % (mapped, row, column))
            image[row][column] = (prediction + error) % 256

            # Update the statistics
            biases[q] += error
            a_sums[q] += abs(error)
            if counts[q] == reset:
                a_sums[q] >>= 1
                biases[q] >>= 1
                counts[q] >>= 1
            counts[q] += 1
            if biases[q] <= -counts[q]:
                corrections[q] = max(corrections[q] - 1, -128)
                biases[q] = max(biases[q] + counts[q], 1 - counts[q])
            elif biases[q] > 0:
                corrections[q] = min(corrections[q] + 1, 127)
                biases[q] = min(biases[q] - counts[q], 0)

    if reader.position != len(bits):
        raise ValueError("%d bits left after the last pixel" % (len(bits) - reader.position))
    return [pixel for line in image for pixel in line]


# Stream model

BEAMLETS = 61
GROUPS = 8
ALL_BEAMLETS = (1 << BEAMLETS) - 1

ADDRESS_ENABLE = 0x00
ADDRESS_PITCH = 0x01
ADDRESS_LIMITS = 0x02
ADDRESS_ORIGIN = 0x40

# Reset markers, idle lines of a beat file whose header field names the domains
RESET_IN = 0x1
RESET_CORE = 0x2
Reset = namedtuple("Reset", "domains lost_pitch")

KIND_HEADER = 0x01
KIND_CHUNK = 0x02
KIND_LAST = 0x03
KIND_END = 0xFF


class Tile:
    def __init__(self, frame, first_beat, beamlet, slot, index, x, y, drops, limit, reset):
        self.frame = frame
        self.first_beat = first_beat
        self.beamlet = beamlet
        self.slot = slot
        self.index = index
        self.x = x
        self.y = y
        self.drops = drops
        self.limit = limit
        self.reset = reset
        self.pixels = []
        self.bits = None

    @property
    def sequence(self):
        return self.index % 65536

    def header(self):
        return (self.slot
                | self.beamlet << 8
                | self.sequence << 16
                | self.x << 32
                | self.y << 48
                | self.drops << 64
                | self.limit << 72
                | self.reset << 80)

    def code(self):
        if self.bits is None:
            self.bits = code_tile(self.pixels, self.limit, self.reset)
        return self.bits

    def chunks(self):
        return split_chunks(self.code())


class GroupState:
    # The ping/pong bit resets to 1, so that the first tile start after a core reset gives p = 0
    def __init__(self):
        self.position = 0
        self.pingpong = 1
        self.index = None
        self.column = 0
        self.row = 0

    # Return to position 0 at a frame start. A group in mid-tile takes back its last toggle, so
    # that its next tile start gives it the slot of the tile that it abandons; a group at a tile
    # boundary keeps its bit and toggles at that start as at any other.
    def restart(self):
        if self.position:
            self.pingpong ^= 1
        self.position = 0
        self.index = None

    def advance(self, pitch):
        if self.index is None:
            self.index = 0
            self.column = 0
            self.row = 0
            return
        self.index += 1
        self.column += 1

        # Wrap on reaching or passing the pitch, so that a pitch lowered mid-row still ends the row
        if self.column >= pitch:
            self.column = 0
            self.row += 1


class StreamModel:
    def __init__(self, dropped=()):
        self.dropped = set(dropped)
        self.filling = [None] * BEAMLETS
        self.frame = -1
        self.beats = 0
        self.resets = 0
        self.taken = []
        self.dropped_tiles = []
        self.abandoned_tiles = []
        self.lost_tiles = []
        self.reset_core_domain()

    # Return the core to its reset values, as both resets or rst_core_n alone do
    # Tiles already taken stay listed, because the east port may have sent them before the reset.
    def reset_core_domain(self):
        self.enable = ALL_BEAMLETS
        self.pending_pitch = 0
        self.pitch = 0
        self.limit = 32
        self.reset = 32
        self.origin_x = [0] * BEAMLETS
        self.origin_y = [0] * BEAMLETS
        self.groups = [GroupState() for _ in range(GROUPS)]
        self.drop_counts = [0] * BEAMLETS
        self.lost_tiles.extend(tile for tile in self.filling if tile is not None)
        self.filling = [None] * BEAMLETS
        self.waiting = True

    # rst_in_n alone keeps the configuration, both pitch registers, the counts, the slots and each
    # group's position and ping/pong bit. The tiles still filling are abandoned by the next frame
    # start.
    def reset_in_domain(self):
        self.waiting = True

    def apply_reset(self, domains):
        self.resets += 1
        if domains & RESET_CORE:
            self.reset_core_domain()
        elif domains & RESET_IN:
            self.reset_in_domain()
        else:
            raise ValueError("reset marker names no domain")

    def beat(self, header, data):
        number = self.beats
        self.beats += 1
        if header & 0x8000:
            self.configure(header & 0xFF, data)
            return
        if header & 0x4000:
            self.start_frame()
        if not self.waiting:
            self.pixel_beat(number, header & 0x7, data)

    # From release 1.3 a SCAN_PITCH write goes to the pending pitch, which comes into force
    # at the next frame start.
    def configure(self, address, value):
        if address == ADDRESS_ENABLE:
            self.enable = value & ALL_BEAMLETS
        elif address == ADDRESS_PITCH:
            self.pending_pitch = value & 0xFF
        elif address == ADDRESS_LIMITS:
            self.limit, self.reset = stored_limits(value)
        elif ADDRESS_ORIGIN <= address < ADDRESS_ORIGIN + BEAMLETS:
            beamlet = address - ADDRESS_ORIGIN
            self.origin_x[beamlet] = value & 0xFFFF
            self.origin_y[beamlet] = (value >> 16) & 0xFFFF

    def start_frame(self):
        self.frame += 1
        self.waiting = False
        self.pitch = self.pending_pitch
        for group in self.groups:
            group.restart()

        # Abandon partial tiles
        for beamlet, tile in enumerate(self.filling):
            if tile is not None:
                self.abandoned_tiles.append(tile)
                self.filling[beamlet] = None

    def start_tiles(self, number, group_number):
        group = self.groups[group_number]
        group.pingpong ^= 1
        group.advance(self.pitch or 256)

        for beamlet in range(8 * group_number, min(8 * group_number + 8, BEAMLETS)):
            if not self.enable >> beamlet & 1:
                continue

            # Drop a tile named by the caller and count it for the next header
            if ((self.frame, beamlet, group.index) in self.dropped
                    or (beamlet, group.index) in self.dropped):
                self.drop_counts[beamlet] = min(self.drop_counts[beamlet] + 1, 255)
                self.dropped_tiles.append((self.frame, beamlet, group.index))
                continue

            self.filling[beamlet] = Tile(
                self.frame, number, beamlet, 2 * beamlet + group.pingpong, group.index,
                (self.origin_x[beamlet] + 16 * group.column) % 65536,
                (self.origin_y[beamlet] + 16 * group.row) % 65536,
                self.drop_counts[beamlet], self.limit, self.reset)
            self.drop_counts[beamlet] = 0

    def pixel_beat(self, number, group_number, data):
        group = self.groups[group_number]
        if group.position == 0:
            self.start_tiles(number, group_number)

        # Append one byte to each filling tile of the group
        for lane in range(8):
            beamlet = 8 * group_number + lane
            if beamlet >= BEAMLETS:
                break
            tile = self.filling[beamlet]
            if tile is None:
                continue
            tile.pixels.append(data >> (8 * lane) & 0xFF)
            if len(tile.pixels) == TILE_PIXELS:
                self.taken.append(tile)
                self.filling[beamlet] = None

        group.position = (group.position + 1) % TILE_PIXELS

    def tiles(self):
        return sorted(self.taken, key=lambda tile: (tile.first_beat, tile.beamlet))


def run_stream(beats, dropped=()):
    model = StreamModel(dropped)
    for item in beats:
        if isinstance(item, Reset):
            model.apply_reset(item.domains)
        else:
            model.beat(*item)
    return model


# Vector files

def beat_line(valid, header, data):
    return "%021x" % (valid << 80 | header << 64 | data)


def read_beats(path):
    beats = []
    with open(path) as lines:
        for line in lines:
            text = line.split("//")[0].strip()
            if not text:
                continue
            value = int(text, 16)
            header = value >> 64 & 0xFFFF
            if value >> 80 & 1:
                beats.append((header, value & ((1 << 64) - 1)))
            elif header & (RESET_IN | RESET_CORE):
                beats.append(Reset(header & (RESET_IN | RESET_CORE), value & 0xFF))
    return beats


def tile_lines(tiles):
    lines = []
    for tile in tiles:
        lines.append("%02x%02x%032x" % (KIND_HEADER, 0, tile.header()))
        chunks = tile.chunks()
        for data, _ in chunks[:-1]:
            lines.append("%02x%02x%032x" % (KIND_CHUNK, 0, data))
        data, valid = chunks[-1]
        lines.append("%02x%02x%032x" % (KIND_LAST, valid, data))
    lines.append("%02x%02x%032x" % (KIND_END, 0, 0))
    return lines


def pixel_lines(tiles):
    lines = []
    for tile in tiles:
        for word in range(32):
            start = (word // 2) * TILE_SIDE + 8 * (word % 2)
            value = 0
            for byte, pixel in enumerate(tile.pixels[start:start + 8]):
                value |= pixel << (8 * byte)
            lines.append("%016x" % value)
    return lines


def parse_drop(text):
    fields = tuple(int(field, 0) for field in text.split(":"))
    if len(fields) not in (2, 3):
        raise argparse.ArgumentTypeError("give BEAMLET:INDEX or FRAME:BEAMLET:INDEX")
    return fields


# Self-test tiles

def random_tile(generator):
    return [generator.randrange(256) for _ in range(TILE_PIXELS)]


def flat_tile(generator):
    value = generator.randrange(256)
    return [value] * TILE_PIXELS


def gradient_tile(generator):
    origin = generator.randrange(256)
    step_x = generator.randint(-12, 12)
    step_y = generator.randint(-12, 12)
    return [(origin + step_x * column + step_y * row) % 256
            for row in range(TILE_SIDE) for column in range(TILE_SIDE)]


def periodic_tile(generator):
    period = generator.randint(2, 5)
    values = [generator.randrange(256) for _ in range(period)]
    drift = generator.randint(0, 2)
    return [(values[column % period] + drift * row) % 256
            for row in range(TILE_SIDE) for column in range(TILE_SIDE)]


def noisy_smooth_tile(generator):
    origin = generator.randrange(40, 216)
    return [min(max(origin + (row + column) // 2 + generator.randint(-3, 3), 0), 255)
            for row in range(TILE_SIDE) for column in range(TILE_SIDE)]


def extreme_tile(generator):
    low = generator.choice((0, 1, 2))
    high = generator.choice((253, 254, 255))
    return [high if (row + column + generator.randint(0, 1)) % 2 else low
            for row in range(TILE_SIDE) for column in range(TILE_SIDE)]


# Pick every pixel half the range away from its prediction to drive A to its largest values.
def adversarial_tile(generator, limit, reset):
    coder = TileCoder(limit, reset)
    offset = generator.choice((128, 127, 129))
    for _ in range(TILE_PIXELS):
        _, prediction, _ = coder.peek()
        coder.code((prediction + offset) % 256)
    return coder.pixels


TILE_KINDS = (
    ("random", random_tile),
    ("flat", flat_tile),
    ("gradient", gradient_tile),
    ("periodic", periodic_tile),
    ("noisy smooth", noisy_smooth_tile),
    ("extreme", extreme_tile),
)

SELFTEST_SETTINGS = ((32, 32), (32, 4), (16, 4), (16, 32), (20, 7), (25, 16), (24, 5), (17, 31))


# Self-test

def check_tile(pixels, limit, reset, corrupt):
    steps = code_tile_steps(pixels, limit, reset)
    for step in steps:
        if len(step.word) > limit:
            return "code word of %d bits" % len(step.word)
        if not 1 <= step.count <= 32:
            return "N = %d" % step.count
        if not 0 <= step.a_sum <= 3972:
            return "A = %d" % step.a_sum
        if not -31 <= step.bias <= 0:
            return "B = %d" % step.bias
        if not -128 <= step.correction <= 127:
            return "C = %d" % step.correction

    bits = "".join(step.word for step in steps)
    if corrupt:
        middle = len(bits) // 2
        bits = bits[:middle] + ("1" if bits[middle] == "0" else "0") + bits[middle + 1:]

    rebuilt = "".join(format(data, "0128b") for data, _ in split_chunks(bits))
    if not rebuilt.startswith(bits) or set(rebuilt[len(bits):]) - {"0"}:
        return "chunks do not rebuild the code"

    try:
        decoded = decode_tile(bits, limit, reset)
    except ValueError as problem:
        return "decoder: %s" % problem
    if decoded != pixels:
        wrong = sum(1 for x, y in zip(decoded, pixels) if x != y)
        return "%d pixels differ after decoding" % wrong
    return None


# Stored limits

def expected_field(value, lower):
    if value < lower:
        return lower
    if value > 32:
        return 32
    return value


def check_stored_limits(generator):
    failed = 0
    pairs = 0
    before = (20, 4)
    for limit_field in range(64):
        for reset_field in range(64):
            pairs += 1

            # Set the bits outside both fields at random
            ignored = generator.getrandbits(64) & ~0x3F3F
            value = ignored | reset_field << 8 | limit_field
            expected = (expected_field(limit_field, LIMIT_RANGE[0]),
                        expected_field(reset_field, RESET_RANGE[0]))

            # Write in the middle of group 0's first tile, then start group 1's
            beats = [(0x8000 | ADDRESS_LIMITS, before[1] << 8 | before[0]), (0x4000, 0),
                     (0x8000 | ADDRESS_LIMITS, value), (0x0001, 0)]
            model = run_stream(beats)
            first = model.filling[0]
            second = model.filling[8]
            problem = None
            if (first.limit, first.reset) != before:
                problem = "tile started before the write has LIMIT %d RESET %d" % (first.limit, first.reset)
            elif (second.limit, second.reset) != expected:
                problem = "stored as LIMIT %d RESET %d, expected %d %d" % (
                    second.limit, second.reset, *expected)
            if problem:
                failed += 1
                if failed <= 3:
                    print("FAIL CODER_LIMITS %016x: %s" % (value, problem))

    # Check the reset values
    first = run_stream([(0x4000, 0)]).filling[0]
    if (first.limit, first.reset) != (32, 32):
        failed += 1
        print("FAIL reset values LIMIT %d RESET %d, expected 32 32" % (first.limit, first.reset))
    print("CODER_LIMITS: %d field pairs and the reset values, %d failed" % (pairs, failed))
    return failed


# Scan pitch

PITCH_VALUES = (0, 1, 2, 3, 4, 255)


# Give the column and row of every tile of beamlet 0, with the pitch rule written out apart
# from the stream model. A tile event is 256 beats of group 0, and its writes come after its
# first beat.
def expected_positions(events):
    pending = 0
    in_force = 0
    waiting = True
    column = row = 0
    positions = []
    for event in events:
        kind = event[0]
        if kind == "write":
            pending = event[1] & 0xFF
        elif kind == "reset":
            waiting = True
            if event[1] & RESET_CORE:
                pending = in_force = 0
        else:
            frame_start, writes = event[1], event[2]
            if frame_start:
                in_force = pending
                waiting = False
                column = row = 0
            elif not waiting:
                column += 1
                if column >= (in_force or 256):
                    column = 0
                    row += 1
            if not waiting:
                positions.append((column, row))
            for value, _ in writes:
                pending = value & 0xFF
    return positions


def pitch_write(value, header_bits):
    return (0x8000 | header_bits << 8 | ADDRESS_PITCH, value)


def pitch_beats(events):
    beats = []
    for event in events:
        kind = event[0]
        if kind == "write":
            beats.append(pitch_write(event[1], event[2]))
        elif kind == "reset":
            beats.append(Reset(event[1], 0))
        else:
            frame_start, writes = event[1], event[2]
            beats.append((0x4000 if frame_start else 0, 0))
            beats.extend(pitch_write(value, bits) for value, bits in writes)
            beats.extend([(0, 0)] * (TILE_PIXELS - 1))
    return beats


def random_pitch_events(generator):
    def value():
        return generator.choice(PITCH_VALUES) | generator.getrandbits(56) << 8

    events = []
    for _ in range(generator.randint(8, 16)):
        draw = generator.random()
        if draw < 0.3:
            events.append(("write", value(), generator.getrandbits(7)))
        elif draw < 0.38:
            events.append(("reset", generator.choice((RESET_IN, RESET_CORE, RESET_IN | RESET_CORE))))
        else:
            writes = [(value(), generator.getrandbits(7)) for _ in range(generator.choice((0, 0, 1, 2)))]
            events.append(("tile", generator.random() < 0.3, writes))
    return events


# The cases of the interface, each after a frame at pitch 3 that leaves 1 pending
NAMED_PITCH_CASES = (
    ("two writes, then a frame start", [("write", 1, 0), ("write", 2, 0), ("tile", True, [])]),
    ("a write just before a frame start", [("write", 1, 0x40), ("tile", True, [])]),
    ("a frame start with no write since the last",
     [("tile", True, []), ("tile", False, []), ("tile", True, [])]),
    ("a write, rst_core_n, a frame start", [("write", 1, 0), ("reset", RESET_CORE), ("tile", True, [])]),
    ("a write, rst_in_n alone, a frame start", [("write", 1, 0), ("reset", RESET_IN), ("tile", True, [])]),
    ("rst_core_n, a write, a frame start", [("reset", RESET_CORE), ("write", 1, 0), ("tile", True, [])]),
    ("a write, rst_in_n alone, a write, a frame start",
     [("write", 1, 0), ("reset", RESET_IN), ("write", 2, 0), ("tile", True, [])]),
    ("rst_in_n alone and a frame start", [("reset", RESET_IN), ("tile", True, [])]),
    ("a write with header bit 14 set", [("write", 1, 0x7F), ("tile", False, [])]),
)


def check_scan_pitch(generator):
    cases = []
    before = [("write", 3, 0), ("tile", True, [(2, 0)]), ("tile", False, [(1, 0)]), ("tile", False, [])]
    after = [("tile", False, [])] * 4
    for name, events in NAMED_PITCH_CASES:
        cases.append((name, before + events + after))
    cases += [("random sequence", random_pitch_events(generator)) for _ in range(600)]

    # Check the reset value, 256 tiles a row
    cases.append(("reset value", [("tile", True, [])] + [("tile", False, [])] * 257))

    failed = 0
    tiles = 0
    for name, events in cases:
        expected = expected_positions(events)
        model = run_stream(pitch_beats(events))
        found = [(tile.x // 16, tile.y // 16) for tile in model.tiles() if tile.beamlet == 0]
        tiles += len(found)
        if found != expected:
            failed += 1
            if failed <= 3:
                wrong = next((n for n, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]),
                             min(len(found), len(expected)))
                print("FAIL SCAN_PITCH %s: tile %d of %d at %s, expected %s"
                      % (name, wrong, len(expected), found[wrong:wrong + 1], expected[wrong:wrong + 1]))
    print("SCAN_PITCH: %d sequences, %d tiles, %d failed" % (len(cases), tiles, failed))
    return failed


# Frame-start slots

# Give the slot of every tile start of beamlet 0, with the rule written out apart from the stream
# model: a group's tile starts alternate between its two slots, the first after a core reset takes
# slot 0, and the first start behind a frame start that found the group in mid-tile takes the slot
# of the tile that it abandoned. A beats event is that many beats of group 0.
def expected_slots(events):
    slot = None
    position = 0
    waiting = True
    slots = []
    for event in events:
        if event[0] == "reset":
            waiting = True
            if event[1] & RESET_CORE:
                slot = None
                position = 0
            continue
        frame_start, length = event[1], event[2]
        for beat in range(length):
            resumed = False
            if frame_start and beat == 0:
                waiting = False
                resumed = position != 0
                position = 0
            if waiting:
                continue
            if position == 0:
                if slot is None:
                    slot = 0
                elif not resumed:
                    slot ^= 1
                slots.append(slot)
            position = (position + 1) % TILE_PIXELS
    return slots


def slot_beats(events):
    beats = []
    for event in events:
        if event[0] == "reset":
            beats.append(Reset(event[1], 0))
        elif event[2]:
            beats.append((0x4000 if event[1] else 0, 0))
            beats.extend([(0, 0)] * (event[2] - 1))
    return beats


def random_slot_events(generator):
    events = [("beats", True, generator.choice((256, 512, 300)))]
    for _ in range(generator.randint(4, 12)):
        if generator.random() < 0.12:
            events.append(("reset", generator.choice((RESET_IN, RESET_CORE, RESET_IN | RESET_CORE))))
        else:
            length = generator.choice((1, 2, 255, 256, 256, 257, 511, 512, 768, generator.randint(1, 800)))
            events.append(("beats", generator.random() < 0.6, length))
    return events


# The cases of the interface with their slots of beamlet 0, in the order of the tile starts
NAMED_SLOT_CASES = (
    ("three frames of one tile", [("beats", True, 256)] * 3, [0, 1, 0]),
    ("three frames of three tiles", [("beats", True, 768)] * 3, [0, 1, 0, 1, 0, 1, 0, 1, 0]),
    ("a frame start in mid-tile", [("beats", True, 256), ("beats", False, 100), ("beats", True, 512)],
     [0, 1, 1, 0]),
    ("frame starts one beat apart", [("beats", True, 256), ("beats", True, 1), ("beats", True, 256)],
     [0, 1, 1]),
    ("a frame start just after a tile completes", [("beats", True, 255), ("beats", False, 1), ("beats", True, 256)],
     [0, 1]),
    ("rst_in_n alone in mid-tile", [("beats", True, 300), ("reset", RESET_IN), ("beats", True, 256)], [0, 1, 1]),
    ("rst_in_n alone at a tile boundary", [("beats", True, 512), ("reset", RESET_IN), ("beats", True, 256)],
     [0, 1, 0]),
    ("rst_core_n in mid-tile", [("beats", True, 300), ("reset", RESET_CORE), ("beats", True, 256)], [0, 1, 0]),
    ("both resets after one tile", [("beats", True, 256), ("reset", RESET_IN | RESET_CORE), ("beats", True, 256)],
     [0, 0]),
    ("pixel beats before the first frame start", [("beats", False, 300), ("beats", True, 256)], [0]),
)


def check_frame_slots(generator):
    cases = list(NAMED_SLOT_CASES)
    cases += [("random sequence", events, None)
              for events in (random_slot_events(generator) for _ in range(400))]

    failed = 0
    starts = 0
    for name, events, stated in cases:
        expected = expected_slots(events)
        model = run_stream(slot_beats(events))
        started = model.taken + model.abandoned_tiles + model.lost_tiles
        started += [tile for tile in model.filling if tile is not None]
        found = [tile.slot for tile in sorted(started, key=lambda tile: tile.first_beat) if tile.beamlet == 0]
        starts += len(found)
        problem = None
        if stated is not None and expected != stated:
            problem = "the written-out rule gives %s, the interface %s" % (expected, stated)
        elif found != expected:
            problem = "slots %s, expected %s" % (found, expected)
        if problem:
            failed += 1
            if failed <= 3:
                print("FAIL frame-start slots, %s: %s" % (name, problem))
    print("frame-start slots: %d sequences, %d tile starts, %d failed" % (len(cases), starts, failed))
    return failed


def run_selftest(seed, tiles_per_kind, corrupt):
    generator = random.Random(seed)
    passed = 0
    failed = 0
    largest_a = 0
    for limit, reset in SELFTEST_SETTINGS:
        cases = [(name, make(generator)) for name, make in TILE_KINDS
                 for _ in range(tiles_per_kind)]
        cases += [("adversarial", adversarial_tile(generator, limit, reset))
                  for _ in range(tiles_per_kind)]

        setting_failed = 0
        for name, pixels in cases:
            problem = check_tile(pixels, limit, reset, corrupt)
            if problem:
                failed += 1
                setting_failed += 1
                if setting_failed <= 3:
                    print("FAIL LIMIT %d RESET %d %s tile: %s" % (limit, reset, name, problem))
            else:
                passed += 1
            largest_a = max([largest_a] + [s.a_sum for s in code_tile_steps(pixels, limit, reset)])
        print("LIMIT %2d RESET %2d: %d tiles, %d failed" % (limit, reset, len(cases), setting_failed))

    print("largest A seen: %d" % largest_a)
    print("%d passed, %d failed" % (passed, failed))
    limit_failures = check_stored_limits(generator)
    pitch_failures = check_scan_pitch(generator)
    slot_failures = check_frame_slots(generator)
    return failed == 0 and limit_failures == 0 and pitch_failures == 0 and slot_failures == 0


# Command line

def read_pixels(stream):
    values = []
    for token in stream.read().split():
        values.append(int(token, 0) if token.lower().startswith("0x") else int(token, 10))
    if len(values) != TILE_PIXELS or any(not 0 <= value <= 255 for value in values):
        raise SystemExit("expected %d pixel values from 0 to 255" % TILE_PIXELS)
    return values


def read_hex_pixels(stream):
    values = [int(token, 16) for token in stream.read().split()]
    if len(values) != TILE_PIXELS or any(not 0 <= value <= 255 for value in values):
        raise SystemExit("expected %d pixel values from 00 to FF" % TILE_PIXELS)
    return values


def command_tile(arguments):
    pixels = read_hex_pixels(sys.stdin) if arguments.hex else read_pixels(sys.stdin)
    bits = code_tile(pixels, arguments.limit, arguments.reset)
    print("bits %d" % len(bits))
    print(bits)
    chunks = split_chunks(bits)
    for index, (data, valid) in enumerate(chunks):
        print("chunk %2d %032x" % (index, data))
    print("last chunk code_bits %d" % chunks[-1][1])


def command_selftest(arguments):
    if not run_selftest(arguments.seed, arguments.tiles, arguments.corrupt):
        sys.exit(1)


def command_stream(arguments):
    beats = read_beats(arguments.beats)
    model = run_stream(beats, arguments.drop)
    tiles = model.tiles()
    print("%d beats, %d frames, %d resets" % (model.beats, model.frame + 1, model.resets))
    print("%d tiles taken, %d dropped, %d abandoned at a frame start, %d lost to a core reset, "
          "%d still filling"
          % (len(tiles), len(model.dropped_tiles), len(model.abandoned_tiles), len(model.lost_tiles),
             sum(tile is not None for tile in model.filling)))
    if arguments.list:
        for tile in tiles:
            print("frame %d beat %6d beamlet %2d slot %3d sequence %5d x %5d y %5d drops %3d "
                  "LIMIT %2d RESET %2d bits %5d"
                  % (tile.frame, tile.first_beat, tile.beamlet, tile.slot, tile.sequence,
                     tile.x, tile.y, tile.drops, tile.limit, tile.reset, len(tile.code())))
    if arguments.tiles:
        with open(arguments.tiles, "w") as output:
            output.write("\n".join(tile_lines(tiles)) + "\n")
    if arguments.pixels:
        with open(arguments.pixels, "w") as output:
            output.write("\n".join(pixel_lines(tiles)) + "\n")


def main():
    parser = argparse.ArgumentParser(prog="erinite_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    tile = commands.add_parser("tile", help="code one tile read from stdin")
    tile.add_argument("--limit", type=int, default=32)
    tile.add_argument("--reset", type=int, default=32)
    tile.add_argument("--hex", action="store_true", help="read bare hex values")
    tile.set_defaults(run=command_tile)

    selftest = commands.add_parser("selftest", help="code and decode many tiles")
    selftest.add_argument("--seed", type=int, default=1)
    selftest.add_argument("--tiles", type=int, default=12, help="tiles per kind and setting")
    selftest.add_argument("--corrupt", action="store_true",
                          help="flip one bit of every code before decoding")
    selftest.set_defaults(run=command_selftest)

    stream = commands.add_parser("stream", help="run a beat file through the stream model")
    stream.add_argument("beats", help="beat file in the tests/cases format")
    stream.add_argument("--drop", type=parse_drop, action="append", default=[],
                        metavar="[FRAME:]BEAMLET:INDEX", help="treat this tile as dropped")
    stream.add_argument("--list", action="store_true", help="print one line per tile")
    stream.add_argument("--tiles", help="write the expected east-port beats here")
    stream.add_argument("--pixels", help="write the tiles' pixels here")
    stream.set_defaults(run=command_stream)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()

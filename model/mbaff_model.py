#!/usr/bin/env python3
import operator
import sys

MASK32 = 0xFFFFFFFF

# PIXEL SOURCE

MOTION_X = (-10, -9, -8, -8, -7, -4, -1, 0, 0, 1, 3, 5, 7, 7, 8, 9)
MOTION_Y = (-6, -5, -4, -4, -3, -2, -1, 0, 0, 1, 2, 3, 4, 4, 5, 6)
BACKGROUND_X = (0, 0, 0, 1, -1, 2, -3, 4)
BACKGROUND_Y = (0, 0, 0, 0, 1, -1, 2, -2)
REGIONS = 3


def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def hash3(a, b, c):
    inner = mix32((c ^ 0x9E3779B9) & MASK32)
    middle = mix32((b & MASK32) ^ inner)
    return mix32((a & MASK32) ^ middle)


class Picture:
    """Reference and current pixels of one picture, from a 16-bit seed."""

    def __init__(self, seed, width, height):
        self.seed = seed
        self.width = width
        self.height = height
        self.key = mix32(seed ^ 0xA511E9B3)
        self.textures = {}
        background = hash3(self.key, 7, 0)
        self.background = (BACKGROUND_X[background & 7], BACKGROUND_Y[(background >> 3) & 7])
        self.regions = []
        for region in range(REGIONS):
            place = hash3(self.key, region, 1)
            size = hash3(self.key, region, 2)
            motion = hash3(self.key, region, 3)
            left = (place & 0xFFFF) % (16 * width)
            top = (place >> 16) % (32 * height)
            region_width = 16 + (size & 63)
            region_height = 16 + ((size >> 8) & 63)
            first = (MOTION_X[motion & 15], MOTION_Y[(motion >> 4) & 15])
            if (size >> 16) & 1:
                second = (MOTION_X[(motion >> 8) & 15], MOTION_Y[(motion >> 12) & 15])
            else:
                second = first
            self.regions.append((left, top, region_width, region_height, (first, second)))

    def texture(self, u, v):
        cached = self.textures.get((u, v))
        if cached is None:
            cached = self.textures[(u, v)] = self.fresh_texture(u, v)
        return cached

    def fresh_texture(self, u, v):
        tile = hash3(self.key, u >> 4, v >> 4)
        kind = tile & 3
        base = (tile >> 8) & 255
        if kind == 0:
            return base
        amplitude = (7, 31, 255)[kind - 1]
        noise = hash3(self.key ^ 0x5BD1E995, u, v)
        return (base + (noise & amplitude)) & 255

    def motion(self, x, y):
        result = self.background
        for left, top, region_width, region_height, motions in self.regions:
            if left <= x < left + region_width and top <= y < top + region_height:
                result = motions[y & 1]
        return result

    def current(self, x, y):
        dx, dy = self.motion(x, y)
        value = self.texture(x + dx, y + dy) + (hash3(self.key ^ 0x27D4EB2F, x, y) & 3)
        return min(value, 255)

    def reference(self, x, y):
        """Reference pixel with the edges extended, each field from its own edge line."""
        last_x = 16 * self.width - 1
        last_y = 32 * self.height - 1
        x = min(max(x, 0), last_x)
        if y < 0:
            y = y & 1
        elif y > last_y:
            y = last_y - 1 + (y & 1)
        return self.texture(x, y)


# COSTS

def se_bits(value):
    code = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((code + 1).bit_length() - 1) + 1


FRAME_TOP_ORDER = (-4, -2, 0, 2, -3, -1, 1, 3, 4)
FRAME_BOTTOM_ORDER = (-4, -2, 0, -3, -1, 2, 4, 1, 3)
FIELD_ORDER = ((-2, 0), (-1, 0), (-2, 1), (-1, 1), (0, 0), (1, 0), (0, 1), (2, 0), (1, 1), (2, 1))


# PREDICTOR

class Neighbour:
    """Decided pair: mode and, per macroblock, vector and reference index."""

    def __init__(self, field, top, bottom):
        self.field = field
        self.top = top          # (mv_x, mv_y, ref_idx)
        self.bottom = bottom


UNAVAILABLE = None


def pick(pair, use_top):
    if pair is None:
        return UNAVAILABLE
    mb = pair.top if use_top else pair.bottom
    return (mb[0], mb[1], mb[2], pair.field)


def median3(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def predict(current_field, ref_idx, a, b, c, d):
    """Median prediction of one 16x16 partition; neighbours are (x, y, ref, field) or None."""
    if c is UNAVAILABLE:
        c = d
    available = [n is not UNAVAILABLE for n in (a, b, c)]
    motion = []
    for n in (a, b, c):
        if n is UNAVAILABLE:
            motion.append((0, 0, -1))
            continue
        mv_x, mv_y, ref, field = n
        if field and not current_field:
            mv_y = mv_y * 2
            ref = ref >> 1
        elif current_field and not field:
            assert mv_y % 2 == 0
            mv_y = mv_y // 2
            ref = ref * 2
        motion.append((mv_x, mv_y, ref))
    if not available[1] and not available[2] and available[0]:
        motion[1] = motion[0]
        motion[2] = motion[0]
    matches = [m for m in motion if m[2] == ref_idx]
    if len(matches) == 1:
        return matches[0][0], matches[0][1]
    return (median3(motion[0][0], motion[1][0], motion[2][0]),
            median3(motion[0][1], motion[1][1], motion[2][1]))


def neighbours(left, upper_left, upper, upper_right):
    """Table 6-4 selection for frame top, field top and field bottom (A, B, C, D)."""
    left_field = left is not None and left.field
    frame_top = (pick(left, True), pick(upper, False), pick(upper_right, False),
                 pick(upper_left, False))
    field_top = (pick(left, True),
                 pick(upper, upper is not None and upper.field),
                 pick(upper_right, upper_right is not None and upper_right.field),
                 pick(upper_left, upper_left is not None and upper_left.field))
    field_bottom = (pick(left, not left_field), pick(upper, False), pick(upper_right, False),
                    pick(upper_left, False))
    return frame_top, field_top, field_bottom


def frame_bottom_neighbours(left, frame_top_vector):
    left_field = left is not None and left.field
    a = pick(left, left_field)
    b = (4 * frame_top_vector[0], 4 * frame_top_vector[1], 0, False)
    d = pick(left, not left_field)
    return a, b, UNAVAILABLE, d


# SEARCH

class PairSearch:
    """Window, current pair and the four hypotheses of one pair."""

    def __init__(self, picture, x, y, candidates):
        self.candidates = candidates
        self.lines = []
        for line in range(40):
            row = 32 * y - 4 + line
            self.lines.append([picture.reference(16 * x - 8 + col, row) for col in range(32)])
        self.current = []
        for line in range(32):
            self.current.append([picture.current(16 * x + col, 32 * y + line) for col in range(16)])
        self.cache = {}

    def row_sads(self, current_line, window_line):
        key = (current_line, window_line)
        cached = self.cache.get(key)
        if cached is None:
            current = self.current[current_line]
            window = self.lines[window_line]
            half = self.candidates // 2
            cached = [sum(map(abs, map(operator.sub, current, window[k - half + 8:k - half + 24])))
                      for k in range(self.candidates)]
            self.cache[key] = cached
        return cached

    def sads(self, rows):
        """SAD of every candidate; rows lists (current line, window line) pairs."""
        result = [0] * self.candidates
        for current_line, window_line in rows:
            result = list(map(operator.add, result, self.row_sads(current_line, window_line)))
        return result

    def frame_rows(self, bottom, dy):
        base = 16 if bottom else 0
        return [(base + i, base + i + dy + 4) for i in range(16)]

    def field_rows(self, parity, dy, ref):
        return [(2 * i + parity, 2 * (i + 2 + dy) + (parity ^ ref)) for i in range(16)]

    def best(self, groups, predictors, lam, rows_of):
        """Lowest cost over groups in schedule order; returns (cost, dx, dy, ref)."""
        half = self.candidates // 2
        best = None
        for dy, ref in groups:
            mvp = predictors[ref]
            sads = self.sads(rows_of(dy, ref))
            group = None
            for k, sad in enumerate(sads):
                dx = k - half
                cost = sad + lam * (se_bits(4 * dx - mvp[0]) + se_bits(4 * dy - mvp[1]))
                if group is None or cost < group[0]:
                    group = (cost, dx, dy, ref)
            if best is None or group[0] < best[0]:
                best = group
        return best


def saturate16(value):
    return max(-32768, min(32767, value))


def signed_field(value, width):
    return value & ((1 << width) - 1)


def decision_word(field, top, bottom, field_order, first, difference, x, y, picture_number):
    """top and bottom are (dx, dy, ref) of the chosen hypothesis."""
    word = field
    if field:
        word |= (((0 ^ top[2]) ^ field_order) << 1)
        word |= (((1 ^ bottom[2]) ^ field_order) << 2)
    word |= first << 3
    word |= signed_field(4 * top[0], 7) << 4
    word |= signed_field(4 * top[1], 6) << 11
    word |= signed_field(4 * bottom[0], 7) << 17
    word |= signed_field(4 * bottom[1], 6) << 24
    word |= signed_field(saturate16(difference), 16) << 30
    word |= (x & 0xFF) << 46
    word |= (y & 0x3F) << 54
    word |= (picture_number & 15) << 60
    return word


def decide_pair(picture, x, y, lam, bias, field_order, picture_number, left, upper_row,
                candidates=12, trace=None):
    """Decision word and the pair's neighbour record."""
    width = picture.width
    upper = upper_left = upper_right = None
    if y > 0:
        upper = upper_row[x]
        if x > 0:
            upper_left = upper_row[x - 1]
        if x < width - 1:
            upper_right = upper_row[x + 1]
    if x == 0:
        left = None
    frame_top_n, field_top_n, field_bottom_n = neighbours(left, upper_left, upper, upper_right)

    search = PairSearch(picture, x, y, candidates)
    frame_top_p = predict(False, 0, *frame_top_n)
    frame_top = search.best([(dy, 0) for dy in FRAME_TOP_ORDER], {0: frame_top_p}, lam,
                            lambda dy, ref: search.frame_rows(False, dy))
    frame_bottom_p = predict(False, 0, *frame_bottom_neighbours(left, frame_top[1:3]))
    frame_bottom = search.best([(dy, 0) for dy in FRAME_BOTTOM_ORDER], {0: frame_bottom_p}, lam,
                               lambda dy, ref: search.frame_rows(True, dy))
    field_top_p = {ref: predict(True, ref, *field_top_n) for ref in (0, 1)}
    field_bottom_p = {ref: predict(True, ref, *field_bottom_n) for ref in (0, 1)}
    field_top = search.best(FIELD_ORDER, field_top_p, lam,
                            lambda dy, ref: search.field_rows(0, dy, ref))
    field_bottom = search.best(FIELD_ORDER, field_bottom_p, lam,
                               lambda dy, ref: search.field_rows(1, dy, ref))

    frame_cost = frame_top[0] + frame_bottom[0]
    field_cost = field_top[0] + field_bottom[0]
    difference = frame_cost - (field_cost + bias)
    field = 1 if difference > 0 else 0
    if field:
        top = field_top[1:]
        bottom = field_bottom[1:]
    else:
        top = frame_top[1:3] + (0,)
        bottom = frame_bottom[1:3] + (0,)
    first = 1 if x == 0 and y == 0 else 0
    word = decision_word(field, top, bottom, field_order, first, difference, x, y, picture_number)
    record = Neighbour(bool(field), (4 * top[0], 4 * top[1], top[2]),
                       (4 * bottom[0], 4 * bottom[1], bottom[2]))
    if trace is not None:
        trace.append({
            "x": x, "y": y, "lambda": lam, "bias": bias,
            "predictors": {"frame_top": frame_top_p, "frame_bottom": frame_bottom_p,
                           "field_top": field_top_p, "field_bottom": field_bottom_p},
            "best": {"frame_top": frame_top, "frame_bottom": frame_bottom,
                     "field_top": field_top, "field_bottom": field_bottom},
            "frame": frame_cost, "field": field_cost, "d": difference, "word": word})
    return word, record


# PLAN

OP_PICTURE = 0x01
OP_WRITE = 0x02
OP_CORE_RESET = 0x03
OP_RING_RESET = 0x04
OP_END = 0x0F
BEFORE_ARMING = 0xFFFFFFFF

REG_LAMBDA = 0
REG_BIAS_LOW = 1
REG_BIAS_HIGH = 2
REG_WIDTH = 3
REG_HEIGHT = 4
REG_CONTROL = 5
REG_STATUS = 6
REG_STATUS_CLEAR = 7

RESET_VALUES = {"lambda": 0x04, "bias_low": 0x00, "bias": 0x0000, "width": 0x77,
                "height": 0x21, "field_order": 0}


def op_picture(seed, width, height, field_order):
    return (OP_PICTURE << 56) | (field_order << 32) | ((height - 1) << 24) | ((width - 1) << 16) | seed


def op_write(register, value, pair=BEFORE_ARMING, during=False):
    return (OP_WRITE << 56) | (pair << 24) | (int(during) << 16) | (value << 8) | register


def op_core_reset(pair, beats):
    return (OP_CORE_RESET << 56) | (beats << 32) | pair


def op_ring_reset(pair, beats):
    return (OP_RING_RESET << 56) | (beats << 32) | pair


def op_end():
    return OP_END << 56


def decode(word):
    opcode = word >> 56
    if opcode == OP_PICTURE:
        return ("picture", word & 0xFFFF, ((word >> 16) & 0xFF) + 1, ((word >> 24) & 0x3F) + 1,
                (word >> 32) & 1)
    if opcode == OP_WRITE:
        return ("write", word & 7, (word >> 8) & 0xFF, (word >> 24) & 0xFFFFFFFF, (word >> 16) & 1)
    if opcode == OP_CORE_RESET:
        return ("core_reset", word & 0xFFFFFFFF, (word >> 32) & 0xFFFF)
    if opcode == OP_RING_RESET:
        return ("ring_reset", word & 0xFFFFFFFF, (word >> 32) & 0xFFFF)
    if opcode == OP_END:
        return ("end",)
    raise ValueError("unknown plan word %016x" % word)


GEOMETRY = ("width", "height", "field_order")
CONTROL_START = 0x02
CONTROL_COMMIT = 0x04


class Configuration:
    """Ring registers, the ring's committed geometry and the core's holding register.

    Width, height and field order reach the core only through a commit (control bit 2),
    which copies all three, the field order of the same write included, at once. A transfer
    carries into the holding register only the values written since the last ring reset
    (lambda, bias and the committed geometry), so the core never takes the ring's reset values.
    """

    def __init__(self):
        self.ring = dict(RESET_VALUES)
        self.committed = {name: RESET_VALUES[name] for name in GEOMETRY}
        self.holding = dict(RESET_VALUES)
        self.written = set()
        self.start = False

    def sent(self):
        bundle = dict(self.ring)
        bundle.update(self.committed)
        return bundle

    def transfer(self, holding):
        bundle = self.sent()
        for name in ("lambda", "bias"):
            if name in self.written:
                holding[name] = bundle[name]
        if "geometry" in self.written:
            for name in GEOMETRY:
                holding[name] = bundle[name]
        return holding

    def write(self, register, value):
        ring = self.ring
        if register == REG_LAMBDA:
            ring["lambda"] = value
            self.written.add("lambda")
        elif register == REG_BIAS_LOW:
            ring["bias_low"] = value
            return
        elif register == REG_BIAS_HIGH:
            ring["bias"] = (value << 8) | ring["bias_low"]
            self.written.add("bias")
        elif register == REG_WIDTH:
            ring["width"] = value
        elif register == REG_HEIGHT:
            ring["height"] = value & 0x3F
        elif register == REG_CONTROL:
            ring["field_order"] = value & 1
            if value & CONTROL_COMMIT:
                self.committed = {name: ring[name] for name in GEOMETRY}
                self.written.add("geometry")
            if value & CONTROL_START:
                self.start = True
        elif register == REG_STATUS:
            return
        self.holding = self.transfer(self.holding)

    def ring_reset(self):
        self.ring = dict(RESET_VALUES)
        self.committed = {name: RESET_VALUES[name] for name in GEOMETRY}
        self.written = set()

    def core_reset(self):
        self.holding = self.transfer(dict(RESET_VALUES))
        self.start = False


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def run_plan(words, candidates=12, trace=None):
    """Expected decision words of a plan, in the order they leave the block."""
    ops = [decode(word) for word in words]
    if ops[-1] != ("end",):
        raise ValueError("plan does not end with an end word")
    sessions = [[]]
    for op in ops[:-1]:
        sessions[-1].append(op)
        if op[0] == "core_reset":
            sessions.append([])
    config = Configuration()
    decisions = []
    for session in sessions:
        writes = {}
        writes_during = {}
        pictures = []
        core_reset = None
        ring_resets = set()
        for op in session:
            if op[0] == "write":
                target = writes_during if op[4] else writes
                target.setdefault(op[3], []).append((op[1], op[2]))
            elif op[0] == "picture":
                pictures.append(op[1:])
            elif op[0] == "core_reset":
                core_reset = op[1]
            elif op[0] == "ring_reset":
                ring_resets.add(op[1])
        for register, value in writes.get(BEFORE_ARMING, []):
            config.write(register, value)
        if not config.start:
            raise ValueError("session is never armed")
        pair_index = 0
        stopped = False
        for number, (seed, width, height, field_order) in enumerate(pictures):
            active = config.holding
            if (active["width"] + 1, active["height"] + 1, active["field_order"]) != (width, height, field_order):
                raise ValueError("picture %d: plan says %dx%d order %d, registers give %dx%d order %d"
                                 % (number, width, height, field_order, active["width"] + 1,
                                    active["height"] + 1, active["field_order"]))
            picture = Picture(seed, width, height)
            upper_row = [None] * width
            for y in range(height):
                left = None
                row = [None] * width
                for x in range(width):
                    if pair_index == core_reset:
                        stopped = True
                        break
                    if pair_index in ring_resets:
                        config.ring_reset()
                    for register, value in writes.get(pair_index, []):
                        config.write(register, value)
                    lam = config.holding["lambda"]
                    bias = signed16(config.holding["bias"])
                    word, record = decide_pair(picture, x, y, lam, bias, field_order, number,
                                               left, upper_row, candidates, trace)
                    decisions.append(word)
                    # A write that lands during this pair's search applies from the next pair.
                    for register, value in writes_during.get(pair_index, []):
                        config.write(register, value)
                    left = record
                    row[x] = record
                    pair_index += 1
                if stopped:
                    break
                upper_row = row
            if stopped:
                break
        if core_reset is not None:
            if not stopped:
                raise ValueError("core reset at pair %d lies beyond the session's pictures" % core_reset)
            config.core_reset()
    return decisions


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


# SELF-CHECK

class FlatPicture(Picture):
    def current(self, x, y):
        return 100

    def reference(self, x, y):
        return 100


class ShiftedPicture(Picture):
    def motion(self, x, y):
        return (3, 2)


def self_check():
    failures = []

    def expect(name, actual, wanted):
        if actual != wanted:
            failures.append("%s: got %r, expected %r" % (name, actual, wanted))

    expect("se_bits", [se_bits(v) for v in (0, 1, -1, 2, -2, 3, -3, 4, -4, 60, -32)],
           [1, 3, 3, 5, 5, 5, 5, 7, 7, 13, 13])
    expect("median", median3(7, -2, 3), 3)

    # predictor
    field_a = (4, 8, 1, True)
    frame_b = (8, -4, 0, False)
    field_c = (12, 4, 0, True)
    expect("no neighbour", predict(False, 0, None, None, None, None), (0, 0))
    expect("left only", predict(False, 0, field_a, None, None, None), (4, 16))
    expect("one match", predict(True, 1, field_a, frame_b, field_c, None), (4, 8))
    expect("median", predict(True, 0, field_a, frame_b, field_c, None), (8, 4))
    expect("c from d", predict(False, 0, None, None, None, (0, 12, 1, True)), (0, 24))
    expect("b and c from a", predict(True, 1, field_a, None, None, None), (4, 8))

    # tie rules on a flat picture
    trace = []
    decide_pair(FlatPicture(1, 3, 3), 1, 1, 0, 0, 0, 0, None, [None] * 3, trace=trace)
    best = trace[0]["best"]
    expect("tie frame top", best["frame_top"], (0, -6, -4, 0))
    expect("tie frame bottom", best["frame_bottom"], (0, -6, -4, 0))
    expect("tie field top", best["field_top"], (0, -6, -2, 0))
    expect("tie field bottom", best["field_bottom"], (0, -6, -2, 0))
    expect("tie d", trace[0]["d"], 0)
    trace = []
    decide_pair(FlatPicture(1, 3, 3), 1, 1, 1, 0, 0, 0, None, [None] * 3, trace=trace)
    expect("zero vector", trace[0]["best"]["frame_top"], (2, 0, 0, 0))

    # a global shift of (3, 2) frame lines
    picture = ShiftedPicture(5, 4, 3)
    picture.regions = []
    trace = []
    decide_pair(picture, 1, 1, 0, 0, 0, 0, None, [None] * 4, trace=trace)
    best = trace[0]["best"]
    expect("shift frame top", best["frame_top"][1:], (3, 2, 0))
    expect("shift frame bottom", best["frame_bottom"][1:], (3, 2, 0))
    expect("shift field top", best["field_top"][1:], (3, 1, 0))
    expect("shift field bottom", best["field_bottom"][1:], (3, 1, 0))

    # decision word fields
    word = decision_word(1, (-8, -2, 1), (7, 2, 0), 1, 1, -40000, 255, 63, 17)
    expect("word", "%016x" % word, "1fffe0000839c609")

    # geometry only through a commit, lambda at once
    config = Configuration()
    config.write(REG_WIDTH, 44)
    config.write(REG_HEIGHT, 17)
    config.write(REG_LAMBDA, 9)
    expect("uncommitted", (config.holding["width"], config.holding["height"], config.holding["lambda"]),
           (0x77, 0x21, 9))
    config.write(REG_CONTROL, 1 | CONTROL_COMMIT)
    expect("committed", tuple(config.holding[name] for name in GEOMETRY), (44, 17, 1))
    config.write(REG_WIDTH, 3)
    config.core_reset()
    expect("resend after a core reset", config.holding["width"], 44)

    # after a ring reset only values written again are sent
    def held():
        return tuple(config.holding[name] for name in ("lambda", "bias") + GEOMETRY)

    config.write(REG_BIAS_LOW, 0x34)
    config.write(REG_BIAS_HIGH, 0x12)
    config.ring_reset()
    config.write(REG_WIDTH, 2)
    expect("transfer after a ring reset", held(), (9, 0x1234, 44, 17, 1))
    config.write(REG_LAMBDA, 5)
    expect("lambda written again", held(), (5, 0x1234, 44, 17, 1))
    config.write(REG_CONTROL, CONTROL_COMMIT)
    expect("commit after a ring reset", held(), (5, 0x1234, 2, 0x21, 0))
    config.core_reset()
    expect("resend after both resets", held(), (5, 0x0000, 2, 0x21, 0))

    for failure in failures:
        print("FAIL " + failure)
    print("model self-check: %d failures" % len(failures))
    return 1 if failures else 0


def main(arguments):
    if len(arguments) == 2 and arguments[1] == "--check":
        return self_check()
    if len(arguments) != 2:
        print("usage: mbaff_model.py PLAN.hex | --check", file=sys.stderr)
        return 2
    for word in run_plan(read_hex(arguments[1])):
        print("%016x" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

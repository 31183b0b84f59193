# ----------------------------------------------------------------------------
# haiphong_model.py    Bit-exact reference model of the classifier
# ----------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass, field

TILE_SIZE = 64
BEATS_PER_TILE = 1024
COMPONENTS_PER_PAGE = 16
WORDS_PER_DESCRIPTOR = 8

KIND_BODY = 0
KIND_PAD_A = 1
KIND_PAD_B = 2

FLAG_EMPTY = 1
FLAG_SINGULAR = 2
FLAG_NO_INLIER = 4

# ----------------------------------------------------------------------------
# Sum names and widths
# ----------------------------------------------------------------------------

SUM_NAMES = ("S", "Sx", "Sy", "Sz", "Sxx", "Syy", "Sxy", "Sxz", "Syz")
SUM_WIDTHS = {
    "S":   (16, False),
    "Sx":  (23, True),
    "Sy":  (23, True),
    "Sz":  (28, False),
    "Sxx": (28, False),
    "Syy": (28, False),
    "Sxy": (29, True),
    "Sxz": (35, True),
    "Syz": (35, True),
}
PACKED_SUM_BITS = 245


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def round_divide(numerator, denominator):
    """Round numerator / denominator to nearest, ties away from zero."""
    if denominator <= 0:
        raise ValueError("denominator must be positive")
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


def round_shift(value, shift):
    """Round value / 2**shift, shift >= 0, ties away from zero."""
    if shift == 0:
        return value
    return round_divide(value, 1 << shift)


def saturate_unsigned(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def saturate_signed(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def to_twos(value, bits):
    return value & ((1 << bits) - 1)


def from_twos(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

@dataclass
class Tile:
    heights: list        # heights[y][x], 12 bits
    confidences: list    # confidences[y][x], 4 bits

    @classmethod
    def blank(cls, height=0, confidence=0):
        heights = [[height] * TILE_SIZE for _ in range(TILE_SIZE)]
        confidences = [[confidence] * TILE_SIZE for _ in range(TILE_SIZE)]
        return cls(heights, confidences)

    @classmethod
    def from_beats(cls, beats):
        tile = cls.blank()
        for beat_index, beat in enumerate(beats):
            y = beat_index >> 4
            for k in range(4):
                x = 4 * (beat_index & 15) + k
                pixel = (beat >> (16 * k)) & 0xFFFF
                tile.heights[y][x] = pixel & 0xFFF
                tile.confidences[y][x] = pixel >> 12
        return tile

    def to_beats(self):
        beats = []
        for beat_index in range(BEATS_PER_TILE):
            y = beat_index >> 4
            beat = 0
            for k in range(4):
                x = 4 * (beat_index & 15) + k
                pixel = (self.confidences[y][x] << 12) | self.heights[y][x]
                beat |= pixel << (16 * k)
            beats.append(beat)
        return beats


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

@dataclass
class Window:
    x0: int
    y0: int
    x1: int
    y1: int

    def contains(self, x, y):
        return self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1

    def pack(self):
        return self.x0 | (self.y0 << 6) | (self.x1 << 12) | (self.y1 << 18)

    @classmethod
    def unpack(cls, word):
        return cls(word & 63, (word >> 6) & 63, (word >> 12) & 63, (word >> 18) & 63)


@dataclass
class Descriptor:
    component_id: int
    body_seed: tuple
    nominal: int
    body_window: Window
    pad_a_window: Window
    pad_b_window: Window
    pad_a_seed: tuple
    pad_b_seed: tuple
    body_band: tuple
    pad_band: tuple
    lift_limit: int
    e2e_limit: int
    tilt_limit: int

    def pack(self):
        words = [0] * WORDS_PER_DESCRIPTOR
        words[0] = (self.component_id | (self.body_seed[0] << 8)
                    | (self.body_seed[1] << 14) | (self.nominal << 20))
        words[1] = self.body_window.pack()
        words[2] = self.pad_a_window.pack()
        words[3] = self.pad_b_window.pack()
        words[4] = (self.pad_a_seed[0] | (self.pad_a_seed[1] << 6)
                    | (self.pad_b_seed[0] << 12) | (self.pad_b_seed[1] << 18))
        words[5] = self.body_band[0] | (self.body_band[1] << 16)
        words[6] = self.pad_band[0] | (self.pad_band[1] << 16)
        words[7] = self.lift_limit | (self.e2e_limit << 12) | (self.tilt_limit << 24)
        return words

    @classmethod
    def unpack(cls, words):
        return cls(
            component_id=words[0] & 0xFF,
            body_seed=((words[0] >> 8) & 63, (words[0] >> 14) & 63),
            nominal=(words[0] >> 20) & 0xFFF,
            body_window=Window.unpack(words[1]),
            pad_a_window=Window.unpack(words[2]),
            pad_b_window=Window.unpack(words[3]),
            pad_a_seed=(words[4] & 63, (words[4] >> 6) & 63),
            pad_b_seed=((words[4] >> 12) & 63, (words[4] >> 18) & 63),
            body_band=(words[5] & 0xFFF, (words[5] >> 16) & 0xFFF),
            pad_band=(words[6] & 0xFFF, (words[6] >> 16) & 0xFFF),
            lift_limit=words[7] & 0xFFF,
            e2e_limit=(words[7] >> 12) & 0xFFF,
            tilt_limit=(words[7] >> 24) & 0xFF,
        )


@dataclass
class Region:
    slot: int
    seed: tuple
    window: Window
    band: tuple


def component_regions(component, descriptor):
    base = component << 2
    return [
        Region(base | KIND_BODY, descriptor.body_seed, descriptor.body_window, descriptor.body_band),
        Region(base | KIND_PAD_A, descriptor.pad_a_seed, descriptor.pad_a_window, descriptor.pad_band),
        Region(base | KIND_PAD_B, descriptor.pad_b_seed, descriptor.pad_b_window, descriptor.pad_band),
    ]


# ----------------------------------------------------------------------------
# Region grow
# ----------------------------------------------------------------------------

def pixel_in_region(tile, region, x, y):
    if not region.window.contains(x, y):
        return False
    low, high = region.band
    return low <= tile.heights[y][x] <= high


def grow_region(tile, region):
    """Pixels of the region in breadth-first order from the seed."""
    seed_x, seed_y = region.seed
    if not pixel_in_region(tile, region, seed_x, seed_y):
        return []
    visited = {(seed_x, seed_y)}
    order = []
    frontier = deque([(seed_x, seed_y)])
    while frontier:
        x, y = frontier.popleft()
        order.append((x, y))
        for nx, ny in ((x - 1, y), (x + 1, y), (x, y - 1), (x, y + 1)):
            if not (0 <= nx < TILE_SIZE and 0 <= ny < TILE_SIZE):
                continue
            if (nx, ny) in visited:
                continue
            if pixel_in_region(tile, region, nx, ny):
                visited.add((nx, ny))
                frontier.append((nx, ny))
    return order


# ----------------------------------------------------------------------------
# Moment sums and records
# ----------------------------------------------------------------------------

def moment_sums(tile, pixels, seed, weights):
    sums = dict.fromkeys(SUM_NAMES, 0)
    seed_x, seed_y = seed
    for (x, y), w in zip(pixels, weights):
        dx = x - seed_x
        dy = y - seed_y
        z = tile.heights[y][x]
        sums["S"] += w
        sums["Sx"] += w * dx
        sums["Sy"] += w * dy
        sums["Sz"] += w * z
        sums["Sxx"] += w * dx * dx
        sums["Syy"] += w * dy * dy
        sums["Sxy"] += w * dx * dy
        sums["Sxz"] += w * dx * z
        sums["Syz"] += w * dy * z
    check_sum_widths(sums)
    return sums


def check_sum_widths(sums):
    for name in SUM_NAMES:
        bits, signed = SUM_WIDTHS[name]
        value = sums[name]
        if signed:
            fits = -(1 << (bits - 1)) <= value < (1 << (bits - 1))
        else:
            fits = 0 <= value < (1 << bits)
        if not fits:
            raise OverflowError(f"{name} = {value} does not fit {bits} bits")


def pack_sums(sums):
    packed = 0
    position = 0
    for name in SUM_NAMES:
        bits, _ = SUM_WIDTHS[name]
        packed |= to_twos(sums[name], bits) << position
        position += bits
    assert position == PACKED_SUM_BITS
    return packed


def unpack_sums(packed):
    sums = {}
    position = 0
    for name in SUM_NAMES:
        bits, signed = SUM_WIDTHS[name]
        value = (packed >> position) & ((1 << bits) - 1)
        sums[name] = from_twos(value, bits) if signed else value
        position += bits
    return sums


def record_lo_words(sums):
    packed = pack_sums(sums)
    return [(packed >> (32 * k)) & 0xFFFFFFFF for k in range(8)]


def record_hi_words(count, plane):
    words = [0] * 8
    words[0] = count & 0x1FFF
    words[1] = (plane.a & 0xFFFF) | (plane.flags << 16)
    words[2] = to_twos(plane.b, 32)
    words[3] = to_twos(plane.c, 32)
    return words


# ----------------------------------------------------------------------------
# Plane solve
# ----------------------------------------------------------------------------

@dataclass
class Plane:
    a: int = 0
    b: int = 0
    c: int = 0
    flags: int = 0


def mantissa_shift(values, mantissa_bits=22):
    largest = max(abs(value) for value in values)
    return max(0, largest.bit_length() - mantissa_bits)


def solve_plane(sums, pass_number, previous=None):
    """Plane of one pass from the nine sums."""
    S = sums["S"]
    Sx, Sy, Sz = sums["Sx"], sums["Sy"], sums["Sz"]

    # zero weight
    if S == 0:
        if pass_number == 1:
            return Plane(0, 0, 0, FLAG_EMPTY)
        return Plane(previous.a, previous.b, previous.c, previous.flags | FLAG_NO_INLIER)

    # centred moments
    Cxx = S * sums["Sxx"] - Sx * Sx
    Cyy = S * sums["Syy"] - Sy * Sy
    Cxy = S * sums["Sxy"] - Sx * Sy
    Cxz = S * sums["Sxz"] - Sx * Sz
    Cyz = S * sums["Syz"] - Sy * Sz

    # block mantissas
    k1 = mantissa_shift((Cxx, Cyy, Cxy))
    mxx = round_shift(Cxx, k1)
    myy = round_shift(Cyy, k1)
    mxy = round_shift(Cxy, k1)
    k2 = mantissa_shift((Cxz, Cyz))
    mxz = round_shift(Cxz, k2)
    myz = round_shift(Cyz, k2)

    # determinant and numerators
    P = mxx * myy
    D = P - mxy * mxy
    Nb = mxz * myy - myz * mxy
    Nc = myz * mxx - mxz * mxy

    kept_flags = 0 if previous is None else previous.flags & (FLAG_EMPTY | FLAG_NO_INLIER)

    # singular system
    if D <= (P >> 10):
        a = saturate_unsigned(round_divide(16 * Sz, S), 16)
        return Plane(a, 0, 0, kept_flags | FLAG_SINGULAR)

    # slopes
    e = max(0, D.bit_length() - 24)
    Dm = round_shift(D, e)
    if Dm == 1 << 24:
        Dm = 1 << 23
        e += 1
    t = 12 + k2 - k1 - e
    if t >= 0:
        b = round_divide(Nb << t, Dm)
        c = round_divide(Nc << t, Dm)
    else:
        b = round_divide(Nb, Dm << -t)
        c = round_divide(Nc, Dm << -t)
    b = saturate_signed(b, 24)
    c = saturate_signed(c, 24)

    # height at the seed
    a_numerator = (Sz << 16) - ((b * Sx + c * Sy) << 4)
    a = saturate_unsigned(round_divide(a_numerator, S << 12), 16)
    return Plane(a, b, c, kept_flags)


# ----------------------------------------------------------------------------
# Residual weights
# ----------------------------------------------------------------------------

def residual_weights(tile, pixels, seed, plane, resid_t1, resid_t2):
    seed_x, seed_y = seed
    inner = (resid_t1 & 0xFFF) << 12
    outer = (resid_t2 & 0xFFF) << 12
    weights = []
    for x, y in pixels:
        dx = x - seed_x
        dy = y - seed_y
        residual = (tile.heights[y][x] << 12) - ((plane.a << 8) + plane.b * dx + plane.c * dy)
        confidence = tile.confidences[y][x]
        if abs(residual) <= inner:
            weights.append(confidence)
        elif abs(residual) <= outer:
            weights.append(confidence >> 1)
        else:
            weights.append(0)
    return weights


# ----------------------------------------------------------------------------
# Region through three passes
# ----------------------------------------------------------------------------

@dataclass
class RegionResult:
    region: Region
    pixels: list
    count: int
    pass_sums: list = field(default_factory=list)     # sums of passes 1, 2, 3
    pass_planes: list = field(default_factory=list)   # planes of passes 1, 2, 3

    @property
    def plane(self):
        return self.pass_planes[-1]

    def record_lo(self):
        return record_lo_words(self.pass_sums[0])

    def record_hi(self):
        return record_hi_words(self.count, self.plane)


def refine_region(tile, region, resid_t1, resid_t2):
    pixels = grow_region(tile, region)
    result = RegionResult(region, pixels, len(pixels))

    weights = [tile.confidences[y][x] for x, y in pixels]
    sums = moment_sums(tile, pixels, region.seed, weights)
    plane = solve_plane(sums, 1)
    result.pass_sums.append(sums)
    result.pass_planes.append(plane)

    for pass_number in (2, 3):
        weights = residual_weights(tile, pixels, region.seed, plane, resid_t1, resid_t2)
        sums = moment_sums(tile, pixels, region.seed, weights)
        plane = solve_plane(sums, pass_number, plane)
        result.pass_sums.append(sums)
        result.pass_planes.append(plane)
    return result


# ----------------------------------------------------------------------------
# Pad test and verdict
# ----------------------------------------------------------------------------

def pad_usable(result):
    return result.count > 0 and not result.plane.flags & FLAG_EMPTY


def verdict_word(descriptor, body, pad_a, pad_b):
    usable_a = pad_usable(pad_a)
    usable_b = pad_usable(pad_b)
    if usable_a and usable_b:
        reference = (pad_a.plane.a + pad_b.plane.a + 1) >> 1
    elif usable_a:
        reference = pad_a.plane.a
    elif usable_b:
        reference = pad_b.plane.a
    else:
        reference = 0

    missing = body.count == 0
    lift = body.plane.a - reference - (descriptor.nominal << 4)
    slope_limit = descriptor.tilt_limit << 4
    end_to_end = (body.plane.b * (descriptor.pad_a_seed[0] - descriptor.pad_b_seed[0])
                  + body.plane.c * (descriptor.pad_a_seed[1] - descriptor.pad_b_seed[1]))

    lift_fail = lift > (descriptor.lift_limit << 4)
    tilt_fail = abs(body.plane.b) > slope_limit or abs(body.plane.c) > slope_limit
    tomb_fail = abs(end_to_end) > (descriptor.e2e_limit << 12)
    if missing:
        lift_fail = tilt_fail = tomb_fail = False
        lift = 0

    body_flagged = body.plane.flags != 0
    pad_flagged = (not usable_a or not usable_b
                   or any(pad.plane.flags & (FLAG_SINGULAR | FLAG_NO_INLIER) for pad in (pad_a, pad_b)))

    word = descriptor.component_id & 0xFF
    word |= int(lift_fail) << 8
    word |= int(tilt_fail) << 9
    word |= int(tomb_fail) << 10
    word |= int(missing) << 11
    word |= int(body_flagged) << 12
    word |= int(pad_flagged) << 13
    word |= to_twos(saturate_signed(lift, 16), 16) << 16
    return word


# ----------------------------------------------------------------------------
# Tile result
# ----------------------------------------------------------------------------

@dataclass
class TileResult:
    regions: dict      # slot -> RegionResult
    verdicts: list     # one word per component
    pixels: int        # PIXELS register


def run_tile(tile, page_words, component_count, resid_t1=8, resid_t2=32):
    """Records, planes and verdicts of one tile and its descriptor page."""
    if not 1 <= component_count <= COMPONENTS_PER_PAGE:
        raise ValueError("component count must be 1 to 16")
    regions = {}
    verdicts = []
    for component in range(component_count):
        words = page_words[WORDS_PER_DESCRIPTOR * component:WORDS_PER_DESCRIPTOR * (component + 1)]
        descriptor = Descriptor.unpack(words)
        results = [refine_region(tile, region, resid_t1, resid_t2)
                   for region in component_regions(component, descriptor)]
        for result in results:
            regions[result.region.slot] = result
        verdicts.append(verdict_word(descriptor, *results))
    pixels = sum(result.count for result in regions.values())
    return TileResult(regions, verdicts, pixels)

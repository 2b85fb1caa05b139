import math

import numpy

# SIZES
DIM = 64
BLOCK = 32
TILES = 4
SLOTS = 64
BEAT_VALUES = 16
MESSAGE_BEATS = 4

KIND_KEY = 1
KIND_VALUE = 2
KIND_QUERY = 3

STATUS_NAN = 1
STATUS_FRAME = 2
STATUS_KIND = 4

SHIFT_CLAMP = 31

# 2^(i/16) in Q1.14
EXP2_TABLE = [
    16384, 17109, 17867, 18658, 19484, 20347, 21247, 22188, 23170,
    24196, 25268, 26386, 27554, 28774, 30048, 31379, 32768,
]


# INTEGER ARITHMETIC

def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def ceil_div_256(value):
    return -((-value) // 256)


def leading_one(value):
    return value.bit_length() - 1


# BF16 PATTERNS

def bf16_to_float(bits):
    sign = -1.0 if bits & 0x8000 else 1.0
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 255:
        return sign * math.inf if fraction == 0 else math.nan
    if exponent == 0:
        return sign * fraction * 2.0 ** -133
    return sign * (128 + fraction) * 2.0 ** (exponent - 134)


def float_to_bf16(value):
    """Nearest BF16 pattern, ties to even, overflow to infinity."""
    if math.isnan(value):
        return 0x7FC0
    sign = 0x8000 if math.copysign(1.0, value) < 0 else 0
    magnitude = abs(value)
    if magnitude == 0:
        return sign
    if math.isinf(magnitude):
        return sign | 0x7F80

    _, exponent = math.frexp(magnitude)
    biased = exponent + 126
    if biased >= 1:
        significand = round(math.ldexp(magnitude, 8 - exponent))
        if significand == 256:
            significand = 128
            biased += 1
        if biased >= 255:
            return sign | 0x7F80
        return sign | (biased << 7) | (significand - 128)

    # Subnormal, where a carry into 128 gives the smallest normal
    return sign | round(math.ldexp(magnitude, 133))


# CONVERSION TO MXINT8

def convert_block(bf16_values):
    """Return (elements, scale, nan) for one block of 32 BF16 patterns."""
    assert len(bf16_values) == BLOCK
    nan = False
    fields = []
    for bits in bf16_values:
        sign = (bits >> 15) & 1
        exponent = (bits >> 7) & 0xFF
        fraction = bits & 0x7F

        # Inf and NaN become the largest finite value of their sign
        if exponent == 255:
            exponent = 254
            fraction = 127
            nan = True
        fields.append((sign, exponent, fraction))

    scale = max(exponent for _, exponent, _ in fields)

    elements = []
    for sign, exponent, fraction in fields:
        if exponent == 0:
            elements.append(0)
            continue
        distance = scale - exponent
        if distance <= 8:
            magnitude = ((128 + fraction) + (1 << distance)) >> (distance + 1)
            magnitude = min(127, magnitude)
        else:
            magnitude = 0
        elements.append(-magnitude if sign else magnitude)

    return elements, scale, nan


def convert_vector(bf16_values):
    """Return (64 elements, [scale0, scale1], nan) for one 64-value vector."""
    assert len(bf16_values) == DIM
    low, scale0, nan0 = convert_block(bf16_values[:BLOCK])
    high, scale1, nan1 = convert_block(bf16_values[BLOCK:])
    return low + high, [scale0, scale1], nan0 or nan1


def dequantize(elements, scales):
    return [element * 2.0 ** (scales[index // BLOCK] - 133)
            for index, element in enumerate(elements)]


# SCORE

def block_term(product, shift):
    """The block sum times 2^shift, floored to a whole 1/256, without limit."""
    if shift >= 0:
        return product << shift
    return product >> -shift


def score(query, query_scales, key, key_scales):
    """Score of one key in signed Q8.8; only the sum of the terms saturates."""
    total = 0
    for block in range(2):
        base = block * BLOCK
        product = sum(query[base + i] * key[base + i] for i in range(BLOCK))
        assert fits_signed(product, 21)
        shift = query_scales[block] + key_scales[block] - 258
        total += block_term(product, shift)
    return saturate(total, 16)


# RUNNING MAXIMUM

def update_maximum(maximum, score_value, first):
    """Return (new maximum, rise r, exponent argument a) for one slot."""
    if first:
        maximum = ceil_div_256(score_value)
        rise = 0
    else:
        difference = score_value - 256 * maximum
        assert fits_signed(difference, 17)
        rise = ceil_div_256(difference) if difference > 0 else 0
        maximum = maximum + rise
    assert fits_signed(maximum, 9)

    argument = score_value - 256 * maximum
    assert argument <= 0 and fits_signed(argument, 17)
    return maximum, rise, argument


# BASE-2 WEIGHT

def exp2_mantissa(fraction):
    """2^(fraction/256) in Q1.14 for fraction 0..255, by table and interpolation."""
    index = fraction >> 4
    step = fraction & 15
    low = EXP2_TABLE[index]
    high = EXP2_TABLE[index + 1]
    return low + (((high - low) * step) >> 4)


def exp2_weight(argument):
    """p = 2^(a/256) in Q1.14 for a <= 0."""
    assert argument <= 0
    integer = argument >> 8
    fraction = argument & 255
    mantissa = exp2_mantissa(fraction)
    if -integer >= 16:
        return 0
    weight = mantissa >> (-integer)
    assert fits_unsigned(weight, 15) and weight <= 16384
    return weight


# TILE ROW

class TilePartial:
    """What a tile hands to the normalizer at the end of a row."""

    def __init__(self, maximum, total, reference, accumulators):
        self.maximum = maximum            # m, signed integer
        self.total = total                # l, Q7.14
        self.reference = reference        # R, E8M0
        self.accumulators = accumulators  # 64 signed entries

    def __repr__(self):
        return "TilePartial(m=%d, l=%d, R=%d)" % (self.maximum, self.total, self.reference)


class TileRow:
    """One tile's row, fed one slot at a time in slot order."""

    def __init__(self):
        self.first = True
        self.maximum = 0
        self.total = 0
        self.reference = 0
        self.accumulators = [0] * DIM

    def step(self, score_value, value, value_scales):
        # Running maximum and weight
        self.maximum, rise, argument = update_maximum(self.maximum, score_value, self.first)
        weight = exp2_weight(argument)

        # Sum
        if self.first:
            self.total = weight
        else:
            self.total = (self.total >> min(rise, SHIFT_CLAMP)) + weight
        assert fits_unsigned(self.total, 21)

        # Value reference
        if self.first:
            self.reference = max(value_scales)
            climb = 0
        else:
            new_reference = max(self.reference, value_scales[0], value_scales[1])
            climb = new_reference - self.reference
            self.reference = new_reference

        # Accumulators
        rescale = min(rise + climb, SHIFT_CLAMP)
        for j in range(DIM):
            product = weight * value[j]
            assert fits_signed(product, 22)
            aligned = product >> min(self.reference - value_scales[j // BLOCK], SHIFT_CLAMP)
            if self.first:
                self.accumulators[j] = aligned
            else:
                self.accumulators[j] = (self.accumulators[j] >> rescale) + aligned
            assert fits_signed(self.accumulators[j], 28)

        self.first = False
        return weight

    def partial(self):
        return TilePartial(self.maximum, self.total, self.reference, list(self.accumulators))


def tile_scores(query, query_scales, keys, key_scales):
    return [score(query, query_scales, keys[slot], key_scales[slot]) for slot in range(len(keys))]


def tile_row(query, query_scales, keys, key_scales, values, value_scales):
    """Run one row over a tile's slots (lists indexed by slot, 0 first)."""
    row = TileRow()
    for slot in range(len(keys)):
        score_value = score(query, query_scales, keys[slot], key_scales[slot])
        row.step(score_value, values[slot], value_scales[slot])
    return row.partial()


# NORMALIZER

def merge(partials):
    """Return (M, Rm, L, A) from the four tiles' partial sets."""
    top_maximum = max(part.maximum for part in partials)
    top_reference = max(part.reference for part in partials)

    merged_total = 0
    for part in partials:
        merged_total += part.total >> min(top_maximum - part.maximum, SHIFT_CLAMP)
    assert fits_unsigned(merged_total, 23)

    merged = [0] * DIM
    for part in partials:
        shift = min(top_maximum - part.maximum + top_reference - part.reference, SHIFT_CLAMP)
        for j in range(DIM):
            merged[j] += part.accumulators[j] >> shift
    for entry in merged:
        assert fits_signed(entry, 30)

    return top_maximum, top_reference, merged_total, merged


def reciprocal(merged_total):
    """Return (kL, rq) with rq about 2^(38 + kL - 22) / L."""
    assert merged_total >= 8192
    position = leading_one(merged_total)
    normalized = merged_total << (22 - position)
    quotient = ((1 << 38) - 1) // normalized
    assert 32768 <= quotient <= 65535
    return position, quotient


def to_bf16(entry, sum_position, quotient, top_reference):
    """One merged entry A_j times the reciprocal, as a BF16 pattern."""
    if entry == 0:
        return 0x0000
    sign = 0x8000 if entry < 0 else 0
    magnitude = abs(entry)

    position = leading_one(magnitude)
    if position >= 15:
        mantissa = magnitude >> (position - 15)
    else:
        mantissa = magnitude << (15 - position)

    product = mantissa * quotient
    assert fits_unsigned(product, 32)
    high = 31 if (product >> 31) & 1 else 30

    # Round to nearest even on the product
    significand = (product >> (high - 7)) & 0xFF
    round_bit = (product >> (high - 8)) & 1
    sticky = (product & ((1 << (high - 8)) - 1)) != 0
    if round_bit and (sticky or (significand & 1)):
        significand += 1
    if significand == 256:
        significand = 128
        high += 1

    exponent = high + position - sum_position + top_reference - 37
    if exponent >= 255:
        return sign | 0x7F7F
    if exponent <= 0:
        return sign
    return sign | (exponent << 7) | (significand & 0x7F)


def normalize(partials):
    """Return the 64 BF16 patterns of one output row."""
    _, top_reference, merged_total, merged = merge(partials)
    sum_position, quotient = reciprocal(merged_total)
    return [to_bf16(entry, sum_position, quotient, top_reference) for entry in merged]


# BEAT PACKING

def unpack_beat(data):
    return [(data >> (16 * i)) & 0xFFFF for i in range(BEAT_VALUES)]


def pack_beat(values):
    data = 0
    for i, bits in enumerate(values):
        data |= (bits & 0xFFFF) << (16 * i)
    return data


def sideband(kind, tile=0, last=False, spare=0):
    return (kind & 7) | ((tile & 3) << 3) | (int(last) << 5) | ((spare & 3) << 6)


def message_beats(kind, tile, bf16_values):
    """The four beats of a well-formed message, elements 0 to 15 first."""
    beats = []
    for index in range(MESSAGE_BEATS):
        chunk = bf16_values[BEAT_VALUES * index:BEAT_VALUES * (index + 1)]
        last = index == MESSAGE_BEATS - 1
        beats.append((pack_beat(chunk), sideband(kind, tile, last)))
    return beats


# ENGINE

class UnloadedSlotError(Exception):
    pass


class Engine:
    """The engine as seen at its streams, one inbound beat at a time."""

    def __init__(self, strict=True):
        self.strict = strict  # raise when a row reads a slot that is not defined
        self.keys = [[[0] * DIM for _ in range(SLOTS)] for _ in range(TILES)]
        self.key_scales = [[[0, 0] for _ in range(SLOTS)] for _ in range(TILES)]
        self.values = [[[0] * DIM for _ in range(SLOTS)] for _ in range(TILES)]
        self.value_scales = [[[0, 0] for _ in range(SLOTS)] for _ in range(TILES)]
        self.reset()

    def reset(self):
        """Core reset: memories keep their contents but count as not loaded."""
        self.key_pointer = [0] * TILES
        self.value_pointer = [0] * TILES
        self.key_loaded = [[False] * SLOTS for _ in range(TILES)]
        self.value_loaded = [[False] * SLOTS for _ in range(TILES)]
        self.status = 0
        self.rows = 0
        self.message = []
        self.output = []
        self.partials = []

    # Inbound stream

    def push(self, data, sb):
        self.message.append((data, sb))
        last = (sb >> 5) & 1
        if last or len(self.message) == MESSAGE_BEATS:
            beats = self.message
            self.message = []
            self.finish_message(beats)

    def push_all(self, beats):
        for data, sb in beats:
            self.push(data, sb)

    def finish_message(self, beats):
        kind = beats[0][1] & 7
        tile = (beats[0][1] >> 3) & 3
        framed = len(beats) == MESSAGE_BEATS and (beats[-1][1] >> 5) & 1 == 1
        if not framed:
            self.status |= STATUS_FRAME

        if kind not in (KIND_KEY, KIND_VALUE, KIND_QUERY):
            self.status |= STATUS_KIND
            return

        # Conversion runs on whole blocks of two beats
        values = []
        for data, _ in beats:
            values.extend(unpack_beat(data))
        words = []
        for block in range(len(beats) // 2):
            elements, scale, nan = convert_block(values[BLOCK * block:BLOCK * (block + 1)])
            if nan:
                self.status |= STATUS_NAN
            words.append((elements, scale))

        if kind == KIND_QUERY:
            if framed:
                self.run_query(words)
            return

        self.write_load(kind, tile, words, framed)

    def write_load(self, kind, tile, words, framed):
        if kind == KIND_KEY:
            pointer, mantissas, scales, loaded = (
                self.key_pointer, self.keys, self.key_scales, self.key_loaded)
        else:
            pointer, mantissas, scales, loaded = (
                self.value_pointer, self.values, self.value_scales, self.value_loaded)
        slot = pointer[tile]

        # Mantissa words of whole blocks are written even in a framing error
        for block, (elements, _) in enumerate(words):
            mantissas[tile][slot][BLOCK * block:BLOCK * (block + 1)] = elements

        if framed:
            scales[tile][slot] = [words[0][1], words[1][1]]
            loaded[tile][slot] = True
            pointer[tile] = (slot + 1) % SLOTS
        elif words:
            # Mantissas and scale now disagree until the slot is written again.
            loaded[tile][slot] = False

    def run_query(self, words):
        query = words[0][0] + words[1][0]
        query_scales = [words[0][1], words[1][1]]

        if self.strict:
            for tile in range(TILES):
                if not (all(self.key_loaded[tile]) and all(self.value_loaded[tile])):
                    raise UnloadedSlotError("query reads a slot of tile %d not loaded" % tile)

        partials = []
        for tile in range(TILES):
            partials.append(tile_row(query, query_scales,
                                     self.keys[tile], self.key_scales[tile],
                                     self.values[tile], self.value_scales[tile]))
        self.partials.append(partials)

        row = normalize(partials)
        for beat in range(MESSAGE_BEATS):
            self.output.append(pack_beat(row[BEAT_VALUES * beat:BEAT_VALUES * (beat + 1)]))
        self.rows += 1


# FLOATING-POINT REFERENCE

def reference_attention(query, keys, values, limit=True):
    """Base-2 attention in float64, sum 2^(q.k_i) v_i / sum 2^(q.k_i).

    With limit set, scores are clamped to the range of the Q8.8 score first.
    """
    query = numpy.asarray(query, dtype=numpy.float64)
    keys = numpy.asarray(keys, dtype=numpy.float64)
    values = numpy.asarray(values, dtype=numpy.float64)
    scores = keys @ query
    if limit:
        scores = numpy.clip(scores, -128.0, 32767 / 256)
    weights = numpy.exp2(scores - scores.max())
    return (weights @ values) / weights.sum()

#!/usr/bin/env python3
import fractions
import math
import os
import sys
import traceback

# Small matrices only, so keep the BLAS library to one thread.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import attn_model as model  # noqa: E402

CASES = os.path.join(HERE, "..", "tests", "cases")
LOG2E = math.log2(math.e)

# Relative error band of the interpolated mantissa against 2^(f/256)
EXP_LOW = -5.0e-5
EXP_HIGH = 2.5e-4

passed = 0
failed = 0
worst = {"random": [0, 0.0, 0.0, 0.0], "edge": [0, 0.0, 0.0, 0.0]}  # rows, error / V, error / bound, bound / V
worst_bf16 = [0.0]


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print("FAIL %s %s" % (name, detail))


def run_group(group):
    # A group that crashes counts as one failure, never as a skip.
    try:
        group()
    except Exception:
        check(group.__name__, False, "raised\n" + traceback.format_exc())


# TEST DATA

def to_bf16_list(values):
    return [model.float_to_bf16(float(x)) for x in values]


def send(engine, kind, tile, values):
    engine.push_all(model.message_beats(kind, tile, to_bf16_list(values)))


def load_window(engine, keys, values, rng):
    """Load keys[t][n] and values[t][n] in a shuffled order that keeps each pointer in step."""
    queues = {}
    for tile in range(4):
        queues[(tile, model.KIND_KEY)] = list(keys[tile])
        queues[(tile, model.KIND_VALUE)] = list(values[tile])
    order = [label for label in queues for _ in range(len(queues[label]))]
    rng.shuffle(order)
    for tile, kind in order:
        send(engine, kind, tile, queues[(tile, kind)].pop(0))


def dequantized_window(engine):
    keys = numpy.zeros((256, 64))
    values = numpy.zeros((256, 64))
    for tile in range(4):
        for slot in range(64):
            row = 64 * tile + slot
            keys[row] = model.dequantize(engine.keys[tile][slot], engine.key_scales[tile][slot])
            values[row] = model.dequantize(engine.values[tile][slot], engine.value_scales[tile][slot])
    return keys, values


def last_row(engine):
    patterns = []
    for data in engine.output[-4:]:
        patterns.extend(model.unpack_beat(data))
    return patterns


def rises_in_row(scores):
    maximum = 0
    count = 0
    for slot, score_value in enumerate(scores):
        maximum, rise, _ = model.update_maximum(maximum, score_value, slot == 0)
        count += rise > 0
    return count


# ERROR BOUND

def error_bound(reference, scores, values, engine, query, query_scales):
    """Largest error of each output entry allowed against the float reference.

    The score is the true dot product floored twice to 1/256, so every weight
    sits 0 to 2/256 below its exponent, and the mantissa lies within the
    EXP_LOW..EXP_HIGH band. A weight error band of width D moves a weighted
    mean by at most D * V, with V the largest |v| of the window.

    Truncations are counted in units of 2^-14 of the merged maximum's weight:
    each weight p (at most its own true weight), each sum shift on a rise and
    in the merge, and every accumulator shift and alignment, which is below
    V * 2^-20 because the block that sets the reference has an entry of 64
    or more. A weight error e moves the entry by 2V * e / L, a sum error by
    V * e / L, with L the merged sum in units of one.

    The reciprocal and the BF16 rounding add 2^-8 + 2^-14 of the entry, and
    flushing below 2^-126 adds 2^-126.
    """
    largest = numpy.max(numpy.abs(values))
    partials = engine.partials[-1]
    top_maximum, _, merged_total, _ = model.merge(partials)
    total = merged_total / 16384

    weights = numpy.exp2(numpy.clip(scores, -128.0, 32767 / 256) - top_maximum)
    weight_truncation = numpy.minimum(2.0 ** -14, 1.01 * weights).sum()

    rises = 0
    for tile in range(4):
        model_scores = model.tile_scores(query, query_scales, engine.keys[tile], engine.key_scales[tile])
        rises += rises_in_row(model_scores)
    sum_truncation = (rises + 4) * 2.0 ** -14
    accumulator_truncation = (2 * 256 + 4) * 2.0 ** -20

    spread = (1 - 2.0 ** (-2 / 256)) + (EXP_HIGH - EXP_LOW)
    base = 1.01 * spread * largest
    base += (2 * weight_truncation + sum_truncation + accumulator_truncation) * largest / total
    return base + (2.0 ** -8 + 2.0 ** -14) * (numpy.abs(reference) + base) + 2.0 ** -126


def run_and_compare(name, engine, query_values, bf16_reference=None):
    """Send one query, compare its row with the float reference, return the row."""
    query_bits = to_bf16_list(query_values)
    before = len(engine.output)
    engine.push_all(model.message_beats(model.KIND_QUERY, 0, query_bits))
    check(name + " row length", len(engine.output) == before + 4)

    query, query_scales, _ = model.convert_vector(query_bits)
    keys, values = dequantized_window(engine)
    query_float = numpy.array(model.dequantize(query, query_scales))
    scores = keys @ query_float
    reference = model.reference_attention(query_float, keys, values)

    patterns = last_row(engine)
    output = numpy.array([model.bf16_to_float(bits) for bits in patterns])
    error = numpy.abs(output - reference)
    bound = error_bound(reference, scores, values, engine, query, query_scales)
    largest = numpy.max(numpy.abs(values))
    index = int(numpy.argmax(error / bound))
    check(name + " within bound", bool(numpy.all(error <= bound)),
          "entry %d error %.3g bound %.3g" % (index, error[index], bound[index]))

    record = worst["random" if bf16_reference is not None else "edge"]
    record[0] += 1
    record[1] = max(record[1], float(numpy.max(error) / largest))
    record[2] = max(record[2], float(numpy.max(error / bound)))
    record[3] = max(record[3], float(numpy.max(bound) / largest))
    if bf16_reference is not None:
        keys_bf16, values_bf16 = bf16_reference
        query_bf16 = numpy.array([model.bf16_to_float(bits) for bits in query_bits])
        exact = model.reference_attention(query_bf16, keys_bf16, values_bf16)
        worst_bf16[0] = max(worst_bf16[0], float(numpy.max(numpy.abs(output - exact)) / largest))
    return patterns, scores


# CONVERTER

def block_of(patterns):
    return list(patterns) + [0x0000] * (32 - len(patterns))


def check_converter():
    cases = [
        # powers of two against 2.0, scale 128, one unit is 2^-5
        ("powers of two", [0x4000, 0x3F80, 0x3F00, 0x3E80, 0x3D00, 0x3C80, 0x3C00, 0x3B80],
         128, [64, 32, 16, 8, 1, 1, 0, 0]),
        # 64.5, 65.5 and 32.5 units round away from zero
        ("ties", [0x3F80, 0x3F81, 0xBF81, 0x3F83, 0x3F02, 0xBF06],
         127, [64, 65, -65, 66, 33, -34]),
        # 127.5 and 127 units saturate at 127, 126.5 rounds up
        ("saturation", [0x3FFF, 0xBFFE, 0x3FFD, 0x3FFC],
         127, [127, -127, 127, 126]),
        ("zeros", [0x0000, 0x8000], 0, [0, 0]),
        # subnormals count as zero and do not set the scale
        ("subnormals", [0x0001, 0x807F, 0x0040], 0, [0, 0, 0]),
        ("subnormal beside normal", [0x007F, 0x3F80], 127, [0, 64]),
        # infinity becomes the largest finite value of its sign
        ("infinity", [0x7F80, 0xFF80, 0x3F80], 254, [127, -127, 0]),
        ("nan", [0x7FC0, 0xFFC1, 0x7F7F], 254, [127, -127, 127]),
        # 2^40 beside values near one
        ("far exponent", [0x5380, 0x3F80, 0x5000, 0x4F80], 167, [64, 0, 1, 0]),
    ]
    for name, patterns, scale, expected in cases:
        elements, got_scale, nan = model.convert_block(block_of(patterns))
        check("convert " + name + " scale", got_scale == scale, "got %d" % got_scale)
        check("convert " + name + " elements", elements[:len(expected)] == expected,
              "got %s" % elements[:len(expected)])
        check("convert " + name + " tail", all(e == 0 for e in elements[len(expected):]))
        should_flag = any((bits >> 7) & 0xFF == 255 for bits in patterns)
        check("convert " + name + " nan flag", nan == should_flag)

    # Each element stays within half a unit of its value unless clamped.
    rng = numpy.random.default_rng(7)
    for trial in range(200):
        data = rng.normal(0, 1, 32) * 2.0 ** rng.integers(-20, 20, 32)
        patterns = to_bf16_list(data)
        elements, scale, _ = model.convert_block(patterns)
        unit = 2.0 ** (scale - 133)
        ok = True
        for bits, element in zip(patterns, elements):
            value = model.bf16_to_float(bits)
            if (bits >> 7) & 0xFF == 0:
                ok = ok and element == 0
            else:
                ok = ok and abs(element * unit - value) <= 0.5 * unit and -127 <= element <= 127
        check("convert random block %d" % trial, ok)


# EXPONENTIAL

def check_exponential():
    for index in range(17):
        check("table entry %d" % index,
              model.EXP2_TABLE[index] == round(16384 * 2 ** (index / 16)))

    low = high = 0.0
    for fraction in range(256):
        relative = model.exp2_mantissa(fraction) / (16384 * 2 ** (fraction / 256)) - 1
        low = min(low, relative)
        high = max(high, relative)
    check("mantissa error band", EXP_LOW <= low and high <= EXP_HIGH,
          "measured %.3g to %.3g" % (low, high))

    # Weights are the mantissa shifted down, so below by less than one unit more.
    ok = True
    for argument in range(-17 * 256, 1):
        exact = 16384 * 2 ** (argument / 256)
        weight = model.exp2_weight(argument)
        ok = ok and exact * (1 + EXP_LOW) - 1 <= weight <= exact * (1 + EXP_HIGH)
    check("weight against 2^x", ok)
    check("weight of zero", model.exp2_weight(0) == 16384)
    check("weight of -1/256", model.exp2_weight(-1) == 16340)
    check("weight underflow", model.exp2_weight(-16 * 256) == 0)


# SCORE

def check_score():
    # 64 ones against 64 ones at unit scales: 64 in Q8.8 is 16384
    ones = [64] * 64
    check("score of ones", model.score(ones, [127, 127], ones, [127, 127]) == 16384)

    # 32 * 127 * 127 = 516128 twice saturates at 127.996
    top = [127] * 64
    check("score saturates high", model.score(top, [130, 130], top, [130, 130]) == 32767)
    check("score saturates low", model.score(top, [130, 130], [-127] * 64, [130, 130]) == -32768)

    rng = numpy.random.default_rng(11)
    ok = True
    for _ in range(300):
        query = rng.integers(-127, 128, 64).tolist()
        key = rng.integers(-127, 128, 64).tolist()
        query_scales = rng.integers(118, 126, 2).tolist()
        key_scales = rng.integers(124, 132, 2).tolist()
        exact = numpy.dot(model.dequantize(query, query_scales), model.dequantize(key, key_scales))
        got = model.score(query, query_scales, key, key_scales) / 256
        ok = ok and exact - 2 / 256 < got <= exact
    check("score floors within 2/256", ok)

    # Block terms reach the sum unlimited: +508.0 and -436.375 units give +71.625.
    query = [64] * 64
    key = [127] * 32 + [-112] + [-109] * 31
    check("terms beyond the range cancel", model.score(query, [127, 127], key, [130, 130]) == 18336)

    # 1 at x = 30 against -8192 at x = 17 is exactly 0.
    query = [1] + [0] * 31 + [64, 64] + [0] * 30
    key = [1] + [0] * 31 + [-64, -64] + [0] * 30
    check("large exponents cancel", model.score(query, [144, 137], key, [144, 138]) == 0)

    # Exact against the dequantized dot product over the whole scale range.
    ok = True
    for _ in range(3000):
        query = rng.integers(-127, 128, 64).tolist()
        key = rng.integers(-127, 128, 64).tolist()
        query_scales = rng.integers(0, 256, 2).tolist()
        key_scales = rng.integers(0, 256, 2).tolist()
        if rng.random() < 0.5:
            # the second block cancels most of the first
            key[32:] = [-k for k in key[:32]]
            query[32:] = query[:32]
            query_scales[1] = query_scales[0]
            key_scales[1] = key_scales[0] + int(rng.integers(-2, 3)) if 0 < key_scales[0] < 254 else key_scales[0]
        exact = sum(fractions.Fraction(q * k) * fractions.Fraction(2) ** (query_scales[i // 32] + key_scales[i // 32] - 266)
                    for i, (q, k) in enumerate(zip(query, key)))
        clamped = min(max(exact, fractions.Fraction(-128)), fractions.Fraction(32767, 256))
        got = fractions.Fraction(model.score(query, query_scales, key, key_scales), 256)
        ok = ok and clamped - fractions.Fraction(2, 256) < got <= clamped
    check("score exact over the scale range", ok)


# NORMALIZER

def check_normalizer():
    position, quotient = model.reciprocal(16384)
    check("reciprocal of one", (position, quotient) == (14, 65535))

    check("one", model.to_bf16(16384, position, quotient, 133) == 0x3F80)
    check("one and a half", model.to_bf16(24576, position, quotient, 133) == 0x3FC0)
    check("minus one", model.to_bf16(-16384, position, quotient, 133) == 0xBF80)
    check("zero entry", model.to_bf16(0, position, quotient, 133) == 0x0000)
    check("overflow positive", model.to_bf16(1 << 28, position, quotient, 254) == 0x7F7F)
    check("overflow negative", model.to_bf16(-(1 << 28), position, quotient, 254) == 0xFF7F)
    check("underflow positive", model.to_bf16(1, position, quotient, 1) == 0x0000)
    check("underflow negative", model.to_bf16(-1, position, quotient, 1) == 0x8000)

    # Random entries land within half a BF16 unit plus the reciprocal error.
    rng = numpy.random.default_rng(13)
    ok = True
    for _ in range(2000):
        total = int(rng.integers(8192, 1 << 23))
        entry = int(rng.integers(-(1 << 29), 1 << 29))
        position, quotient = model.reciprocal(total)
        bits = model.to_bf16(entry, position, quotient, 133)
        exact = entry / total
        ok = ok and abs(model.bf16_to_float(bits) - exact) <= (2.0 ** -8 + 2.0 ** -14) * abs(exact)
    check("random quotients", ok)

    # Integer maximum: scores 0 and 0.5, values 1 and 0, give 1 / (1 + 2^0.5).
    silent = model.TilePartial(-128, 0, 0, [0] * 64)
    row = model.TileRow()
    row.step(0, [64] * 64, [127, 127])
    row.step(128, [0] * 64, [127, 127])
    for _ in range(62):
        row.step(-32768, [0] * 64, [127, 127])
    partial = row.partial()
    check("integer maximum m", partial.maximum == 1)
    check("integer maximum l", partial.total == 8192 + 11585)
    output = model.normalize([partial, silent, silent, silent])
    value = model.bf16_to_float(output[0])
    check("integer maximum result", output[0] == 0x3ED4 and abs(value - 1 / (1 + 2 ** 0.5)) < 2.0 ** -8,
          "got %r" % value)


# ENGINE RULES

def full_engine(seed):
    rng = numpy.random.default_rng(seed)
    engine = model.Engine()
    keys = rng.normal(0, 2, (4, 64, 64))
    values = rng.normal(0, 1, (4, 64, 64))
    load_window(engine, keys, values, rng)
    return engine, rng


def check_engine_rules():
    engine = model.Engine()
    data = to_bf16_list(numpy.linspace(-1, 1, 64))
    beats = model.message_beats(model.KIND_KEY, 2, data)

    # last on the second beat
    engine.push_all([beats[0], (beats[1][0], beats[1][1] | 0x20)])
    check("short key sets FRAME", engine.status == model.STATUS_FRAME)
    check("short key keeps pointer", engine.key_pointer == [0, 0, 0, 0])
    check("short key keeps scale", engine.key_scales[2][0] == [0, 0])

    # no last on the fourth beat
    engine.reset()
    engine.push_all([(data_bits, sb & ~0x20) for data_bits, sb in beats])
    check("unended key sets FRAME", engine.status == model.STATUS_FRAME)
    check("unended key keeps pointer", engine.key_pointer == [0, 0, 0, 0])

    # a good message right after a broken one
    engine.push_all(beats)
    check("key after broken one", engine.key_pointer == [0, 0, 1, 0])

    # kind and tile come from the first beat only
    engine.reset()
    mixed = [beats[0]] + [(data_bits, (sb & 0x20) | 0xC0 | model.KIND_QUERY | (1 << 3))
                          for data_bits, sb in beats[1:]]
    engine.push_all(mixed)
    check("later sideband ignored", engine.key_pointer == [0, 0, 1, 0] and engine.status == 0)

    for kind in (0, 4, 5, 6, 7):
        engine.reset()
        engine.push_all(model.message_beats(kind, 1, data))
        check("reserved kind %d" % kind,
              engine.status == model.STATUS_KIND and engine.key_pointer == [0] * 4
              and engine.value_pointer == [0] * 4 and not engine.output)

    # pointer wraps from 63 to 0
    engine.reset()
    for _ in range(65):
        engine.push_all(model.message_beats(model.KIND_VALUE, 3, data))
    check("pointer wraps", engine.value_pointer == [0, 0, 0, 1])

    engine.reset()
    check("query before loading raises", raises(lambda: engine.push_all(
        model.message_beats(model.KIND_QUERY, 0, data)), model.UnloadedSlotError))

    engine.reset()
    infinite = list(data)
    infinite[40] = 0x7F80
    engine.push_all(model.message_beats(model.KIND_VALUE, 0, infinite))
    check("infinity sets NAN", engine.status == model.STATUS_NAN)

    # a broken query gives no row, the next one does
    engine, rng = full_engine(3)
    query = to_bf16_list(rng.normal(0, 0.3, 64))
    query_beats = model.message_beats(model.KIND_QUERY, 0, query)
    engine.push_all(query_beats[:2] + [(query_beats[2][0], query_beats[2][1] | 0x20)])
    check("broken query gives no row", engine.output == [] and engine.status == model.STATUS_FRAME)
    engine.push_all(query_beats)
    check("query gives four beats", len(engine.output) == 4 and engine.rows == 1)
    check("broken load after loading marks slot",
          raises(lambda: (engine.push_all(beats[:2] + [(beats[2][0], beats[2][1] | 0x20)]),
                          engine.push_all(query_beats)), model.UnloadedSlotError))


def raises(action, error):
    try:
        action()
    except error:
        return True
    return False


# RANDOM ROWS

def check_random_rows():
    rng = numpy.random.default_rng(2024)
    for window in range(8):
        engine = model.Engine()
        key_spread = rng.uniform(1.5, 3.0)
        keys = rng.normal(0, key_spread, (4, 64, 64))
        tile_scales = numpy.array([1.0, 1.0, 1.0, 1.0])
        tile_scales[rng.integers(0, 4)] = 8.0
        tile_scales *= 2.0 ** rng.integers(-3, 4)
        values = rng.normal(0, 1, (4, 64, 64)) * tile_scales[:, None, None]

        # Tile 3 shares a direction with half of the queries.
        direction = rng.normal(0, 1, 64)
        direction /= numpy.linalg.norm(direction)
        boost = window % 2 == 1
        if boost:
            keys[3] += 3.0 * key_spread * direction

        load_window(engine, keys, values, rng)
        bf16_window = dequantized_bf16(keys, values)

        query_spread = 3.5 / key_spread
        for row in range(40):
            query = rng.normal(0, query_spread, 64)
            if boost and row % 2 == 0:
                query += 2.0 * query_spread * direction * math.sqrt(64) / 4
            query *= LOG2E / 8
            run_and_compare("window %d row %d" % (window, row), engine, query, bf16_window)


def dequantized_bf16(keys, values):
    keys_bf16 = numpy.array([[model.bf16_to_float(b) for b in to_bf16_list(k)]
                             for k in keys.reshape(256, 64)])
    values_bf16 = numpy.array([[model.bf16_to_float(b) for b in to_bf16_list(v)]
                               for v in values.reshape(256, 64)])
    return keys_bf16, values_bf16


# EDGE ROWS

def check_edge_rows():
    rng = numpy.random.default_rng(99)

    # Maximum rises on every key of every tile.
    engine = model.Engine()
    keys = rng.normal(0, 1, (4, 64, 64))
    for tile in range(4):
        for slot in range(64):
            keys[tile, slot, 8:16] = 0.45 * (slot - 32 + tile / 4)
    values = rng.normal(0, 1, (4, 64, 64))
    load_window(engine, keys, values, rng)
    query = numpy.zeros(64)
    query[8:16] = 0.5
    run_and_compare("rising maximum", engine, query)
    for tile in range(4):
        scores = model.tile_scores(*converted(query), engine.keys[tile], engine.key_scales[tile])
        check("rise on every key, tile %d" % tile, rises_in_row(scores) == 63)

    # Saturated scores, the first slot of tile 0 at -128.
    engine = model.Engine()
    keys = rng.normal(0, 2, (4, 64, 64))
    keys[:, :, 0:8] = 0.0
    for tile, slot, sign in ((0, 0, -1), (0, 2, 1), (0, 3, -1), (1, 5, 1)):
        keys[tile, slot, 0:8] = 64.0 * sign
    values = rng.normal(0, 1, (4, 64, 64))
    load_window(engine, keys, values, rng)
    query = rng.normal(0, 0.3, 64)
    query[0:8] = 4.0
    patterns, _ = run_and_compare("saturated scores", engine, query)
    scores = model.tile_scores(*converted(query), engine.keys[0], engine.key_scales[0])
    check("saturated low first", scores[0] == -32768 and scores[3] == -32768)
    check("saturated high", scores[2] == 32767)
    _, window_values = dequantized_window(engine)
    expected = (window_values[2] + window_values[64 + 5]) / 2
    got = numpy.array([model.bf16_to_float(bits) for bits in patterns])
    check("two saturated keys share the row",
          bool(numpy.all(numpy.abs(got - expected) <= 2.0 ** -7 * numpy.abs(expected) + 2.0 ** -10)))

    # Equal scores with one tile's values eight times the others.
    engine = model.Engine()
    keys = numpy.tile(rng.normal(0, 1, 64), (4, 64, 1))
    values = numpy.ones((4, 64, 64))
    values[2] *= 8.0
    load_window(engine, keys, values, rng)
    patterns, _ = run_and_compare("value scales", engine, rng.normal(0, 0.3, 64))
    check("value scales give 2.75", all(bits == 0x4030 for bits in patterns))

    # A large value overwritten before the row: the reference must fall.
    engine = model.Engine()
    keys = rng.normal(0, 2, (4, 64, 64))
    values = rng.normal(0, 1, (4, 64, 64))
    values[1, 7] *= 2.0 ** 20
    load_window(engine, keys, values, rng)
    query = rng.normal(0, 0.4, 64)
    run_and_compare("large value present", engine, query)
    before = engine.partials[-1][1].reference
    for slot in range(8):
        fresh = values[1, slot] if slot < 7 else rng.normal(0, 1, 64)
        send(engine, model.KIND_VALUE, 1, fresh)
    run_and_compare("large value overwritten", engine, query)
    after = engine.partials[-1][1].reference
    check("reference falls", before >= 147 and after <= 135, "R %d then %d" % (before, after))

    # Values near the bottom of the range flush to signed zero.
    engine = model.Engine()
    keys = rng.normal(0, 2, (4, 64, 64))
    values = rng.normal(0, 1, (4, 64, 64)) * 2.0 ** -125
    load_window(engine, keys, values, rng)
    patterns, _ = run_and_compare("tiny values", engine, rng.normal(0, 0.4, 64))
    check("negative zero appears", 0x8000 in patterns)

    # Infinity and NaN in one value block.
    engine = model.Engine()
    keys = rng.normal(0, 2, (4, 64, 64))
    values = rng.normal(0, 1, (4, 64, 64))
    values[2, 0, 3] = math.inf
    values[2, 0, 9] = math.nan
    values[2, 0, 20] = -math.inf
    load_window(engine, keys, values, rng)
    patterns, _ = run_and_compare("infinity in a value", engine, rng.normal(0, 0.4, 64))
    check("infinity sets NAN", engine.status == model.STATUS_NAN)
    check("output stays finite", all((bits >> 7) & 0xFF != 255 for bits in patterns))


def converted(query):
    elements, scales, _ = model.convert_vector(to_bf16_list(query))
    return elements, scales


# VECTOR FILES

def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def check_vector_files():
    for name in ("workload", "edges", "intmax"):
        rx_lines = read_hex(os.path.join(CASES, name + "_rx.hex"))
        tx_lines = read_hex(os.path.join(CASES, name + "_tx.hex"))
        status_lines = read_hex(os.path.join(CASES, name + "_status.hex"))

        count = int(rx_lines[0], 16)
        check(name + " rx count", count == len(rx_lines) - 1)
        check(name + " rx width", all(len(line) == 66 for line in rx_lines[1:]))
        check(name + " tx count", int(tx_lines[0], 16) == len(tx_lines) - 1)
        check(name + " tx width", all(len(line) == 64 for line in tx_lines[1:]))
        check(name + " status form", len(status_lines) == 1 and len(status_lines[0]) == 8)

        engine = model.Engine()
        for line in rx_lines[1:]:
            word = int(line, 16)
            engine.push(word & ((1 << 256) - 1), word >> 256)
        expected = [int(line, 16) for line in tx_lines[1:]]
        check(name + " replays to its tx file", engine.output == expected)
        check(name + " status", engine.status == int(status_lines[0], 16))


# MAIN

def main():
    for group in (check_converter, check_exponential, check_score, check_normalizer,
                  check_engine_rules, check_random_rows, check_edge_rows, check_vector_files):
        run_group(group)

    for kind in ("random", "edge"):
        rows, error, ratio, bound = worst[kind]
        print("%s rows %d: error / max|v| %.3g, error / bound %.3g, bound / max|v| %.3g"
              % (kind, rows, error, ratio, bound))
    print("random rows against BF16 inputs, error / max|v| %.3g (not asserted)" % worst_bf16[0])
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

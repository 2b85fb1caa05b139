#!/usr/bin/env python3
import argparse
import math
import os
import sys

# Small matrices only, so keep the BLAS library to one thread.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import attn_model as model  # noqa: E402

LOG2E = math.log2(math.e)
DEFAULT_OUT = os.path.join(HERE, "..", "tests", "cases")


class Stream:
    """Inbound beats of one case, with optional noise on the ignored sideband bits."""

    def __init__(self, rng, noisy):
        self.rng = rng
        self.noisy = noisy
        self.beats = []

    def message(self, kind, tile, values, beats=4, last=True):
        bits = [model.float_to_bf16(float(x)) for x in values]
        for index in range(beats):
            chunk = bits[16 * index:16 * (index + 1)]
            ends = last and index == beats - 1
            if index == 0 or not self.noisy:
                beat_kind, beat_tile = kind, tile
            else:
                beat_kind, beat_tile = int(self.rng.integers(0, 8)), int(self.rng.integers(0, 4))
            spare = int(self.rng.integers(0, 4)) if self.noisy else 0
            sb = model.sideband(beat_kind, beat_tile, ends, spare)
            self.beats.append((model.pack_beat(chunk), sb))

    def key(self, tile, values, **framing):
        self.message(model.KIND_KEY, tile, values, **framing)

    def value(self, tile, values, **framing):
        self.message(model.KIND_VALUE, tile, values, **framing)

    def query(self, values, **framing):
        tile = int(self.rng.integers(0, 4)) if self.noisy else 0
        self.message(model.KIND_QUERY, tile, values, **framing)


def interleave(rng, queues):
    """Shuffle messages of several queues, keeping each queue in its own order."""
    order = [label for label in queues for _ in range(len(queues[label]))]
    rng.shuffle(order)
    position = {label: 0 for label in queues}
    result = []
    for label in order:
        result.append((label, queues[label][position[label]]))
        position[label] += 1
    return result


def send_all(stream, messages):
    for (tile, kind), values in messages:
        stream.message(kind, tile, values)


def replay(beats):
    engine = model.Engine(strict=True)
    engine.push_all(beats)
    return engine


# WORKLOAD

def workload(rng):
    key_spread = 2.0
    keys = rng.normal(0, key_spread, (4, 64, 64))
    tile_scales = numpy.array([1.0, 0.5, 8.0, 2.0])
    values = rng.normal(0, 1, (4, 64, 64)) * tile_scales[:, None, None]

    # Tile 3 shares a direction with every third query.
    direction = rng.normal(0, 1, 64)
    direction /= numpy.linalg.norm(direction)
    keys[3] += 3.0 * key_spread * direction

    stream = Stream(rng, noisy=False)
    queues = {}
    for tile in range(4):
        queues[(tile, model.KIND_KEY)] = list(keys[tile])
        queues[(tile, model.KIND_VALUE)] = list(values[tile])
    send_all(stream, interleave(rng, queues))
    engine = replay(stream.beats)

    # Each query is drawn again until its row meets the case's conditions.
    query_spread = 3.5 / key_spread
    previous = None
    for row in range(10):
        for _ in range(100):
            query = rng.normal(0, query_spread, 64)
            boosted = row % 3 == 1
            if boosted:
                query += 4.0 * query_spread * direction
            query *= LOG2E / 8

            bits = [model.float_to_bf16(float(x)) for x in query]
            elements, scales, _ = model.convert_vector(bits)
            maxima = []
            first_scores = []
            for tile in range(4):
                partial = model.tile_row(elements, scales, engine.keys[tile], engine.key_scales[tile],
                                         engine.values[tile], engine.value_scales[tile])
                maxima.append(partial.maximum)
                first_scores.append(model.score(elements, scales, engine.keys[tile][0],
                                                engine.key_scales[tile][0]))

            margin = maxima[3] - max(maxima[:3])
            if boosted and margin < 3:
                continue
            if not boosted and margin >= 0:
                continue
            if previous is not None and any(
                    model.ceil_div_256(first_scores[tile]) == previous[tile] for tile in range(4)):
                continue
            break
        else:
            raise SystemExit("workload: no query met the row %d conditions" % row)
        stream.query(query)
        previous = maxima
    return stream


# EDGES

def edges(rng):
    tile_scales = numpy.array([1.0, 1.0, 8.0, 0.5])
    keys = rng.normal(0, 2, (4, 64, 64))
    values = rng.normal(0, 1, (4, 64, 64)) * tile_scales[:, None, None]

    # Elements 0 to 7 carry the saturating keys, 8 to 15 the rising keys.
    keys[:, :, 0:16] = rng.normal(0, 0.5, (4, 64, 16))
    for tile, slot, sign in ((0, 0, -1), (0, 2, 1), (0, 3, -1), (2, 5, 1)):
        keys[tile, slot, 0:8] = 64.0 * sign
    for slot in range(64):
        keys[1, slot, 8:16] = 0.45 * (slot - 32)

    # Tile 3 key slot 0 starts with many 1 bits (0xBF, scale 0x7F).
    keys[3, 0, :] = -(1 + 1 / 128)
    reload_key = numpy.full(64, 0.5)

    # Tile 2 value slot 0 holds infinity and NaN until it is reloaded.
    values[2, 0, 3] = math.inf
    values[2, 0, 9] = math.nan
    values[2, 0, 40] = -math.inf
    reload_value = rng.normal(0, 1, 64) * tile_scales[2]

    stream = Stream(rng, noisy=True)

    # Value before key for tile 0 slot 0, key before value for tile 1 slot 0,
    # both about 380 messages apart.
    early = {}
    for tile, kind in ((0, model.KIND_VALUE), (1, model.KIND_KEY), (2, model.KIND_KEY),
                       (2, model.KIND_VALUE), (3, model.KIND_KEY), (3, model.KIND_VALUE)):
        source = keys if kind == model.KIND_KEY else values
        early[(tile, kind)] = list(source[tile])
    first = [((0, model.KIND_VALUE), early[(0, model.KIND_VALUE)].pop(0)),
             ((1, model.KIND_KEY), early[(1, model.KIND_KEY)].pop(0))]
    early_messages = first + interleave(rng, early)

    broken_key_at = int(rng.integers(50, 150))
    broken_value_at = int(rng.integers(150, 250))
    reserved_at = int(rng.integers(250, 350))
    done = 0
    for (tile, kind), vector in early_messages:
        if done == broken_key_at:
            stream.key(2, rng.normal(0, 4, 64), beats=2)
        if done == broken_value_at:
            stream.value(3, rng.normal(0, 4, 64), last=False)
        if done == reserved_at:
            stream.message(0, 1, rng.normal(0, 1, 64))
        stream.message(kind, tile, vector)
        done += 1

    late = {(0, model.KIND_KEY): list(keys[0]), (1, model.KIND_VALUE): list(values[1])}
    send_all(stream, interleave(rng, late))

    # Tile 3 key pointer has wrapped, so this rewrites slot 0 with fewer 1 bits.
    stream.key(3, reload_key)

    def normal():
        return numpy.concatenate([numpy.zeros(16), rng.normal(0, 2.8, 48) * LOG2E / 8])

    saturating = numpy.concatenate([numpy.full(8, 4.0), rng.normal(0, 0.05, 56)])
    rising = numpy.concatenate([numpy.zeros(8), numpy.full(8, 0.5), numpy.zeros(48)])

    stream.query(normal())
    stream.query(saturating)
    stream.query(normal())
    stream.value(2, reload_value)
    stream.query(rising)
    stream.query(normal(), beats=3)
    stream.message(7, 2, rng.normal(0, 1, 64))
    stream.query(normal())
    stream.query(normal())
    stream.query(saturating)
    stream.query(normal())

    engine = replay(stream.beats)
    check_edges(engine, saturating, rising)
    return stream


def check_edges(engine, saturating, rising):
    """Stop when the edges case no longer holds what its README says."""
    def scores(query, tile):
        bits = [model.float_to_bf16(float(x)) for x in query]
        elements, scales, _ = model.convert_vector(bits)
        return model.tile_scores(elements, scales, engine.keys[tile], engine.key_scales[tile])

    problems = []
    if engine.rows != 8:
        problems.append("expected 8 rows, got %d" % engine.rows)
    if engine.status != model.STATUS_NAN | model.STATUS_FRAME | model.STATUS_KIND:
        problems.append("status %d" % engine.status)
    tile0 = scores(saturating, 0)
    if not (tile0[0] == -32768 and tile0[2] == 32767 and tile0[3] == -32768):
        problems.append("tile 0 scores do not saturate")
    if scores(saturating, 2)[5] != 32767:
        problems.append("tile 2 slot 5 does not saturate")
    maximum = 0
    for slot, value in enumerate(scores(rising, 1)):
        maximum, rise, _ = model.update_maximum(maximum, value, slot == 0)
        if slot and rise == 0:
            problems.append("no rise at tile 1 slot %d" % slot)
    if engine.partials[2][2].reference != 254 or engine.partials[3][2].reference > 135:
        problems.append("tile 2 reference does not fall")
    if engine.keys[3][0] != [64] * 64 or engine.key_scales[3][0] != [126, 126]:
        problems.append("tile 3 key slot 0 not reloaded")
    if problems:
        raise SystemExit("edges: " + "; ".join(problems))


# INTEGER MAXIMUM

def integer_maximum(rng):
    """Scores 0 and 0.5 with values 1 and 0, every other score at -128."""
    query = numpy.full(64, 0.125)
    keys = numpy.full((4, 64, 64), -64.0)
    keys[0, 0] = 0.0
    keys[0, 1] = 0.0625
    values = rng.normal(0, 1, (4, 64, 64))
    values[0, 0] = 1.0
    values[0, 1] = 0.0

    stream = Stream(rng, noisy=False)
    for tile in range(4):
        for slot in range(64):
            stream.key(tile, keys[tile, slot])
            stream.value(tile, values[tile, slot])
    stream.query(query)

    engine = replay(stream.beats)
    if engine.output != [model.pack_beat([0x3ED4] * 16)] * 4:
        raise SystemExit("intmax: row is not 0x3ED4 throughout")
    return stream


# FILES

def write_case(directory, name, stream):
    engine = replay(stream.beats)
    with open(os.path.join(directory, name + "_rx.hex"), "w") as handle:
        handle.write("%08x\n" % len(stream.beats))
        for data, sb in stream.beats:
            handle.write("%02x%064x\n" % (sb, data))
    with open(os.path.join(directory, name + "_tx.hex"), "w") as handle:
        handle.write("%08x\n" % len(engine.output))
        for data in engine.output:
            handle.write("%064x\n" % data)
    with open(os.path.join(directory, name + "_status.hex"), "w") as handle:
        handle.write("%08x\n" % engine.status)
    print("%-10s %5d rx beats %4d tx beats status %d" % (name, len(stream.beats), len(engine.output), engine.status))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", default=DEFAULT_OUT)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    cases = (("workload", workload), ("edges", edges), ("intmax", integer_maximum))
    for index, (name, build) in enumerate(cases):
        rng = numpy.random.default_rng([arguments.seed, index])
        write_case(arguments.out, name, build(rng))


if __name__ == "__main__":
    main()

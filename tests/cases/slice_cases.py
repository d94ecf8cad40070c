#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import gen_cases as cases
import wdec_model as model
from wdec_model import (
    TAG_CODE, TAG_CODEBOOK, TAG_GROUP, TAG_LANE0, TAG_RESIDUAL,
    SliceLayer, canonical_code, code_word, expand, flat_code, vector_word,
)

LANES = cases.LANES

# Idle link cycles ahead of the last GROUP word of layers 0, 2 and 3 of
# group_header. Layer 2 decodes more slowly than the link brings its words,
# so it needs the longest pause before every earlier beat has left.
GROUP_PAUSES = {0: 20, 2: 40, 3: 20}


# LAYERS

def parity_lanes(rng, beats, parities):
    """Indices of one parity a lane, so the bank of every read is known."""
    return [[2 * rng.randrange(128) + parity for _ in range(beats)] for parity in parities]


def parity_layers(rng, beats=96):
    # Even is 0 and odd is 1, lanes 0 and 1 share copy 0, lanes 2 and 3 copy 1.
    plans = [
        (0, 1, 1, 1),     # copy 1 alone meets on its odd bank
        (0, 1, 0, 0),     # copy 1 alone meets on its even bank
        (1, 1, 0, 1),     # copy 0 alone meets on its odd bank
        (0, 0, 0, 1),     # copy 0 alone meets on its even bank
        (0, 1, 0, 1),     # no two reads meet
    ]
    layers = []
    for number, parities in enumerate(plans):
        layer = cases.layer_with(rng, beats, 8, flat_code(), parity_lanes(rng, beats, parities),
                                 codebook=256 if number == 0 else 0,
                                 residuals=16 if number == 0 else 0)
        layers.append(layer)
    return layers


def dry_lane_layers(rng):
    first = cases.layer_with(rng, 120, 8, flat_code(), cases.uniform_lanes(rng, 120))
    second = cases.layer_with(rng, 48, 4, flat_code(), cases.uniform_lanes(rng, 48),
                              codebook=0, residuals=0)
    third = cases.layer_with(rng, 160, 8, flat_code(), cases.uniform_lanes(rng, 160),
                             codebook=0, residuals=0)
    fourth = cases.layer_with(rng, 48, 4, flat_code(), cases.uniform_lanes(rng, 48),
                              codebook=0, residuals=0)
    return [first, second, third, fourth]


def code_order_layers(rng):
    code = canonical_code([3] * 4 + [6] * 16 + [9] * 64 + [11] * 100)
    beats = 96
    lanes = cases.uniform_lanes(rng, beats, 184)
    for lane in lanes:
        for beat in rng.sample(range(beats), 5):
            lane[beat] = (0x7FFF, 15)
    layer = cases.layer_with(rng, beats, 8, code, lanes)

    # Longest length first, and an ignored entry of length 0 last
    layer.code_words = [code_word(length, limit, offset)
                        for length, limit, offset in reversed(code.entries)]
    layer.code_words.append(code_word(0, 0x8000, 0x55))
    second = cases.layer_with(rng, 40, 5, flat_code(), cases.uniform_lanes(rng, 40),
                              codebook=0, residuals=0)

    # An odd number of new vectors, so entry 5 stays from the first layer
    third = cases.layer_with(rng, 40, 4, flat_code(), cases.uniform_lanes(rng, 40, 8),
                             codebook=5, residuals=0)

    # Lengths 2 to 15, each with a code whose low byte has bit 7 clear
    counts = [0, 1, 1, 1, 1, 1, 1, 8, 16, 4, 8, 4, 4, 4, 4]
    code = canonical_code([length for length, count in enumerate(counts, 1) for _ in range(count)])
    fourth = cases.layer_with(rng, 64, 8, code, cases.weighted_lanes(rng, 64, code, 0.6),
                              codebook=0, residuals=0)

    # Lane buffers left holding zeros, which the next code's length-2 code would
    # match if a lane decoded before its first word arrived
    zeros = cases.layer_with(rng, 16, 8, flat_code(), [[0] * 16 for _ in range(LANES)],
                             codebook=0, residuals=0)
    fifth = cases.layer_with(rng, 32, 8, code, cases.weighted_lanes(rng, 32, code, 0.6),
                             codebook=0, residuals=0)
    return [layer, second, third, fourth, zeros, fifth]


def late_setup_layers(rng):
    return [cases.latency_layer(rng), cases.latency_layer(rng, shift=1)]


def group_header_layers(rng):
    # Each layer but the empty one and the last ends in a GROUP word
    first = cases.layer_with(rng, 43, 1, flat_code(), cases.uniform_lanes(rng, 43))
    empty = SliceLayer(beats=0, group_beats=1, code=flat_code(), lanes=[[] for _ in range(LANES)],
                       groups=[], code_words=[])

    # Seven-bit codes put the last lane word at beat 46, ahead of the GROUP
    # word of groups 24 and 25, whose group 25 holds beat 50 alone
    short = canonical_code([7] * 128)
    pairs = cases.layer_with(rng, 51, 2, short, cases.uniform_lanes(rng, 51, 128),
                             codebook=0, residuals=0)
    single = cases.layer_with(rng, 23, 1, flat_code(), cases.uniform_lanes(rng, 23),
                              codebook=0, residuals=0)
    last = cases.layer_with(rng, 16, 8, flat_code(), cases.uniform_lanes(rng, 16),
                            codebook=0, residuals=0)
    return [first, empty, pairs, single, last]


# PAUSES

def pauses_before_last_group(encoded, cycles):
    """Idle link cycles ahead of the last word of each layer named in cycles,
    which must be a GROUP word with the next header right behind it."""
    pauses = []
    start = 0
    for number, items in enumerate(encoded):
        words = expand(items)
        if number in cycles:
            if words[-1][0] != TAG_GROUP or number + 1 == len(encoded):
                raise SystemExit(f"layer {number} does not end in a GROUP word ahead of a header")
            pauses.append((start + len(words) - 1, cycles[number]))
        start += len(words)
    return pauses


# ENCODING

def drop_lane_tail(items, lane, keep):
    """Keep only the first words of one lane, as when its substream stops short."""
    result = []
    seen = 0
    for item in items:
        if item[0] == TAG_LANE0 + lane:
            seen += 1
            if seen > keep:
                continue
        result.append(item)
    return result


def insert_after_lane(items, lane, extras):
    """Put words right behind the first word of a lane."""
    position = next(i for i, item in enumerate(items) if item[0] == TAG_LANE0 + lane)
    return items[:position + 1] + extras + items[position + 1:]


def encode(name, layers):
    encoded = []
    for number, layer in enumerate(layers):
        items = model.encode_slice_layer(layer, LANES)
        if name == "dry_lane" and number == 0:
            for lane in range(LANES):
                items = drop_lane_tail(items, lane, 5)
        if name == "dry_lane" and number == 2:
            items = drop_lane_tail(items, 0, 5)
        if name == "late_setup" and number == 0:
            items = insert_after_lane(items, LANES - 1, [(TAG_CODEBOOK, vector_word([0x7E] * 8))])
        if name == "late_setup" and number == 1:
            items = insert_after_lane(items, LANES - 1, [(TAG_CODE, code_word(8, 0x4000, 0x11)),
                                                         (TAG_RESIDUAL, vector_word([0x38] * 8))])
        encoded.append(items)
    return encoded


CASES = {
    "parity": dict(seed=31, build=parity_layers, errors=0x00),
    "dry_lane": dict(seed=32, build=dry_lane_layers, errors=model.ERR_TRUNCATED_LAYER),
    "code_order": dict(seed=33, build=code_order_layers, errors=model.ERR_MALFORMED_CODE),
    "late_setup": dict(seed=34, build=late_setup_layers, errors=model.ERR_ORDER),
    "group_header": dict(seed=35, build=group_header_layers, errors=0x00, ordered=True,
                         pauses=lambda encoded: pauses_before_last_group(encoded, GROUP_PAUSES)),
}


def write_case(name, spec, out):
    rng = random.Random(spec["seed"])
    encoded = encode(name, spec["build"](rng))
    if spec.get("ordered"):
        cases.check_layers(name, encoded)
    words = [word for items in encoded for word in expand(items)]
    reference = model.SliceModel(LANES)
    beats, errors = reference.run(words)
    if errors != spec["errors"]:
        raise SystemExit(f"{name}: error bits {errors:02x}, planned {spec['errors']:02x}")

    # The reference closes one empty layer before the first header. The error
    # bits of a layer are those once the next header has closed it.
    ends = reference.layer_ends[1:]
    headers = [i for i, (tag, _) in enumerate(words) if tag == model.TAG_HEADER]
    layer_errors = []
    for header in headers[1:]:
        _, closed = model.SliceModel(LANES).run(words[:header + 1])
        layer_errors.append(closed)
    layer_errors.append(errors)
    folder = out / f"slice_{name}"
    folder.mkdir(parents=True, exist_ok=True)
    cases.write_lines(folder / "link.hex", [f"{(tag << 64) | data:017x}" for tag, data in words])
    cases.write_lines(folder / "expected.hex", [f"{beat:066x}" for beat in beats])
    cases.write_lines(folder / "errors.hex", [f"{errors:02x}"])
    cases.write_lines(folder / "counts.hex", [f"{len(words):08x}", f"{len(beats):08x}"])
    cases.write_lines(folder / "layers.hex",
                      [f"{bits:02x}{end:08x}" for bits, end in zip(layer_errors, ends)])
    if "pauses" in spec:
        pauses = spec["pauses"](encoded)
        cases.write_lines(folder / "idle.hex", [f"{cycles:04x}{word:04x}" for word, cycles in pauses])
    print(f"{folder.name:20s} {len(words):6d} words  beats {len(beats)}  layer ends {ends}  "
          f"errors {errors:02x}")


def main():
    parser = argparse.ArgumentParser(description="Write the directed slice cases.")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    for name in arguments.names:
        write_case(name, CASES[name], arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import wdec_model as model
from wdec_model import (
    SLICES, TAG_CODE, TAG_CODEBOOK, TAG_GROUP, TAG_LANE0, TAG_RESIDUAL,
    SliceLayer, canonical_code, code_word, expand, flat_code, vector_word,
)

LANES = 4
LANE_BUFFER_WORDS = 2
REPOSITORY = Path(__file__).resolve().parent.parent


# LAYER BUILDING

def random_vectors(rng, count):
    return [vector_word([rng.randrange(256) for _ in range(8)]) for _ in range(count)]


def random_groups(rng, count, residual_entries=16):
    return [(rng.randrange(residual_entries), rng.randrange(256)) for _ in range(count)]


def uniform_lanes(rng, beats, symbols=256):
    return [[rng.randrange(symbols) for _ in range(beats)] for _ in range(LANES)]


def weighted_lanes(rng, beats, code, uniform_share=0.0):
    weights = [2.0 ** -length for length in code.lengths]
    lanes = []
    for _ in range(LANES):
        lane = []
        for _ in range(beats):
            if rng.random() < uniform_share:
                lane.append(rng.randrange(len(code.lengths)))
            else:
                lane.append(rng.choices(range(len(code.lengths)), weights)[0])
        lanes.append(lane)
    return lanes


def layer_with(rng, beats, group_beats, code, lanes, codebook=256, residuals=16, groups_from=16):
    count = -(-beats // group_beats) if beats else 0
    return SliceLayer(
        beats=beats,
        group_beats=group_beats,
        code=code,
        lanes=lanes,
        groups=random_groups(rng, count, groups_from),
        codebook=random_vectors(rng, codebook) if codebook else None,
        residuals=random_vectors(rng, residuals) if residuals else None,
    )


def shared_codebook(layers):
    """Give every slice's layer the codebook of slice 0, since a broadcast loads all of them."""
    for layer in layers[1:]:
        layer.codebook = layers[0].codebook
    return layers


def skewed_code():
    return canonical_code(list(range(1, 15)) + [15, 15])


def mixed_code():
    return canonical_code([4] * 8 + [7] * 32 + [9] * 64 + [11] * 128 + [12] * 24)


def incomplete_code():
    return canonical_code([7] * 64 + [9] * 64)


# CASE CONTENTS

def latency_layer(rng, shift=0):
    beats = 16
    lanes = []
    for lane in range(LANES):
        parity = lane % 2
        lanes.append([2 * ((beat + lane + shift) % 4) + parity for beat in range(beats)])
    codebook = [vector_word([(16 * entry + element) & 0x7E for element in range(8)]) for entry in range(8)]
    residuals = [0, vector_word([0x08, 0x88, 0x01, 0x81, 0x30, 0xB0, 0x00, 0x80])]
    return SliceLayer(beats=beats, group_beats=8, code=flat_code(), lanes=lanes,
                      groups=[(0, 0x7F), (1, 0x80)], codebook=codebook, residuals=residuals)


def workload_layers(rng, beats, group_beats=32):
    return [layer_with(rng, beats, group_beats, flat_code(), uniform_lanes(rng, beats))]


def big_layers(rng, beats=1200, group_beats=2):
    return [layer_with(rng, beats, group_beats, flat_code(), uniform_lanes(rng, beats))]


def layer_switch_layers(rng, first_beats=400, second_beats=400):
    first = layer_with(rng, first_beats, 16, flat_code(), uniform_lanes(rng, first_beats))
    code = mixed_code()
    second = layer_with(rng, second_beats, 8, code, weighted_lanes(rng, second_beats, code, 0.3),
                        residuals=4)
    second.header_reserved = rng.getrandbits(32)
    return [first, second]


def skewed_layers(rng, beats=600):
    code = skewed_code()
    layer = layer_with(rng, beats, 16, code, weighted_lanes(rng, beats, code, 0.5), codebook=16)
    return [layer]


def truncated_layers(rng):
    first = layer_with(rng, 200, 8, flat_code(), uniform_lanes(rng, 200))
    second = layer_with(rng, 100, 4, flat_code(), uniform_lanes(rng, 100), codebook=0, residuals=0)
    return [first, second]


def malformed_layers(rng):
    code = incomplete_code()
    beats = 120
    lanes = uniform_lanes(rng, beats, 128)
    for lane in lanes:
        for beat in rng.sample(range(beats), 6):
            lane[beat] = (0x7FFF, 15)
    first = layer_with(rng, beats, 4, code, lanes)
    first.header_reserved = rng.getrandbits(32)
    first.code_words = [code_word(length, limit, offset, rng.getrandbits(36))
                        for length, limit, offset in code.entries]
    first.code_words.insert(0, code_word(0, 0x8000, 0x55))
    first.groups = [(residual, scale, rng.getrandbits(20)) for residual, scale in first.groups]

    empty = SliceLayer(beats=0, group_beats=1, code=flat_code(), lanes=[[] for _ in range(LANES)],
                       groups=[])
    third = layer_with(rng, 40, 5, flat_code(), uniform_lanes(rng, 40), codebook=0, residuals=0)
    return [first, empty, third]


def is_data_word(item):
    if isinstance(item, model.Broadcast):
        return False
    return item[0] == TAG_GROUP or TAG_LANE0 <= item[0] < TAG_LANE0 + LANES


def malformed_extras(rng, items, layer_number):
    """Insert unknown tags, ORDER words and unused words into an encoded layer."""
    items = list(items)
    if layer_number == 0:
        data_start = next(i for i, item in enumerate(items) if is_data_word(item))
        extras = [
            (TAG_CODE, code_word(10, 0x8000, 0x00)),
            (TAG_CODEBOOK, vector_word([0x7E] * 8)),
            (TAG_RESIDUAL, vector_word([0x7E] * 8)),
            (0x7, rng.getrandbits(64)),
            (0xD, rng.getrandbits(64)),
            (0xE, rng.getrandbits(64)),
            (0xF, rng.getrandbits(64)),
            (TAG_LANE0 + 4, 0),
            (TAG_LANE0 + 5, 0),
        ]
        for extra in extras:
            position = rng.randrange(data_start + 2, len(items))
            items.insert(position, extra)
        items.insert(2, (0xD, rng.getrandbits(64)))
        items.append((TAG_GROUP, rng.getrandbits(64)))
        for lane in range(LANES):
            items.append((TAG_LANE0 + lane, rng.getrandbits(64)))
    elif layer_number == 1:
        items.append((TAG_GROUP, rng.getrandbits(64)))
        for lane in range(LANES):
            items.append((TAG_LANE0 + lane, rng.getrandbits(64)))
    return items


def truncate(items, share):
    """Cut a layer's group and lane words after the given share of them."""
    data = [i for i, item in enumerate(items) if is_data_word(item)]
    keep = data[int(len(data) * share)]
    return items[:keep]


# CASE TABLE

CASES = {
    "workload": dict(slice_seed=11, top_seed=21, build=lambda rng, top: workload_layers(rng, 1300 if top else 2800)),
    "latency": dict(slice_seed=12, top_seed=22, build=lambda rng, top: [latency_layer(rng)]),
    "layer_switch": dict(slice_seed=13, top_seed=23, build=lambda rng, top: layer_switch_layers(rng, 300 if top else 400, 300 if top else 400)),
    "big_layer": dict(slice_seed=14, top_seed=24, build=lambda rng, top: big_layers(rng)),
    "malformed": dict(slice_seed=15, top_seed=25, build=lambda rng, top: malformed_layers(rng)),
    "skewed": dict(slice_seed=16, top_seed=26, build=lambda rng, top: skewed_layers(rng, 400 if top else 600)),
    "truncated": dict(slice_seed=17, top_seed=27, build=lambda rng, top: truncated_layers(rng)),
}


def encode_case(name, layers, rng, broadcast):
    encoded = []
    for number, layer in enumerate(layers):
        items = model.encode_slice_layer(layer, LANES, broadcast=broadcast)
        if name == "malformed":
            items = malformed_extras(rng, items, number)
        if name == "truncated" and number == 0:
            items = truncate(items, 0.55)
        encoded.append(items)
    return encoded


def check_layers(name, encoded):
    """Every layer keeps the order rule and runs through lane buffers of the specified depth."""
    for number, items in enumerate(encoded):
        words = expand(items)
        problems = model.check_order(words, LANES)
        if problems:
            raise SystemExit(f"{name}: order broken: {problems[:3]}")
        sent, beats, deadlocked = model.simulate_buffers(items, LANES, depth=LANE_BUFFER_WORDS)
        truncated = name == "truncated" and number == 0
        if deadlocked and not truncated:
            raise SystemExit(f"{name}: layer {number} stops at beat {sent} of {beats} "
                             f"with lane buffers of {LANE_BUFFER_WORDS} words")


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def slice_case(name, spec, out):
    rng = random.Random(spec["slice_seed"])
    layers = spec["build"](rng, False)
    encoded = encode_case(name, layers, rng, broadcast=False)
    check_layers(name, encoded)
    words = [word for items in encoded for word in expand(items)]
    beats, errors = model.SliceModel(LANES).run(words)
    check_truncation(name, errors)

    folder = out / f"slice_{name}"
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "link.hex", [f"{(tag << 64) | data:017x}" for tag, data in words])
    write_lines(folder / "expected.hex", [f"{beat:066x}" for beat in beats])
    write_lines(folder / "errors.hex", [f"{errors:02x}"])
    write_lines(folder / "counts.hex", [f"{len(words):08x}", f"{len(beats):08x}"])
    return folder, len(words), [len(beats)], [errors]


def top_case(name, spec, out):
    per_slice = []
    for slice_number in range(SLICES):
        rng = random.Random(spec["top_seed"] * 100 + slice_number)
        per_slice.append(spec["build"](rng, True))
    for layer in range(len(per_slice[0])):
        shared_codebook([per_slice[s][layer] for s in range(SLICES)])

    encoded = []
    for slice_number in range(SLICES):
        rng = random.Random(spec["top_seed"] * 1000 + slice_number)
        layers = encode_case(name, per_slice[slice_number], rng, broadcast=True)
        check_layers(name, layers)
        encoded.append(layers)
    stream = model.pack_stream(encoded)

    delivered = model.unpack_stream(stream)
    results = []
    for slice_number in range(SLICES):
        expected = [word for items in encoded[slice_number] for word in expand(items)]
        if delivered[slice_number] != expected:
            raise SystemExit(f"{name}: packing changed the words of slice {slice_number}")
        beats, errors = model.SliceModel(LANES).run(delivered[slice_number])
        check_truncation(name, errors)
        results.append((beats, errors))

    folder = out / f"top_{name}"
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "stream.hex", [beat.line() for beat in stream])
    for slice_number, (beats, _) in enumerate(results):
        write_lines(folder / f"expected_{slice_number}.hex", [f"{beat:066x}" for beat in beats])
    write_lines(folder / "errors.hex", [f"{errors:02x}" for _, errors in results])
    write_lines(folder / "counts.hex", [f"{len(stream):08x}"] + [f"{len(beats):08x}" for beats, _ in results])
    return folder, len(stream), [len(beats) for beats, _ in results], [errors for _, errors in results]


def check_truncation(name, errors):
    truncated = bool(errors & model.ERR_TRUNCATED_LAYER)
    if truncated != (name == "truncated"):
        raise SystemExit(f"{name}: TRUNCATED_LAYER is {int(truncated)}")
    if name != "malformed" and errors & (model.ERR_MALFORMED_CODE | model.ERR_UNKNOWN_TAG | model.ERR_ORDER):
        raise SystemExit(f"{name}: unexpected error bits {errors:02x}")


def main():
    parser = argparse.ArgumentParser(description="Write the slice and top test cases.")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    for name in arguments.names:
        spec = CASES[name]
        for builder in (slice_case, top_case):
            folder, lines, beats, errors = builder(name, spec, arguments.out)
            size = sum(path.stat().st_size for path in folder.iterdir())
            print(f"{folder.name:20s} {lines:6d} input lines  beats {beats}  errors "
                  f"{' '.join(f'{e:02x}' for e in errors)}  {size / 1024:.0f} KiB")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import wdec_model as model
from wdec_model import (
    TAG_CODE, TAG_CODEBOOK, TAG_GROUP, TAG_HEADER, TAG_LANE0, TAG_RESIDUAL,
    SliceLayer, canonical_code, code_word, e4m3_add, expand, flat_code, vector_word,
)

LANES = 4


# E4M3 ADD

# Expected codes worked out by hand from the OFP8 E4M3 encoding: bias 7,
# subnormal step 2^-9, largest finite 0x7E = 448, NaN 0x7F and 0xFF.
ADD_CASES = [
    (0x38, 0x38, 0x40, "1 + 1 = 2"),
    (0x78, 0x70, 0x7C, "256 + 128 = 384"),
    (0xB8, 0x30, 0xB0, "-1 + 0.5 = -0.5"),
    (0x38, 0x18, 0x38, "1 + 1/16 ties to the even 1.0"),
    (0x38, 0x24, 0x3A, "1 + 3/16 ties to the even 1.25"),
    (0x38, 0x1C, 0x39, "1 + 3/32 rounds to the nearer 1.125"),
    (0x77, 0x50, 0x78, "240 + 8 ties up to the even 256"),
    (0x7E, 0x48, 0x7E, "448 + 16 ties down to 448"),
    (0x7E, 0x50, 0x7E, "448 + 32 saturates"),
    (0x7E, 0x7E, 0x7E, "448 + 448 saturates"),
    (0xFE, 0xFE, 0xFE, "-448 - 448 saturates"),
    (0x01, 0x01, 0x02, "smallest subnormals add exactly"),
    (0x07, 0x01, 0x08, "largest subnormal steps to the smallest normal"),
    (0x08, 0x81, 0x07, "smallest normal less a subnormal"),
    (0x3A, 0xBA, 0x00, "x + -x = +0"),
    (0x81, 0x01, 0x00, "-x + x = +0 for subnormals"),
    (0x80, 0x80, 0x80, "-0 + -0 = -0"),
    (0x00, 0x80, 0x00, "+0 + -0 = +0"),
    (0x80, 0x00, 0x00, "-0 + +0 = +0"),
    (0x80, 0x3A, 0x3A, "-0 + x = x"),
    (0x7F, 0x00, 0x7F, "NaN in the first input"),
    (0x38, 0xFF, 0x7F, "negative NaN in the second input"),
    (0xFF, 0x7E, 0x7F, "NaN against the largest value"),
]


@pytest.mark.parametrize("first, second, expected, name", ADD_CASES, ids=[case[3] for case in ADD_CASES])
def test_e4m3_add_corner_cases(first, second, expected, name):
    assert e4m3_add(first, second) == expected


def _reference_value(code):
    exponent = (code >> 3) & 0xF
    mantissa = code & 7
    magnitude = mantissa / 8 * 2.0 ** -6 if exponent == 0 else (1 + mantissa / 8) * 2.0 ** (exponent - 7)
    return -magnitude if code & 0x80 else magnitude


FINITE = [_reference_value(code) for code in range(0x7F)]


def _reference_add(first, second):
    """Independent add: exact in binary64, then the nearest finite E4M3 value, even code on a tie."""
    if first & 0x7F == 0x7F or second & 0x7F == 0x7F:
        return 0x7F
    total = _reference_value(first) + _reference_value(second)
    if total == 0:
        return 0x80 if first == 0x80 and second == 0x80 else 0x00
    magnitude = min(abs(total), 448.0)
    above = next(code for code in range(0x7F) if FINITE[code] >= magnitude)
    below = max(above - 1, 0)
    distances = (magnitude - FINITE[below], FINITE[above] - magnitude)
    if distances[0] < distances[1] or (distances[0] == distances[1] and below % 2 == 0):
        code = below
    else:
        code = above
    return code | (0x80 if total < 0 else 0)


def test_e4m3_add_all_pairs_against_reference():
    mismatches = [(a, b) for a in range(256) for b in range(256) if e4m3_add(a, b) != _reference_add(a, b)]
    assert mismatches == []


# CODE CONSTRUCTION

def test_flat_code_table():
    assert flat_code().entries == [(8, 0x8000, 0)]


def test_small_canonical_code():
    code = canonical_code([1, 2, 3, 3])
    assert code.codes == [0b0, 0b10, 0b110, 0b111]
    assert code.entries == [(1, 0x4000, 0), (2, 0x6000, 255), (3, 0x8000, 252)]
    assert code.words() == [0x0040001, 0xFF60002, 0xFC80003]


@pytest.mark.parametrize("lengths", [
    list(range(1, 15)) + [15, 15],
    [4] * 8 + [7] * 32 + [9] * 64 + [11] * 128 + [12] * 24,
    [8] * 256,
    [2, 3, 3, 5, 5, 5, 5, 15],
])
def test_every_code_decodes_to_its_index(lengths):
    code = canonical_code(lengths)
    table = code.table()
    for index, (value, length) in enumerate(zip(code.codes, code.lengths)):
        window = value << (15 - length)
        for tail in (0, (1 << (15 - length)) - 1):
            assert table.match(window | tail) == (length, index)


@pytest.mark.parametrize("lengths", [[1, 1, 1], [2, 1], [0, 4], [16], []])
def test_bad_lengths_are_refused(lengths):
    with pytest.raises(ValueError):
        canonical_code(lengths)


def test_incomplete_code_leaves_malformed_windows():
    table = canonical_code([2, 2, 2]).table()
    assert table.match(0x5FFF) == (2, 2)
    assert table.match(0x6000) is None


def test_code_word_fields():
    word = code_word(9, 0x7F80, 0xA5, reserved=0xF)
    assert word & 0xF == 9
    assert (word >> 4) & 0xFFFF == 0x7F80
    assert (word >> 20) & 0xFF == 0xA5
    table = model.CodeTable()
    table.write(word)
    assert table.limit[9] == 0x7F80 and table.offset[9] == 0xA5
    table.write(code_word(0, 0x8000, 1))
    assert table.limit[0] == 0


# ENCODE AND DECODE

def random_layer(rng, code, beats, group_beats):
    symbols = len(code.lengths)
    groups = -(-beats // group_beats)
    return SliceLayer(
        beats=beats,
        group_beats=group_beats,
        code=code,
        lanes=[[rng.randrange(symbols) for _ in range(beats)] for _ in range(LANES)],
        groups=[(rng.randrange(16), rng.randrange(256)) for _ in range(groups)],
        codebook=[vector_word([rng.randrange(256) for _ in range(8)]) for _ in range(256)],
        residuals=[vector_word([rng.randrange(256) for _ in range(8)]) for _ in range(16)],
    )


def direct_beats(layer):
    """Weight beats computed straight from the layer, without the link words."""
    beats = []
    for beat in range(layer.beats):
        residual_entry, scale = layer.groups[beat // layer.group_beats]
        residual = model.vector_elements(layer.residuals[residual_entry])
        data = scale << (64 * LANES)
        for lane in range(LANES):
            vector = model.vector_elements(layer.codebook[layer.lanes[lane][beat]])
            for element in range(8):
                data |= e4m3_add(vector[element], residual[element]) << (64 * lane + 8 * element)
        beats.append(data)
    return beats


@pytest.mark.parametrize("lengths, beats, group_beats", [
    ([8] * 256, 100, 7),
    (list(range(1, 15)) + [15, 15], 150, 16),
    ([4] * 8 + [7] * 32 + [9] * 64 + [11] * 128 + [12] * 24, 90, 1),
])
def test_round_trip(lengths, beats, group_beats):
    rng = random.Random(len(lengths) + beats)
    layer = random_layer(rng, canonical_code(lengths), beats, group_beats)
    decoded, errors = model.decode_slice(model.encode_slice_layer(layer, LANES), LANES)
    assert errors == 0
    assert decoded == direct_beats(layer)


def test_two_layers_keep_codebook_and_residuals():
    rng = random.Random(3)
    first = random_layer(rng, flat_code(), 20, 4)
    second = random_layer(rng, flat_code(), 20, 4)
    second.codebook = None
    second.residuals = None
    words = model.encode_slice_layer(first, LANES) + model.encode_slice_layer(second, LANES)
    decoded, errors = model.decode_slice(words, LANES)
    second.codebook = first.codebook
    second.residuals = first.residuals
    assert errors == 0
    assert decoded == direct_beats(first) + direct_beats(second)


def test_malformed_code_gives_index_zero_and_sets_error():
    rng = random.Random(4)
    layer = random_layer(rng, canonical_code([2, 2, 2]), 8, 8)
    layer.lanes[1][3] = (0x7FFF, 15)
    decoded, errors = model.decode_slice(model.encode_slice_layer(layer, LANES), LANES)
    layer.lanes[1][3] = 0
    assert errors == model.ERR_MALFORMED_CODE
    assert decoded == direct_beats(layer)


def test_dropped_words_and_error_bits():
    rng = random.Random(5)
    layer = random_layer(rng, flat_code(), 16, 4)
    words = model.encode_slice_layer(layer, LANES)
    first_data = next(i for i, (tag, _) in enumerate(words) if tag in (TAG_GROUP, TAG_LANE0))
    late = [(TAG_CODE, code_word(8, 0x8000, 0x40)), (TAG_CODEBOOK, 0), (TAG_RESIDUAL, 0)]
    words = words[:first_data + 1] + late + [(0x7, 1), (TAG_LANE0 + 4, 2)] + words[first_data + 1:]
    words += [(TAG_GROUP, 0), (TAG_LANE0, 0)]
    decoded, errors = model.decode_slice(words, LANES)
    assert errors == model.ERR_ORDER | model.ERR_UNKNOWN_TAG
    assert decoded == direct_beats(layer)


def test_header_truncates_a_short_layer():
    rng = random.Random(6)
    layer = random_layer(rng, flat_code(), 40, 4)
    words = model.encode_slice_layer(layer, LANES)
    lane_three = [i for i, (tag, _) in enumerate(words) if tag == TAG_LANE0 + 3]
    cut = words[:lane_three[2]]
    decoded, errors = model.decode_slice(cut + [(TAG_HEADER, model.header_word(0, 1))], LANES)
    assert errors == model.ERR_TRUNCATED_LAYER
    assert decoded == direct_beats(layer)[:16]


# ORDER, BUFFERS AND PACKING

def straddling_layer(seed=7, beats=300):
    rng = random.Random(seed)
    return random_layer(rng, canonical_code([4] * 8 + [7] * 32 + [9] * 64 + [11] * 128 + [12] * 24), beats, 8)


def test_encoder_keeps_the_order_rule():
    words = expand(model.encode_slice_layer(straddling_layer(), LANES))
    assert model.check_order(words, LANES) == []


def test_order_check_sees_swapped_words():
    words = expand(model.encode_slice_layer(straddling_layer(), LANES))
    lane_zero = [i for i, (tag, _) in enumerate(words) if tag == TAG_LANE0]
    lane_three = [i for i, (tag, _) in enumerate(words) if tag == TAG_LANE0 + 3]
    early, late = lane_three[1], lane_zero[-1]
    words[early], words[late] = words[late], words[early]
    assert model.check_order(words, LANES) != []


def test_two_word_lane_buffers_never_deadlock():
    for seed in range(20):
        rng = random.Random(seed)
        lengths = sorted(rng.choice([1, 3, 5, 7, 11, 13, 15]) for _ in range(rng.randrange(2, 40)))
        while sum(2.0 ** -length for length in lengths) > 1:
            lengths = lengths[:-1]
        layer = random_layer(rng, canonical_code(lengths), 200, rng.randrange(1, 9))
        sent, beats, deadlocked = model.simulate_buffers(model.encode_slice_layer(layer, LANES), LANES, depth=2)
        assert (sent, deadlocked) == (beats, False)


def test_one_word_lane_buffers_deadlock_on_straddling_codes():
    items = model.encode_slice_layer(straddling_layer(), LANES)
    assert model.simulate_buffers(items, LANES, depth=1)[2]


def test_group_words_first_deadlock_past_two_pages():
    rng = random.Random(8)
    layer = random_layer(rng, flat_code(), 1100, 2)
    ordered = model.encode_slice_layer(layer, LANES)
    grouped = model.encode_slice_layer(layer, LANES, order="group_first")
    assert model.simulate_buffers(ordered, LANES, depth=2) == (1100, 1100, False)
    assert model.simulate_buffers(grouped, LANES, depth=8)[2]


def test_stream_packing_round_trip():
    rng = random.Random(9)
    layers = [random_layer(rng, flat_code(), 24 + 4 * s, 4) for s in range(model.SLICES)]
    for layer in layers[1:]:
        layer.codebook = layers[0].codebook
    encoded = [[model.encode_slice_layer(layer, LANES, broadcast=True)] for layer in layers]
    beats = model.pack_stream(encoded)
    broadcast_tags = int("B" * 8, 16)
    assert sum(beat.tuser == broadcast_tags for beat in beats) == 32
    assert [beat.tlast for beat in beats].count(1) == 1 and beats[-1].tlast == 1
    delivered = model.unpack_stream(beats)
    for slice_number in range(model.SLICES):
        assert delivered[slice_number] == expand(encoded[slice_number][0])
    assert len(beats[0].line()) == 137

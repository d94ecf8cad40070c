from dataclasses import dataclass, field
from fractions import Fraction

# LINK TAGS
TAG_EMPTY = 0x0
TAG_LANE0 = 0x1
TAG_GROUP = 0x8
TAG_RESIDUAL = 0x9
TAG_HEADER = 0xA
TAG_CODEBOOK = 0xB
TAG_CODE = 0xC

# ERROR BITS
ERR_UNKNOWN_TAG = 1 << 0
ERR_MALFORMED_CODE = 1 << 1
ERR_TRUNCATED_LAYER = 1 << 2
ERR_CREDIT_OVERFLOW = 1 << 3
ERR_ORDER = 1 << 4

# SIZES
WORD_BITS = 64
MAX_CODE = 15
SLICES = 8
PAGE_GROUPS = 256
CODEBOOK_ENTRIES = 256
RESIDUAL_ENTRIES = 16
WORD_MASK = (1 << WORD_BITS) - 1


# E4M3 ARITHMETIC

E4M3_NAN = 0x7F
E4M3_MAX = Fraction(448)
E4M3_MIN_NORMAL_EXPONENT = -6


def e4m3_value(code):
    """Return (negative, magnitude) of an E4M3 code, or None for NaN."""
    negative = bool(code & 0x80)
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0xF and mantissa == 0x7:
        return None
    if exponent == 0:
        magnitude = Fraction(mantissa, 8) * Fraction(2) ** E4M3_MIN_NORMAL_EXPONENT
    else:
        magnitude = Fraction(8 + mantissa, 8) * Fraction(2) ** (exponent - 7)
    return negative, magnitude


def _floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    elif Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    return exponent


def _round_half_even(value):
    whole = value.numerator // value.denominator
    rest = value - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    return whole


def e4m3_encode(negative, magnitude):
    """Round a non-negative rational magnitude to E4M3, nearest even, saturating at 448."""
    sign = 0x80 if negative else 0x00
    if magnitude == 0:
        return sign
    exponent = max(_floor_log2(magnitude), E4M3_MIN_NORMAL_EXPONENT)
    step = Fraction(2) ** (exponent - 3)
    rounded = _round_half_even(magnitude / step) * step
    if rounded > E4M3_MAX:
        rounded = E4M3_MAX
    if rounded == 0:
        return sign
    if rounded < Fraction(2) ** E4M3_MIN_NORMAL_EXPONENT:
        mantissa = rounded / Fraction(2) ** (E4M3_MIN_NORMAL_EXPONENT - 3)
        return sign | int(mantissa)
    exponent = _floor_log2(rounded)
    mantissa = rounded / Fraction(2) ** exponent * 8 - 8
    return sign | ((exponent + 7) << 3) | int(mantissa)


def e4m3_add(first, second):
    first_value = e4m3_value(first)
    second_value = e4m3_value(second)
    if first_value is None or second_value is None:
        return E4M3_NAN
    total = Fraction(0)
    for negative, magnitude in (first_value, second_value):
        total += -magnitude if negative else magnitude

    # Exact zero is -0 only when both inputs are -0, as in IEEE 754 round to nearest.
    if total == 0:
        return 0x80 if (first & 0x80 and second & 0x80) else 0x00
    return e4m3_encode(total < 0, abs(total))


_ADD_TABLE = None


def e4m3_add_fast(first, second):
    global _ADD_TABLE
    if _ADD_TABLE is None:
        _ADD_TABLE = bytes(e4m3_add(a, b) for a in range(256) for b in range(256))
    return _ADD_TABLE[(first << 8) | second]


# PREFIX CODE

@dataclass
class CodeTable:
    limit: list = field(default_factory=lambda: [0] * (MAX_CODE + 1))
    offset: list = field(default_factory=lambda: [0] * (MAX_CODE + 1))

    def clear(self):
        self.limit = [0] * (MAX_CODE + 1)
        self.offset = [0] * (MAX_CODE + 1)

    def write(self, word):
        length = word & 0xF
        if length == 0:
            return
        self.limit[length] = (word >> 4) & 0xFFFF
        self.offset[length] = (word >> 20) & 0xFF

    def match(self, window):
        """Code length and index for a 15-bit window, or None when no length matches."""
        for length in range(1, MAX_CODE + 1):
            if self.limit[length] > window:
                index = ((window >> (MAX_CODE - length)) + self.offset[length]) & 0xFF
                return length, index
        return None


def code_word(length, limit, offset, reserved=0):
    return (reserved << 28) | ((offset & 0xFF) << 20) | ((limit & 0xFFFF) << 4) | (length & 0xF)


@dataclass
class CanonicalCode:
    lengths: list                     # code length of each index, canonical order
    codes: list                       # code value of each index
    entries: list                     # (length, limit, offset) of each used length

    def table(self):
        table = CodeTable()
        for length, limit, offset in self.entries:
            table.write(code_word(length, limit, offset))
        return table

    def words(self):
        return [code_word(length, limit, offset) for length, limit, offset in self.entries]


def canonical_code(lengths):
    """Build the canonical code of indices 0..N-1 from their code lengths."""
    if not 1 <= len(lengths) <= CODEBOOK_ENTRIES:
        raise ValueError("a code has 1 to 256 symbols")
    if any(not 1 <= length <= MAX_CODE for length in lengths):
        raise ValueError("code lengths are 1 to 15")
    if any(lengths[i] > lengths[i + 1] for i in range(len(lengths) - 1)):
        raise ValueError("lengths must not fall with the index, since the codebook is in canonical order")
    if sum(Fraction(1, 2 ** length) for length in lengths) > 1:
        raise ValueError("code lengths break the Kraft inequality")

    counts = [0] * (MAX_CODE + 1)
    for length in lengths:
        counts[length] += 1

    codes = []
    entries = []
    code = 0
    base = 0
    for length in range(1, MAX_CODE + 1):
        if length > 1:
            code = (code + counts[length - 1]) << 1
        if counts[length] == 0:
            continue
        first = code
        limit = (first + counts[length]) << (MAX_CODE - length)
        offset = (base - first) & 0xFF
        entries.append((length, limit, offset))
        codes.extend(range(first, first + counts[length]))
        base += counts[length]
    return CanonicalCode(list(lengths), codes, entries)


def flat_code():
    return canonical_code([8] * CODEBOOK_ENTRIES)


# LANE SUBSTREAMS

class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        self.value = (self.value << width) | (value & ((1 << width) - 1))
        self.length += width

    def words(self):
        count = -(-self.length // WORD_BITS)
        padded = self.value << (count * WORD_BITS - self.length)
        return [(padded >> (WORD_BITS * (count - 1 - i))) & WORD_MASK for i in range(count)]


def join_words(words):
    value = 0
    for word in words:
        value = (value << WORD_BITS) | word
    return value, len(words) * WORD_BITS


def parse_lane(words, table, count):
    """Decode up to count indices from a lane's words.

    Returns a list of (position, length, index, malformed). Unknown bits beyond the
    received words read as zero, and a code is taken only once all of its bits, or
    15 bits for a malformed code, have been received.
    """
    value, total = join_words(words)
    symbols = []
    position = 0
    while len(symbols) < count:
        shift = total - position - MAX_CODE
        window = (value >> shift) if shift >= 0 else (value << -shift)
        window &= (1 << MAX_CODE) - 1
        found = table.match(window)
        if found is None:
            length, index, malformed = MAX_CODE, 0, True
        else:
            length, index = found
            malformed = False
        if position + length > total:
            break
        symbols.append((position, length, index, malformed))
        position += length
    return symbols


def encode_lane(items, code):
    """Turn a lane's items (an index, or raw bits as (value, width)) into words."""
    writer = BitWriter()
    for item in items:
        if isinstance(item, tuple):
            writer.put(*item)
        else:
            writer.put(code.codes[item], code.lengths[item])
    return writer.words()


# LAYERS AND WORDS

@dataclass
class Broadcast:
    vectors: tuple                    # eight CODEBOOK words sent to every slice


@dataclass
class SliceLayer:
    beats: int
    group_beats: int
    code: CanonicalCode
    lanes: list                       # per lane, list of indices or raw (value, width)
    groups: list                      # (residual entry, scale) per group
    codebook: list = None             # CODEBOOK words written from address 0
    residuals: list = None            # RESIDUAL words written from entry 0
    code_words: list = None           # CODE words, default from the code
    header_reserved: int = 0

    def group_count(self):
        if self.beats == 0:
            return 0
        return -(-self.beats // self.group_beats)


def vector_word(elements):
    word = 0
    for i, element in enumerate(elements):
        word |= (element & 0xFF) << (8 * i)
    return word


def vector_elements(word):
    return [(word >> (8 * i)) & 0xFF for i in range(8)]


def header_word(beats, group_beats, reserved=0):
    return (reserved << 32) | (((group_beats - 1) & 0xFF) << 24) | (beats & 0xFFFFFF)


def group_link_word(groups, pair):
    word = 0
    for half in range(2):
        group = 2 * pair + half
        if group < len(groups):
            residual, scale = groups[group][:2]
            reserved = groups[group][2] if len(groups[group]) > 2 else 0
            word |= ((reserved << 12) | ((scale & 0xFF) << 4) | (residual & 0xF)) << (32 * half)
    return word


def lane_word_uses(symbols, word_count):
    """First use of each lane word: the beat whose index begins in it, else the beat
    whose code runs into it, else None for a word that the layer does not need."""
    uses = [None] * word_count
    for beat, (position, _, _, _) in enumerate(symbols):
        if uses[position // WORD_BITS] is None:
            uses[position // WORD_BITS] = beat
    for beat, (position, length, _, _) in enumerate(symbols):
        for number in range(position // WORD_BITS + 1, (position + length - 1) // WORD_BITS + 1):
            if number < word_count and uses[number] is None:
                uses[number] = beat
    return uses


def first_use_order(lane_words, lane_symbols, beats, group_beats, group_words):
    """Sort key of every data word: first use by a beat, then group ahead of lanes in lane order."""
    keyed = []
    for pair in range(group_words):
        keyed.append(((2 * pair * group_beats, 0, pair), (TAG_GROUP, None, pair)))
    for lane, (words, symbols) in enumerate(zip(lane_words, lane_symbols)):
        uses = lane_word_uses(symbols[:beats], len(words))
        for number, use in enumerate(uses):
            key = (beats if use is None else use, 1 + lane, number)
            keyed.append((key, (TAG_LANE0 + lane, lane, number)))
    keyed.sort(key=lambda entry: entry[0])
    return keyed


def encode_slice_layer(layer, lanes, broadcast=False, order="first_use"):
    """Words of one layer for one slice: header, setup words, then group and lane words."""
    if len(layer.lanes) != lanes:
        raise ValueError("layer has the wrong number of lanes")
    table = layer.code.table()
    items = [(TAG_HEADER, header_word(layer.beats, layer.group_beats, layer.header_reserved))]

    codebook = layer.codebook or []
    if broadcast:
        if len(codebook) % 8:
            raise ValueError("a broadcast codebook load is a multiple of eight vectors")
        for start in range(0, len(codebook), 8):
            items.append(Broadcast(tuple(codebook[start:start + 8])))
    else:
        items.extend((TAG_CODEBOOK, word) for word in codebook)
    items.extend((TAG_RESIDUAL, word) for word in (layer.residuals or []))
    words = layer.code_words if layer.code_words is not None else layer.code.words()
    items.extend((TAG_CODE, word) for word in words)

    lane_words = [encode_lane(lane, layer.code) for lane in layer.lanes]
    lane_symbols = [parse_lane(words, table, layer.beats) for words in lane_words]
    for lane, symbols in enumerate(lane_symbols):
        if len(symbols) < layer.beats:
            raise ValueError(f"lane {lane} holds {len(symbols)} of {layer.beats} indices")
    group_words = -(-layer.group_count() // 2)
    if len(layer.groups) < layer.group_count():
        raise ValueError("layer lacks group words")

    keyed = first_use_order(lane_words, lane_symbols, layer.beats, layer.group_beats, group_words)
    if order == "group_first":
        keyed.sort(key=lambda entry: (entry[1][0] != TAG_GROUP,))
    for _, (tag, lane, number) in keyed:
        if tag == TAG_GROUP:
            items.append((TAG_GROUP, group_link_word(layer.groups, number)))
        else:
            items.append((tag, lane_words[lane][number]))
    return items


def expand(items):
    """A slice's link words, with broadcasts turned into CODEBOOK words."""
    words = []
    for item in items:
        if isinstance(item, Broadcast):
            words.extend((TAG_CODEBOOK, vector) for vector in item.vectors)
        else:
            words.append(item)
    return words


# SLICE REFERENCE

class SliceModel:
    """Weight beats and error bits of one slice for a sequence of link words."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.codebook = [None] * CODEBOOK_ENTRIES
        self.residuals = [None] * RESIDUAL_ENTRIES
        self.table = CodeTable()
        self.errors = 0
        self.beats = []
        self.layer_ends = []
        self._start_layer(0, 1)

    def _start_layer(self, beats, group_beats):
        self.layer_beats = beats
        self.group_beats = group_beats
        self.setup = True
        self.codebook_address = 0
        self.residual_address = 0
        self.table.clear()
        self.lane_words = [[] for _ in range(self.lanes)]
        self.groups = []

    def _group_count(self):
        if self.layer_beats == 0:
            return 0
        return -(-self.layer_beats // self.group_beats)

    def _close_layer(self, by_header):
        symbols = [parse_lane(words, self.table, self.layer_beats) for words in self.lane_words]
        complete = min([len(lane) for lane in symbols] + [self.layer_beats])
        complete = min(complete, len(self.groups) * self.group_beats)
        for lane in symbols:
            for _, _, _, malformed in lane:
                if malformed:
                    self.errors |= ERR_MALFORMED_CODE
        for beat in range(complete):
            self.beats.append(self._weight_beat(beat, [lane[beat][2] for lane in symbols]))
        if by_header and complete < self.layer_beats:
            self.errors |= ERR_TRUNCATED_LAYER
        self.layer_ends.append(len(self.beats))

    def _weight_beat(self, beat, indices):
        residual_entry, scale = self.groups[beat // self.group_beats]
        residual = self.residuals[residual_entry]
        if residual is None:
            raise ValueError(f"residual entry {residual_entry} used before it was written")
        beat_data = scale << (WORD_BITS * self.lanes)
        for lane, index in enumerate(indices):
            vector = self.codebook[index]
            if vector is None:
                raise ValueError(f"codebook entry {index} used before it was written")
            for element in range(8):
                weight = e4m3_add_fast(vector[element], residual[element])
                beat_data |= weight << (WORD_BITS * lane + 8 * element)
        return beat_data

    def feed(self, tag, data):
        if tag == TAG_HEADER:
            self._close_layer(by_header=True)
            self._start_layer(data & 0xFFFFFF, ((data >> 24) & 0xFF) + 1)
        elif tag in (TAG_CODEBOOK, TAG_RESIDUAL, TAG_CODE):
            if not self.setup:
                self.errors |= ERR_ORDER
            elif tag == TAG_CODEBOOK:
                self.codebook[self.codebook_address] = vector_elements(data)
                self.codebook_address = (self.codebook_address + 1) % CODEBOOK_ENTRIES
            elif tag == TAG_RESIDUAL:
                self.residuals[self.residual_address] = vector_elements(data)
                self.residual_address = (self.residual_address + 1) % RESIDUAL_ENTRIES
            else:
                self.table.write(data)
        elif TAG_LANE0 <= tag < TAG_LANE0 + self.lanes:
            self.setup = False
            self.lane_words[tag - TAG_LANE0].append(data)
        elif tag == TAG_GROUP:
            self.setup = False
            for half in range(2):
                if len(self.groups) < self._group_count():
                    group = (data >> (32 * half)) & 0xFFFFFFFF
                    self.groups.append((group & 0xF, (group >> 4) & 0xFF))
        elif tag == TAG_EMPTY:
            pass
        else:
            self.errors |= ERR_UNKNOWN_TAG

    def run(self, words):
        for tag, data in words:
            self.feed(tag, data)
        self._close_layer(by_header=False)
        return self.beats, self.errors


def decode_slice(items, lanes=4):
    return SliceModel(lanes).run(expand(items))


# STREAM PACKING

@dataclass
class StreamBeat:
    tdata: int
    tuser: int
    tlast: int

    def line(self):
        return f"{(self.tlast << 544) | (self.tuser << 512) | self.tdata:0137x}"


def pack_stream(slice_layers):
    """Pack per-slice word lists into s_axis beats, one word per slice per beat.

    slice_layers[s][k] is slice s's item list for layer k. Every layer starts on a
    new beat and its last beat has tlast set. A Broadcast is sent once all eight
    slices have reached it, and must then be the same for all of them.
    """
    if len(slice_layers) != SLICES:
        raise ValueError("the stream feeds eight slices")
    layer_count = len(slice_layers[0])
    if any(len(layers) != layer_count for layers in slice_layers):
        raise ValueError("every slice needs the same number of layers")

    beats = []
    for layer in range(layer_count):
        queues = [list(slice_layers[s][layer]) for s in range(SLICES)]
        heads = [0] * SLICES
        layer_start = len(beats)
        while any(heads[s] < len(queues[s]) for s in range(SLICES)):
            waiting = [heads[s] < len(queues[s]) and isinstance(queues[s][heads[s]], Broadcast)
                       for s in range(SLICES)]
            if all(waiting):
                vectors = queues[0][heads[0]].vectors
                if any(queues[s][heads[s]].vectors != vectors for s in range(SLICES)):
                    raise ValueError("slices disagree on a broadcast")
                tdata = sum(vector << (WORD_BITS * j) for j, vector in enumerate(vectors))
                tuser = sum(TAG_CODEBOOK << (4 * j) for j in range(SLICES))
                beats.append(StreamBeat(tdata, tuser, 0))
                heads = [head + 1 for head in heads]
                continue
            if any(waiting) and all(waiting[s] or heads[s] >= len(queues[s]) for s in range(SLICES)):
                raise ValueError("a broadcast is not reached by every slice")

            tdata = 0
            tuser = 0
            for s in range(SLICES):
                if heads[s] < len(queues[s]) and not waiting[s]:
                    tag, data = queues[s][heads[s]]
                    heads[s] += 1
                    tdata |= data << (WORD_BITS * s)
                    tuser |= tag << (4 * s)
            if tuser == sum(TAG_CODEBOOK << (4 * j) for j in range(SLICES)):
                raise ValueError("eight single CODEBOOK words would read as a broadcast")
            beats.append(StreamBeat(tdata, tuser, 0))
        if len(beats) > layer_start:
            beats[-1].tlast = 1
    return beats


def unpack_stream(beats):
    """Link words of each slice, as the spine delivers them."""
    broadcast_tags = sum(TAG_CODEBOOK << (4 * j) for j in range(SLICES))
    words = [[] for _ in range(SLICES)]
    for beat in beats:
        if beat.tuser == broadcast_tags:
            for j in range(SLICES):
                vector = (beat.tdata >> (WORD_BITS * j)) & WORD_MASK
                for s in range(SLICES):
                    words[s].append((TAG_CODEBOOK, vector))
            continue
        for s in range(SLICES):
            tag = (beat.tuser >> (4 * s)) & 0xF
            if tag != TAG_EMPTY:
                words[s].append((tag, (beat.tdata >> (WORD_BITS * s)) & WORD_MASK))
    return words


# ORDER AND BUFFER CHECKS

def data_word_uses(words, lanes=4):
    """First use of each group and lane word of every layer, as the slice will see it.

    Returns one list per layer of (key, tag) in arrival order, where key is
    (first-use beat, 0 for group or 1 + lane). Words past the layer's need get None.
    """
    layers = []
    current = None

    def close():
        if current is None:
            return
        table, beats, group_beats, entries, lane_words = current
        symbols = [parse_lane(lane, table, beats) for lane in lane_words]
        uses = [lane_word_uses(symbols[lane], len(lane_words[lane])) for lane in range(lanes)]
        keys = []
        for kind, number in entries:
            if kind == 0:
                use = 2 * number * group_beats
                keys.append(((use, 0), TAG_GROUP) if use < beats else (None, TAG_GROUP))
                continue
            use = uses[kind - 1][number]
            keys.append(((use, kind) if use is not None else None, TAG_LANE0 + kind - 1))
        layers.append(keys)

    table = CodeTable()
    for tag, data in words:
        if tag == TAG_HEADER:
            close()
            table = CodeTable()
            current = (table, data & 0xFFFFFF, ((data >> 24) & 0xFF) + 1, [], [[] for _ in range(lanes)])
            setup = True
        elif current is None:
            continue
        elif tag == TAG_CODE and setup:
            table.write(data)
        elif TAG_LANE0 <= tag < TAG_LANE0 + lanes:
            setup = False
            lane_words = current[4][tag - TAG_LANE0]
            current[3].append((tag - TAG_LANE0 + 1, len(lane_words)))
            lane_words.append(data)
        elif tag == TAG_GROUP:
            setup = False
            current[3].append((0, sum(1 for kind, _ in current[3] if kind == 0)))
    close()
    return layers


def check_order(words, lanes=4):
    """Errors against the order rule: group and lane words by first use, group first, lanes ascending."""
    problems = []
    for layer, keys in enumerate(data_word_uses(words, lanes)):
        last = None
        for position, (key, tag) in enumerate(keys):
            if key is None:
                continue
            if last is not None and key < last:
                problems.append(f"layer {layer} word {position} (tag {tag:x}) first used at {key} after {last}")
            last = key if last is None or key > last else last
    return problems


def simulate_buffers(layer_items, lanes=4, depth=2, page_groups=PAGE_GROUPS):
    """Run one layer's words through lane buffers of depth words and the two group pages.

    Lanes decode strictly in lockstep with no queue after the decoder, which is the
    worst case for buffering. A page is free for the next load only after the last
    beat of its last group has been sent. Returns (beats sent, beats in layer, deadlocked).
    """
    words = expand(layer_items)
    header = words[0]
    if header[0] != TAG_HEADER:
        raise ValueError("a layer starts with its header")
    beats = header[1] & 0xFFFFFF
    group_beats = ((header[1] >> 24) & 0xFF) + 1
    table = CodeTable()
    lane_words = [[] for _ in range(lanes)]
    data = []
    for tag, value in words[1:]:
        if tag == TAG_CODE and not data:
            table.write(value)
        elif TAG_LANE0 <= tag < TAG_LANE0 + lanes:
            data.append((tag, len(lane_words[tag - TAG_LANE0])))
            lane_words[tag - TAG_LANE0].append(value)
        elif tag == TAG_GROUP:
            data.append((tag, None))
    symbols = [parse_lane(lane, table, beats) for lane in lane_words]
    group_count = -(-beats // group_beats) if beats else 0

    buffers = [[] for _ in range(lanes)]
    groups_loaded = 0
    next_word = 0
    sent = 0
    while True:
        progress = False

        # SEND A BEAT
        if sent < beats and groups_loaded * group_beats > sent:
            ready = True
            for lane in range(lanes):
                if sent >= len(symbols[lane]):
                    ready = False
                    break
                position, length, _, _ = symbols[lane][sent]
                needed = range(position // WORD_BITS, (position + length - 1) // WORD_BITS + 1)
                if any(number not in buffers[lane] for number in needed):
                    ready = False
                    break
            if ready:
                for lane in range(lanes):
                    position, length, _, _ = symbols[lane][sent]
                    end = position + length
                    buffers[lane] = [n for n in buffers[lane] if (n + 1) * WORD_BITS > end]
                    if sent == beats - 1:
                        buffers[lane] = []
                sent += 1
                progress = True

        # ROUTE THE NEXT WORD
        if next_word < len(data):
            tag, number = data[next_word]
            if tag == TAG_GROUP:
                page = groups_loaded // page_groups
                released = page < 2 or sent >= min(beats, ((page - 1) * page_groups) * group_beats)
                if groups_loaded >= group_count:
                    next_word += 1
                    progress = True
                elif released:
                    groups_loaded = min(group_count, groups_loaded + 2)
                    next_word += 1
                    progress = True
            else:
                lane = tag - TAG_LANE0
                if sent >= beats or len(buffers[lane]) < depth:
                    if sent < beats:
                        buffers[lane].append(number)
                    next_word += 1
                    progress = True

        if not progress:
            break
    return sent, beats, sent < beats

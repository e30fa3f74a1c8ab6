PAGE_BYTES = 4096
# The frame ring writes whole 16-byte words, so a block that must be resident at once (a compressed block,
# or a raw block that is not the last) fits only up to one word less than the ring.
RING_BLOCK = 4080
MAGIC = 0xFD2FB528
HUFFMAN_MAX_BITS = 11
MAX_WEIGHTS = 255

# SEQUENCE CODE TABLES
# Baseline and extra-bit count per code, as the Zstandard format defines them.
LITERAL_LENGTH_CODES = [(value, 0) for value in range(16)] + [
    (16, 1), (18, 1), (20, 1), (22, 1), (24, 2), (28, 2), (32, 3), (40, 3),
    (48, 4), (64, 6), (128, 7), (256, 8), (512, 9), (1024, 10), (2048, 11),
    (4096, 12), (8192, 13), (16384, 14), (32768, 15), (65536, 16)]

MATCH_LENGTH_CODES = [(value + 3, 0) for value in range(32)] + [
    (35, 1), (37, 1), (39, 1), (41, 1), (43, 2), (47, 2), (51, 3), (59, 3),
    (67, 4), (83, 4), (99, 5), (131, 7), (259, 8), (515, 9), (1027, 10),
    (2051, 11), (4099, 12), (8195, 13), (16387, 14), (32771, 15), (65539, 16)]

LITERAL_LENGTH_DEFAULT = [
    4, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 2, 1, 1, 1, 1, 1,
    -1, -1, -1, -1]

MATCH_LENGTH_DEFAULT = [
    1, 4, 3, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, -1, -1,
    -1, -1, -1, -1, -1]

OFFSET_DEFAULT = [
    1, 1, 1, 1, 1, 1, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, -1, -1, -1, -1, -1]

# Per table kind: maximum symbol, maximum accuracy log, predefined counts and log.
SEQUENCE_TABLES = {
    "literal_length": (35, 9, LITERAL_LENGTH_DEFAULT, 6),
    "offset": (31, 8, OFFSET_DEFAULT, 5),
    "match_length": (52, 9, MATCH_LENGTH_DEFAULT, 6),
}


class FrameError(Exception):
    """The frame ends in error; the argument names the check that failed."""


def fail(reason):
    raise FrameError(reason)


# BIT READERS
class ForwardBits:
    """Little-endian bit reader over data[start:end], used for table descriptions."""

    def __init__(self, data, start, end):
        self.data = data
        self.start = start
        self.end = end
        self.bit = 0

    def read(self, count, reason):
        value = 0
        for index in range(count):
            byte_index = self.start + ((self.bit + index) >> 3)
            if byte_index >= self.end:
                fail(reason)
            value |= ((self.data[byte_index] >> ((self.bit + index) & 7)) & 1) << index
        self.bit += count
        return value

    def peek(self, count):
        value = 0
        for index in range(count):
            byte_index = self.start + ((self.bit + index) >> 3)
            if byte_index < self.end:
                value |= ((self.data[byte_index] >> ((self.bit + index) & 7)) & 1) << index
        return value

    def bytes_used(self):
        return (self.bit + 7) >> 3


class BackwardBits:
    """Reader of a Zstandard backward bitstream held in data[start:end].

    Reads past the start of the stream return zero bits; the caller checks
    overrun() because some decoders only test it at fixed points.
    """

    def __init__(self, data, start, end, reason):
        if end <= start:
            fail(reason)
        last = data[end - 1]
        if last == 0:
            fail(reason)
        self.value = int.from_bytes(data[start:end], "little")
        self.position = 8 * (end - start - 1) + last.bit_length() - 1

    def peek(self, count):
        if count == 0:
            return 0
        if self.position >= count:
            return (self.value >> (self.position - count)) & ((1 << count) - 1)
        if self.position <= 0:
            return 0
        return (self.value & ((1 << self.position) - 1)) << (count - self.position)

    def skip(self, count):
        self.position -= count

    def read(self, count):
        bits = self.peek(count)
        self.position -= count
        return bits

    def overrun(self):
        return self.position < 0

    def finished(self):
        return self.position == 0


# FSE TABLES
def read_counts(bits, max_symbol, max_log, reason):
    """Reads an FSE table description; returns (counts, accuracy log)."""
    log = bits.read(4, reason) + 5
    if log > max_log:
        fail(reason)
    remaining = (1 << log) + 1
    threshold = 1 << log
    width = log + 1
    counts = []
    previous_zero = False
    while remaining > 1 and len(counts) <= max_symbol:
        if previous_zero:
            while True:
                flag = bits.read(2, reason)
                counts.extend([0] * flag)
                if flag != 3:
                    break
            if len(counts) > max_symbol:
                fail(reason)
        short_limit = 2 * threshold - 1 - remaining
        raw = bits.peek(width)
        if (raw & (threshold - 1)) < short_limit:
            value = bits.read(width - 1, reason)
        else:
            value = bits.read(width, reason)
            if value >= threshold:
                value -= short_limit
        count = value - 1
        remaining -= 1 if count < 0 else count
        counts.append(count)
        previous_zero = count == 0
        while remaining < threshold:
            width -= 1
            threshold >>= 1
    if remaining != 1:
        fail(reason)
    return counts, log


def build_fse(counts, log):
    """Decode table of (symbol, state bits, next-state base) for each state."""
    size = 1 << log
    symbols = [None] * size
    high = size - 1
    for symbol, count in enumerate(counts):
        if count == -1:
            symbols[high] = symbol
            high -= 1
    step = (size >> 1) + (size >> 3) + 3
    position = 0
    for symbol, count in enumerate(counts):
        for _ in range(max(count, 0)):
            symbols[position] = symbol
            position = (position + step) & (size - 1)
            while position > high:
                position = (position + step) & (size - 1)
    next_state = [1 if count == -1 else count for count in counts]
    table = []
    for state in range(size):
        symbol = symbols[state]
        rank = next_state[symbol]
        next_state[symbol] += 1
        state_bits = log - (rank.bit_length() - 1)
        table.append((symbol, state_bits, (rank << state_bits) - size))
    return table


def rle_table(symbol):
    return [(symbol, 0, 0)]


def table_log(table):
    return len(table).bit_length() - 1


# HUFFMAN TABLE
def read_weights_fse(data, start, end):
    bits = ForwardBits(data, start, end)
    counts, log = read_counts(bits, 255, 6, "huffman_weights")
    table = build_fse(counts, log)
    stream = BackwardBits(data, start + bits.bytes_used(), end, "huffman_weights")
    weights = []
    states = [stream.read(log), stream.read(log)]
    if stream.overrun():
        fail("huffman_weights")
    turn = 0
    while True:
        if len(weights) >= MAX_WEIGHTS:
            fail("huffman_weights")
        symbol, state_bits, base = table[states[turn]]
        weights.append(symbol)
        states[turn] = base + stream.read(state_bits)
        if stream.overrun():
            weights.append(table[states[1 - turn]][0])
            break
        turn = 1 - turn
    if len(weights) > MAX_WEIGHTS:
        fail("huffman_weights")
    return weights, log


def read_huffman_tree(data, position, end):
    """Reads a tree description; returns (decode table, max bits, bytes used, weight coding)."""
    if position >= end:
        fail("literals_past_block")
    header = data[position]
    if header < 128:
        size = header
        if position + 1 + size > end:
            fail("literals_past_block")
        if size == 0:
            fail("huffman_weights")
        weights, log = read_weights_fse(data, position + 1, position + 1 + size)
        coding = "fse%d" % log
    else:
        coding = "direct"
        count = header - 127
        size = (count + 1) // 2
        if position + 1 + size > end:
            fail("literals_past_block")
        weights = []
        for index in range(count):
            byte = data[position + 1 + index // 2]
            weights.append(byte >> 4 if index % 2 == 0 else byte & 15)

    total = sum((1 << weight) >> 1 for weight in weights)
    if total == 0:
        fail("huffman_weights")
    max_bits = total.bit_length()
    if max_bits > HUFFMAN_MAX_BITS:
        fail("huffman_too_deep")
    rest = (1 << max_bits) - total
    if rest & (rest - 1):
        fail("huffman_weights")
    weights.append(rest.bit_length())
    if sum(1 for weight in weights if weight == 1) < 2:
        fail("huffman_weights")

    table = []
    for weight in range(1, max_bits + 1):
        for symbol, symbol_weight in enumerate(weights):
            if symbol_weight == weight:
                table.extend([(symbol, max_bits + 1 - weight)] * (1 << (weight - 1)))
    return table, max_bits, 1 + size, coding


def decode_huffman_stream(data, start, end, count, table, max_bits, out):
    stream = BackwardBits(data, start, end, "huffman_stream")
    for _ in range(count):
        symbol, length = table[stream.peek(max_bits)]
        stream.skip(length)
        if stream.overrun():
            fail("huffman_stream")
        out.append(symbol)
    if not stream.finished():
        fail("huffman_stream")


# LITERAL SECTION
def read_literals(data, position, end, state):
    """Returns (literals, first byte after the section, section info)."""
    if position >= end:
        fail("literals_past_block")
    first = data[position]
    kind = first & 3
    size_format = (first >> 2) & 3

    if kind in (0, 1):
        if size_format in (0, 2):
            header = 1
            regen = first >> 3
        elif size_format == 1:
            header = 2
        else:
            header = 3
        if position + header > end:
            fail("literals_past_block")
        if header > 1:
            regen = int.from_bytes(data[position:position + header], "little") >> 4
        state.add_literals(regen)
        body = position + header
        if kind == 0:
            if body + regen > end:
                fail("literals_past_block")
            return bytearray(data[body:body + regen]), body + regen, ("raw", regen)
        if body + 1 > end:
            fail("literals_past_block")
        return bytearray([data[body]]) * regen, body + 1, ("rle", regen)

    header, field = [(3, 10), (3, 10), (4, 14), (5, 18)][size_format]
    if position + header > end:
        fail("literals_past_block")
    packed = int.from_bytes(data[position:position + header], "little")
    regen = (packed >> 4) & ((1 << field) - 1)
    compressed = (packed >> (4 + field)) & ((1 << field) - 1)
    four_streams = size_format != 0
    state.add_literals(regen)
    if regen == 0 or (four_streams and regen < 6):
        fail("literals_header")
    body = position + header
    section_end = body + compressed
    if section_end > end:
        fail("literals_past_block")

    if kind == 2:
        table, max_bits, used, coding = read_huffman_tree(data, body, section_end)
        state.huffman = (table, max_bits)
        body += used
    elif state.huffman is None:
        fail("treeless_no_table")
    table, max_bits = state.huffman

    literals = bytearray()
    if not four_streams:
        decode_huffman_stream(data, body, section_end, regen, table, max_bits, literals)
    else:
        if body + 6 > section_end:
            fail("huffman_jump_table")
        sizes = [int.from_bytes(data[body + 2 * index:body + 2 * index + 2], "little")
                 for index in range(3)]
        sizes.append(section_end - body - 6 - sum(sizes))
        if sizes[3] < 1:
            fail("huffman_jump_table")
        segment = (regen + 3) // 4
        counts = [segment, segment, segment, regen - 3 * segment]
        stream = body + 6
        for size, count in zip(sizes, counts):
            decode_huffman_stream(data, stream, stream + size, count, table, max_bits, literals)
            stream += size
    name = ("huffman" if kind == 2 else "treeless") + ("4" if four_streams else "1")
    if kind == 2:
        name += "." + coding
    return literals, section_end, (name, regen)


# SEQUENCE SECTION
def read_sequence_table(data, position, end, kind, mode, state):
    max_symbol, max_log, default_counts, default_log = SEQUENCE_TABLES[kind]
    if mode == 0:
        table = build_fse(default_counts, default_log)
        used = 0
    elif mode == 1:
        if position >= end:
            fail("sequence_header_past_block")
        if data[position] > max_symbol:
            fail("sequence_code_range")
        table = rle_table(data[position])
        used = 1
    elif mode == 2:
        bits = ForwardBits(data, position, end)
        counts, log = read_counts(bits, max_symbol, max_log, "sequence_table")
        table = build_fse(counts, log)
        used = bits.bytes_used()
    else:
        if kind not in state.sequence_tables:
            fail("repeat_no_table")
        table = state.sequence_tables[kind]
        used = 0
    state.sequence_tables[kind] = table
    return table, used


def read_sequences(data, position, end, state):
    """Returns the block's sequences as (literal length, match length, offset)."""
    if position >= end:
        fail("sequence_header_past_block")
    first = data[position]
    if first == 0:
        if position + 1 != end:
            fail("sequence_bytes_after_header")
        return [], "none"
    if first < 128:
        count = first
        position += 1
    elif first < 255:
        if position + 2 > end:
            fail("sequence_header_past_block")
        count = ((first - 128) << 8) + data[position + 1]
        position += 2
    else:
        if position + 3 > end:
            fail("sequence_header_past_block")
        count = data[position + 1] + (data[position + 2] << 8) + 0x7F00
        position += 3
    if position >= end:
        fail("sequence_header_past_block")
    modes = data[position]
    position += 1
    if modes & 3:
        fail("sequence_modes_reserved")

    tables = {}
    for kind, shift in (("literal_length", 6), ("offset", 4), ("match_length", 2)):
        tables[kind], used = read_sequence_table(
            data, position, end, kind, (modes >> shift) & 3, state)
        position += used

    stream = BackwardBits(data, position, end, "sequence_stream")
    ll_table = tables["literal_length"]
    of_table = tables["offset"]
    ml_table = tables["match_length"]
    ll_state = stream.read(table_log(ll_table))
    of_state = stream.read(table_log(of_table))
    ml_state = stream.read(table_log(ml_table))
    if stream.overrun():
        fail("sequence_stream")

    sequences = []
    for index in range(count):
        ll_code, ll_bits, ll_base = ll_table[ll_state]
        of_code, of_bits, of_base = of_table[of_state]
        ml_code, ml_bits, ml_base = ml_table[ml_state]

        offset_value = (1 << of_code) + stream.read(of_code)
        match_base, match_extra = MATCH_LENGTH_CODES[ml_code]
        match_length = match_base + stream.read(match_extra)
        literal_base, literal_extra = LITERAL_LENGTH_CODES[ll_code]
        literal_length = literal_base + stream.read(literal_extra)
        if stream.overrun():
            fail("sequence_stream")

        sequences.append((literal_length, match_length, state.resolve_offset(offset_value, literal_length)))

        if index + 1 < count:
            ll_state = ll_base + stream.read(ll_bits)
            ml_state = ml_base + stream.read(ml_bits)
            of_state = of_base + stream.read(of_bits)
            if stream.overrun():
                fail("sequence_stream")
    if not stream.finished():
        fail("sequence_stream")
    return sequences, "%02x" % modes


# FRAME STATE
class FrameState:
    def __init__(self):
        self.output = bytearray()
        self.literal_total = 0
        self.huffman = None
        self.sequence_tables = {}
        self.repeat = [1, 4, 8]

    def add_literals(self, count):
        self.literal_total += count
        if self.literal_total > PAGE_BYTES:
            fail("literal_sum")

    def resolve_offset(self, value, literal_length):
        if value > 3:
            offset = value - 3
            self.repeat = [offset, self.repeat[0], self.repeat[1]]
            return offset
        index = value - 1 + (1 if literal_length == 0 else 0)
        if index == 0:
            return self.repeat[0]
        if index == 1:
            offset = self.repeat[1]
            self.repeat = [offset, self.repeat[0], self.repeat[2]]
            return offset
        offset = self.repeat[2] if index == 2 else self.repeat[0] - 1
        self.repeat = [offset, self.repeat[0], self.repeat[1]]
        return offset

    def append_literals(self, literals):
        if len(self.output) + len(literals) > PAGE_BYTES:
            fail("output_overrun")
        self.output += literals

    def copy_match(self, offset, length):
        if offset == 0:
            fail("offset_zero")
        if offset > len(self.output):
            fail("offset_range")
        if len(self.output) + length > PAGE_BYTES:
            fail("output_overrun")
        start = len(self.output) - offset
        for index in range(length):
            self.output.append(self.output[start + index])


# FRAME
def read_frame_header(data):
    if len(data) < 5:
        fail("truncated")
    if int.from_bytes(data[0:4], "little") != MAGIC:
        fail("magic")
    descriptor = data[4]
    size_flag = descriptor >> 6
    single_segment = (descriptor >> 5) & 1
    if descriptor & 0x08:
        fail("descriptor_reserved")
    if descriptor & 0x04:
        fail("checksum_flag")
    if descriptor & 0x03:
        fail("dictionary")
    position = 5
    if not single_segment:
        position += 1
    size_bytes = [1 if single_segment else 0, 2, 4, 8][size_flag]
    if size_bytes == 0:
        fail("content_size")
    if position + size_bytes > len(data):
        fail("truncated")
    content_size = int.from_bytes(data[position:position + size_bytes], "little")
    if size_bytes == 2:
        content_size += 256
    if content_size != PAGE_BYTES:
        fail("content_size")
    return position + size_bytes


def decode_frame(frame):
    """Decodes one frame; returns (page, info). Raises FrameError."""
    data = bytes(frame)
    state = FrameState()
    position = read_frame_header(data)
    blocks = []
    while True:
        if position + 3 > len(data):
            fail("truncated")
        header = int.from_bytes(data[position:position + 3], "little")
        last = header & 1
        block_type = (header >> 1) & 3
        block_size = header >> 3
        position += 3
        if block_type == 3:
            fail("block_type_reserved")
        if block_size > PAGE_BYTES:
            fail("block_size")
        if block_size > RING_BLOCK and (block_type == 2 or (block_type == 0 and not last)):
            fail("block_size")
        stored = 1 if block_type == 1 else block_size
        if position + stored > len(data):
            fail("truncated")
        block_end = position + stored

        if block_type == 0:
            state.add_literals(block_size)
            state.append_literals(data[position:block_end])
            blocks.append(("raw_block", block_size, 0, "none"))
        elif block_type == 1:
            state.add_literals(block_size)
            state.append_literals(bytes([data[position]]) * block_size)
            blocks.append(("rle_block", block_size, 0, "none"))
        else:
            literals, section_end, literal_info = read_literals(data, position, block_end, state)
            sequences, modes = read_sequences(data, section_end, block_end, state)
            used = 0
            for literal_length, match_length, offset in sequences:
                if used + literal_length > len(literals):
                    fail("literal_length_overrun")
                state.append_literals(literals[used:used + literal_length])
                used += literal_length
                state.copy_match(offset, match_length)
            state.append_literals(literals[used:])
            blocks.append((literal_info[0], literal_info[1], len(sequences), modes))

        position = block_end
        if last:
            break
    if position != len(data):
        fail("bytes_after_last_block")
    if len(state.output) != PAGE_BYTES:
        fail("output_short")
    return bytes(state.output), blocks


def decode_page(frame):
    """Returns (page or None, reason or None)."""
    try:
        page, _ = decode_frame(frame)
    except FrameError as error:
        return None, error.args[0]
    return page, None


def output_beats(frame):
    """The lane's 256 output beats for one frame as (error, 128-bit data)."""
    page, _ = decode_page(frame)
    if page is None:
        return [(1, 0)] * (PAGE_BYTES // 16)
    return [(0, int.from_bytes(page[index:index + 16], "little"))
            for index in range(0, PAGE_BYTES, 16)]

import heapq
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import zdec_model as model  # noqa: E402

PAGE_BYTES = model.PAGE_BYTES


# BIT WRITING
class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0

    def add(self, value, bits):
        assert 0 <= value < (1 << bits) or (bits == 0 and value == 0)
        self.value |= value << self.count
        self.count += bits

    def forward_bytes(self):
        return self.value.to_bytes((self.count + 7) // 8, "little")

    def backward_bytes(self):
        value = self.value | (1 << self.count)
        return value.to_bytes(self.count // 8 + 1, "little")


def backward_stream(fields):
    """Writes fields given in the decoder's read order as a backward bitstream."""
    writer = BitWriter()
    for value, bits in reversed(fields):
        writer.add(value, bits)
    return writer.backward_bytes()


# FSE TABLES
def normalize(frequencies, log, less_than_one=False):
    """Normalized counts (list indexed by symbol) summing to 1 << log."""
    size = 1 << log
    total = sum(frequencies.values())
    present = sorted(symbol for symbol, count in frequencies.items() if count > 0)
    assert len(present) <= size
    counts = {}
    for symbol in present:
        share = frequencies[symbol] * size / total
        if less_than_one and (share < 0.5 or frequencies[symbol] == 1):
            counts[symbol] = -1
        else:
            counts[symbol] = max(1, int(share + 0.5))
    difference = size - sum(abs(count) for count in counts.values())
    order = sorted(present, key=lambda symbol: (-counts[symbol], symbol))
    while difference > 0:
        counts[order[0]] += 1
        difference -= 1
    while difference < 0:
        changed = False
        for symbol in order:
            if difference < 0 and counts[symbol] > 1:
                counts[symbol] -= 1
                difference += 1
                changed = True
        assert changed
    result = [0] * (present[-1] + 1)
    for symbol, count in counts.items():
        result[symbol] = count
    return result


def write_counts(counts, log):
    """FSE table description for normalized counts."""
    writer = BitWriter()
    writer.add(log - 5, 4)
    remaining = (1 << log) + 1
    threshold = 1 << log
    width = log + 1
    symbol = 0
    last = max(index for index, count in enumerate(counts) if count != 0)
    while symbol <= last:
        count = counts[symbol]
        value = count + 1
        short_limit = 2 * threshold - 1 - remaining
        if value < short_limit:
            writer.add(value, width - 1)
        elif value < threshold:
            writer.add(value, width)
        else:
            writer.add(value + short_limit, width)
        remaining -= 1 if count < 0 else count
        while remaining < threshold:
            width -= 1
            threshold >>= 1
        symbol += 1
        if count == 0:
            run = 0
            while symbol + run <= last and counts[symbol + run] == 0:
                run += 1
            symbol += run
            while run >= 3:
                writer.add(3, 2)
                run -= 3
            writer.add(run, 2)
    assert remaining == 1
    return writer.forward_bytes()


def inverse_table(table):
    """For each symbol, the state that moves to a given next state."""
    inverse = {}
    for state, (symbol, bits, base) in enumerate(table):
        row = inverse.setdefault(symbol, {})
        for next_state in range(base, base + (1 << bits)):
            row[next_state] = state
    return inverse


def choose_states(table, symbols, last_needs_bits=False):
    """States that decode symbols in order, chosen from the end backwards."""
    inverse = inverse_table(table)
    for symbol in symbols:
        if symbol not in inverse:
            raise ValueError("symbol %d missing from table" % symbol)
    states = [0] * len(symbols)
    candidates = [state for state, entry in enumerate(table) if entry[0] == symbols[-1]]
    if last_needs_bits:
        candidates = [state for state in candidates if table[state][1] > 0]
    states[-1] = candidates[0]
    for index in range(len(symbols) - 2, -1, -1):
        states[index] = inverse[symbols[index]][states[index + 1]]
    return states


# HUFFMAN CODES
def code_lengths(frequencies, limit):
    present = sorted(symbol for symbol, count in frequencies.items() if count > 0)
    assert len(present) >= 2
    shift = 0
    while True:
        heap = [((frequencies[symbol] >> shift) | 1, index, [symbol])
                for index, symbol in enumerate(present)]
        heapq.heapify(heap)
        lengths = {symbol: 0 for symbol in present}
        order = len(heap)
        while len(heap) > 1:
            weight_a, _, symbols_a = heapq.heappop(heap)
            weight_b, _, symbols_b = heapq.heappop(heap)
            for symbol in symbols_a + symbols_b:
                lengths[symbol] += 1
            heapq.heappush(heap, (weight_a + weight_b, order, symbols_a + symbols_b))
            order += 1
        if max(lengths.values()) <= limit:
            return lengths
        shift += 1


class HuffmanCode:
    def __init__(self, lengths):
        self.max_bits = max(lengths.values())
        self.last_symbol = max(lengths)
        self.weights = [0] * (self.last_symbol + 1)
        for symbol, length in lengths.items():
            self.weights[symbol] = self.max_bits + 1 - length
        self.codes = {}
        start = 0
        for weight in range(1, self.max_bits + 1):
            for symbol in range(self.last_symbol + 1):
                if self.weights[symbol] == weight:
                    self.codes[symbol] = (start >> (weight - 1), self.max_bits + 1 - weight)
                    start += 1 << (weight - 1)
        assert start == 1 << self.max_bits

    @classmethod
    def for_data(cls, data, limit=model.HUFFMAN_MAX_BITS):
        frequencies = {}
        for byte in data:
            frequencies[byte] = frequencies.get(byte, 0) + 1
        return cls(code_lengths(frequencies, limit))

    def direct_description(self):
        explicit = self.weights[:-1]
        assert 1 <= len(explicit) <= 128
        packed = bytearray()
        for index in range(0, len(explicit), 2):
            high = explicit[index]
            low = explicit[index + 1] if index + 1 < len(explicit) else 0
            packed.append((high << 4) | low)
        return bytes([127 + len(explicit)]) + bytes(packed)

    def fse_description(self, log=6):
        explicit = self.weights[:-1]
        frequencies = {}
        for weight in explicit:
            frequencies[weight] = frequencies.get(weight, 0) + 1
        counts = normalize(frequencies, log)
        table = model.build_fse(counts, log)
        even = explicit[0::2]
        odd = explicit[1::2]
        # The last weight comes from the state that is not updated, so the other
        # state's final update must read at least one bit to end the stream.
        if len(explicit) % 2 == 0:
            even_states = choose_states(table, even, last_needs_bits=True)
            odd_states = choose_states(table, odd)
        else:
            even_states = choose_states(table, even)
            odd_states = choose_states(table, odd, last_needs_bits=True)
        fields = [(even_states[0], log), (odd_states[0], log)]
        for index in range(len(explicit) - 2):
            states = even_states if index % 2 == 0 else odd_states
            state = states[index // 2]
            bits, base = table[state][1], table[state][2]
            fields.append((states[index // 2 + 1] - base, bits))
        body = write_counts(counts, log) + backward_stream(fields)
        assert len(body) < 128
        return bytes([len(body)]) + body

    def stream(self, literals):
        return backward_stream([self.codes[byte] for byte in literals])


# LITERAL SECTIONS
def raw_or_rle_header(kind, regen, size_format=None):
    if size_format is None:
        size_format = 0 if regen < 32 else 1 if regen < 4096 else 3
    if size_format in (0, 2):
        return bytes([(regen << 3) | (size_format << 2) | kind])
    width = 2 if size_format == 1 else 3
    return ((regen << 4) | (size_format << 2) | kind).to_bytes(width, "little")


def compressed_header(kind, regen, size, four_streams, size_format=None):
    if size_format is None:
        if not four_streams:
            size_format = 0
        elif max(regen, size) < 1024:
            size_format = 1
        elif max(regen, size) < 16384:
            size_format = 2
        else:
            size_format = 3
    width, field = [(3, 10), (3, 10), (4, 14), (5, 18)][size_format]
    packed = kind | (size_format << 2) | (regen << 4) | (size << (4 + field))
    return packed.to_bytes(width, "little")


def huffman_streams(code, literals, four_streams):
    if not four_streams:
        return code.stream(literals)
    segment = (len(literals) + 3) // 4
    streams = [code.stream(literals[index * segment:(index + 1) * segment]) for index in range(3)]
    streams.append(code.stream(literals[3 * segment:]))
    jump = b"".join(len(stream).to_bytes(2, "little") for stream in streams[:3])
    return jump + b"".join(streams)


# SEQUENCE CODES
def length_code(value, codes):
    for code in range(len(codes) - 1, -1, -1):
        base, bits = codes[code]
        if base <= value:
            assert value < base + (1 << bits)
            return code, value - base, bits
    raise ValueError(value)


def offset_code(value):
    code = value.bit_length() - 1
    return code, value - (1 << code), code


# FRAMES
class FrameEncoder:
    """Builds one frame block by block, keeping the state that later blocks reuse."""

    def __init__(self, size_bytes=2, single_segment=True, window_descriptor=0x10):
        self.repeat = [1, 4, 8]
        self.huffman = None
        self.tables = {}
        self.page = bytearray()
        self.blocks = []
        flag = {1: 0, 2: 1, 4: 2, 8: 3}[size_bytes]
        descriptor = (flag << 6) | (int(single_segment) << 5)
        header = model.MAGIC.to_bytes(4, "little") + bytes([descriptor])
        if not single_segment:
            header += bytes([window_descriptor])
        stored = PAGE_BYTES - 256 if size_bytes == 2 else PAGE_BYTES
        header += stored.to_bytes(size_bytes, "little")
        self.header = header

    # Blocks
    def add_block(self, block_type, body, size, last):
        header = (size << 3) | (block_type << 1) | int(last)
        self.blocks.append(header.to_bytes(3, "little") + body)

    def raw_block(self, data, last=False):
        self.page += data
        self.add_block(0, bytes(data), len(data), last)

    def rle_block(self, byte, count, last=False):
        self.page += bytes([byte]) * count
        self.add_block(1, bytes([byte]), count, last)

    def compressed_block(self, literals, sequences, last=False, literal_mode="huffman4",
                         weights="auto", modes=("fse", "fse", "fse"), use_repeat=True,
                         literal_size_format=None, less_than_one=False, table_logs=(None, None, None),
                         table_symbols=None, weights_log=6):
        literals = bytes(literals)
        section = self.literal_section(literals, literal_mode, weights, weights_log, literal_size_format)
        values = self.resolve(literals, sequences, use_repeat)
        section += self.sequence_section(values, modes, less_than_one, table_logs, table_symbols or {})
        self.add_block(2, section, len(section), last)
        return section

    def finish(self):
        return self.header + b"".join(self.blocks)

    # Literals
    def literal_section(self, literals, mode, weights, weights_log, size_format):
        if mode == "raw":
            return raw_or_rle_header(0, len(literals), size_format) + literals
        if mode == "rle":
            assert len(set(literals)) == 1
            return raw_or_rle_header(1, len(literals), size_format) + literals[:1]
        four_streams = mode.endswith("4")
        if mode.startswith("treeless"):
            code = self.huffman
            description = b""
            kind = 3
        else:
            code = HuffmanCode.for_data(literals)
            if weights == "auto":
                weights = "direct" if code.last_symbol <= 128 else "fse"
            if weights == "direct":
                description = code.direct_description()
            else:
                description = code.fse_description(weights_log)
            self.huffman = code
            kind = 2
        body = description + huffman_streams(code, literals, four_streams)
        return compressed_header(kind, len(literals), len(body), four_streams, size_format) + body

    # Sequences
    def resolve(self, literals, sequences, use_repeat):
        """Turns (literal length, match length, offset) into offset values and builds the page."""
        values = []
        used = 0
        for literal_length, match_length, offset in sequences:
            self.page += literals[used:used + literal_length]
            used += literal_length
            if isinstance(offset, tuple):
                value = offset[1]
            else:
                value = offset + 3
                if use_repeat:
                    if literal_length:
                        choices = {self.repeat[0]: 1, self.repeat[1]: 2, self.repeat[2]: 3}
                    else:
                        choices = {self.repeat[1]: 1, self.repeat[2]: 2, self.repeat[0] - 1: 3}
                    for candidate in sorted(choices, key=choices.get):
                        if candidate == offset:
                            value = choices[candidate]
                            break
            offset = self.apply_repeat(value, literal_length)
            start = len(self.page) - offset
            for index in range(match_length):
                self.page.append(self.page[start + index] if 0 <= start + index < len(self.page) else 0)
            values.append((literal_length, match_length, value))
        self.page += literals[used:]
        return values

    def apply_repeat(self, value, literal_length):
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

    def sequence_section(self, values, modes, less_than_one, table_logs, table_symbols):
        count = len(values)
        if count < 128:
            header = bytes([count])
        elif count < 0x7F00:
            header = bytes([(count >> 8) + 128, count & 255])
        else:
            header = bytes([255]) + (count - 0x7F00).to_bytes(2, "little")
        if count == 0:
            return header

        codes = {"literal_length": [], "offset": [], "match_length": []}
        extras = []
        for literal_length, match_length, value in values:
            ll = length_code(literal_length, model.LITERAL_LENGTH_CODES)
            ml = length_code(match_length, model.MATCH_LENGTH_CODES)
            of = offset_code(value)
            codes["literal_length"].append(ll[0])
            codes["match_length"].append(ml[0])
            codes["offset"].append(of[0])
            extras.append([(of[1], of[2]), (ml[1], ml[2]), (ll[1], ll[2])])

        mode_numbers = {"predefined": 0, "rle": 1, "fse": 2, "repeat": 3}
        modes_byte = 0
        descriptions = b""
        tables = {}
        kinds = ("literal_length", "offset", "match_length")
        for kind, mode, shift, log in zip(kinds, modes, (6, 4, 2), table_logs):
            symbols = codes[kind]
            max_symbol, max_log, default_counts, default_log = model.SEQUENCE_TABLES[kind]
            if mode == "predefined":
                table = model.build_fse(default_counts, default_log)
            elif mode == "rle":
                assert len(set(symbols)) == 1
                table = model.rle_table(symbols[0])
                descriptions += bytes([symbols[0]])
            elif mode == "fse":
                frequencies = {}
                for symbol in list(symbols) + list(table_symbols.get(kind, ())):
                    frequencies[symbol] = frequencies.get(symbol, 0) + 1
                if log is None:
                    log = max(5, min(max_log, len(frequencies).bit_length() + 3,
                                     len(symbols).bit_length() + 1))
                counts = normalize(frequencies, log, less_than_one)
                table = model.build_fse(counts, log)
                descriptions += write_counts(counts, log)
            else:
                table = self.tables[kind]
            modes_byte |= mode_numbers[mode] << shift
            tables[kind] = table
        self.tables.update(tables)

        states = {kind: choose_states(tables[kind], codes[kind]) for kind in kinds}
        logs = {kind: len(tables[kind]).bit_length() - 1 for kind in kinds}
        fields = [(states[kind][0], logs[kind]) for kind in kinds]
        for index in range(count):
            fields.extend(extras[index])
            if index + 1 < count:
                for kind in ("literal_length", "match_length", "offset"):
                    state = states[kind][index]
                    bits, base = tables[kind][state][1], tables[kind][state][2]
                    fields.append((states[kind][index + 1] - base, bits))
        return header + bytes([modes_byte]) + descriptions + backward_stream(fields)

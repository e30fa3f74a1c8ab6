RAW, RLE, HUF, TREELESS, ERROR = 0, 1, 2, 3, 4


class DecodeError(Exception):
    pass


def highbit(value):
    return value.bit_length() - 1


# FRAME WALKER

def literal_header(data, at):
    b0 = data[at]
    kind = b0 & 3
    size_format = (b0 >> 2) & 3
    if kind in (RAW, RLE):
        if size_format in (0, 2):
            return kind, b0 >> 3, None, False, 1
        if size_format == 1:
            return kind, (b0 >> 4) + (data[at + 1] << 4), None, False, 2
        return kind, (b0 >> 4) + (data[at + 1] << 4) + (data[at + 2] << 12), None, False, 3
    length = {0: 3, 1: 3, 2: 4, 3: 5}[size_format]
    value = int.from_bytes(data[at:at + length], "little")
    bits = {3: 10, 4: 14, 5: 18}[length]
    regen = (value >> 4) & ((1 << bits) - 1)
    csize = (value >> (4 + bits)) & ((1 << bits) - 1)
    return kind, regen, csize, size_format != 0, length


def sequence_header(data, at):
    b0 = data[at]
    if b0 == 0:
        return 0, 0, 1
    if b0 < 128:
        nseq, length = b0, 1
    elif b0 < 255:
        nseq, length = ((b0 - 128) << 8) + data[at + 1], 2
    else:
        nseq, length = data[at + 1] + (data[at + 2] << 8) + 0x7F00, 3
    return nseq, data[at + length], length + 1


def frame_jobs(frame):
    """Literal jobs of one frame, positions relative to the frame's first byte."""
    assert int.from_bytes(frame[0:4], "little") == 0xFD2FB528
    descriptor = frame[4]
    fcs_flag = descriptor >> 6
    single = (descriptor >> 5) & 1
    dict_flag = descriptor & 3
    at = 5 + (0 if single else 1) + [0, 1, 2, 4][dict_flag]
    at += [1 if single else 0, 2, 4, 8][fcs_flag]
    jobs = []
    first = True
    while True:
        header = int.from_bytes(frame[at:at + 3], "little")
        last = header & 1
        block_type = (header >> 1) & 3
        size = header >> 3
        start = at + 3
        job = dict(first=first, last=bool(last), has_seq=False, seq_pos=0, block_end=0,
                   nseq=0, modes=0, rle=0, four=False, src_len=0)
        if block_type == 0:
            job.update(kind=RAW, src_pos=start, regen=size, src_len=size, block_end=start + size)
            at = start + size
        elif block_type == 1:
            job.update(kind=RLE, src_pos=start, regen=size, rle=frame[start], block_end=start + 1)
            at = start + 1
        else:
            kind, regen, csize, four, length = literal_header(frame, start)
            src = start + length
            if kind == RAW:
                job.update(src_len=regen)
                section = regen
            elif kind == RLE:
                job.update(rle=frame[src], src_len=1)
                section = 1
            else:
                job.update(src_len=csize)
                section = csize
            nseq, modes, seq_length = sequence_header(frame, src + section)
            job.update(kind=kind, src_pos=src, regen=regen, four=four, has_seq=True,
                       seq_pos=src + section + seq_length, nseq=nseq, modes=modes,
                       block_end=start + size)
            at = start + size
        jobs.append(job)
        first = False
        if last:
            break
    return jobs


# BIT READERS

class ForwardBits:
    def __init__(self, data):
        self.data = data
        self.used = 0

    def peek(self, count):
        value = 0
        for i in range(count):
            index = self.used + i
            byte = self.data[index >> 3] if (index >> 3) < len(self.data) else 0
            value |= ((byte >> (index & 7)) & 1) << i
        return value

    def take(self, count):
        value = self.peek(count)
        self.used += count
        return value


class BackwardBits:
    """Reads a stream from its last byte down, after the padding and marker bit."""

    def __init__(self, data):
        if len(data) == 0 or data[-1] == 0:
            raise DecodeError("empty stream or no marker")
        self.data = data
        self.top = (len(data) - 1) * 8 + highbit(data[-1])   # bits below the marker
        self.left = self.top

    def bit(self, index):
        if index < 0:
            return 0
        return (self.data[index >> 3] >> (index & 7)) & 1

    def peek(self, count):
        value = 0
        for i in range(count):
            value = (value << 1) | self.bit(self.left - 1 - i)
        return value

    def take(self, count):
        value = self.peek(count)
        self.left -= count
        return value


# HUFFMAN WEIGHTS
# Zstandard Compression and the application/zstd Media Type (RFC 8878), sections 3.1.1.3.1 and 4.2.
# Malformed input is rejected where the unit rejects it, which is not always where the zstd library does.

def fse_weights(description):
    """FSE-coded weights; description holds the bytes after the header byte."""
    bits = ForwardBits(description)
    low = bits.take(4)
    if low > 1:
        raise DecodeError("accuracy")
    accuracy = low + 5
    size = 1 << accuracy
    remaining = size + 1
    threshold = size
    field = accuracy + 1
    norm = []
    previous_zero = False
    while remaining > 1:
        if previous_zero:
            repeat = bits.take(2)
            if len(norm) + repeat > 11:
                raise DecodeError("too many weight symbols")
            norm.extend([0] * repeat)
            if repeat == 3:
                continue
            previous_zero = False
        if len(norm) > 11:
            raise DecodeError("too many weight symbols")
        value = bits.peek(field)
        low_value = value & (threshold - 1)
        top = 2 * threshold - 1 - remaining
        if low_value < top:
            count = low_value
            bits.take(field - 1)
        else:
            count = value
            if count >= threshold:
                count -= top
            bits.take(field)
        count -= 1
        remaining -= 1 if count < 0 else count
        if remaining < 1:
            raise DecodeError("counts overrun")
        norm.append(count)
        previous_zero = count == 0
        while remaining < threshold:
            threshold >>= 1
            field -= 1
    header_bytes = (bits.used + 7) >> 3
    if header_bytes >= len(description):
        raise DecodeError("no weight bitstream")

    # spread
    symbols = [0] * size
    high = size - 1
    for symbol, count in enumerate(norm):
        if count == -1:
            symbols[high] = symbol
            high -= 1
    step = (size >> 1) + (size >> 3) + 3
    position = 0
    for symbol, count in enumerate(norm):
        for _ in range(max(count, 0)):
            symbols[position] = symbol
            position = (position + step) & (size - 1)
            while position > high:
                position = (position + step) & (size - 1)
    following = [1 if c == -1 else max(c, 0) for c in norm]
    table = []
    for u in range(size):
        symbol = symbols[u]
        state = following[symbol]
        following[symbol] += 1
        count = accuracy - highbit(state)
        table.append((symbol, count, ((state << count) - size) & 63))

    stream = BackwardBits(description[header_bytes:])
    states = [stream.take(accuracy), stream.take(accuracy)]
    weights = []
    which = 0
    while True:
        if len(weights) >= 254:
            raise DecodeError("too many weights")
        symbol, count, base = table[states[which]]
        weights.append(symbol)
        states[which] = base + stream.take(count)
        if stream.left < 0:
            weights.append(table[states[1 - which]][0])
            break
        which = 1 - which
    return weights


def tree_description(section):
    header = section[0]
    if header >= 128:
        count = header - 127
        size = 1 + (count + 1) // 2
        if size > len(section):
            raise DecodeError("direct weights past the section")
        weights = []
        for i in range(count):
            byte = section[1 + i // 2]
            weights.append(byte >> 4 if i % 2 == 0 else byte & 15)
        return weights, size
    if header + 1 > len(section):
        raise DecodeError("weights past the section")
    return fse_weights(section[1:1 + header]), header + 1


def build_table(weights):
    """Decode table of 2,048 entries (symbol, bit count), indexed by an 11-bit peek."""
    if any(w > 11 for w in weights):
        raise DecodeError("weight over 11")
    total = sum(1 << (w - 1) for w in weights if w)
    if total == 0:
        raise DecodeError("no weights")
    max_bits = highbit(total) + 1
    if max_bits > 11:
        raise DecodeError("tree too deep")
    rest = (1 << max_bits) - total
    if rest & (rest - 1):
        raise DecodeError("weights do not complete the tree")
    weights = weights + [highbit(rest) + 1]
    if weights.count(1) < 2:
        raise DecodeError("rank one count")
    table = []
    for weight in range(1, max_bits + 1):
        for symbol, w in enumerate(weights):
            if w == weight:
                table += [(symbol, max_bits + 1 - w)] * (1 << (w - 1 + 11 - max_bits))
    assert len(table) == 2048
    return table


def decode_stream(data, table, count):
    stream = BackwardBits(data)
    out = []
    for _ in range(count):
        symbol, length = table[stream.peek(11)]
        if length > stream.left:
            raise DecodeError("stream overrun")
        stream.take(length)
        out.append(symbol)
    if stream.left != 0:
        raise DecodeError("stream not consumed")
    return out


def decode_huffman(section, regen, four, table):
    """Returns (literals, table); table is the one passed in for treeless sections."""
    if four:
        if len(section) < 6 + 1:
            raise DecodeError("no jump table")
        sizes = [int.from_bytes(section[2 * i:2 * i + 2], "little") for i in range(3)]
        if 6 + sum(sizes) >= len(section) or regen < 6:
            raise DecodeError("stream sizes")
        sizes.append(len(section) - 6 - sum(sizes))
        segment = (regen + 3) // 4
        counts = [segment] * 3 + [regen - 3 * segment]
        out = []
        at = 6
        for size, count in zip(sizes, counts):
            if size == 0:
                raise DecodeError("empty stream")
            out += decode_stream(section[at:at + size], table, count)
            at += size
        return bytes(out)
    if len(section) == 0:
        raise DecodeError("empty stream")
    return bytes(decode_stream(section, table, regen))


def decode_job(job, section, state):
    """Literals of one job, or raises DecodeError. state carries the table of the frame."""
    if job["first"]:
        state["table"] = None
    kind = job["kind"]
    if kind == RAW:
        return bytes(section[:job["regen"]])
    if kind == RLE:
        return bytes([job["rle"]]) * job["regen"]
    if kind == HUF:
        state["table"] = None
        weights, size = tree_description(section)
        state["table"] = build_table(weights)
        if job["four"] and size + 6 >= len(section):
            raise DecodeError("no jump table")
        return decode_huffman(section[size:], job["regen"], job["four"], state["table"])
    if state["table"] is None:
        raise DecodeError("treeless without a table")
    return decode_huffman(section, job["regen"], job["four"], state["table"])

#!/usr/bin/env python3
import random
import sys
from pathlib import Path

import zstandard

OUT = Path(__file__).resolve().parent
PAGE = 4096

# FSE DISTRIBUTIONS AND CODE TABLES
LL_DEFAULT = [4, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 2,
              1, 1, 1, 1, 1, -1, -1, -1, -1]
ML_DEFAULT = [1, 4, 3, 2, 2, 2, 2, 2, 2] + [1] * 37 + [-1] * 7
OF_DEFAULT = [1, 1, 1, 1, 1, 1, 2, 2, 2] + [1] * 15 + [-1] * 5

LL_CODES = [(i, 0) for i in range(16)] + [
    (16, 1), (18, 1), (20, 1), (22, 1), (24, 2), (28, 2), (32, 3), (40, 3), (48, 4), (64, 6),
    (128, 7), (256, 8), (512, 9), (1024, 10), (2048, 11), (4096, 12), (8192, 13), (16384, 14),
    (32768, 15), (65536, 16)]
ML_CODES = [(i + 3, 0) for i in range(32)] + [
    (35, 1), (37, 1), (39, 1), (41, 1), (43, 2), (47, 2), (51, 3), (59, 3), (67, 4), (83, 4),
    (99, 5), (131, 7), (259, 8), (515, 9), (1027, 10), (2051, 11), (4099, 12), (8195, 13),
    (16387, 14), (32771, 15), (65539, 16)]

KINDS = {"LL": (35, 9, LL_DEFAULT, 6), "OF": (31, 8, OF_DEFAULT, 5), "ML": (52, 9, ML_DEFAULT, 6)}
OFFSET_CODE_MAX = 12

CMD_BLOCK, CMD_SEQ, CMD_FRAME_END = 0, 1, 2


class DecodeError(Exception):
    pass


# FORWARD BIT READER
class ForwardBits:
    def __init__(self, data, start, end):
        self.data = data
        self.bit = start * 8
        self.end = end

    def read(self, count):
        value = 0
        for i in range(count):
            byte_index = (self.bit + i) >> 3
            byte = self.data[byte_index] if byte_index < len(self.data) else 0
            value |= ((byte >> ((self.bit + i) & 7)) & 1) << i
        self.bit += count
        return value

    def peek(self, count):
        saved = self.bit
        value = self.read(count)
        self.bit = saved
        return value

    def align(self):
        self.bit = (self.bit + 7) & ~7
        return self.bit >> 3


def read_distribution(bits, max_symbol, max_log):
    log = bits.read(4) + 5
    if log > max_log:
        raise DecodeError("accuracy log")
    remaining = (1 << log) + 1
    threshold = 1 << log
    nbits = log + 1
    counts = []
    symbol = 0
    previous_zero = False
    while remaining > 1 and symbol <= max_symbol:
        if previous_zero:
            while True:
                repeat = bits.read(2)
                symbol += repeat
                counts += [0] * repeat
                if repeat != 3:
                    break
            if symbol > max_symbol:
                raise DecodeError("zero run")
        limit = 2 * threshold - 1 - remaining
        low = bits.peek(nbits - 1) & (threshold - 1)
        if low < limit:
            value = low
            bits.read(nbits - 1)
        else:
            value = bits.peek(nbits) & (2 * threshold - 1)
            if value >= threshold:
                value -= limit
            bits.read(nbits)
        count = value - 1
        remaining -= 1 if count < 0 else count
        counts.append(count)
        symbol += 1
        previous_zero = count == 0
        while remaining < threshold:
            nbits -= 1
            threshold >>= 1
    if remaining != 1:
        raise DecodeError("distribution sum")
    return log, counts


def build_table(log, counts):
    size = 1 << log
    high = size - 1
    symbols = [0] * size
    next_state = []
    for s, c in enumerate(counts):
        if c == -1:
            symbols[high] = s
            high -= 1
            next_state.append(1)
        else:
            next_state.append(c)
    step = (size >> 1) + (size >> 3) + 3
    position = 0
    for s, c in enumerate(counts):
        for _ in range(max(c, 0)):
            symbols[position] = s
            position = (position + step) & (size - 1)
            while position > high:
                position = (position + step) & (size - 1)
    assert position == 0
    table = []
    for u in range(size):
        s = symbols[u]
        x = next_state[s]
        next_state[s] += 1
        nb = log - (x.bit_length() - 1)
        table.append((s, nb, (x << nb) - size))
    return table


# BACKWARD BIT READER
class BackwardBits:
    def __init__(self, data):
        if not data or data[-1] == 0:
            raise DecodeError("padding")
        self.value = int.from_bytes(data, "little")
        self.left = 8 * len(data) - (8 - data[-1].bit_length()) - 1

    def read(self, count):
        if count > self.left:
            raise DecodeError("overrun")
        self.left -= count
        return (self.value >> self.left) & ((1 << count) - 1)


# SEQUENCE SECTION
class FrameState:
    def __init__(self):
        self.tables = {}
        self.reps = [1, 4, 8]
        self.produced = 0
        self.error = False


def decode_block(job, section, frame, commands):
    """Appends the commands of one block job; returns the sequences or raises DecodeError."""
    lit_count = job["lit_count"]
    if not job["has_seq"]:
        commands.append((CMD_BLOCK, job["lit_start"], 0, 0, 0, 0))
        if frame.produced + lit_count > PAGE:
            raise DecodeError("page overrun")
        commands.append((CMD_SEQ, job["lit_start"], lit_count, 0, 0, 0))
        frame.produced += lit_count
        return []
    commands.append((CMD_BLOCK, job["lit_start"], 0, 0, 0, 0))
    sequences = []
    lit_used = 0
    if job["nseq"] > 0:
        modes = job["modes"]
        if modes & 3:
            raise DecodeError("reserved modes")
        bits = ForwardBits(section, 0, len(section))
        logs = {}
        for kind, shift in (("LL", 6), ("OF", 4), ("ML", 2)):
            mode = (modes >> shift) & 3
            max_symbol, max_log, default, default_log = KINDS[kind]
            if mode == 0:
                frame.tables[kind] = (default_log, build_table(default_log, default))
            elif mode == 1:
                symbol = bits.read(8)
                if symbol > max_symbol:
                    raise DecodeError("rle symbol")
                frame.tables[kind] = (0, [(symbol, 0, 0)])
            elif mode == 2:
                frame.tables.pop(kind, None)
                log, counts = read_distribution(bits, max_symbol, max_log)
                frame.tables[kind] = (log, build_table(log, counts))
                bits.align()
            elif kind not in frame.tables:
                raise DecodeError("repeat without table")
            logs[kind] = frame.tables[kind][0]
        start = bits.align()
        if start >= len(section):
            raise DecodeError("no bitstream")
        stream = BackwardBits(section[start:])
        ll_log, ll_table = frame.tables["LL"]
        of_log, of_table = frame.tables["OF"]
        ml_log, ml_table = frame.tables["ML"]
        ll_state = stream.read(ll_log)
        of_state = stream.read(of_log)
        ml_state = stream.read(ml_log)
        for index in range(job["nseq"]):
            last = index == job["nseq"] - 1
            ll_code, ll_nb, ll_base = ll_table[ll_state]
            of_code, of_nb, of_base = of_table[of_state]
            ml_code, ml_nb, ml_base = ml_table[ml_state]
            total = of_code + ML_CODES[ml_code][1] + LL_CODES[ll_code][1]
            if not last:
                total += ll_nb + ml_nb + of_nb
            if total > stream.left:
                raise DecodeError("overrun")
            if of_code > OFFSET_CODE_MAX:
                raise DecodeError("offset code")
            of_value = (1 << of_code) + stream.read(of_code)
            ml_value = ML_CODES[ml_code][0] + stream.read(ML_CODES[ml_code][1])
            ll_value = LL_CODES[ll_code][0] + stream.read(LL_CODES[ll_code][1])
            if not last:
                ll_state = ll_base + stream.read(ll_nb)
                ml_state = ml_base + stream.read(ml_nb)
                of_state = of_base + stream.read(of_nb)
            reps = frame.reps
            if of_value > 3:
                offset = of_value - 3
                new_reps = [offset, reps[0], reps[1]]
            else:
                index_shift = of_value - 1 + (1 if ll_value == 0 else 0)
                if index_shift == 0:
                    offset = reps[0]
                    new_reps = reps
                elif index_shift == 1:
                    offset = reps[1]
                    new_reps = [reps[1], reps[0], reps[2]]
                elif index_shift == 2:
                    offset = reps[2]
                    new_reps = [reps[2], reps[0], reps[1]]
                else:
                    offset = (reps[0] - 1) & 0x1FFF
                    new_reps = [offset, reps[0], reps[1]]
            if lit_used + ll_value > lit_count:
                raise DecodeError("literal overrun")
            if frame.produced + ll_value + ml_value > PAGE:
                raise DecodeError("page overrun")
            if offset == 0:
                raise DecodeError("offset zero")
            if offset > frame.produced + ll_value:
                raise DecodeError("offset too far")
            frame.reps = new_reps
            commands.append((CMD_SEQ, (job["lit_start"] + lit_used) & 0x1FFF, ll_value, ml_value,
                             offset, 0))
            sequences.append((ll_value, ml_value, offset))
            lit_used += ll_value
            frame.produced += ll_value + ml_value
        if stream.left != 0:
            raise DecodeError("bits left", stream.left, lit_used)
    rest = lit_count - lit_used
    if rest > 0:
        if frame.produced + rest > PAGE:
            raise DecodeError("page overrun")
        commands.append((CMD_SEQ, (job["lit_start"] + lit_used) & 0x1FFF, rest, 0, 0, 0))
        frame.produced += rest
    return sequences


# FRAME PARSER
def parse_frame(frame_bytes):
    """Blocks of a frame: literal count, literal bytes offset, sequence section bounds."""
    assert int.from_bytes(frame_bytes[0:4], "little") == 0xFD2FB528
    descriptor = frame_bytes[4]
    single = (descriptor >> 5) & 1
    fcs_flag = descriptor >> 6
    pos = 5 + (0 if single else 1)
    pos += [1 if single else 0, 2, 4, 8][fcs_flag]
    blocks = []
    while True:
        header = int.from_bytes(frame_bytes[pos:pos + 3], "little")
        pos += 3
        last = header & 1
        kind = (header >> 1) & 3
        size = header >> 3
        start = pos
        if kind == 0:
            blocks.append({"kind": "raw", "lit_count": size, "literals": frame_bytes[pos:pos + size]})
            pos += size
        elif kind == 1:
            blocks.append({"kind": "rle", "lit_count": size, "literals": bytes([frame_bytes[pos]]) * size})
            pos += 1
        else:
            end = pos + size
            lit_type = frame_bytes[pos] & 3
            size_format = (frame_bytes[pos] >> 2) & 3
            if lit_type in (0, 1):
                if size_format in (0, 2):
                    regen = frame_bytes[pos] >> 3
                    hsize = 1
                elif size_format == 1:
                    regen = int.from_bytes(frame_bytes[pos:pos + 2], "little") >> 4
                    hsize = 2
                else:
                    regen = int.from_bytes(frame_bytes[pos:pos + 3], "little") >> 4
                    hsize = 3
                lsize = regen if lit_type == 0 else 1
            else:
                hsize = [3, 3, 4, 5][size_format]
                value = int.from_bytes(frame_bytes[pos:pos + hsize], "little") >> 4
                bits = [10, 10, 14, 18][size_format]
                regen = value & ((1 << bits) - 1)
                lsize = value >> bits
            pos += hsize + lsize
            byte0 = frame_bytes[pos]
            if byte0 == 0:
                nseq = 0
                pos += 1
            elif byte0 < 128:
                nseq = byte0
                pos += 1
            elif byte0 < 255:
                nseq = ((byte0 - 128) << 8) + frame_bytes[pos + 1]
                pos += 2
            else:
                nseq = frame_bytes[pos + 1] + (frame_bytes[pos + 2] << 8) + 0x7F00
                pos += 3
            modes = 0
            if nseq > 0:
                modes = frame_bytes[pos]
                pos += 1
            blocks.append({"kind": "cmp", "lit_count": regen, "nseq": nseq, "modes": modes,
                           "section": frame_bytes[pos:end]})
            pos = end
        if last:
            break
    assert pos == len(frame_bytes)
    return blocks


# CASE WRITER
class CaseSet:
    def __init__(self, name):
        self.name = name
        self.ring_pos = 0
        self.lit_pos = 0
        self.jobs = []
        self.commands = []
        self.section_lines = []
        self.sequence_count = 0

    def place(self, section):
        """Places a section at the running ring position, wrapping at the end."""
        start = self.ring_pos
        end = (start + len(section)) % 8192
        self.ring_pos = (start + len(section) + 37) % 8192
        return start, end

    def add_frame(self, blocks, check_page=None, error_job_at=None, edits=None, fill=False):
        edits = edits or {}
        if fill:
            blocks = blocks + [{"kind": "raw", "lit_count": 0, "literals": b""}]
            frame = FrameState()
            for block in blocks[:-1]:
                job = {"error": 0, "has_seq": block["kind"] == "cmp", "nseq": block.get("nseq", 0),
                       "modes": block.get("modes", 0), "lit_start": 0, "lit_count": block["lit_count"]}
                try:
                    decode_block(job, block.get("section", b""), frame, [])
                except DecodeError:
                    break
            rest = PAGE - frame.produced
            blocks[-1] = {"kind": "raw", "lit_count": rest, "literals": bytes(rest)}
        frame_jobs = []
        sections = []
        for index, block in enumerate(blocks):
            job = {"error": 0, "has_seq": 0, "seq_pos": 0, "block_end": 0, "nseq": 0, "modes": 0,
                   "first": 1 if index == 0 else 0, "last": 1 if index == len(blocks) - 1 else 0,
                   "lit_start": self.lit_pos, "lit_count": block["lit_count"], "line": None}
            section = b""
            if block["kind"] == "cmp":
                section = block["section"]
                start, end = self.place(section)
                job.update(has_seq=1, seq_pos=start, block_end=end, nseq=block["nseq"],
                           modes=block["modes"])
                job["line"] = len(self.section_lines)
                for offset in range(0, len(section), 16):
                    self.section_lines.append(int.from_bytes(section[offset:offset + 16], "little"))
            if index == error_job_at:
                job["error"] = 1
            job.update(edits.get(index, {}))
            self.lit_pos = (self.lit_pos + job["lit_count"]) & 0x1FFF
            frame_jobs.append(job)
            sections.append(section)
        frame = FrameState()
        sequences = []
        for job, section in zip(frame_jobs, sections):
            before = len(self.commands)
            seqs, frame = run_frame_step(job, section, frame, self.commands)
            sequences += seqs
            self.sequence_count += sum(1 for c in self.commands[before:] if c[0] == CMD_SEQ and c[3])
        self.jobs += frame_jobs
        if check_page is not None:
            assert self.commands[-1][5] == 0, "good frame decoded with an error"
            rebuild(blocks, sequences, check_page)
        return self.commands[-1][5]

    def write(self):
        jobs_path = OUT / f"{self.name}_jobs.hex"
        with open(jobs_path, "w") as f:
            f.write("// Generated by gen_cases.py: block jobs, one a line, then all ones\n")
            for job in self.jobs:
                f.write(f"{pack_job(job):032x}\n")
            f.write("f" * 32 + "\n")
        with open(OUT / f"{self.name}_cmds.hex", "w") as f:
            f.write("// Generated by gen_cases.py: expected copy commands, one a line, then all ones\n")
            for kind, lit_pos, lit_len, match_len, offset, error in self.commands:
                value = (kind << 53) | (lit_pos << 40) | (lit_len << 27) | (match_len << 14) \
                    | (offset << 1) | error
                f.write(f"{value:016x}\n")
            f.write("f" * 16 + "\n")
        with open(OUT / f"{self.name}_sections.hex", "w") as f:
            f.write("// Generated by gen_cases.py: sequence sections, 16 bytes a line, each from a new line\n")
            for value in self.section_lines:
                f.write(f"{value:032x}\n")
        print(f"{self.name}: {len(self.jobs)} jobs, {len(self.commands)} commands, "
              f"{self.sequence_count} sequences, {len(self.section_lines)} section lines")


def run_frame_step(job, section, frame, commands):
    sequences = []
    if not frame.error:
        if job["error"]:
            frame.error = True
        else:
            try:
                sequences = decode_block(job, section, frame, commands)
            except DecodeError:
                frame.error = True
    if job["last"]:
        error = frame.error or frame.produced != PAGE
        end = (job["lit_start"] + job["lit_count"]) & 0x1FFF
        commands.append((CMD_FRAME_END, end, 0, 0, 0, 1 if error else 0))
        frame = FrameState()
    return [sequences] if sequences else [], frame


def rebuild(blocks, block_sequences, page):
    """Checks the decoded sequences against the page, taking literals from the page itself."""
    out = bytearray()
    sequence_blocks = iter(block_sequences)
    for block in blocks:
        if block["kind"] != "cmp":
            out += block["literals"]
            continue
        used = 0
        seqs = next(sequence_blocks) if block["nseq"] else []
        for ll, ml, offset in seqs:
            out += page[len(out):len(out) + ll]
            used += ll
            for _ in range(ml):
                out.append(out[-offset])
        out += page[len(out):len(out) + block["lit_count"] - used]
    assert bytes(out) == page, "sequences do not rebuild the page"


def pack_job(job):
    value = 0
    for width, key in ((1, "error"), (1, "has_seq"), (13, "seq_pos"), (13, "block_end"), (17, "nseq"),
                       (8, "modes"), (1, "first"), (1, "last"), (13, "lit_start"), (13, "lit_count")):
        value = (value << width) | (job[key] & ((1 << width) - 1))
    line = job["line"] if job["line"] is not None else 0xFFFF
    return (line << 96) | value


# PAGES
WORDS = [b"lane", b"table", b"state", b"offset", b"match", b"literal", b"stream", b"block", b"the ",
         b"of ", b"and ", b"zdec", b"ring", b"page", b"copy", b"frame", b"bits", b"\x00\x01",
         b"header", b"window"]


def text_page(seed, vocabulary=20, noise=0.0):
    rng = random.Random(seed)
    out = bytearray()
    while len(out) < PAGE:
        if rng.random() < noise:
            out += bytes(rng.randrange(256) for _ in range(rng.randrange(1, 6)))
        else:
            out += WORDS[rng.randrange(vocabulary)]
        out += b" " if rng.random() < 0.5 else b""
    return bytes(out[:PAGE])


def compress(page, level=3, chunks=None):
    params = zstandard.ZstdCompressionParameters.from_level(level, write_content_size=True,
                                                            write_checksum=False)
    cctx = zstandard.ZstdCompressor(compression_params=params)
    if chunks is None:
        return cctx.compress(page)
    cobj = cctx.compressobj(size=len(page))
    out = b""
    pos = 0
    for size in chunks:
        out += cobj.compress(page[pos:pos + size])
        out += cobj.flush(zstandard.COMPRESSOBJ_FLUSH_BLOCK)
        pos += size
    out += cobj.compress(page[pos:])
    out += cobj.flush(zstandard.COMPRESSOBJ_FLUSH_FINISH)
    return out


def mode_names(blocks):
    return [b["modes"] for b in blocks if b["kind"] == "cmp" and b["nseq"]]


# OWN SMALL ENCODER, RLE TABLES ONLY
def rle_section(ll_code, of_code, ml_code, extras, spare_bits=0):
    """A section with three RLE tables; extras holds (of_extra, ml_extra, ll_extra) per sequence."""
    value = 1
    nbits = spare_bits
    ll_bits = LL_CODES[ll_code][1] if ll_code < len(LL_CODES) else 0
    ml_bits = ML_CODES[ml_code][1] if ml_code < len(ML_CODES) else 0
    for of_extra, ml_extra, ll_extra in extras:
        for field, width in ((of_extra, of_code), (ml_extra, ml_bits), (ll_extra, ll_bits)):
            value = (value << width) | (field & ((1 << width) - 1))
            nbits += width
    value <<= spare_bits
    stream = value.to_bytes((nbits + 8) // 8, "little")
    return bytes([ll_code, of_code, ml_code]) + stream


def rle_block(ll_code, of_code, ml_code, extras, spare_bits=0):
    base, width = LL_CODES[ll_code] if ll_code < len(LL_CODES) else (0, 0)
    lit_count = sum(base + (e[2] & ((1 << width) - 1)) for e in extras)
    return {"kind": "cmp", "lit_count": lit_count, "nseq": len(extras), "modes": 0x54,
            "section": rle_section(ll_code, of_code, ml_code, extras, spare_bits)}


# OWN FSE TABLES
def write_distribution(log, counts):
    """Table description bytes for normalized counts that sum to 1 << log (-1 counts as 1)."""
    value = 0
    nbits = 0

    def put(field, width):
        nonlocal value, nbits
        value |= field << nbits
        nbits += width

    put(log - 5, 4)
    remaining = (1 << log) + 1
    threshold = 1 << log
    width = log + 1
    symbol = 0
    previous_zero = False
    while remaining > 1:
        if previous_zero:
            start = symbol
            while counts[symbol] == 0:
                symbol += 1
            while symbol >= start + 3:
                put(3, 2)
                start += 3
            put(symbol - start, 2)
        count = counts[symbol]
        symbol += 1
        limit = 2 * threshold - 1 - remaining
        remaining -= -count if count < 0 else count
        field = count + 1
        if field >= threshold:
            field += limit
        put(field, width - (1 if field < limit else 0))
        previous_zero = field == 1
        while remaining < threshold:
            width -= 1
            threshold >>= 1
    assert symbol == len(counts)
    return value.to_bytes((nbits + 7) // 8, "little")


def random_distribution(rng, log, common, rare):
    """Counts for symbols 0 to rare - 1: most weight on the first common ones, a few below one."""
    size = 1 << log
    counts = [0] * rare
    for symbol in range(1, rare):
        pick = rng.random()
        if symbol < common:
            counts[symbol] = 0 if pick < 0.1 else -1 if pick < 0.2 else 4 + rng.randrange(12)
        else:
            counts[symbol] = 0 if pick < 0.5 else -1
    counts[0] = 16
    counts[rare - 1] = -1
    low = [i for i, c in enumerate(counts) if c < 0]
    while len(low) > size // 4:
        counts[low.pop()] = 0
    counts[rare - 1] = -1
    positive = [i for i, c in enumerate(counts) if c > 0]
    budget = size - sum(1 for c in counts if c < 0)
    weight = sum(counts[i] for i in positive)
    scaled = {i: counts[i] * budget // weight for i in positive}
    for i in positive:
        if scaled[i] == 0:
            scaled[i] = 1
    scaled[0] += budget - sum(scaled.values())
    assert scaled[0] > 0
    for i, c in scaled.items():
        counts[i] = c
    return counts


def random_table_block(rng, logs, nseq, repeat=False, symbols=(28, 10, 40), predefined=()):
    """A block with FSE tables of the given accuracy logs, or predefined ones, and a random bitstream."""
    descriptions = b""
    modes = 0xFC
    if not repeat:
        modes = 0
        for kind, log, common, rare, shift in zip(("LL", "OF", "ML"), logs, (16, 7, 12), symbols, (6, 4, 2)):
            if kind in predefined:
                continue
            modes |= 2 << shift
            counts = random_distribution(rng, log, common, rare)
            description = write_distribution(log, counts)
            check = ForwardBits(description, 0, len(description))
            assert read_distribution(check, KINDS[kind][0], KINDS[kind][1]) == (log, counts)
            descriptions += description
    stream = bytes(rng.randrange(256) for _ in range(8 * nseq - 1)) + bytes([1 + rng.randrange(255)])
    return {"kind": "cmp", "lit_count": 2000, "nseq": nseq, "modes": modes,
            "section": descriptions + stream, "stream_at": len(descriptions)}


def steered_block(rng, nseq, logs=(7, 6, 7), predefined=(), repeat_of=None):
    """A block whose bitstream picks every next state among those with short codes."""
    good = {"LL": 20, "OF": 9, "ML": 34}
    tables = {}
    descriptions = b""
    modes = 0
    for kind, log, common, rare, shift in zip(("LL", "OF", "ML"), logs, (16, 7, 12), (28, 10, 40), (6, 4, 2)):
        max_symbol, _, default, default_log = KINDS[kind]
        if repeat_of is not None:
            tables[kind] = repeat_of[kind]
            modes |= 3 << shift
        elif kind in predefined:
            tables[kind] = (default_log, build_table(default_log, default))
        else:
            counts = random_distribution(rng, log, common, rare)
            descriptions += write_distribution(log, counts)
            tables[kind] = (log, build_table(log, counts))
            modes |= 2 << shift
    fields = []

    def pick(kind, first, count):
        choices = [state for state in range(first, first + count) if tables[kind][1][state][0] <= good[kind]]
        return rng.choice(choices) if choices else first + rng.randrange(count)

    states = {}
    literals = 0
    for kind in ("LL", "OF", "ML"):
        log = tables[kind][0]
        states[kind] = pick(kind, 0, 1 << log)
        fields.append((states[kind], log))
    for index in range(nseq):
        codes = {kind: tables[kind][1][states[kind]][0] for kind in states}
        fields.append((rng.randrange(1 << codes["OF"]), codes["OF"]))
        fields.append((rng.randrange(1 << ML_CODES[codes["ML"]][1]), ML_CODES[codes["ML"]][1]))
        ll_extra = rng.randrange(1 << LL_CODES[codes["LL"]][1])
        literals += LL_CODES[codes["LL"]][0] + ll_extra
        fields.append((ll_extra, LL_CODES[codes["LL"]][1]))
        if index == nseq - 1:
            break
        for kind in ("LL", "ML", "OF"):
            _, bits, base = tables[kind][1][states[kind]]
            states[kind] = pick(kind, base, 1 << bits)
            fields.append((states[kind] - base, bits))
    value = 1
    nbits = 0
    for field, width in fields:
        value = (value << width) | field
        nbits += width
    stream = value.to_bytes((nbits + 8) // 8, "little")
    block = {"kind": "cmp", "lit_count": literals + 3, "nseq": nseq, "modes": modes,
             "section": descriptions + stream}
    return block, tables


def exact_streams(blocks):
    """Cuts each random bitstream down to the bits its sequences read, so that blocks end cleanly."""
    frame = FrameState()
    for block in blocks:
        job = {"error": 0, "has_seq": block["kind"] == "cmp", "nseq": block.get("nseq", 0),
               "modes": block.get("modes", 0), "lit_start": 0, "lit_count": block["lit_count"]}
        saved = (dict(frame.tables), list(frame.reps), frame.produced)
        try:
            decode_block(job, block.get("section", b""), frame, [])
        except DecodeError as failure:
            if failure.args[0] != "bits left":
                break
            data = block["section"][block["stream_at"]:]
            value = int.from_bytes(data, "little")
            total = 8 * len(data) - (8 - data[-1].bit_length()) - 1
            used = total - failure.args[1]
            kept = (1 << used) | ((value >> failure.args[1]) & ((1 << used) - 1))
            block["section"] = block["section"][:block["stream_at"]] + kept.to_bytes((used + 8) // 8, "little")
            frame.tables, frame.reps, frame.produced = saved
            block["lit_count"] = failure.args[2] + 5
            job["lit_count"] = block["lit_count"]
            decode_block(job, block["section"], frame, [])
    return blocks


def main():
    # REAL FRAMES
    real = CaseSet("real")
    seen_modes = set()
    for seed in range(10):
        page = text_page(seed, vocabulary=8 + seed, noise=0.02 * (seed % 3))
        blocks = parse_frame(compress(page, level=1 + seed))
        seen_modes.update(mode_names(blocks))
        real.add_frame(blocks, check_page=page)
    for seed in range(10, 16):
        page = text_page(seed, vocabulary=12, noise=0.03)
        blocks = parse_frame(compress(page, level=3 + seed % 5, chunks=[1000 + 300 * (seed % 3), 1500]))
        seen_modes.update(mode_names(blocks))
        real.add_frame(blocks, check_page=page)
    random_page = random.Random(5).randbytes(PAGE)
    real.add_frame(parse_frame(compress(random_page)), check_page=random_page)
    rle_page = bytes([0x41]) * PAGE
    real.add_frame(parse_frame(compress(rle_page)), check_page=rle_page)
    for seed in range(16, 20):
        page = bytes(random.Random(seed).randrange(3) for _ in range(PAGE))
        blocks = parse_frame(compress(page, level=19))
        seen_modes.update(mode_names(blocks))
        real.add_frame(blocks, check_page=page)
    field_modes = {(m >> s) & 3 for m in seen_modes for s in (6, 4, 2)}
    print("modes seen in real frames:", sorted(field_modes), file=sys.stderr)
    real.write()

    # RATE: ONE PAGE OF ABOUT 400 SEQUENCES
    rate = CaseSet("rate")
    page = text_page(99, vocabulary=20, noise=0.08)
    blocks = parse_frame(compress(page, level=3))
    rate.add_frame(blocks, check_page=page)
    rate.write()

    # OWN SECTIONS AND ERRORS
    own = CaseSet("own")
    raw64 = {"kind": "raw", "lit_count": 64, "literals": bytes(64)}
    expect_good = []
    # Repeat offsets: offset codes 0 and 1 with and without literals, rep1 - 1 included.
    expect_good.append(own.add_frame([raw64, rle_block(0, 1, 0, [(0, 0, 0), (1, 0, 0), (0, 0, 0)] * 20)],
                                     fill=True))
    expect_good.append(own.add_frame([raw64, rle_block(3, 1, 5, [(1, 0, 0), (0, 0, 0), (1, 0, 0)] * 12)],
                                     fill=True))
    expect_good.append(own.add_frame([raw64, rle_block(3, 0, 0, [(0, 0, 0)] * 9),
                                      rle_block(0, 0, 1, [(0, 0, 0)] * 9)], fill=True))
    # Repeat mode in a first block, after a frame whose tables would decode it.
    expect_good.append(own.add_frame([rle_block(10, 1, 0, [(0, 0, 0)] * 2)], fill=True))
    stream_only = rle_block(10, 1, 0, [(0, 0, 0)] * 2)
    stream_only.update(modes=0xFC, section=stream_only["section"][3:])
    own.add_frame([stream_only], fill=True)
    # Limits met exactly, then passed by one: offset, literal count, page size.
    expect_good.append(own.add_frame([raw64, rle_block(0, 6, 0, [(3, 0, 0)])], fill=True))
    own.add_frame([raw64, rle_block(0, 6, 0, [(4, 0, 0)])], fill=True)
    own.add_frame([raw64, rle_block(10, 1, 0, [(1, 0, 0)] * 5)], edits={1: {"lit_count": 49}})
    expect_good.append(own.add_frame([{"kind": "raw", "lit_count": 4000, "literals": bytes(4000)},
                                      rle_block(0, 1, 41, [(0, 13, 0)])]))
    own.add_frame([{"kind": "raw", "lit_count": 4000, "literals": bytes(4000)},
                   rle_block(0, 1, 41, [(0, 14, 0)])])
    # A compressed block without sequences.
    expect_good.append(own.add_frame([{"kind": "cmp", "lit_count": 100, "nseq": 0, "modes": 0, "section": b""}],
                                     fill=True))
    # Offset code 10 with extra bits, literal and match codes with extra bits.
    expect_good.append(own.add_frame(
        [{"kind": "raw", "lit_count": 2048, "literals": bytes(2048)},
         rle_block(17, 10, 33, [(e * 37 % 1024, e & 1, (e >> 1) & 1) for e in range(20)])], fill=True))
    # rep1 - 1 = 0 after rep1 = 1: offset zero.
    own.add_frame([raw64, rle_block(0, 1, 0, [(0, 0, 0), (1, 0, 0), (0, 0, 0), (1, 0, 0)])],
                  fill=True)
    # Offset beyond the bytes produced.
    own.add_frame([rle_block(4, 6, 0, [(3, 0, 0)])], edits={0: {"lit_count": 8}})
    # Offset code above 12, also where its offset would look legal if the code were cut to 4 bits.
    own.add_frame([rle_block(4, 13, 0, [(3, 0, 0)])], edits={0: {"lit_count": 8}})
    own.add_frame([{"kind": "raw", "lit_count": 2048, "literals": bytes(2048)}, rle_block(4, 3, 0, [(0, 0, 0)]),
                   rle_block(4, 13, 0, [(100, 0, 0)])], fill=True)
    # A zero last byte before sequences that read no bits.
    own.add_frame([raw64, {"kind": "cmp", "lit_count": 9, "nseq": 3, "modes": 0x54, "section": bytes([3, 0, 0, 0])}],
                  fill=True)
    # Output past 4,096 bytes.
    own.add_frame([{"kind": "raw", "lit_count": 4000, "literals": bytes(4000)},
                   rle_block(0, 1, 44, [(1, 200, 0)])])
    # Literal length past the block's literals.
    own.add_frame([raw64, rle_block(10, 1, 0, [(1, 0, 0)] * 5)], edits={1: {"lit_count": 40}})
    # Codes whose lengths always overrun the page.
    own.add_frame([raw64, rle_block(31, 1, 0, [(1, 0, 5)])], edits={1: {"lit_count": 4200}})
    own.add_frame([raw64, rle_block(0, 1, 48, [(0, 7, 0)])])
    # Bits left over after the last sequence.
    own.add_frame([raw64, rle_block(3, 1, 5, [(1, 0, 0)] * 6, spare_bits=3)], fill=True)
    own.add_frame([raw64, rle_block(3, 1, 5, [(1, 0, 0)] * 6, spare_bits=1)], fill=True)
    # Page short of 4,096 bytes.
    own.add_frame([{"kind": "raw", "lit_count": 4000, "literals": bytes(4000)}])
    # Error job in mid-frame.
    own.add_frame([{"kind": "raw", "lit_count": 2000, "literals": bytes(2000)},
                   {"kind": "raw", "lit_count": 96, "literals": bytes(96)},
                   {"kind": "raw", "lit_count": 2000, "literals": bytes(2000)}], error_job_at=1)
    # RLE symbols out of range.
    own.add_frame([rle_block(36, 1, 0, [(1, 0, 0)])], edits={0: {"lit_count": 8}})
    own.add_frame([rle_block(0, 1, 53, [(1, 0, 0)])], edits={0: {"lit_count": 8}})
    # Reserved mode bits, and Repeat mode in a first block.
    own.add_frame([rle_block(0, 1, 0, [(1, 0, 0)])], edits={0: {"modes": 0x55, "lit_count": 8}})
    own.add_frame([rle_block(0, 1, 0, [(1, 0, 0)])], edits={0: {"modes": 0xFC, "lit_count": 8}})
    # Damaged real frames: nseq one more and one less, too few literals, a zero last byte, a large
    # accuracy log.
    page = text_page(7, vocabulary=10)
    good = parse_frame(compress(page, level=3))
    expect_good.append(own.add_frame(good, check_page=page))
    for edit in ({"nseq": good[0]["nseq"] + 1}, {"nseq": good[0]["nseq"] - 1}, {"lit_count": 7}):
        own.add_frame(good, edits={0: edit})
    broken = dict(good[0])
    broken["section"] = good[0]["section"][:-1] + b"\x00"
    own.add_frame([broken])
    broken = dict(good[0])
    broken["modes"] = 0x80
    broken["section"] = bytes([0x0F]) + good[0]["section"][1:]
    own.add_frame([broken])
    # A good frame after the damaged ones, then a two-block frame.
    expect_good.append(own.add_frame(good, check_page=page))
    page = text_page(31, vocabulary=6)
    expect_good.append(own.add_frame(parse_frame(compress(page, level=5, chunks=[2048])), check_page=page))
    # No bitstream after the tables.
    bits = ForwardBits(good[0]["section"], 0, len(good[0]["section"]))
    for kind, shift in (("LL", 6), ("OF", 4), ("ML", 2)):
        mode = (good[0]["modes"] >> shift) & 3
        if mode == 1:
            bits.read(8)
        elif mode == 2:
            read_distribution(bits, KINDS[kind][0], KINDS[kind][1])
            bits.align()
    broken = dict(good[0])
    broken["section"] = good[0]["section"][:bits.align()]
    own.add_frame([broken])
    assert not any(expect_good), "a frame meant to be good decoded with an error"
    own.write()

    # LARGE TABLES
    # Random bitstreams decoded through tables of every accuracy log. Most sequences stay legal,
    # because the short codes carry nearly all the weight.
    large = CaseSet("large")
    rng = random.Random(77)
    raw = {"kind": "raw", "lit_count": 1024, "literals": bytes(1024)}
    for logs in ((9, 8, 9), (8, 7, 7), (7, 6, 8), (6, 5, 5), (9, 5, 6), (5, 8, 9)):
        blocks = [raw, random_table_block(rng, logs, 80), random_table_block(rng, logs, 40, repeat=True)]
        large.add_frame(exact_streams(blocks), fill=True)
    for logs in ((9, 8, 9), (8, 5, 9)):
        large.add_frame([raw, random_table_block(rng, logs, 40, symbols=(36, 32, 53))])
    # Bitstreams steered to short codes, through predefined and own tables and then Repeat.
    for predefined in (("LL", "OF", "ML"), ("LL",), ("OF", "ML"), ("ML",), ("LL", "OF")):
        first, tables = steered_block(rng, 60, predefined=predefined)
        second, _ = steered_block(rng, 30, repeat_of=tables)
        large.add_frame([raw, first, second], fill=True)
    large.write()
    print("large tables:", large.sequence_count, "sequences", file=sys.stderr)

    # DAMAGED SECTIONS
    # Random bits of real sections are flipped, and the model decides what each frame must give.
    fuzz = CaseSet("fuzz")
    rng = random.Random(2026)
    pages = [text_page(40 + i, vocabulary=6 + 2 * i, noise=0.02 * i) for i in range(6)]
    frames = [parse_frame(compress(p, level=1 + 4 * (i % 3))) for i, p in enumerate(pages)]
    outcomes = {0: 0, 1: 0}
    for trial in range(48):
        blocks = [dict(b) for b in frames[trial % len(frames)]]
        block = next(b for b in blocks if b["kind"] == "cmp" and b["nseq"])
        section = bytearray(block["section"])
        for _ in range(1 + trial % 3):
            where = rng.randrange(min(len(section), 24)) if trial % 2 else rng.randrange(len(section))
            section[where] ^= 1 << rng.randrange(8)
        block["section"] = bytes(section)
        outcomes[1 if fuzz.add_frame(blocks) else 0] += 1
    print("fuzz outcomes (good, error):", outcomes[0], outcomes[1], file=sys.stderr)
    fuzz.write()


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import os
import random
import sys

import zstandard

PAGE = 4096
RING_BLOCK = 4080          # largest block that the 4 KB ring holds with its last word
MAGIC = b"\x28\xb5\x2f\xfd"

LIT_RAW, LIT_RLE, LIT_HUF, LIT_TREELESS, LIT_ERROR = range(5)

# FIELDS OF lit_job_t, MOST SIGNIFICANT FIRST
JOB_FIELDS = [("kind", 3), ("src_pos", 13), ("src_len", 13), ("regen", 13), ("rle_byte", 8),
              ("four_streams", 1), ("has_seq", 1), ("seq_pos", 13), ("block_end", 13), ("nseq", 17),
              ("modes", 8), ("first_block", 1), ("last_block", 1), ("open_end", 1)]


def pack_job(job):
    value = 0
    for name, width in JOB_FIELDS:
        value = (value << width) | (job.get(name, 0) & ((1 << width) - 1))
    return value


class Malformed(Exception):
    pass


# REFERENCE PARSER
# RFC 8878 frame, block and section headers, with the lane's limits on sizes.
def parse_frame(data, start):
    """Return the jobs that one frame at ring position start gives."""
    jobs = []
    first = [True]

    def issue(job):
        job["first_block"] = int(first[0])
        first[0] = False
        jobs.append(job)

    def byte_at(offset, limit=None):
        if offset >= len(data):
            raise Malformed("in_last before the end")
        if limit is not None and offset >= limit:
            raise Malformed("header past the block")
        return data[offset]

    def pos(offset):
        return (start + offset) % 8192

    try:
        for i in range(4):
            if byte_at(i) != MAGIC[i]:
                raise Malformed("magic")
        desc = byte_at(4)
        fcs_flag = desc >> 6
        single = (desc >> 5) & 1
        if fcs_flag == 0 or desc & 0x08 or desc & 0x04 or desc & 0x03:
            raise Malformed("descriptor")
        offset = 5
        if not single:
            byte_at(offset)
            offset += 1
        fcs_len = 1 << fcs_flag
        expected = (PAGE - 256) if fcs_len == 2 else PAGE
        for i in range(fcs_len):
            if byte_at(offset + i) != (expected >> (8 * i)) & 0xFF:
                raise Malformed("content size")
        offset += fcs_len

        lit_sum = 0
        while True:
            header = byte_at(offset) | byte_at(offset + 1) << 8 | byte_at(offset + 2) << 16
            offset += 3
            last = header & 1
            block_type = (header >> 1) & 3
            size = header >> 3
            content = offset
            job = {"src_pos": pos(content), "regen": size & 0x1FFF, "src_len": size & 0x1FFF}
            if block_type == 3:
                raise Malformed("reserved block type")
            if block_type == 0:
                lit_sum += size
                if size > PAGE or lit_sum > PAGE:
                    raise Malformed("raw size")
                if size > RING_BLOCK and not last:
                    raise Malformed("raw block over the ring")
                job.update(kind=LIT_RAW)
                length = size
                if size > RING_BLOCK:
                    # Passed on before its end is known: the ring cannot hold it whole.
                    job.update(block_end=pos(content + length), seq_pos=pos(content + length), last_block=1,
                               open_end=1)
                    issue(job)
                    return jobs
            elif block_type == 1:
                lit_sum += size
                if size > PAGE or lit_sum > PAGE:
                    raise Malformed("rle size")
                job.update(kind=LIT_RLE, src_len=1, rle_byte=byte_at(content, content + 1))
                length = 1
            else:
                if size > RING_BLOCK:
                    raise Malformed("compressed block over the ring")
                limit = content + size
                length = size
                b0 = byte_at(content, limit)
                lit_type = b0 & 3
                size_format = (b0 >> 2) & 3
                if lit_type < 2:
                    header_len = {1: 2, 3: 3}.get(size_format, 1)
                else:
                    header_len = {2: 4, 3: 5}.get(size_format, 3)
                value = 0
                for i in range(header_len):
                    value |= byte_at(content + i, limit) << (8 * i)
                csize = 0
                if lit_type < 2:
                    if size_format & 1 == 0:
                        regen = value >> 3
                    elif size_format == 1:
                        regen = value >> 4
                    else:
                        regen = value >> 4
                else:
                    if size_format < 2:
                        regen, csize = (value >> 4) & 0x3FF, (value >> 14) & 0x3FF
                    elif size_format == 2:
                        regen, csize = (value >> 4) & 0x3FFF, (value >> 18) & 0x3FFF
                    else:
                        regen, csize = (value >> 4) & 0x3FFFF, (value >> 22) & 0x3FFFF
                lit_pos = content + header_len
                section = regen if lit_type == 0 else 1 if lit_type == 1 else csize
                lit_sum += regen
                if lit_sum > PAGE or lit_pos + section > limit:
                    raise Malformed("literal section")
                job = {"kind": lit_type, "src_pos": pos(lit_pos), "src_len": 1 if lit_type == 1 else section,
                       "regen": regen & 0x1FFF, "four_streams": int(lit_type >= 2 and size_format != 0),
                       "has_seq": 1}
                if lit_type == 1:
                    job["rle_byte"] = byte_at(lit_pos, limit)
                at = lit_pos + section
                s0 = byte_at(at, limit)
                at += 1
                if s0 == 0:
                    nseq = 0
                    if at != limit:
                        raise Malformed("bytes after an empty sequence section")
                    job["modes"] = 0
                else:
                    if s0 < 128:
                        nseq = s0
                    elif s0 < 255:
                        nseq = ((s0 - 128) << 8) + byte_at(at, limit)
                        at += 1
                    else:
                        nseq = byte_at(at, limit) + (byte_at(at + 1, limit) << 8) + 0x7F00
                        at += 2
                    modes = byte_at(at, limit)
                    at += 1
                    if modes & 3:
                        raise Malformed("modes reserved bits")
                    job["modes"] = modes
                job.update(nseq=nseq, seq_pos=pos(at))
            end = content + length
            if end > len(data) or (last and end != len(data)):
                raise Malformed("frame length")
            job["block_end"] = pos(end)
            if job.get("has_seq", 0) == 0:
                job["seq_pos"] = pos(end)
            job["last_block"] = last
            issue(job)
            if last:
                return jobs
            offset = end
    except Malformed:
        issue({"kind": LIT_ERROR, "last_block": 1})
        return jobs


# FRAME BUILDERS
def frame_header(fcs_len=2, single=True, window=0x00, desc_extra=0):
    flag = {2: 1, 4: 2, 8: 3}[fcs_len]
    desc = flag << 6 | int(single) << 5 | desc_extra
    head = MAGIC + bytes([desc])
    if not single:
        head += bytes([window])
    value = PAGE - 256 if fcs_len == 2 else PAGE
    return head + value.to_bytes(fcs_len, "little")


def block(block_type, content, last, size=None):
    size = len(content) if size is None else size
    return (size << 3 | block_type << 1 | int(last)).to_bytes(3, "little") + content


def raw_block(data, last):
    return block(0, data, last)


def rle_block(value, count, last):
    return block(1, bytes([value]), last, size=count)


def lit_header(lit_type, regen, csize=0, size_format=None):
    if lit_type < 2:
        if size_format is None:
            size_format = 0 if regen < 32 else 1 if regen < 4096 else 3
        if size_format in (0, 2):
            return bytes([regen << 3 | size_format << 2 | lit_type])
        if size_format == 1:
            return (regen << 4 | 1 << 2 | lit_type).to_bytes(2, "little")
        return (regen << 4 | 3 << 2 | lit_type).to_bytes(3, "little")
    if size_format is None:
        largest = max(regen, csize)
        size_format = 1 if largest < 1024 else 2 if largest < 16384 else 3
    shift, length = {0: (10, 3), 1: (10, 3), 2: (14, 4), 3: (18, 5)}[size_format]
    return (csize << (4 + shift) | regen << 4 | size_format << 2 | lit_type).to_bytes(length, "little")


def seq_header(nseq, modes=0):
    if nseq == 0:
        return b"\x00"
    if nseq < 128:
        head = bytes([nseq])
    elif nseq < 0x7F00:
        head = bytes([128 + (nseq >> 8), nseq & 0xFF])
    else:
        head = b"\xff" + (nseq - 0x7F00).to_bytes(2, "little")
    return head + bytes([modes])


def compressed_block(lit_type, regen, lit_bytes, nseq, modes, tail, last, size_format=None):
    if lit_type < 2:
        head = lit_header(lit_type, regen, size_format=size_format)
    else:
        head = lit_header(lit_type, regen, len(lit_bytes), size_format)
    return block(2, head + lit_bytes + seq_header(nseq, modes) + tail, last)


def text_page(rng, words=("page", "block", "lane", "ring", "frame", "literal", "match", "offset")):
    out = bytearray()
    while len(out) < PAGE:
        out += (rng.choice(words) + " ").encode()
        if rng.random() < 0.05:
            out += str(rng.randrange(100000)).encode()
    return bytes(out[:PAGE])


def real_frames(rng):
    frames = []
    plain = zstandard.ZstdCompressor(level=3, write_content_size=True, write_checksum=False)
    frames.append(("text level 3", plain.compress(text_page(rng))))
    frames.append(("random page", plain.compress(rng.randbytes(PAGE))))
    frames.append(("zero page", plain.compress(bytes(PAGE))))
    for level in (1, 9, 19):
        squeeze = zstandard.ZstdCompressor(level=level, write_content_size=True, write_checksum=False)
        frames.append((f"text level {level}", squeeze.compress(text_page(rng))))
    params = zstandard.ZstdCompressionParameters.from_level(5, window_log=10, write_content_size=True,
                                                           write_checksum=False)
    windowed = zstandard.ZstdCompressor(compression_params=params)
    frames.append(("window descriptor", windowed.compress(text_page(rng))))

    # Several blocks in one frame, with raw, RLE and compressed content
    for parts in ((1000, 1500, 1596), (512, 512, 512, 512, 2048), (3000, 1096)):
        page = bytearray()
        for n, length in enumerate(parts):
            kind = (n + len(parts)) % 3
            if kind == 0:
                page += text_page(rng)[:length]
            elif kind == 1:
                page += rng.randbytes(length)
            else:
                page += bytes([rng.randrange(256)]) * length
        streaming = zstandard.ZstdCompressor(level=3, write_content_size=True, write_checksum=False)
        compressor = streaming.compressobj(size=PAGE)
        out = b""
        at = 0
        for length in parts:
            out += compressor.compress(bytes(page[at:at + length]))
            out += compressor.flush(zstandard.COMPRESSOBJ_FLUSH_BLOCK)
            at += length
        out += compressor.flush()
        frames.append((f"blocks {parts}", out))
    return frames


def built_frames(rng):
    frames = []
    text = text_page(rng)

    frames.append(("fcs 4 bytes, raw and rle",
                   frame_header(4) + raw_block(text[:1000], 0) + rle_block(0x5A, 2000, 0)
                   + raw_block(text[:1096], 1)))
    frames.append(("fcs 8 bytes, window", frame_header(8, single=False, window=0x48)
                   + rle_block(7, 4096, 1)))
    frames.append(("raw literals, no sequences",
                   frame_header() + compressed_block(0, 4000, text[:4000], 0, 0, b"", 0)
                   + raw_block(text[:96], 1)))
    frames.append(("literal formats",
                   frame_header()
                   + compressed_block(0, 20, text[:20], 5, 0x00, rng.randbytes(9), 0, size_format=0)
                   + compressed_block(0, 17, text[:17], 5, 0x54, rng.randbytes(9), 0, size_format=2)
                   + compressed_block(0, 300, text[:300], 300, 0xFC, rng.randbytes(40), 0, size_format=3)
                   + compressed_block(1, 1000, bytes([0x33]), 0x7F00 + 5, 0x40, rng.randbytes(30), 0)
                   + compressed_block(2, 900, rng.randbytes(200), 60, 0x08, rng.randbytes(90), 0,
                                      size_format=0)
                   + compressed_block(3, 900, rng.randbytes(150), 130, 0x10, rng.randbytes(50), 0,
                                      size_format=1)
                   + compressed_block(2, 859, rng.randbytes(1100), 2, 0xA8, rng.randbytes(10), 0,
                                      size_format=2)
                   + compressed_block(3, 100, rng.randbytes(20), 1, 0x00, rng.randbytes(3), 1,
                                      size_format=3)))
    frames.append(("literal sum of exactly 4096", frame_header() + rle_block(2, 96, 0)
                   + compressed_block(2, 4000, rng.randbytes(300), 10, 0, rng.randbytes(20), 1)))
    frames.append(("largest compressed block", frame_header()
                   + compressed_block(0, 4000, text[:4000], 1, 0, rng.randbytes(4080 - 4004), 1)))

    # MALFORMED FRAMES
    good = frame_header() + raw_block(text[:4000], 0) + raw_block(text[:96], 1)
    frames.append(("bad magic", b"\x28\xb5\x2f\xfe" + good[4:]))
    frames.append(("dictionary", frame_header(desc_extra=1) + good[7:]))
    frames.append(("no content size", MAGIC + b"\x00\x40" + good[7:]))
    frames.append(("content size 4095", MAGIC + b"\x60\xff\x0e" + good[7:]))
    frames.append(("one-byte content size", MAGIC + b"\x20\x10" + good[7:]))
    frames.append(("content size high byte", frame_header(8)[:-1] + b"\x01" + good[7:]))
    frames.append(("checksum flag", frame_header(desc_extra=4) + good[7:]))
    frames.append(("reserved bit", frame_header(desc_extra=8) + good[7:]))
    frames.append(("reserved block type", frame_header() + block(3, text[:100], 1)))
    frames.append(("raw block over 4096", frame_header() + block(0, text[:100], 1, size=5000)))
    frames.append(("rle block over 4096", frame_header() + rle_block(1, 5000, 1)))
    frames.append(("raw block over the ring, not last",
                   frame_header() + raw_block(text[:4090], 0) + raw_block(text[:6], 1)))
    frames.append(("compressed block over the ring", frame_header()
                   + compressed_block(0, 4000, text[:4000], 1, 0, rng.randbytes(85), 1)))
    frames.append(("literals past the block", frame_header()
                   + block(2, lit_header(2, 500, 300) + rng.randbytes(200), 1)))
    frames.append(("raw literals past the block", frame_header()
                   + block(2, lit_header(0, 500) + text[:100], 1)))
    frames.append(("literal header past the block", frame_header() + block(2, b"\x0e\x00", 1)))
    frames.append(("sequence header past the block", frame_header()
                   + block(2, lit_header(0, 10) + text[:10], 1)))
    frames.append(("sequence count past the block", frame_header()
                   + block(2, lit_header(0, 10) + text[:10] + b"\xff\x01", 1)))
    frames.append(("literal header past a middle block", frame_header() + block(2, b"\x0e\x00", 0)
                   + raw_block(text[:50], 1)))
    frames.append(("sequence header past a middle block", frame_header()
                   + block(2, lit_header(0, 10) + text[:10], 0) + raw_block(text[:50], 1)))
    frames.append(("modes past a middle block", frame_header()
                   + block(2, lit_header(0, 10) + text[:10] + b"\x05", 0) + raw_block(text[:50], 1)))
    frames.append(("modes reserved bits", frame_header()
                   + compressed_block(0, 10, text[:10], 3, 0x01, rng.randbytes(5), 1)))
    frames.append(("bytes after no sequences", frame_header()
                   + compressed_block(0, 10, text[:10], 0, 0, b"\x00\x00", 1)))
    frames.append(("literal sum, raw blocks", frame_header() + raw_block(text[:3000], 0)
                   + raw_block(text[:1097], 1)))
    frames.append(("literal sum, compressed", frame_header() + rle_block(2, 100, 0)
                   + compressed_block(2, 4000, rng.randbytes(300), 10, 0, rng.randbytes(20), 1)))
    frames.append(("empty frame", b""))
    frames.append(("cut in the frame header", frame_header()[:6]))
    frames.append(("cut in a block header", frame_header() + raw_block(text[:100], 0) + b"\x01\x02"))
    frames.append(("cut in a raw block", (frame_header() + raw_block(text[:2000], 1))[:1500]))
    frames.append(("cut in a compressed block", (frame_header()
                   + compressed_block(0, 3000, text[:3000], 10, 0, rng.randbytes(50), 1))[:2900]))
    frames.append(("no last block", frame_header() + raw_block(text[:100], 0)))
    frames.append(("bytes after the last block", good + b"\x01\x02\x03\x04\x05"))
    frames.append(("long tail after the last block", frame_header()
                   + compressed_block(0, 3000, text[:3000], 10, 0, rng.randbytes(50), 1)
                   + rng.randbytes(3000)))
    frames.append(("skippable frame", b"\x50\x2a\x4d\x18" + good[4:]))
    return frames


def main():
    out_dir = os.path.dirname(os.path.abspath(__file__))
    rng = random.Random(20261223)
    cases = real_frames(rng) + built_frames(rng)

    # Good and malformed frames are interleaved, so that each malformed frame has a good one after it.
    good = [c for c in cases if parse_frame(c[1], 0)[-1]["kind"] != LIT_ERROR]
    bad = [c for c in cases if parse_frame(c[1], 0)[-1]["kind"] == LIT_ERROR]
    order = []
    for i in range(max(len(good), len(bad))):
        if i < len(bad):
            order.append(bad[i])
        order.append(good[i % len(good)])

    stream = []
    jobs = []
    names = []
    position = 0
    for name, data in order:
        frame_jobs = parse_frame(data, position % 8192)
        stream.append(data)
        jobs += frame_jobs
        names.append(f"// frame {len(names)}: {name}, {len(data)} bytes at {position % 8192}, "
                     f"{len(frame_jobs)} jobs")
        position = (position + len(data) + 15) // 16 * 16

    with open(os.path.join(out_dir, "frames.hex"), "w") as f:
        f.write("// Generated by gen_parse_cases.py: each frame is a 3-byte length, then its bytes.\n")
        f.write("\n".join(names) + "\n")
        for data in stream:
            f.write(" ".join(f"{b:02x}" for b in len(data).to_bytes(3, "little")) + "\n")
            for i in range(0, len(data), 32):
                f.write(" ".join(f"{b:02x}" for b in data[i:i + 32]) + "\n")
        f.write("ff ff ff\n")

    with open(os.path.join(out_dir, "jobs.hex"), "w") as f:
        f.write("// Generated by gen_parse_cases.py: expected lit_job_t values in order, then all ones.\n")
        for job in jobs:
            f.write(f"{pack_job(job):027x}\n")
        f.write("3" + "f" * 26 + "\n")

    errors = sum(1 for job in jobs if job["kind"] == LIT_ERROR)
    print(f"{len(order)} frames, {len(jobs)} jobs, {errors} errors, {sum(map(len, stream))} bytes",
          file=sys.stderr)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "tests", "cases"))

import zstandard  # noqa: E402

import gen_frames  # noqa: E402
import zdec_model as model  # noqa: E402

PAGE_BYTES = model.PAGE_BYTES
LEVELS = (-7, -1, 1, 2, 3, 5, 9, 15, 19, 22)

# Errors that the library does not raise: it reads one frame and ignores what
# follows, it takes frames without a content size, and its fast Huffman decoder
# does not check that a stream is exactly consumed.
LIBRARY_ACCEPTS = {"bytes_after_last_block", "content_size", "huffman_stream"}
# Blocks over the frame ring's 4,080 bytes are legal Zstandard, so the library decodes them; the lane
# rejects those over 4,096 like the library, and the others by the ring rule alone.
RING_ONLY = "block_size"


# SOURCE PAGES
def sample_pages(seed):
    rng = random.Random(seed)
    yield "zeros", bytes(PAGE_BYTES)
    yield "random", bytes(rng.randrange(256) for _ in range(PAGE_BYTES))
    yield "text", gen_frames.text_page(seed)
    yield "sentences", gen_frames.sentence_page(seed)
    runs = bytearray()
    while len(runs) < PAGE_BYTES:
        runs += bytes([rng.randrange(256)]) * rng.choice((1, 2, 5, 40, 300))
    yield "runs", bytes(runs[:PAGE_BYTES])
    table = bytearray()
    for index in range(PAGE_BYTES // 8):
        table += (index * rng.choice((1, 3, 1000)) + rng.randrange(16)).to_bytes(8, "little")
    yield "integers", bytes(table)
    mixed = bytearray(gen_frames.text_page(seed + 1)[:2048])
    mixed += bytes(rng.randrange(256) for _ in range(1024))
    mixed += mixed[:1024]
    yield "mixed", bytes(mixed)
    alphabet = rng.sample(range(256), rng.randint(2, 256))
    yield "skewed", gen_frames.literal_bytes(rng, PAGE_BYTES, alphabet, rng.uniform(0.2, 2.0))


def library_decode(frame):
    # The streaming decoder is used because the one-shot call allocates the
    # content size that a damaged header claims.
    decoder = zstandard.ZstdDecompressor().decompressobj()
    try:
        page = decoder.decompress(frame)
    except zstandard.ZstdError:
        return None
    return page if decoder.eof else None


# CHECKS
class Tally:
    def __init__(self):
        self.frames = 0
        self.failures = []
        self.features = {}

    def fail(self, label, text):
        self.failures.append("%s: %s" % (label, text))

    def note_features(self, blocks):
        for kind, _, count, modes in blocks:
            self.features[kind] = self.features.get(kind, 0) + 1
            if modes != "none":
                for name, shift in (("ll", 6), ("of", 4), ("ml", 2)):
                    mode = ("predefined", "rle", "fse", "repeat")[(int(modes, 16) >> shift) & 3]
                    key = "%s_%s" % (name, mode)
                    self.features[key] = self.features.get(key, 0) + 1


def check_valid(tally, label, frame, source):
    tally.frames += 1
    library = library_decode(frame)
    try:
        page, blocks = model.decode_frame(frame)
    except model.FrameError as error:
        tally.fail(label, "model reports %s" % error.args[0])
        return
    tally.note_features(blocks)
    if library is None:
        tally.fail(label, "library rejects the frame")
    elif page != library:
        tally.fail(label, "model page differs from the library's")
    if page != source:
        first = next(index for index in range(PAGE_BYTES) if page[index] != source[index])
        tally.fail(label, "model page differs from the source page from byte %d" % first)


def check_malformed(tally, label, frame, reason):
    tally.frames += 1
    page, found = model.decode_page(frame)
    if page is not None or found != reason:
        tally.fail(label, "expected error %s, model gives %s" % (reason, found or "a page"))
    library = library_decode(frame)
    ring_only = reason == RING_ONLY and library is not None and len(library) == PAGE_BYTES
    if library is not None and reason not in LIBRARY_ACCEPTS and not ring_only:
        tally.fail(label, "library accepts a frame that should fail with %s" % reason)


def check_mutated(tally, rng, frames, count):
    """Damages valid frames at random; the model and the library must agree."""
    outcomes = {}
    for _ in range(count):
        frame = bytearray(rng.choice(frames))
        for _ in range(rng.choice((1, 1, 2, 3))):
            position = rng.randrange(len(frame))
            frame[position] ^= 1 << rng.randrange(8) if rng.random() < 0.7 else rng.randrange(1, 256)
        frame = bytes(frame)
        tally.frames += 1
        library = library_decode(frame)
        page, reason = model.decode_page(frame)
        if page is not None and library is not None:
            outcome = "both pages"
            if page != library:
                tally.fail("mutated frame %s" % frame.hex(), "pages differ")
        elif page is None and library is None:
            outcome = "both errors"
        elif page is not None:
            outcome = "model page, library error"
            tally.fail("mutated frame %s" % frame.hex(), "the library rejects it")
        else:
            outcome = "model error %s, library page" % reason
            if reason not in LIBRARY_ACCEPTS:
                tally.fail("mutated frame %s" % frame.hex(), "the model rejects it with %s" % reason)
        outcomes[outcome] = outcomes.get(outcome, 0) + 1
    return outcomes


def damage(frame):
    """Flips one bit in the middle of the frame's data."""
    changed = bytearray(frame)
    changed[len(changed) // 2] ^= 0x10
    return bytes(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--mutations", type=int, default=2000)
    parser.add_argument("--damage", action="store_true",
                        help="flip a bit in the first raw-block frame, which must then fail")
    arguments = parser.parse_args()
    tally = Tally()
    valid = []

    for seed in range(arguments.seeds):
        for name, page in sample_pages(seed):
            for level in LEVELS:
                compressor = zstandard.ZstdCompressor(level=level, write_content_size=True,
                                                      write_checksum=False, write_dict_id=False)
                frame = compressor.compress(page)
                check_valid(tally, "library %s seed %d level %d" % (name, seed, level), frame, page)
                valid.append(frame)

    for name, build in gen_frames.CASES:
        for index, frame in enumerate(build()):
            label = "case %s frame %d" % (name, index)
            if frame.reason is not None:
                check_malformed(tally, label, frame.data, frame.reason)
                continue
            data = frame.data
            if arguments.damage and name == "raw" and index == 0:
                data = damage(data)
            check_valid(tally, label, data, frame.page)
            valid.append(frame.data)

    outcomes = check_mutated(tally, random.Random(1), valid, arguments.mutations)

    print("frames checked: %d" % tally.frames)
    print("features: " + ", ".join("%s %d" % item for item in sorted(tally.features.items())))
    print("mutated frames: " + ", ".join("%s %d" % item for item in sorted(outcomes.items())))
    for line in tally.failures:
        print("FAIL " + line)
    print("MODEL %s" % ("FAIL" if tally.failures else "PASS"))
    return 1 if tally.failures else 0


if __name__ == "__main__":
    sys.exit(main())

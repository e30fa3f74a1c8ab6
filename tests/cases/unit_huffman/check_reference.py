#!/usr/bin/env python3

# Compares literals.py with the zstd library on sections from the own encoder of gen_cases.py.
# Each section is wrapped in a frame whose one block holds the literals and no sequences.

import random
import zstandard

import gen_cases as gen
import literals as lit


def frame(section, regen, four):
    if four and (regen >= 1024 or len(section) >= 1024):
        header = (2 | (2 << 2) | (regen << 4) | (len(section) << 18)).to_bytes(4, "little")
    else:
        size_format = 1 if four else 0
        header = (2 | (size_format << 2) | (regen << 4) | (len(section) << 14)).to_bytes(3, "little")
    body = header + section + b"\x00"
    out = bytearray((0xFD2FB528).to_bytes(4, "little"))
    out += bytes([0x80, 0x30]) + regen.to_bytes(4, "little")
    out += ((len(body) << 3) | (2 << 1) | 1).to_bytes(3, "little") + body
    return bytes(out)


def compare(sections):
    agree = []
    differ = []
    for section, regen, four in sections:
        try:
            ours = lit.decode_job(dict(kind=lit.HUF, first=True, four=four, regen=regen), section, {})
            reason = ""
        except lit.DecodeError as error:
            ours = None
            reason = str(error)
        try:
            theirs = zstandard.ZstdDecompressor().decompress(frame(section, regen, four))
        except zstandard.ZstdError:
            theirs = None
        (agree if ours == theirs else differ).append(reason)
    return agree, differ


def main():
    rng = random.Random(77)
    sections = []
    for _ in range(300):
        weights, used = gen.deep_tree(rng, rng.choice([3, 12, 40, 90, 120]))
        four = rng.random() < 0.6
        regen = rng.randint(6, 1000 if four else 250)
        literals = [rng.choice(used) for _ in range(regen)]
        sections.append((gen.direct_section(rng, weights, literals, four), regen, four))
    for tree, weights in gen.fse_sections(rng) + gen.fse_sections(random.Random(5)):
        four = rng.random() < 0.6
        regen = rng.randint(6, 600 if four else 250)
        if weights is None:
            sections.append((tree + bytes([0x55, 0x01]), regen, four))
            continue
        used = [i for i, w in enumerate(weights) if w]
        literals = [rng.choice(used) for _ in range(regen)]
        sections.append((tree + gen.huffman_streams(literals, gen.huffman_codes(weights), four), regen, four))
    agree, differ = compare(sections)
    print(f"intact sections: {len(agree)} agree, {len(differ)} differ")

    damaged = []
    for section, regen, four in sections[:150]:
        copy = bytearray(section)
        copy[rng.randrange(len(copy))] ^= 1 << rng.randrange(8)
        damaged.append((bytes(copy), regen, four))
    agree, differ = compare(damaged)
    reasons = sorted(set(differ))
    print(f"damaged sections: {len(agree)} agree, {len(differ)} differ {reasons}")


if __name__ == "__main__":
    main()

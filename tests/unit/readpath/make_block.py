#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
from gf import GF256  # noqa: E402

ROWS = 208
COLUMNS = 182
DATA_ROWS = 192
DATA_COLUMNS = 172
PI_PARITY = 10
PO_PARITY = 16
MAX_ERRORS = 5
SCRAMBLER_PRESETS = [
    0x0001, 0x5500, 0x0002, 0x2A00, 0x0004, 0x5400, 0x0008, 0x2800,
    0x0010, 0x5000, 0x0020, 0x2001, 0x0040, 0x4002, 0x0080, 0x0005,
]


# REED-SOLOMON


def generator(parity):
    poly = [1]
    for i in range(parity):
        root = GF256.pow_alpha(i)
        product = poly + [0]
        for k in range(len(poly)):
            product[k + 1] ^= GF256.mul(poly[k], root)
        poly = product
    return poly


def encode(message, parity):
    gen = generator(parity)
    remainder = list(message) + [0] * parity
    for k in range(len(message)):
        factor = remainder[k]
        if factor:
            for m in range(1, len(gen)):
                remainder[k + m] ^= GF256.mul(gen[m], factor)
    return list(message) + remainder[len(message):]


def syndromes(codeword, count):
    result = []
    for i in range(count):
        x = GF256.pow_alpha(i)
        value = 0
        for symbol in codeword:
            value = GF256.mul(value, x) ^ symbol
        result.append(value)
    return result


def evaluate(poly, x):
    """poly[i] is the coefficient of x^i."""
    value = 0
    for coefficient in reversed(poly):
        value = GF256.mul(value, x) ^ coefficient
    return value


def decode_pi(row):
    """Row decoder with the RTL's rules: returns (row as written back, flagged)."""
    s = syndromes(row, PI_PARITY)
    if not any(s):
        return list(row), False
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    last_delta = 1
    for r in range(PI_PARITY):
        delta = s[r]
        for j in range(1, length + 1):
            if j < len(locator):
                delta ^= GF256.mul(locator[j], s[r - j])
        if delta == 0:
            shift += 1
            continue
        scale = GF256.div(delta, last_delta)
        update = [0] * shift + [GF256.mul(scale, c) for c in previous]
        new = [0] * max(len(locator), len(update))
        for k, c in enumerate(locator):
            new[k] ^= c
        for k, c in enumerate(update):
            new[k] ^= c
        if 2 * length <= r:
            previous = locator
            length = r + 1 - length
            last_delta = delta
            shift = 1
        else:
            shift += 1
        locator = new
    if length > MAX_ERRORS:
        return list(row), True
    locator = (locator + [0] * 6)[:6]
    evaluator = [0] * MAX_ERRORS
    for i in range(MAX_ERRORS):
        for j in range(i + 1):
            evaluator[i] ^= GF256.mul(locator[j], s[i - j])
    roots = []
    for j in range(COLUMNS):
        x = GF256.pow_alpha(j - (COLUMNS - 1))
        if evaluate(locator, x) == 0:
            odd = 0
            for i in (1, 3, 5):
                odd ^= GF256.mul(locator[i], GF256.pow_alpha(i * (j - (COLUMNS - 1))))
            value = GF256.div(evaluate(evaluator, x), odd) if odd else 0
            roots.append((j, value))
    if len(roots) != length:
        return list(row), True
    corrected = list(row)
    for j, value in roots:
        corrected[j] ^= value
    return corrected, False


# SECTORS AND BLOCK


def edc(data):
    register = 0
    for byte in data:
        for b in range(7, -1, -1):
            feedback = ((register >> 31) & 1) ^ ((byte >> b) & 1)
            register = (register << 1) & 0xFFFFFFFF
            if feedback:
                register ^= 0x80000011
    return register


def scramble_keys(id_byte3, count):
    register = SCRAMBLER_PRESETS[(id_byte3 >> 4) & 0xF]
    keys = []
    for _ in range(count):
        keys.append(register & 0xFF)
        for _ in range(8):
            register = ((register << 1) & 0x7FFF) | (((register >> 14) ^ (register >> 10)) & 1)
    return keys


def make_block(rng, first_sector):
    data = []
    for s in range(16):
        number = first_sector + s
        ident = [rng.randrange(256), (number >> 16) & 0xFF, (number >> 8) & 0xFF, number & 0xFF]
        header = ident + [rng.randrange(256) for _ in range(8)]
        main = [rng.randrange(256) for _ in range(2048)]
        check = edc(header + main)
        keys = scramble_keys(ident[3], 2048)
        scrambled = [m ^ k for m, k in zip(main, keys)]
        data += header + scrambled + [(check >> shift) & 0xFF for shift in (24, 16, 8, 0)]
    rows = [data[r * DATA_COLUMNS:(r + 1) * DATA_COLUMNS] for r in range(DATA_ROWS)]
    columns = [encode([rows[r][c] for r in range(DATA_ROWS)], PO_PARITY) for c in range(DATA_COLUMNS)]
    block = [encode([columns[c][r] for c in range(DATA_COLUMNS)], PI_PARITY) for r in range(ROWS)]
    for r in range(ROWS):
        assert not any(syndromes(block[r], PI_PARITY))
    for c in (0, 99, 181):
        assert not any(syndromes([block[r][c] for r in range(ROWS)], PO_PARITY))
    return block


def add_errors(rng, block, worst_last_row):
    received = [list(row) for row in block]
    for r in range(ROWS):
        draw = rng.random()
        if draw < 0.70:
            count = 0
        elif draw < 0.90:
            count = rng.randint(1, MAX_ERRORS)
        else:
            count = rng.randint(MAX_ERRORS + 1, 12)
        positions = rng.sample(range(COLUMNS), count)
        if worst_last_row and r == ROWS - 1:
            positions = [141, 149, 157, 165, 181]
        for j in positions:
            received[r][j] ^= rng.randrange(1, 256)
    return received


def recording_rows():
    order = []
    for k in range(ROWS):
        if k % 13 < 12:
            order.append(12 * (k // 13) + k % 13)
        else:
            order.append(DATA_ROWS + k // 13)
    return order


def block_stream(received):
    stream = []
    for k, r in enumerate(recording_rows()):
        for j in range(COLUMNS):
            stream.append(((1 if k == 0 and j == 0 else 0) << 8) | received[r][j])
    return stream


def drain_output(block):
    output = []
    failed = 0
    for s in range(16):
        sector = []
        for r in range(12 * s, 12 * s + 12):
            sector += block[r][:DATA_COLUMNS]
        keys = scramble_keys(sector[3], 2048)
        main = [b ^ k for b, k in zip(sector[12:2060], keys)]
        if edc(sector[:12] + main + sector[2060:]) != 0:
            failed |= 1 << s
        output += main
    return output, failed


# FILES


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Fill bench: junk, blocks 0..3 back to back (2 dropped), a partial block cut by reset, block 5.
    stream = [rng.randrange(256) for _ in range(5)]
    layout = []
    filled = 0
    flagged_total = 0
    corrected_total = 0
    for index in range(6):
        block = make_block(rng, rng.randrange(0, 1 << 20) * 16)
        received = add_errors(rng, block, worst_last_row=index in (1, 3, 5))
        part = block_stream(received)
        if index == 4:
            part = part[:3000]
            layout.append(len(stream) + 1500)
        else:
            layout.append(len(stream))
        stream += part
        if index in (2, 4):
            continue
        expected = []
        flags = []
        for r in range(ROWS):
            row, flagged = decode_pi(received[r])
            errors = sum(1 for a, b in zip(received[r], block[r]) if a != b)
            if errors <= MAX_ERRORS:
                assert row == block[r] and not flagged
                corrected_total += errors > 0
            flagged_total += flagged
            expected += row
            flags.append(int(flagged))
        write_lines(os.path.join(args.out, f"fill{filled}.hex"), expected, 2)
        write_lines(os.path.join(args.out, f"flags{filled}.hex"), flags, 1)
        filled += 1
    stream += [rng.randrange(256) for _ in range(200)]
    write_lines(os.path.join(args.out, "stream.hex"), stream, 3)
    write_lines(os.path.join(args.out, "layout.hex"), [len(stream)] + layout, 8)

    # Drain bench: a decoded block with planted EDC faults.
    block = make_block(rng, 0x3A50 * 16)
    block[2 * 12 + 3][40] ^= 0x01      # main data of sector 2
    block[7 * 12 + 11][170] ^= 0x80    # EDC byte of sector 7
    block[11 * 12][0] ^= 0x10          # sector info of sector 11
    block[13 * 12][3] ^= 0x30          # sector number of 13, other preset
    output, failed = drain_output(block)
    assert failed == (1 << 2) | (1 << 7) | (1 << 11) | (1 << 13)
    words = []
    for r in range(ROWS):
        padded = block[r] + [0, 0]
        for g in range(23):
            words.append(sum(padded[8 * g + b] << (8 * b) for b in range(8)))
    write_lines(os.path.join(args.out, "drain_block.hex"), words, 16)
    write_lines(os.path.join(args.out, "drain_output.hex"), output, 2)
    write_lines(os.path.join(args.out, "drain_fail.hex"), [failed], 4)
    print(f"stream {len(stream)} bytes, {filled} filled blocks, {corrected_total} rows corrected, "
          f"{flagged_total} rows flagged, drain EDC mask {failed:04x}")


if __name__ == "__main__":
    main()

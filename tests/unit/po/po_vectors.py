#!/usr/bin/env python3

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
from gf import GF256  # noqa: E402

ROWS = 208
COLUMNS = 182
PARITY = 16
WORDS = 23

mul = GF256.mul
inv = GF256.inv
apow = GF256.pow_alpha


# ENCODER
def generator():
    poly = [1]
    for i in range(PARITY):
        root = apow(i)
        result = [0] * (len(poly) + 1)
        for k, value in enumerate(poly):
            result[k] ^= value
            result[k + 1] ^= mul(value, root)
        poly = result
    return poly  # highest degree first


GENERATOR = generator()


def encode_column(data):
    remainder = list(data) + [0] * PARITY
    for i in range(len(data)):
        coefficient = remainder[i]
        if coefficient:
            for k in range(1, PARITY + 1):
                remainder[i + k] ^= mul(GENERATOR[k], coefficient)
    return list(data) + remainder[len(data):]


def encode_block(rng):
    block = [[0] * COLUMNS for _ in range(ROWS)]
    for c in range(COLUMNS):
        column = encode_column([rng.randrange(256) for _ in range(ROWS - PARITY)])
        for r in range(ROWS):
            block[r][c] = column[r]
    return block


# DECODER, SAME STEPS AS THE RTL
def syndromes(column):
    result = []
    for i in range(PARITY):
        value = 0
        for byte in column:
            value = mul(value, apow(i)) ^ byte
        result.append(value)
    return result


def poly_mul_trunc(a, b, length):
    result = [0] * length
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            if i + j < length:
                result[i + j] ^= mul(x, y)
    return result


def poly_eval(poly, x):
    value = 0
    for coefficient in reversed(poly):
        value = mul(value, x) ^ coefficient
    return value


def block_terms(flags):
    rows = [r for r in range(ROWS) if flags[r]]
    if len(rows) > PARITY:
        rows = []
    gamma = [1] + [0] * PARITY
    for r in rows:
        gamma = poly_mul_trunc(gamma, [1, apow(207 - r)], PARITY + 1)
    points = [apow(r + 48) for r in rows]
    odd = [poly_eval([g if k % 2 else 0 for k, g in enumerate(gamma[:16])], x) for x in points]
    coefficients = [inv(v) for v in odd]
    return rows, gamma, points, coefficients


def decode_column(column, terms):
    """Return (list of (row, error)), or None when the column fails."""
    rows, gamma, points, coefficients = terms
    f = len(rows)
    s = syndromes(column)
    if not any(s):
        return []
    t = poly_mul_trunc(s, gamma[:16], PARITY)

    # inversionless Berlekamp-Massey over T_f..T_15
    locator = [1] + [0] * 8
    previous = [1] + [0] * 7
    gamma_scale = 1
    length = 0
    for step in range(PARITY - f):
        r = f + step
        delta = 0
        for j in range(9):
            if r - j >= f:
                delta ^= mul(locator[j], t[r - j])
        updated = [mul(gamma_scale, locator[0])]
        for j in range(1, 9):
            updated.append(mul(gamma_scale, locator[j]) ^ mul(delta, previous[j - 1]))
        if delta and 2 * length <= step:
            previous = locator[:8]
            length = step + 1 - length
            gamma_scale = delta
        else:
            previous = [0] + previous[:7]
        locator = updated

    if length == 0:
        return [(rows[j], mul(poly_eval(t, points[j]), coefficients[j])) for j in range(f)]
    degree = max(j for j in range(9) if locator[j])
    if 2 * length > PARITY - f or degree != length:
        return None
    psi = poly_mul_trunc(locator, gamma[:16], PARITY + 1)
    omega = poly_mul_trunc(locator, t, PARITY)
    found = []
    for r in range(ROWS):
        x = apow(r + 48)
        if poly_eval(psi, x) == 0:
            odd = poly_eval([p if k % 2 else 0 for k, p in enumerate(psi)], x)
            found.append((r, mul(poly_eval(omega, x), inv(odd))))
    if len(found) != f + degree:
        return None
    return found


def decode_block(block, flags):
    terms = block_terms(flags)
    result = [row[:] for row in block]
    failed = 0
    for c in range(COLUMNS):
        corrections = decode_column([block[r][c] for r in range(ROWS)], terms)
        if corrections is None:
            failed += 1
            continue
        for r, e in corrections:
            result[r][c] ^= e
    return result, failed


# TEST CASES
FLAGGED_COUNTS = [1, 2, 3, 4, 8, 12, 15, 16]


# Every set holds row 0 or row 207, and from two rows on an adjacent pair.
def flagged_rows(rng, count):
    if count == 1:
        return [207]
    if count == 2:
        return [0, 1]
    if count == 3:
        return [0, 206, 207]
    start = rng.randrange(2, 205)
    rows = [0, 207, start, start + 1]
    rows += rng.sample([r for r in range(ROWS) if r not in rows], count - 4)
    return sorted(rows)


def make_case(name, seed):
    rng = random.Random(seed)
    clean = encode_block(rng)
    block = [row[:] for row in clean]
    flags = [0] * ROWS
    correctable = True

    if name == "clean":
        pass
    elif name == "erasures16":
        for r in rng.sample(range(ROWS), 16):
            flags[r] = 1
        for r in range(ROWS):
            if flags[r]:
                for c in range(COLUMNS):
                    block[r][c] ^= rng.randrange(1, 256)
    elif name == "mixed":
        flagged = rng.sample(range(ROWS), 8)
        for r in flagged:
            flags[r] = 1
        for c in range(COLUMNS):
            for r in flagged:
                if rng.random() < 0.8:
                    block[r][c] ^= rng.randrange(1, 256)
            errors = rng.choice([0, 1, 2, 3, 4, 4, 4])
            for r in rng.sample([x for x in range(ROWS) if not flags[x]], errors):
                block[r][c] ^= rng.randrange(1, 256)
    elif name == "mixed12":
        flagged = rng.sample(range(ROWS), 12)
        for r in flagged:
            flags[r] = 1
        for c in range(COLUMNS):
            for r in flagged:
                block[r][c] ^= rng.randrange(1, 256)
            errors = rng.choice([0, 1, 2, 2])
            for r in rng.sample([x for x in range(ROWS) if not flags[x]], errors):
                block[r][c] ^= rng.randrange(1, 256)
    elif name == "uncorrectable":
        correctable = False
        for c in range(COLUMNS):
            errors = rng.choice([1, 3, 8, 9, 10, 12]) if c % 3 == 0 else 0
            for r in rng.sample(range(ROWS), errors):
                block[r][c] ^= rng.randrange(1, 256)
    elif name.startswith("flagged"):
        for r in flagged_rows(rng, int(name[len("flagged"):])):
            flags[r] = 1
            for c in range(COLUMNS):
                block[r][c] ^= rng.randrange(1, 256)
    elif name == "overflow":
        for r in rng.sample(range(ROWS), 20):
            flags[r] = 1
        for c in range(COLUMNS):
            if c % 2 == 0:
                errors = rng.choice([1, 5, 8])
                for r in rng.sample(range(ROWS), errors):
                    block[r][c] ^= rng.randrange(1, 256)
    else:
        raise ValueError(name)

    decoded, failed = decode_block(block, flags)
    if correctable:
        assert decoded == clean, name
        assert failed == 0, name

    # Only errors outside the flagged rows may stall the sweep.
    errors_flagged = all(flags[r] or block[r] == clean[r] for r in range(ROWS))
    full_pace = int(errors_flagged and sum(flags) <= PARITY)
    return block, flags, decoded, failed, full_pace


def write_words(path, block):
    with open(path, "w") as handle:
        for r in range(ROWS):
            for g in range(WORDS):
                word = 0
                for b in range(8):
                    c = 8 * g + b
                    if c < COLUMNS:
                        word |= block[r][c] << (8 * b)
                handle.write("%016x\n" % word)


def main():
    out = sys.argv[1]
    names = sys.argv[2:] or ["clean", "erasures16", "mixed", "mixed12", "uncorrectable", "overflow"] + \
        ["flagged%d" % count for count in FLAGGED_COUNTS]
    for index, name in enumerate(names):
        block, flags, decoded, failed, full_pace = make_case(name, 1000 + index)
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        write_words(os.path.join(folder, "input.hex"), block)
        write_words(os.path.join(folder, "expected.hex"), decoded)
        flag_value = sum(bit << r for r, bit in enumerate(flags))
        with open(os.path.join(folder, "flags.hex"), "w") as handle:
            handle.write("%052x\n" % flag_value)
        with open(os.path.join(folder, "status.hex"), "w") as handle:
            handle.write("%02x\n%02x\n%02x\n" % (failed, sum(flags), full_pace))
        print("%-14s erasure rows %3d, failed columns %3d, sweep at full pace %s"
              % (name, sum(flags), failed, "yes" if full_pace else "no"))


if __name__ == "__main__":
    main()

ERASE, WRITE, BOTTOM, COOLING = 0, 1, 2, 3

NCO_1X = round(2 ** 32 * 817.5e3 / 106e6)


def pack(delay, first_width, multipulses, multi_width, cooling):
    return delay | first_width << 3 | multipulses << 7 | multi_width << 11 | cooling << 14


def unpack(word):
    return word & 7, (word >> 3) & 15, (word >> 7) & 15, (word >> 11) & 7, (word >> 14) & 3


def mark_level(u, length, table):
    # u in eighths of T from the leading edge of a mark of `length` T
    delay, first_width, multipulses, multi_width, cooling = unpack(table[length - 3])
    end = delay + first_width
    if multipulses:
        end = max(end, 8 * multipulses + multi_width)
    if u < 0:
        return ERASE
    if u < end:
        if delay <= u < delay + first_width:
            return WRITE
        for i in range(multipulses):
            if 8 * (i + 1) <= u < 8 * (i + 1) + multi_width:
                return WRITE
        return BOTTOM
    if u < end + 4 * cooling:
        return COOLING
    return ERASE


def runs(bits):
    # (start, length, value) of each run; the stream repeats, so it must begin
    # with a space and end with a mark
    out = []
    start = 0
    for i in range(1, len(bits) + 1):
        if i == len(bits) or bits[i] != bits[start]:
            out.append((start, i - start, bits[start]))
            start = i
    return out


def last_mark_table(bits):
    # start and length of the mark that covers or precedes each bit
    table = [None] * len(bits)
    stream_runs = runs(bits)
    last = [(start - len(bits), length) for start, length, value in stream_runs if value][-1]
    for start, length, value in stream_runs:
        if value:
            last = (start, length)
        for i in range(start, start + length):
            table[i] = last
    return table


def level(eighth, bits, marks, table):
    # eighth counts from the leading edge of stream bit 0, the stream repeats
    period = 8 * len(bits)
    wrap, inside = divmod(eighth, period)
    start, length = marks[inside // 8]
    return mark_level(inside - 8 * start, length, table)


def ld_code(phase, frequency, bit_offset, bits, marks, table):
    # phase: unwrapped NCO phase of the launch cycle; bit_offset: channel bit of stream bit 0
    code = 0
    for slot in range(8):
        eighth = ((2 * phase + slot * frequency) >> 25) - 8 * bit_offset
        code |= level(eighth, bits, marks, table) << (2 * slot)
    return code


def bytes_to_bits(data):
    return [(byte >> shift) & 1 for byte in data for shift in range(7, -1, -1)]

from rs import IED_CODE, PI_CODE, PO_CODE

ROWS = 208
COLUMNS = 182
DATA_ROWS = 192
DATA_COLUMNS = 172
SECTORS = 16
SECTOR_BYTES = 2064
USER_BYTES = 2048

SCRAMBLER_PRESETS = [0x0001, 0x5500, 0x0002, 0x2A00, 0x0004, 0x5400, 0x0008, 0x2800,
                     0x0010, 0x5000, 0x0020, 0x2001, 0x0040, 0x4002, 0x0080, 0x0005]


# SCRAMBLER AND EDC
def scrambler_keys(sector_number):
    register = SCRAMBLER_PRESETS[(sector_number >> 4) & 0xF]
    keys = []
    for _ in range(USER_BYTES):
        keys.append(register & 0xFF)
        for _ in range(8):
            register = ((register << 1) & 0x7FFF) | (((register >> 14) ^ (register >> 10)) & 1)
    return keys


def edc(data):
    register = 0
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((register >> 31) & 1) ^ ((byte >> bit) & 1)
            register = (register << 1) & 0xFFFFFFFF
            if feedback:
                register ^= 0x80000011
    return register


# SECTORS AND BLOCK
def make_sector(sector_number, sector_info, copyright_bytes, user_data):
    identifier = [sector_info, (sector_number >> 16) & 0xFF, (sector_number >> 8) & 0xFF, sector_number & 0xFF]
    ied = IED_CODE.encode(identifier)[4:]
    plain = identifier + ied + list(copyright_bytes) + list(user_data)
    check = edc(plain)
    keys = scrambler_keys(sector_number)
    scrambled = [byte ^ key for byte, key in zip(user_data, keys)]
    return identifier + ied + list(copyright_bytes) + scrambled + [(check >> shift) & 0xFF for shift in (24, 16, 8, 0)]


def make_block(first_sector, user_data, rng):
    sector_data = []
    for s in range(SECTORS):
        copyright_bytes = [rng.randrange(256) for _ in range(6)]
        sector_data += make_sector(first_sector + s, 0x20, copyright_bytes, user_data[s * USER_BYTES:(s + 1) * USER_BYTES])
    block = [[0] * COLUMNS for _ in range(ROWS)]
    for r in range(DATA_ROWS):
        block[r][:DATA_COLUMNS] = sector_data[r * DATA_COLUMNS:(r + 1) * DATA_COLUMNS]
    for c in range(DATA_COLUMNS):
        column = PO_CODE.encode([block[r][c] for r in range(DATA_ROWS)])
        for r in range(DATA_ROWS, ROWS):
            block[r][c] = column[r]
    for r in range(ROWS):
        block[r] = PI_CODE.encode(block[r][:DATA_COLUMNS])
    return block


def recorded_row(k):
    return 12 * (k // 13) + k % 13 if k % 13 < 12 else DATA_ROWS + k // 13


def recording_stream(block):
    stream = []
    for k in range(ROWS):
        stream += block[recorded_row(k)]
    return stream


# DECODER
def decode_block(received):
    block = [list(row) for row in received]

    flags = []
    for r in range(ROWS):
        corrected, _ = PI_CODE.decode(block[r])
        if corrected is None:
            flags.append(r)
        else:
            block[r] = corrected

    erasures = flags if len(flags) <= PO_CODE.nroots else []
    failed_columns = 0
    for c in range(COLUMNS):
        column = [block[r][c] for r in range(ROWS)]
        corrected, _ = PO_CODE.decode(column, erasures)
        if corrected is None:
            failed_columns += 1
            continue
        for r in range(ROWS):
            block[r][c] = corrected[r]

    user = []
    edc_fail = 0
    for s in range(SECTORS):
        sector = []
        for r in range(12 * s, 12 * s + 12):
            sector += block[r][:DATA_COLUMNS]
        sector_number = (sector[1] << 16) | (sector[2] << 8) | sector[3]
        keys = scrambler_keys(sector_number)
        plain = sector[:12] + [byte ^ key for byte, key in zip(sector[12:12 + USER_BYTES], keys)] + sector[12 + USER_BYTES:]
        if edc(plain) != 0:
            edc_fail |= 1 << s
        user += plain[12:12 + USER_BYTES]
    return {"user": user, "edc_fail": edc_fail, "po_failed": failed_columns, "pi_erasures": len(flags), "block": block}

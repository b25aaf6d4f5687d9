from rs import ADIP_CODE

UNIT_WOBBLES = 93
WORD_UNITS = 52

# first eight wobbles of a unit, 1 = inverted phase (NW)
SYNC_UNIT = [1, 1, 1, 1, 0, 0, 0, 0]
ZERO_UNIT = [1, 0, 0, 0, 1, 1, 0, 0]
ONE_UNIT = [1, 0, 0, 0, 0, 0, 1, 1]


def encode_word(data_nibbles):
    if data_nibbles[0] & 0x8:
        raise ValueError("bit 0 of an ADIP word is the sync unit and must be 0")
    return ADIP_CODE.encode(data_nibbles)


def word_bits(nibbles):
    bits = []
    for nibble in nibbles:
        bits += [(nibble >> shift) & 1 for shift in (3, 2, 1, 0)]
    return bits


def word_polarity(nibbles):
    # one entry per wobble of the 52 units
    polarity = []
    for unit, bit in enumerate(word_bits(nibbles)):
        head = SYNC_UNIT if unit == 0 else (ONE_UNIT if bit else ZERO_UNIT)
        polarity += head + [0] * (UNIT_WOBBLES - len(head))
    return polarity


def decode_word(nibbles):
    """Returns (data nibbles 0..7, nibbles corrected, uncorrectable)."""
    corrected, count = ADIP_CODE.decode(nibbles)
    if corrected is None:
        return None, 0, True
    return corrected[:8], count, False


def demodulate_units(heads):
    # heads: list of eight-wobble polarity lists; a sync head starts a word
    words = []
    current = None
    for head in heads:
        if head == SYNC_UNIT:
            current = [0]
            continue
        if current is None:
            continue
        current.append(1 if head == ONE_UNIT else 0)
        if len(current) == WORD_UNITS:
            nibbles = [int("".join(str(b) for b in current[4 * i:4 * i + 4]), 2) for i in range(13)]
            words.append(decode_word(nibbles))
            current = None
    return words

"""8b/10b code tables, character names and the CRCs of GFP-T.

The 8b/10b tables follow IEEE 802.3, clause 36.2.4 (Tables 36-1 and 36-2).
A 10-bit code is held with bit a in bit 9, the first bit on the line.
"""

HEC_POLY = 0x1021
SB_POLY = 0x941F
PFCS_POLY = 0x04C11DB7

# characters as {k, byte}, with two extra symbols of the 64B/65B code
PAD = 0x200
ERR = 0x201


def data(x, y):
    return (y << 5) | x


def control(x, y):
    return 0x100 | (y << 5) | x


K28_5 = control(28, 5)
K30_7 = control(30, 7)
D21_4 = data(21, 4)
D21_5 = data(21, 5)
D10_4 = data(10, 4)
D10_5 = data(10, 5)

# 64B/65B control codes 0 to 11, ITU-T G.7041, clause 8.1
CONTROL_CHARS = [control(28, y) for y in range(8)] + [
    control(23, 7), control(27, 7), control(29, 7), control(30, 7)]
CODE_OF_CONTROL = {char: code for code, char in enumerate(CONTROL_CHARS)}
CODE_ERR = 12
CODE_PAD = 13

# fibre channel words
IDLE = (K28_5, D21_4, D21_5, D21_5)
ARB_FF = (K28_5, data(20, 4), data(31, 4), data(31, 4))
SOF_I3 = (K28_5, D21_5, data(22, 2), data(22, 2))
SOF_N3 = (K28_5, D21_5, data(22, 1), data(22, 1))
EOF_THIRD = {"t": data(21, 3), "n": data(21, 6), "a": data(21, 7),
             "dt": data(21, 4), "rt": data(25, 4)}
FILL_WORDS = (IDLE, ARB_FF)


def char_name(char):
    if char == PAD:
        return "PAD"
    if char == ERR:
        return "10B_ERR"
    kind = "K" if char & 0x100 else "D"
    return "%s%d.%d" % (kind, char & 31, (char >> 5) & 7)


# 8b/10b sub-blocks, written for negative running disparity
CODE6 = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
CODE6_K28 = "001111"

# 3b/4b sub-blocks, indexed by the disparity after the 6b sub-block (0 negative)
CODE4_DATA = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
CODE4_ALT7 = ("0111", "1000")
CODE4_CONTROL = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]


def complement(bits):
    return "".join("1" if bit == "0" else "0" for bit in bits)


def is_valid_char(char):
    if char < 0x100:
        return True
    if char < 0x200:
        x, y = char & 31, (char >> 5) & 7
        return x == 28 or (y == 7 and x in (23, 27, 29, 30))
    return False


def encode_sub_blocks(char, disparity):
    """Return (six, four, new disparity) for a 9-bit character, disparity 0 negative, 1 positive."""
    if not is_valid_char(char):
        raise ValueError("no 8b/10b code for %s" % char_name(char))
    is_control = bool(char & 0x100)
    x, y = char & 31, (char >> 5) & 7
    six = CODE6_K28 if is_control and x == 28 else CODE6[x]
    if disparity == 1 and (six.count("1") != 3 or six == "111000"):
        six = complement(six)
    if six.count("1") != 3:
        disparity ^= 1
    if is_control:
        four = CODE4_CONTROL[y][disparity]
    elif y == 7 and ((disparity == 0 and x in (17, 18, 20)) or (disparity == 1 and x in (11, 13, 14))):
        four = CODE4_ALT7[disparity]
    else:
        four = CODE4_DATA[y][disparity]
    if four.count("1") != 2:
        disparity ^= 1
    return six, four, disparity


def encode(char, disparity):
    """Return (10-bit code, new disparity)."""
    six, four, disparity = encode_sub_blocks(char, disparity)
    return int(six + four, 2), disparity


def all_chars():
    return [char for char in range(0x200) if is_valid_char(char)]


def build_decode_table():
    table = {}
    for char in all_chars():
        for disparity in (0, 1):
            code, _ = encode(char, disparity)
            if code in table and table[code] != char:
                raise ValueError("code %03x decodes to two characters" % code)
            table[code] = char
    return table


DECODE = build_decode_table()


# CRCs, most significant bit first, initial value 0, no reflection, no final XOR

def crc_table(poly, width=16):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    table = []
    for byte in range(256):
        crc = byte << (width - 8)
        for _ in range(8):
            crc = ((crc << 1) ^ poly) & mask if crc & top else (crc << 1) & mask
        table.append(crc)
    return table


_TABLES = {}


def crc16(octets, poly=HEC_POLY):
    table = _TABLES.get(poly)
    if table is None:
        table = _TABLES[poly] = crc_table(poly)
    crc = 0
    for octet in octets:
        crc = ((crc << 8) & 0xFFFF) ^ table[((crc >> 8) ^ octet) & 0xFF]
    return crc


def crc16_bits(bits, poly):
    """CRC of a bit sequence given as an integer of `bits` bits, first bit in the top."""
    value, length = bits
    crc = 0
    for index in range(length - 1, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((value >> index) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= poly
    return crc


def crc32_pfcs(octets):
    # pFCS of ITU-T G.7041, clause 6.1.2, preset to ones and complemented
    table = _TABLES.get(("crc32", PFCS_POLY))
    if table is None:
        table = _TABLES[("crc32", PFCS_POLY)] = crc_table(PFCS_POLY, 32)
    crc = 0xFFFFFFFF
    for octet in octets:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ table[((crc >> 24) ^ octet) & 0xFF]
    return crc ^ 0xFFFFFFFF

"""Character-level reference model of the GFP-T data path of gfpt_demap.

Frame formats follow ITU-T G.7041 (core header, clause 6.1.1; payload area,
clause 6.1.2; idle frame, clause 6.2.1; delineation, clause 6.3.1; GFP-T,
clause 8.1).
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tables import (
    ARB_FF, CODE_ERR, CODE_OF_CONTROL, CODE_PAD, CONTROL_CHARS, D10_4, D10_5, D21_4, D21_5,
    DECODE, EOF_THIRD, ERR, FILL_WORDS, HEC_POLY, IDLE, K28_5, K30_7, PAD, SB_POLY, SOF_I3,
    crc16, crc32_pfcs, encode)

CLIENTS = 24
WORD_BYTES = 16
SB_BYTES = 67
SB_BITS = 536
SB_CHECKED_BITS = 520
SCRAMBLER_DELAY = 43
HEADER_XOR = bytes([0xB6, 0xAB, 0x31, 0xE0])
UPI_FIBRE_CHANNEL = 0x03
LANE_CLIENT_LIMIT = 12
HIGH_MARK = 80
LOW_MARK = 48
COUNTER_MAX = 0xFFFF
REVISION = 0x0102

HUNT, PRESYNC, SYNC = "hunt", "presync", "sync"


# client character streams

class ClientSource:
    """Fibre Channel-like character stream with the client's own running disparity."""

    def __init__(self, rng):
        self.rng = rng
        self.chars = []
        self.disparity = 0

    def put(self, chars):
        for char in chars:
            _, self.disparity = encode(char, self.disparity)
            self.chars.append(char)

    def idle(self, count=1):
        for _ in range(count):
            self.put(IDLE)

    def arb(self, count=1):
        for _ in range(count):
            self.put(ARB_FF)

    def eof(self, kind="n"):
        # the transmitter picks the second character from its disparity
        third = EOF_THIRD[kind]
        second = D21_4 if self.disparity == 0 else D21_5
        self.put((K28_5, second, third, third))

    def frame(self, data_words, sof=SOF_I3, eof="n"):
        self.put(sof)
        self.put([self.rng.randrange(256) for _ in range(4 * data_words)])
        self.eof(eof)


def eof_reselect(word, disparity, rule="model"):
    """Return the word with the second character of an EOF chosen from the disparity.

    The model rule takes a word as an EOF when its third character is a data
    character D.x.3, D.x.4, D.x.6 or D.x.7, which leaves out IDLE and every
    SOF. The rule "loose" takes any third character but D21.5, which also
    matches the SOF words.
    """
    if len(word) != 4 or word[0] != K28_5:
        return tuple(word)
    second = word[1]
    if second in (D21_4, D21_5):
        pair = (D21_4, D21_5)
    elif second in (D10_4, D10_5):
        pair = (D10_4, D10_5)
    else:
        return tuple(word)
    if rule == "loose":
        is_eof = word[2] != D21_5
    else:
        is_eof = word[2] < 0x100 and (word[2] >> 5) in (3, 4, 6, 7)
    if not is_eof:
        return tuple(word)
    return (K28_5, pair[disparity], word[2], word[3])


def encode_word(word, disparity):
    code = 0
    for char in word:
        char = K30_7 if char == ERR else char
        ten, disparity = encode(char, disparity)
        code = (code << 10) | ten
    return code, disparity


def decode_word(code):
    chars = []
    for index in range(4):
        ten = (code >> (30 - 10 * index)) & 0x3FF
        chars.append(DECODE.get(ten))
    return chars


# 64B/65B blocks and superblocks

def encode_block(chars):
    """Eight characters (9-bit, PAD or ERR) to (flag, 8 octets)."""
    assert len(chars) == 8
    if all(char < 0x100 for char in chars):
        return 0, bytes(chars)
    controls = []
    octets = []
    for position, char in enumerate(chars):
        if char < 0x100:
            octets.append(char)
        else:
            if char == PAD:
                code = CODE_PAD
            else:
                code = CODE_OF_CONTROL.get(char, CODE_ERR)
            controls.append((position, code))
    head = []
    for index, (position, code) in enumerate(controls):
        more = 1 if index < len(controls) - 1 else 0
        head.append((more << 7) | (position << 4) | code)
    return 1, bytes(head + octets)


def decode_block(flag, octets):
    """(flag, 8 octets) to eight characters; PAD stands for 65B_PAD."""
    if not flag:
        return list(octets)
    count = 8
    for index in range(8):
        if not octets[index] & 0x80:
            count = index + 1
            break
    codes = {}
    for index in range(count):
        position = (octets[index] >> 4) & 7
        codes.setdefault(position, octets[index] & 15)
    chars = []
    source = count
    for position in range(8):
        if position in codes:
            code = codes[position]
            if code < 12:
                chars.append(CONTROL_CHARS[code])
            elif code == CODE_PAD:
                chars.append(PAD)
            else:
                chars.append(ERR)
        else:
            chars.append(octets[source] if source < 8 else ERR)
            source += 1
    return chars


def make_superblock(chars, poly=SB_POLY):
    assert len(chars) == 64
    payload = bytearray()
    flags = 0
    for block in range(8):
        flag, octets = encode_block(chars[8 * block:8 * block + 8])
        payload += octets
        flags |= flag << (7 - block)
    payload.append(flags)
    crc = crc16(payload, poly)
    return bytes(payload) + bytes([crc >> 8, crc & 0xFF])


def split_superblock(superblock):
    flags = superblock[64]
    chars = []
    for block in range(8):
        chars += decode_block((flags >> (7 - block)) & 1, superblock[8 * block:8 * block + 8])
    return chars


def fill_superblocks(chars, count, lead_pads=()):
    """Cut a character list into `count` superblocks; superblock i starts with lead_pads[i] pads.

    Returns the superblocks' character lists and the characters left over.
    """
    blocks = []
    rest = list(chars)
    for index in range(count):
        pads = lead_pads[index] if index < len(lead_pads) else 0
        take = 64 - pads
        content = [PAD] * pads + rest[:take]
        rest = rest[take:]
        content += [PAD] * (64 - len(content))
        blocks.append(content)
    return blocks, rest


# syndromes of the superblock CRC

def bit_syndrome(position, poly):
    """Syndrome of a flip at line bit `position` (0 = first bit) of a superblock."""
    if position >= SB_CHECKED_BITS:
        return 1 << (SB_BITS - 1 - position)
    vector = bytearray(65)
    vector[position // 8] = 0x80 >> (position % 8)
    return crc16(vector, poly)


def syndrome_table(poly=SB_POLY):
    """Map syndrome to the line bit positions it corrects (single, then pairs i, i+43)."""
    single = [bit_syndrome(position, poly) for position in range(SB_BITS)]
    table = {}
    collisions = []
    for position in range(SB_BITS):
        key = single[position]
        if key in table or key == 0:
            collisions.append((position,))
        table.setdefault(key, (position,))
    for position in range(SB_BITS - SCRAMBLER_DELAY):
        key = single[position] ^ single[position + SCRAMBLER_DELAY]
        if key in table or key == 0:
            collisions.append((position, position + SCRAMBLER_DELAY))
        table.setdefault(key, (position, position + SCRAMBLER_DELAY))
    return table, collisions


def header_syndrome_table(poly=HEC_POLY):
    table = {}
    for position in range(32):
        if position < 16:
            key = crc16(((1 << (15 - position)) & 0xFFFF).to_bytes(2, "big"), poly)
        else:
            key = 1 << (31 - position)
        table[key] = position
    return table


# scrambler

class Scrambler:
    """Self-synchronous x^43 + 1 scrambler of the payload area, ITU-T G.7041, clause 6.1.2."""

    MASK = (1 << SCRAMBLER_DELAY) - 1

    def __init__(self):
        self.history = 0

    def scramble(self, octets):
        out = bytearray()
        for octet in octets:
            line = octet ^ ((self.history >> (SCRAMBLER_DELAY - 8)) & 0xFF)
            self.history = ((self.history << 8) | line) & self.MASK
            out.append(line)
        return bytes(out)

    def descramble_octet(self, line):
        octet = line ^ ((self.history >> (SCRAMBLER_DELAY - 8)) & 0xFF)
        self.history = ((self.history << 8) | line) & self.MASK
        return octet


# mapper

def core_header(pli, poly=HEC_POLY):
    chec = crc16(pli.to_bytes(2, "big"), poly)
    plain = pli.to_bytes(2, "big") + chec.to_bytes(2, "big")
    return bytes(a ^ b for a, b in zip(plain, HEADER_XOR))


def payload_header(upi, pfi=0, pti=0, exi=0, poly=HEC_POLY):
    kind = (pti << 13) | (pfi << 12) | (exi << 8) | upi
    thec = crc16(kind.to_bytes(2, "big"), poly)
    return kind.to_bytes(2, "big") + thec.to_bytes(2, "big")


class Mapper:
    """GFP-T mapper of one client, with its own continuous payload scrambler."""

    def __init__(self, upi=UPI_FIBRE_CHANNEL, sb_poly=SB_POLY, hec_poly=HEC_POLY):
        self.upi = upi
        self.sb_poly = sb_poly
        self.hec_poly = hec_poly
        self.scrambler = Scrambler()
        self.stream = bytearray()
        self.headers = []
        self.frames = []

    def idle(self, count=1):
        for _ in range(count):
            self.headers.append(len(self.stream))
            self.stream += HEADER_XOR

    def frame(self, superblocks, pfi=0, pti=0, exi=0, upi=None, tail=None, next_offset=None):
        """Append one frame of 64-character superblocks.

        `tail` holds extra information bytes, which the demapper discards
        (fewer than 67). By default their count keeps the stream on a 4-byte
        boundary, or places the next header at word offset `next_offset`.
        """
        upi = self.upi if upi is None else upi
        start = len(self.stream)
        if tail is None:
            length = start + 8 + 4 * pfi + SB_BYTES * len(superblocks)
            if next_offset is None:
                tail = bytes(-length % 4)
            else:
                tail = bytes((next_offset - length) % WORD_BYTES)
        info = b"".join(make_superblock(chars, self.sb_poly) for chars in superblocks) + bytes(tail)
        area = payload_header(upi, pfi, pti, exi, self.hec_poly) + info
        if pfi:
            area += crc32_pfcs(info).to_bytes(4, "big")
        self.headers.append(start)
        self.stream += core_header(len(area), self.hec_poly)
        self.stream += self.scrambler.scramble(area)
        self.frames.append({"start": start, "superblocks": [list(chars) for chars in superblocks],
                            "pfi": pfi, "pli": len(area), "upi": upi, "pti": pti})

    def align(self, words_after=1):
        """Idle frames up to a word boundary, then whole words of idle frames."""
        assert len(self.stream) % 4 == 0, "stream is off its 4-byte boundary"
        while len(self.stream) % WORD_BYTES:
            self.idle()
        self.idle(4 * words_after)

    def words(self):
        return [bytes(self.stream[index:index + WORD_BYTES])
                for index in range(0, len(self.stream) - WORD_BYTES + 1, WORD_BYTES)]


def flip_line_bit(stream, bit_index):
    stream[bit_index // 8] ^= 0x80 >> (bit_index % 8)


# demapper

class Context:
    def __init__(self, start):
        self.state = HUNT
        self.pending = bytearray()
        self.position = start
        self.remaining = 0
        self.area_index = 0
        self.pli = 0
        self.pfi = 0
        self.deliver = False
        self.discard = True
        self.type_bytes = bytearray()
        self.partial = bytearray()
        self.scrambler = Scrambler()


class Egress:
    """Packer and encoder of one client, without buffer occupancy."""

    def __init__(self, eof_rule="model"):
        self.eof_rule = eof_rule
        self.carry = []
        self.disparity = 0
        self.words = []
        self.word_chars = []
        self.discarded = 0

    def push(self, chars):
        for char in chars:
            if char == K28_5 and self.carry:
                self.discarded += len(self.carry)
                self.carry = []
            self.carry.append(char)
            if len(self.carry) == 4:
                self.write(self.carry)
                self.carry = []

    def write(self, word):
        word = eof_reselect(word, self.disparity, self.eof_rule)
        start = self.disparity
        code, self.disparity = encode_word(word, self.disparity)
        fill = 1 if tuple(word) in FILL_WORDS else 0
        self.words.append((fill << 41) | (start << 40) | code)
        self.word_chars.append(tuple(word))

    def clear_carry(self):
        self.carry = []


class Demapper:
    """All lanes of gfpt_demap at character level, in slot order."""

    def __init__(self, lanes=2, sb_poly=SB_POLY, hec_poly=HEC_POLY, fresh_tail_zero=False,
                 eof_rule="model"):
        self.lanes = lanes
        self.sb_poly = sb_poly
        self.hec_poly = hec_poly
        self.fresh_tail_zero = fresh_tail_zero
        self.syndromes, _ = syndrome_table(sb_poly)
        self.header_syndromes = header_syndrome_table(hec_poly)
        self.provision = [0] * CLIENTS
        self.received = [0] * CLIENTS
        self.contexts = [None] * CLIENTS
        self.egress = [Egress(eof_rule) for _ in range(CLIENTS)]
        self.counters = [[0] * 4 for _ in range(CLIENTS)]
        self.lane_drops = [0] * lanes
        self.alarms = [0] * CLIENTS
        self.superblocks = [[] for _ in range(CLIENTS)]
        self.chars = [[] for _ in range(CLIENTS)]
        self.hunt_matches = [[] for _ in range(CLIENTS)]

    # registers

    def enabled(self, client):
        return self.provision[client] & 1

    def lane_of(self, client):
        return (self.provision[client] >> 1) & 1

    def write(self, address, value):
        if address < CLIENTS:
            client = address
            value &= 0xFF03
            enable, lane = value & 1, (value >> 1) & 1
            old = self.provision[client]
            if lane >= self.lanes:
                return old
            if self.enabled(client) and enable and lane != self.lane_of(client):
                return old
            if enable and self.lanes == 2:
                others = sum(1 for other in range(CLIENTS) if other != client
                             and self.enabled(other) and self.lane_of(other) == lane)
                if others >= LANE_CLIENT_LIMIT:
                    return old
            self.provision[client] = value
            if (old ^ value) & 3:
                self.contexts[client] = None
                self.egress[client].clear_carry()
            return value
        return 0

    def read(self, address):
        if address < CLIENTS:
            return self.provision[address]
        if 0x100 <= address < 0x100 + 4 * CLIENTS:
            client, index = divmod(address - 0x100, 4)
            value = self.counters[client][index]
            self.counters[client][index] = 0
            return value
        if 0x180 <= address < 0x180 + self.lanes:
            value = self.lane_drops[address - 0x180]
            self.lane_drops[address - 0x180] = 0
            return value
        if address == 0x1F0:
            return self.lanes
        if address == 0x1F1:
            return REVISION
        return 0

    def count(self, client, index, events=1):
        self.counters[client][index] = min(COUNTER_MAX, self.counters[client][index] + events)

    def stat_sync(self):
        value = 0
        for client in range(CLIENTS):
            context = self.contexts[client]
            if self.enabled(client) and context is not None and context.state == SYNC:
                value |= 1 << client
        return value

    # payload input

    def slot(self, lane, valid, client, word):
        if not valid:
            return
        if client >= CLIENTS:
            # an ID of 24 to 31 is dropped and not counted (release 1.2)
            return
        self.received[client] += 1
        if not self.enabled(client) or self.lane_of(client) != lane:
            self.lane_drops[lane] = min(COUNTER_MAX, self.lane_drops[lane] + 1)
            return
        start = WORD_BYTES * (self.received[client] - 1)
        context = self.contexts[client]
        if context is None:
            context = self.contexts[client] = Context(start)
            if self.fresh_tail_zero:
                context.pending += bytes(3)
                context.position -= 3
        context.pending += word
        self.run(client, context)

    def run(self, client, context):
        while True:
            if context.state != HUNT and context.remaining:
                take = min(context.remaining, len(context.pending))
                if not take:
                    return
                for line in context.pending[:take]:
                    self.area_octet(client, context, line)
                del context.pending[:take]
                context.position += take
                context.remaining -= take
                if context.remaining == 0:
                    context.partial.clear()
                continue
            if len(context.pending) < 4:
                return
            header = bytes(a ^ b for a, b in zip(context.pending[:4], HEADER_XOR))
            pli = int.from_bytes(header[:2], "big")
            syndrome = crc16(header[:2], self.hec_poly) ^ int.from_bytes(header[2:], "big")
            if context.state == HUNT:
                if syndrome == 0:
                    self.hunt_matches[client].append(context.position)
                    self.start_frame(context, pli, PRESYNC, deliver=False)
                else:
                    del context.pending[:1]
                    context.position += 1
                continue
            if syndrome and context.state == SYNC and syndrome in self.header_syndromes:
                bit = self.header_syndromes[syndrome]
                if bit < 16:
                    pli ^= 1 << (15 - bit)
                self.count(client, 0)
                syndrome = 0
            if syndrome == 0:
                self.start_frame(context, pli, SYNC, deliver=True)
                continue
            if context.state == SYNC:
                self.count(client, 0)
                self.alarms[client] += 1
            context.state = HUNT
            del context.pending[:1]
            context.position += 1

    def start_frame(self, context, pli, state, deliver):
        context.state = state
        del context.pending[:4]
        context.position += 4
        context.remaining = pli
        context.pli = pli
        context.area_index = 0
        context.deliver = deliver
        context.discard = True
        context.type_bytes.clear()
        context.partial.clear()

    def area_octet(self, client, context, line):
        octet = context.scrambler.descramble_octet(line)
        index = context.area_index
        context.area_index += 1
        if index < 4:
            context.type_bytes.append(octet)
            if index == 3:
                self.check_payload_header(client, context)
            return
        if context.pfi and index >= context.pli - 4:
            return
        if context.discard:
            return
        context.partial.append(octet)
        if len(context.partial) == SB_BYTES:
            self.superblock(client, bytes(context.partial))
            context.partial.clear()

    def check_payload_header(self, client, context):
        kind = int.from_bytes(context.type_bytes[:2], "big")
        thec = int.from_bytes(context.type_bytes[2:], "big")
        context.pfi = (kind >> 12) & 1
        good = (crc16(context.type_bytes[:2], self.hec_poly) == thec
                and kind >> 13 == 0
                and (kind >> 8) & 15 == 0
                and kind & 0xFF == self.provision[client] >> 8)
        context.discard = not (good and context.deliver)

    def superblock(self, client, received):
        syndrome = crc16(received[:65], self.sb_poly) ^ int.from_bytes(received[65:], "big")
        corrected = False
        uncorrectable = False
        block = bytearray(received)
        if syndrome:
            positions = self.syndromes.get(syndrome)
            if positions is None:
                uncorrectable = True
            else:
                corrected = True
                for position in positions:
                    if position < SB_CHECKED_BITS:
                        block[position // 8] ^= 0x80 >> (position % 8)
        if corrected:
            self.count(client, 1)
        if uncorrectable:
            self.count(client, 2)
            self.alarms[client] += 1
            chars = [ERR] * 64
        else:
            chars = split_superblock(block)
        self.superblocks[client].append({"data": bytes(block[:64]), "flags": block[64],
                                         "corrected": corrected, "uncorrectable": uncorrectable})
        chars = [char for char in chars if char != PAD]
        self.chars[client] += chars
        self.egress[client].push(chars)


# calendar

def calendar(schedule, words):
    """Slots per cycle from a schedule of entries per lane per cycle.

    `words` maps a client to its list of 16-byte words, taken in order. An
    entry is None (no slot), a client id, or a pair (client id, word) that
    sends that word without taking one of the client's own.
    """
    taken = {client: 0 for client in words}
    cycles = []
    for entries in schedule:
        slots = []
        for entry in entries:
            if entry is None:
                slots.append((0, 0, bytes(WORD_BYTES)))
            elif isinstance(entry, tuple):
                slots.append((1, entry[0], bytes(entry[1])))
            elif entry in words and taken[entry] < len(words[entry]):
                slots.append((1, entry, words[entry][taken[entry]]))
                taken[entry] += 1
            elif entry in words:
                slots.append((0, 0, bytes(WORD_BYTES)))
            else:
                slots.append((1, entry, bytes([0x5A] * WORD_BYTES)))
        cycles.append(slots)
    return cycles


def fill_equivalent(expected, observed):
    """True when two stored-word lists differ only by fill words added or removed."""
    def strip(words):
        return [word for word in words if not (word >> 41) & 1]
    return strip(expected) == strip(observed)


# figures of the specification

def figures(char_rate=850e6, core_hz=1.41e9, tile_hz=212.5e6, lane_clients=12, ppm=100.0):
    sb_rate = char_rate / 64
    content_bps = char_rate * 8
    lane_bps = 128 * core_hz
    lines = []
    lines.append("client character rate          %.0f characters/s" % char_rate)
    lines.append("superblocks per second         %.0f per client" % sb_rate)
    lines.append("superblock overhead            %.4f %% (67 bytes for 64 characters)"
                 % (100 * (67 / 64 - 1)))
    lines.append("superblock stream              %.5f Gb/s per client" % (sb_rate * 536 / 1e9))
    lines.append("lane capacity                  %.2f Gb/s (128 bits at %.2f GHz)"
                 % (lane_bps / 1e9, core_hz / 1e9))
    lines.append("")
    lines.append("superblocks  pFCS  frame bytes  frame overhead %%  total overhead %%  client Gb/s"
                 "  %d clients Gb/s  idle share %%" % lane_clients)
    for count in (1, 2, 4, 8, 16, 32):
        for pfi in (0, 1):
            frame_bytes = 8 + 4 * pfi + 67 * count
            overhead = (8 + 4 * pfi) / (67 * count)
            client_bps = sb_rate / count * frame_bytes * 8
            load = lane_clients * client_bps
            total = frame_bytes / (64 * count) - 1
            lines.append("%11d  %4d  %11d  %16.3f  %16.3f  %11.4f  %15.3f  %12.2f"
                         % (count, pfi, frame_bytes, 100 * overhead, 100 * total, client_bps / 1e9,
                            load / 1e9, 100 * (1 - load / lane_bps)))
    lines.append("")
    drift = tile_hz * ppm * 1e-6
    lines.append("tile word rate                 %.1f million 40-bit words/s" % (tile_hz / 1e6))
    lines.append("core word rate per client      %.1f million words/s of characters"
                 % (char_rate / 4 / 1e6))
    lines.append("egress fill drift at %.0f ppm   %.0f words/s (one word every %.2f us)"
                 % (ppm, drift, 1e6 / drift))
    lines.append("egress fill drift at %.0f ppm   %.0f words/s (tile and client %.0f ppm apart each way)"
                 % (2 * ppm, 2 * drift, ppm))
    longest_frame_words = (2112 + 24 + 4 + 8) // 4
    lines.append("longest fibre channel frame    %d words, %.4f words of drift across it at %.0f ppm"
                 % (longest_frame_words, longest_frame_words * 2 * ppm * 1e-6, 2 * ppm))
    return "\n".join(lines) + "\n"


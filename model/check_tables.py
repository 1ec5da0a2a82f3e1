#!/usr/bin/env python3
"""Check the model's tables, a mapper-to-demapper round trip and line error correction."""

import argparse
import random
import sys

import gfpt_model as gm
import tables as tb

results = []


def check(name, passed, detail=""):
    results.append((name, bool(passed)))
    print("%s  %s%s" % ("PASS" if passed else "FAIL", name, ("  (" + detail + ")") if detail else ""))


# core header and type HEC

def check_hec(hec_poly):
    check("cHEC polynomial gives 31C3 over the ASCII digits 1 to 9",
          tb.crc16(b"123456789", hec_poly) == 0x31C3,
          "got %04X" % tb.crc16(b"123456789", hec_poly))
    idle = gm.core_header(0, hec_poly)
    check("idle frame on the line is B6 AB 31 E0", idle == bytes([0xB6, 0xAB, 0x31, 0xE0]), idle.hex())
    for pli in (0x0004, 0x0047, 0x008E, 0x010C, 0xFFFF):
        plain = bytes(a ^ b for a, b in zip(gm.core_header(pli, hec_poly), gm.HEADER_XOR))
        print("      PLI %04X  cHEC %04X  line %s" % (pli, int.from_bytes(plain[2:], "big"),
                                                    gm.core_header(pli, hec_poly).hex().upper()))
    table = gm.header_syndrome_table(hec_poly)
    check("32 single-bit header syndromes distinct and non-zero", len(table) == 32 and 0 not in table)


# superblock syndromes

def check_syndromes(sb_poly):
    table, collisions = gm.syndrome_table(sb_poly)
    singles = sum(1 for value in table.values() if len(value) == 1)
    pairs = sum(1 for value in table.values() if len(value) == 2)
    check("536 single and 493 pair superblock syndromes distinct and non-zero",
          not collisions and singles == 536 and pairs == 493,
          "%d single, %d pair, %d collisions" % (singles, pairs, len(collisions)))


# 8b/10b

def ones(code):
    return bin(code).count("1")


def check_8b10b():
    chars = tb.all_chars()
    check("256 data and 12 control characters", len(chars) == 268
          and sum(1 for char in chars if char & 0x100) == 12)
    bad_disparity = []
    flip_depends = []
    for char in chars:
        negative, after_negative = tb.encode(char, 0)
        positive, after_positive = tb.encode(char, 1)
        if 2 * ones(negative) - 10 not in (0, 2) or 2 * ones(positive) - 10 not in (0, -2):
            bad_disparity.append(tb.char_name(char))
        if (after_negative != 0) != (after_positive != 1):
            flip_depends.append(tb.char_name(char))
        balanced = ones(negative) == 5
        if balanced != (ones(positive) == 5):
            flip_depends.append(tb.char_name(char))
    check("every code has disparity 0 or 2 of the right sign, both disparities", not bad_disparity,
          " ".join(bad_disparity[:8]))
    check("disparity flip of a character independent of the starting disparity", not flip_depends,
          " ".join(flip_depends[:8]))

    codes = {}
    clash = []
    for char in chars:
        for disparity in (0, 1):
            code, _ = tb.encode(char, disparity)
            if codes.setdefault(code, char) != char:
                clash.append(tb.char_name(char))
    check("every code decodes to one character", not clash, " ".join(clash[:8]))

    long_run = []
    comma = []
    for char in chars:
        for disparity in (0, 1):
            six, four, _ = tb.encode_sub_blocks(char, disparity)
            text = six + four
            if "000000" in text or "111111" in text:
                long_run.append(tb.char_name(char))
            if ("0011111" in text or "1100000" in text) and char not in (
                    tb.control(28, 1), tb.control(28, 5), tb.control(28, 7)):
                comma.append(tb.char_name(char))
    check("no run longer than five inside a code", not long_run, " ".join(long_run[:8]))
    check("comma only in K28.1, K28.5 and K28.7", not comma, " ".join(comma[:8]))

    known = {(tb.K28_5, 0): 0b0011111010, (tb.K28_5, 1): 0b1100000101,
             (tb.data(0, 0), 0): 0b1001110100, (tb.D21_5, 0): 0b1010101010,
             (tb.data(7, 7), 0): 0b1110001110, (tb.data(17, 7), 0): 0b1000110111,
             (tb.K30_7, 0): 0b0111101000}
    wrong = [tb.char_name(char) for (char, disparity), code in known.items()
             if tb.encode(char, disparity)[0] != code]
    check("sample codes K28.5, D0.0, D21.5, D7.7, D17.7, K30.7 as tabulated", not wrong, " ".join(wrong))

    for name, word in (("IDLE", tb.IDLE), ("ARB(FF)", tb.ARB_FF)):
        kept = all(gm.encode_word(word, disparity)[1] == disparity for disparity in (0, 1))
        check("%s keeps the running disparity" % name, kept)

    rng = random.Random(7)
    frames_ok = True
    for _ in range(200):
        source = gm.ClientSource(rng)
        source.idle(2)
        start = len(source.chars)
        source.frame(rng.randrange(1, 40), eof=rng.choice(list(tb.EOF_THIRD)))
        disparity = 0
        for index in range(start, len(source.chars), 4):
            _, disparity = gm.encode_word(source.chars[index:index + 4], disparity)
        frames_ok &= disparity == 0 and source.disparity == 0
    check("complete frames from negative disparity end negative", frames_ok)

    reselect_ok = True
    for kind, third in tb.EOF_THIRD.items():
        for second in (tb.D21_4, tb.D21_5, tb.D10_4, tb.D10_5):
            for disparity in (0, 1):
                word = gm.eof_reselect((tb.K28_5, second, third, third), disparity)
                reselect_ok &= gm.encode_word(word, disparity)[1] == 0
    check("re-selected EOF ends negative from either disparity", reselect_ok)

    untouched = True
    sofs = [(tb.K28_5, tb.D21_5, tb.data(x, y), tb.data(x, y))
            for x, y in ((23, 0), (23, 1), (23, 2), (21, 1), (21, 2), (22, 1), (22, 2), (24, 2))]
    for word in [tb.IDLE, tb.ARB_FF] + sofs:
        for disparity in (0, 1):
            untouched &= gm.eof_reselect(word, disparity) == word
    check("IDLE, ARB(FF) and the eight SOF words are never re-selected", untouched)
    literal = [gm.eof_reselect(word, 0, "loose") for word in (tb.SOF_I3, tb.SOF_N3)]
    if literal != [tb.SOF_I3, tb.SOF_N3]:
        print("NOTE  a rule that accepts any third character but D21.5 turns SOFi3 into %s"
              % " ".join(tb.char_name(char) for char in literal[0]))


# 64B/65B

def check_blocks():
    rng = random.Random(11)
    pool = [tb.PAD, tb.ERR] + tb.CONTROL_CHARS
    wrong = 0
    for _ in range(5000):
        chars = [rng.choice(pool) if rng.random() < 0.3 else rng.randrange(256) for _ in range(8)]
        flag, octets = gm.encode_block(chars)
        if gm.decode_block(flag, octets) != chars:
            wrong += 1
    check("64B/65B blocks decode to their characters (5000 random blocks)", wrong == 0, "%d wrong" % wrong)


# round trip

def random_client(rng, mapper, frames):
    source = gm.ClientSource(rng)
    source.idle(rng.randrange(1, 4))
    expected = []
    # the leading idle frames bring the demapper into sync, so every data frame is delivered
    mapper.idle(rng.randrange(2, 6))
    while len(mapper.frames) < frames:
        count = rng.randrange(1, 6)
        while len(source.chars) < 64 * count + 200:
            if rng.random() < 0.7:
                source.frame(rng.randrange(1, 60), eof=rng.choice(("n", "t")))
            else:
                source.idle(rng.randrange(1, 6))
                source.arb(rng.randrange(0, 3))
        pads = [rng.choice((0, 0, 0, 1, 3, 8, 12, 16, 37)) for _ in range(count)]
        blocks, rest = gm.fill_superblocks(source.chars, count, pads)
        source.chars = rest
        mapper.frame(blocks, pfi=rng.randrange(2))
        for block in blocks:
            expected += [char for char in block if char != tb.PAD]
        if rng.random() < 0.5:
            mapper.idle(rng.randrange(1, 9))
    mapper.align(2)
    return expected


def normalize(chars):
    out = list(chars)
    for index in range(0, len(out) - 3):
        if out[index] == tb.K28_5 and out[index + 1] in (tb.D21_5, tb.D10_5):
            if out[index + 2] < 0x100 and (out[index + 2] >> 5) in (3, 4, 6, 7):
                out[index + 1] = tb.D21_4 if out[index + 1] == tb.D21_5 else tb.D10_4
    return out


def check_round_trip(sb_poly, hec_poly, seeds=3):
    failures = []
    for seed in range(seeds):
        rng = random.Random(100 + seed)
        demapper = gm.Demapper(lanes=2, sb_poly=sb_poly, hec_poly=hec_poly)
        words = {}
        expected = {}
        for client in range(gm.CLIENTS):
            lane = client % 2
            upi = rng.choice((0x03, 0x04))
            demapper.write(client, (upi << 8) | (lane << 1) | 1)
            mapper = gm.Mapper(upi=upi)
            expected[client] = random_client(rng, mapper, rng.randrange(3, 7))
            words[client] = mapper.words()
        queues = {lane: [client for client in range(gm.CLIENTS) if client % 2 == lane] for lane in (0, 1)}
        left = {client: len(words[client]) for client in words}
        schedule = []
        while any(left.values()):
            entry = []
            for lane in (0, 1):
                waiting = [client for client in queues[lane] if left[client]]
                client = rng.choice(waiting) if waiting and rng.random() < 0.9 else None
                if client is not None:
                    left[client] -= 1
                entry.append(client)
            schedule.append(tuple(entry))
        for cycle in gm.calendar(schedule, words):
            for lane, (valid, client, word) in enumerate(cycle):
                demapper.slot(lane, valid, client, word)
        for client in range(gm.CLIENTS):
            got = demapper.chars[client]
            counters = demapper.counters[client]
            if got != expected[client]:
                failures.append("seed %d client %d: %d characters, expected %d"
                                % (seed, client, len(got), len(expected[client])))
                continue
            if counters[:3] != [0, 0, 0]:
                failures.append("seed %d client %d: counters %s" % (seed, client, counters))
            egress = demapper.egress[client]
            disparity = 0
            packed = []
            for word, chars in zip(egress.words, egress.word_chars):
                if (word >> 40) & 1 != disparity:
                    failures.append("seed %d client %d: word disparity" % (seed, client))
                    break
                code = word & ((1 << 40) - 1)
                decoded = gm.decode_word(code)
                if decoded != [tb.K30_7 if char == tb.ERR else char for char in chars]:
                    failures.append("seed %d client %d: word does not decode" % (seed, client))
                    break
                disparity = gm.encode_word(chars, disparity)[1]
                if gm.eof_reselect(chars, 1) != gm.eof_reselect(chars, 0) and disparity != 0:
                    failures.append("seed %d client %d: EOF ends positive" % (seed, client))
                    break
                packed += chars
            first = next((i for i, char in enumerate(expected[client]) if char == tb.K28_5), 0)
            tail = normalize(expected[client][first:])
            tail = tail[:len(tail) - len(tail) % 4]
            if normalize(packed[-len(tail):] if tail else []) != tail:
                failures.append("seed %d client %d: packed words differ" % (seed, client))
    check("round trip of 24 random clean clients, %d seeds, both lanes" % seeds, not failures,
          "; ".join(failures[:4]))


# one line error at each position of a superblock

def check_line_errors(sb_poly, hec_poly):
    rng = random.Random(5)
    source = gm.ClientSource(rng)
    while len(source.chars) < 3 * 64:
        source.frame(rng.randrange(1, 30))
        source.idle(2)
    blocks, _ = gm.fill_superblocks(source.chars, 3)
    mapper = gm.Mapper()
    mapper.idle(2)
    mapper.frame(blocks)
    mapper.align(1)
    start = 8 * (mapper.frames[0]["start"] + 8 + gm.SB_BYTES)
    clean = [gm.make_superblock(chars)[:65] for chars in blocks]
    failures = []
    for position in range(gm.SB_BITS):
        stream = bytearray(mapper.stream)
        gm.flip_line_bit(stream, start + position)
        demapper = gm.Demapper(lanes=1, sb_poly=sb_poly, hec_poly=hec_poly)
        demapper.write(0, (gm.UPI_FIBRE_CHANNEL << 8) | 1)
        for index in range(0, len(stream), gm.WORD_BYTES):
            demapper.slot(0, 1, 0, bytes(stream[index:index + gm.WORD_BYTES]))
        got = demapper.superblocks[0]
        expected_corrected = [False, True, position >= gm.SB_BITS - gm.SCRAMBLER_DELAY]
        if len(got) != 3 or [entry["data"] + bytes([entry["flags"]]) for entry in got] != clean \
                or [entry["corrected"] for entry in got] != expected_corrected:
            failures.append(position)
    check("one line error at each of the 536 bits of a superblock corrected after descrambling",
          not failures, "%d positions fail, first %s" % (len(failures), failures[:5]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test-bad", action="store_true",
                        help="use the wrong polynomial 0x8005 for the cHEC and the superblock CRC")
    parser.add_argument("--seeds", type=int, default=3)
    args = parser.parse_args()
    sb_poly, hec_poly = (0x8005, 0x8005) if args.self_test_bad else (tb.SB_POLY, tb.HEC_POLY)

    check_hec(hec_poly)
    check_syndromes(sb_poly)
    check_8b10b()
    check_blocks()
    check_round_trip(sb_poly, hec_poly, args.seeds)
    check_line_errors(sb_poly, hec_poly)

    failed = [name for name, passed in results if not passed]
    print("%d checks, %d failed" % (len(results), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Discovery-SCL reference model

import argparse
import os
import random
import sys
import time

WIDTH_WORDS_RANGE = (8, 640)
HEIGHT_RANGE = (4, 4095)
BLEND_MAX = 8
CURV_TERMS_RANGE = (4, 8)


class Config:
    def __init__(self, width_words=640, height=2160, blend=7, curv_terms=6):
        if not CURV_TERMS_RANGE[0] <= curv_terms <= CURV_TERMS_RANGE[1]:
            raise ValueError("CURV_TERMS must be 4..8, got %d" % curv_terms)

        # keep the register field widths, then clamp as the pixel side does
        self.width_words = min(max(width_words & 0x3FF, WIDTH_WORDS_RANGE[0]), WIDTH_WORDS_RANGE[1])
        self.height = min(max(height & 0xFFF, HEIGHT_RANGE[0]), HEIGHT_RANGE[1])
        self.blend = min(blend & 0xF, BLEND_MAX)
        self.curv_terms = curv_terms

    @property
    def width(self):
        return 6 * self.width_words


# Arithmetic

def clamp10(value):
    return min(max(value, 0), 1023)


def cubic(a, b, c, d):
    # Python's >> on a negative int is an arithmetic shift, as >>> is in the RTL
    return clamp10((9 * (b + c) - (a + d) + 8) >> 4)


def blend(p, q):
    return (p + q + 1) >> 1


def term(a, b, c):
    return abs(a - 2 * b + c)


def decide(sum_a, sum_b, ratio):
    if 8 * sum_a < ratio * sum_b:
        return "A"
    if 8 * sum_b < ratio * sum_a:
        return "B"
    return "blend"


def pick(decision, value_a, value_b):
    if decision == "A":
        return value_a
    if decision == "B":
        return value_b
    return blend(value_a, value_b)


# Pixel format

def pixel_word(y, c):
    return ((c & 0x3FF) << 10) | (y & 0x3FF)


def pixel_fields(word):
    return word & 0x3FF, (word >> 10) & 0x3FF


def pack_quad(o_y, o_cb, o_cr, h_y, v_y, v_cb, v_cr, d_y):
    top = (pixel_word(h_y, o_cr) << 20) | pixel_word(o_y, o_cb)
    bot = (pixel_word(d_y, v_cr) << 20) | pixel_word(v_y, v_cb)
    return top, bot


def unpack_quad(top, bot):
    o_y, o_cb = pixel_fields(top)
    h_y, o_cr = pixel_fields(top >> 20)
    v_y, v_cb = pixel_fields(bot)
    d_y, v_cr = pixel_fields(bot >> 20)
    return {"O": (o_y, o_cb, o_cr), "H": h_y, "V": (v_y, v_cb, v_cr), "D": d_y}


# Frame and line control

# Returns the frames of H rows of W raw pixel words, and the complete rows of
# an unfinished last frame.
def assemble_frames(config, beats):
    width = config.width
    height = config.height
    frames = []
    rows = []
    line = []
    state = "wait_sof"

    for data, sof, eol in beats:
        data &= 0xFFFFF

        # wait for a frame start, dropping everything else
        if state == "wait_sof":
            if not sof:
                continue
            rows = []
            line = []
            state = "line"

        # drop the tail of a long line up to and including its pix_eol
        elif state in ("drop_tail", "drop_last_tail"):
            if eol:
                state = "line" if state == "drop_tail" else "wait_sof"
            continue

        # a pix_sof inside a frame is an ordinary pixel
        line.append(data)

        # pad a short line with its last pixel
        if eol and len(line) < width:
            line.extend([data] * (width - len(line)))

        if len(line) < width:
            continue

        # close the row, and the frame after row H-1
        rows.append(line)
        line = []
        if len(rows) == height:
            frames.append(rows)
            rows = []
            state = "wait_sof" if eol else "drop_last_tail"
        elif not eol:
            state = "drop_tail"

    partial = rows if state in ("line", "drop_tail") else []
    return frames, partial


def rebuild_chroma(raw_row):
    width = len(raw_row)
    luma = [word & 0x3FF for word in raw_row]
    chroma = [(word >> 10) & 0x3FF for word in raw_row]
    cb = [0] * width
    cr = [0] * width

    # take both components of even columns
    for x in range(0, width, 2):
        cb[x] = chroma[x]
        cr[x] = chroma[x + 1]

    # rebuild odd columns from their even neighbours
    for x in range(1, width, 2):
        if x < width - 1:
            cb[x] = (cb[x - 1] + cb[x + 1] + 1) >> 1
            cr[x] = (cr[x - 1] + cr[x + 1] + 1) >> 1
        else:
            cb[x] = cb[x - 1]
            cr[x] = cr[x - 1]

    return luma, cb, cr


class Frame:
    def __init__(self, raw_rows):
        self.height = len(raw_rows)
        self.width = len(raw_rows[0])
        self.planes = {"y": [], "cb": [], "cr": []}
        for raw_row in raw_rows:
            luma, cb, cr = rebuild_chroma(raw_row)
            self.planes["y"].append(luma)
            self.planes["cb"].append(cb)
            self.planes["cr"].append(cr)

    def read(self, plane, row, column):
        row = min(max(row, 0), self.height - 1)
        column = min(max(column, 0), self.width - 1)
        return self.planes[plane][row][column]

    def y(self, row, column):
        return self.read("y", row, column)


# Pass one: D(r+1/2, k+1/2)

def diagonal_site(frame, r, k, config):
    o = frame.y
    c = k

    # sum the first N curvature terms
    def term_a(i, j):
        return term(o(i + 1, j - 1), o(i, j), o(i - 1, j + 1))

    def term_b(i, j):
        return term(o(i - 1, j - 1), o(i, j), o(i + 1, j + 1))

    centres_a = [(r, c), (r, c + 1), (r + 1, c), (r + 1, c + 1),
                 (r + 1, c - 1), (r, c + 2), (r, c - 1), (r + 1, c + 2)]
    centres_b = [(r, c), (r, c + 1), (r + 1, c), (r + 1, c + 1),
                 (r, c - 1), (r + 1, c + 2), (r, c + 2), (r + 1, c - 1)]
    n = config.curv_terms
    sum_a = sum(term_a(i, j) for i, j in centres_a[:n])
    sum_b = sum(term_b(i, j) for i, j in centres_b[:n])
    decision = decide(sum_a, sum_b, config.blend)

    # filter Y, Cb and Cr along the chosen diagonal
    taps_a = [(r + 2, c - 1), (r + 1, c), (r, c + 1), (r - 1, c + 2)]
    taps_b = [(r - 1, c - 1), (r, c), (r + 1, c + 1), (r + 2, c + 2)]
    result = []
    for plane in ("y", "cb", "cr"):
        value_a = cubic(*[frame.read(plane, i, j) for i, j in taps_a])
        value_b = cubic(*[frame.read(plane, i, j) for i, j in taps_b])
        result.append(pick(decision, value_a, value_b))
    return tuple(result), decision


# D(r+1/2, k+1/2) for k = -3 .. W+1, keyed by k
def diagonal_row(frame, r, config):
    return {k: diagonal_site(frame, r, k, config)[0] for k in range(-3, frame.width + 2)}


# Pass two: V(r+1/2, c)

def vertical_site(frame, r, c, d_row, config):
    o = frame.y

    # D(x) for x = k + 1/2 is d_row[k]
    def d_luma(k):
        return d_row[k][0]

    def d_term(k):
        return term(d_luma(k - 1), d_luma(k), d_luma(k + 1))

    def o_row_term(i):
        return term(o(i, c - 1), o(i, c), o(i, c + 1))

    def o_column_term(i, j):
        return term(o(i - 1, j), o(i, j), o(i + 1, j))

    # D-row terms at c-1/2, c+1/2, c-3/2, c+3/2 are D indices c-1, c, c-2, c+1
    terms_a = [d_term(c - 1), d_term(c), o_row_term(r), o_row_term(r + 1),
               d_term(c - 2), d_term(c + 1), o_row_term(r - 1), o_row_term(r + 2)]
    centres_b = [(r, c), (r + 1, c), (r, c - 1), (r, c + 1),
                 (r + 1, c - 1), (r + 1, c + 1), (r, c - 2), (r + 1, c + 2)]
    n = config.curv_terms
    sum_a = sum(terms_a[:n])
    sum_b = sum(o_column_term(i, j) for i, j in centres_b[:n])
    decision = decide(sum_a, sum_b, config.blend)

    # filter across D(c-3/2) .. D(c+3/2) or down O(r-1 .. r+2, c)
    result = []
    for index, plane in enumerate(("y", "cb", "cr")):
        value_a = cubic(*[d_row[k][index] for k in (c - 2, c - 1, c, c + 1)])
        value_b = cubic(*[frame.read(plane, i, c) for i in (r - 1, r, r + 1, r + 2)])
        result.append(pick(decision, value_a, value_b))
    return tuple(result), decision


# Pass two: H(r, c+1/2), luma only

def horizontal_site(frame, r, c, d_above, d_below, config):
    o = frame.y

    def row_term(i, j):
        return term(o(i, j - 1), o(i, j), o(i, j + 1))

    def column_term(i, j):
        return term(o(i - 1, j), o(i, j), o(i + 1, j))

    centres_a = [(r, c), (r, c + 1), (r + 1, c), (r + 1, c + 1),
                 (r - 1, c), (r - 1, c + 1), (r, c - 1), (r, c + 2)]
    centres_b = [(r, c), (r, c + 1), (r + 1, c), (r + 1, c + 1),
                 (r, c - 1), (r, c + 2), (r + 1, c - 1), (r + 1, c + 2)]
    n = config.curv_terms
    sum_a = sum(row_term(i, j) for i, j in centres_a[:n])
    sum_b = sum(column_term(i, j) for i, j in centres_b[:n])
    decision = decide(sum_a, sum_b, config.blend)

    value_a = cubic(o(r, c - 1), o(r, c), o(r, c + 1), o(r, c + 2))
    value_b = (d_above[c][0] + d_below[c][0] + 1) >> 1
    return pick(decision, value_a, value_b), decision


# Whole frames

def frame_quads(frame, config):
    quads = []
    d_above = None
    for r in range(frame.height):
        d_below = diagonal_row(frame, r, config)

        # row 0 takes D(1/2) in place of D(-1/2)
        if r == 0:
            d_above = d_below

        for c in range(frame.width):
            o_y = frame.read("y", r, c)
            o_cb = frame.read("cb", r, c)
            o_cr = frame.read("cr", r, c)
            h_y = horizontal_site(frame, r, c, d_above, d_below, config)[0]
            v_y, v_cb, v_cr = vertical_site(frame, r, c, d_below, config)[0]
            d_y = d_below[c][0]
            top, bot = pack_quad(o_y, o_cb, o_cr, h_y, v_y, v_cb, v_cr, d_y)
            sof = 1 if (r == 0 and c == 0) else 0
            eol = 1 if c == frame.width - 1 else 0
            quads.append((top, bot, sof, eol))
        d_above = d_below
    return quads


# Accepted beats (data, sof, eol) in, output quads (top, bot, sof, eol) out
def run(config, beats):
    frames, partial = assemble_frames(config, beats)
    quads = []
    for raw_rows in frames:
        quads.extend(frame_quads(Frame(raw_rows), config))

    # emit output row r of an unfinished frame once input row r+2 is complete
    if len(partial) > 2:
        done = len(partial) - 2
        frame = Frame(partial)
        quads.extend(frame_quads(frame, config)[:done * frame.width])
    return quads


# Case files

def read_hex_lines(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def format_beat(data, sof, eol):
    return "%06x" % ((eol << 21) | (sof << 20) | (data & 0xFFFFF))


def parse_beat(value):
    return value & 0xFFFFF, (value >> 20) & 1, (value >> 21) & 1


def format_quad(top, bot, sof, eol):
    return "%021x" % ((eol << 81) | (sof << 80) | (bot << 40) | top)


def parse_quad(value):
    mask = (1 << 40) - 1
    return value & mask, (value >> 40) & mask, (value >> 80) & 1, (value >> 81) & 1


def load_case(stem):
    width_words, height, ratio = read_hex_lines(stem + ".cfg.hex")[:3]
    beats = [parse_beat(v) for v in read_hex_lines(stem + ".in.hex")]
    expected = None
    if os.path.exists(stem + ".out.hex"):
        expected = [parse_quad(v) for v in read_hex_lines(stem + ".out.hex")]
    return Config(width_words, height, ratio), beats, expected


# Self-test

def random_beats(config, frames, seed):
    generator = random.Random(seed)
    beats = []
    for _ in range(frames):
        for row in range(config.height):
            for column in range(config.width):
                data = generator.getrandbits(20)
                beats.append((data, int(row == 0 and column == 0), int(column == config.width - 1)))
    return beats


def self_test():
    failures = 0

    def check(name, condition):
        nonlocal failures
        print("%s %s" % ("ok  " if condition else "FAIL", name))
        if not condition:
            failures += 1

    # check the arithmetic
    check("cubic of a ramp", cubic(100, 200, 300, 400) == 250)
    check("cubic clamps low", cubic(0, 0, 0, 1023) == 0)
    check("cubic clamps high", cubic(1023, 1023, 1023, 0) == 1023)
    check("blend rounds up", blend(3, 4) == 4)
    check("decision at K=8 ties", decide(5, 5, 8) == "blend")

    # check a flat frame stays flat
    config = Config(8, 4, 7)
    flat = pixel_word(400, 300)
    beats = [(flat, int(i == 0), int(i % config.width == config.width - 1))
             for i in range(config.width * config.height)]
    quads = run(config, beats)
    top, bot = pack_quad(400, 300, 300, 400, 400, 300, 300, 400)
    check("flat frame", all(q[:2] == (top, bot) for q in quads))

    # check frame shape and tags on random frames
    beats = random_beats(config, 2, 1)
    quads = run(config, beats)
    per_frame = config.width * config.height
    check("quad count", len(quads) == 2 * per_frame)
    check("sof tags", [i for i, q in enumerate(quads) if q[2]] == [0, per_frame])
    check("eol tags", all(q[3] == int(i % config.width == config.width - 1) for i, q in enumerate(quads)))

    # check packing survives the hex formats
    quad = quads[5]
    check("quad hex round trip", parse_quad(int(format_quad(*quad), 16)) == quad)
    check("beat hex round trip", parse_beat(int(format_beat(*beats[7]), 16)) == beats[7])

    print("self-test: %d failed" % failures)
    return failures == 0


# Command line

def describe(index, quad, width, height):
    top, bot, sof, eol = quad
    fields = unpack_quad(top, bot)
    row, column = divmod(index % (width * height), width)
    return ("quad %6d row %4d col %4d sof %d eol %d  O %4d %4d %4d  H %4d  V %4d %4d %4d  D %4d"
            % (index, row, column, sof, eol, *fields["O"], fields["H"], *fields["V"], fields["D"]))


def main():
    parser = argparse.ArgumentParser(description="Discovery-SCL reference model")
    parser.add_argument("case", nargs="?", help="case stem, for example tests/cases/edges")
    parser.add_argument("--first", type=int, default=0, help="index of the first quad to print")
    parser.add_argument("--count", type=int, default=8, help="number of quads to print")
    parser.add_argument("--curv-terms", type=int, default=6)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 0 if self_test() else 1
    if not arguments.case:
        parser.error("give a case stem or --self-test")

    config, beats, expected = load_case(arguments.case)
    config = Config(config.width_words, config.height, config.blend, arguments.curv_terms)
    print("case %s: W %d H %d K %d, %d beats" % (arguments.case, config.width, config.height, config.blend, len(beats)))
    start = time.time()
    quads = run(config, beats)
    print("model: %d quads in %.1f s" % (len(quads), time.time() - start))

    for index in range(arguments.first, min(arguments.first + arguments.count, len(quads))):
        print(describe(index, quads[index], config.width, config.height))

    # compare with the committed expected quads
    if expected is None:
        print("no out.hex to compare")
        return 0
    mismatches = sum(1 for a, b in zip(quads, expected) if a != b) + abs(len(quads) - len(expected))
    print("compare with out.hex: %d quads, %d mismatches" % (len(expected), mismatches))
    return 0 if mismatches == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

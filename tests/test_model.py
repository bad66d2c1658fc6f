#!/usr/bin/env python3
# Reference model checks by hand-computed values

import argparse
import importlib.util
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

model = None
results = {"passed": 0, "failed": 0}


def load_model(path):
    spec = importlib.util.spec_from_file_location("scl_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def check(name, actual, expected):
    ok = actual == expected
    results["passed" if ok else "failed"] += 1
    print("%s %s: got %s, expected %s" % ("PASS" if ok else "FAIL", name, actual, expected), flush=True)


# Independent helpers

def raw_row(luma, cb, cr):
    # 4:2:2 co-sited: even pixel carries Cb of its column, odd pixel carries Cr of the column before
    return [((cb[x] if x % 2 == 0 else cr[x - 1]) << 10) | luma[x] for x in range(len(luma))]


def frame_beats(rows):
    beats = []
    for r, row in enumerate(rows):
        for c, data in enumerate(row):
            beats.append((data, int(r == 0 and c == 0), int(c == len(row) - 1)))
    return beats


def fields(quad):
    top, bot = quad[0], quad[1]
    return {
        "o_y": top & 0x3FF, "o_cb": (top >> 10) & 0x3FF,
        "h_y": (top >> 20) & 0x3FF, "o_cr": (top >> 30) & 0x3FF,
        "v_y": bot & 0x3FF, "v_cb": (bot >> 10) & 0x3FF,
        "d_y": (bot >> 20) & 0x3FF, "v_cr": (bot >> 30) & 0x3FF,
    }


def run_planes(luma_rows, cb_rows, cr_rows, width_words, blend):
    rows = [raw_row(y, cb, cr) for y, cb, cr in zip(luma_rows, cb_rows, cr_rows)]
    config = model.Config(width_words, len(rows), blend)
    quads = model.run(config, frame_beats(rows))
    width = 6 * width_words
    return lambda r, c: fields(quads[r * width + c])


def constant(width, height, value):
    return [[value] * width for _ in range(height)]


# Co-siting

def test_co_siting():
    # Cb = Cr = 100 in columns 0..19, 200 from 20, so output columns 40 and 41
    # (quad column 20) carry 200 and the rebuilt column 19 carries (100+200+1)>>1 = 150.
    width, height = 48, 8
    chroma = [[100 if x < 20 else 200 for x in range(width)] for _ in range(height)]
    quad = run_planes(constant(width, height, 512), chroma, chroma, 8, 7)
    for r in (0, 3, 7):
        check("co-siting row %d output column 40 (Cb)" % r, quad(r, 20)["o_cb"], 200)
        check("co-siting row %d output column 41 (Cr)" % r, quad(r, 20)["o_cr"], 200)
    check("co-siting rebuilt Cb at column 19", quad(2, 19)["o_cb"], 150)
    check("co-siting rebuilt Cr at column 19", quad(2, 19)["o_cr"], 150)


# Row-0 H site

def test_top_row():
    # Row 0 alternates 312 and 712 and later rows are 160 higher. For interior c:
    #   horizontal terms 6 x 800 = 4800, vertical terms 6 x 160 = 960, K = 7 gives B
    #   D(1/2, c+1/2): both diagonals cubic(872, 472, 712, 312) or a column-parity
    #   permutation of it, (9*1184 - 1184 + 8) >> 4 = 592
    #   H(0, c+1/2) = D(1/2) alone = 592
    # Reading D(-1/2) from clamped rows would give (502 + 592 + 1) >> 1 = 547 instead,
    # and the horizontal candidate is 512.
    width, height = 48, 6
    luma = [[(312 if x % 2 == 0 else 712) + (160 if r > 0 else 0) for x in range(width)] for r in range(height)]
    quad = run_planes(luma, constant(width, height, 512), constant(width, height, 512), 8, 7)
    h_values = sorted(set(quad(0, c)["h_y"] for c in range(1, 46)))
    check("row 0 H(0, c+1/2) for c = 1..45", h_values, [592])
    d_values = sorted(set(quad(0, c)["d_y"] for c in range(1, 46)))
    check("row 0 D(1/2, c+1/2) for c = 1..45", d_values, [592])


# Cubic with value and row clamping

def test_cubic_clamp():
    check("cubic(100, 200, 300, 400)", model.cubic(100, 200, 300, 400), 250)
    check("cubic(0, 0, 0, 1023) arithmetic shift of -1015 then clamp", model.cubic(0, 0, 0, 1023), 0)
    check("cubic(0, 1023, 1023, 1023) 1087 clamps", model.cubic(0, 1023, 1023, 1023), 1023)

    # Horizontal stripes, rows 0 0 0 1023 1023 1023 1023 0. Both diagonals see the same
    # column profile, so D(r+1/2) = cubic(P(r-1), P(r), P(r+1), P(r+2)):
    #   r = 1: cubic(0, 0, 0, 1023) = 0, r = 2: 512, r = 3: cubic(0, 1023, 1023, 1023) = 1023,
    #   r = 7: rows 6, 7, 7, 7 = cubic(1023, 0, 0, 0) = 0 (bottom row clamp)
    width = 48
    profile = [0, 0, 0, 1023, 1023, 1023, 1023, 0]
    luma = [[value] * width for value in profile]
    quad = run_planes(luma, constant(width, 8, 500), constant(width, 8, 500), 8, 7)
    for r, expected in ((1, 0), (2, 512), (3, 1023), (7, 0)):
        check("stripes D(%d+1/2, 20+1/2)" % r, quad(r, 20)["d_y"], expected)
    check("stripes V(3+1/2, 0) at the left edge", quad(3, 0)["v_y"], 1023)


# Blend

def test_blend():
    check("blend(405, 810)", model.blend(405, 810), 608)

    # Edge along 135 degrees: luma 810 where c >= r, else 0. At D(3+1/2, 3+1/2):
    #   B taps all 810, A taps 0 0 810 810 give (8*810 + 8) >> 4 = 405
    #   K = 0 always blends: (405 + 810 + 1) >> 1 = 608
    #   K = 7: B terms are 0 and A terms are not, so B = 810
    width, height = 48, 8
    luma = [[810 if x >= r else 0 for x in range(width)] for r in range(height)]
    flat = constant(width, height, 500)
    check("135-degree edge D(3+1/2, 3+1/2) at K = 0", run_planes(luma, flat, flat, 8, 0)(3, 3)["d_y"], 608)
    check("135-degree edge D(3+1/2, 3+1/2) at K = 7", run_planes(luma, flat, flat, 8, 7)(3, 3)["d_y"], 810)


# Decision rule

def test_decision():
    cases = [
        (7, 8, 0, "blend"), (7, 8, 7, "blend"), (7, 8, 8, "A"),
        (6, 8, 7, "A"), (8, 6, 7, "B"), (8, 7, 8, "B"),
        (5, 5, 8, "blend"), (0, 5, 0, "blend"), (0, 5, 7, "A"),
    ]
    for sum_a, sum_b, ratio, expected in cases:
        check("decide(SA=%d, SB=%d, K=%d)" % (sum_a, sum_b, ratio), model.decide(sum_a, sum_b, ratio), expected)


# Frame shape and packing

def test_frame_shape():
    # Two random frames of W = 48, H = 5: 240 quads each, quad_sof on quads 0 and 240
    # and quad_eol on every 48th.
    generator = random.Random(5)
    beats = []
    for _ in range(2):
        beats += frame_beats([[generator.getrandbits(20) for _ in range(48)] for _ in range(5)])
    quads = model.run(model.Config(8, 5, 7), beats)
    check("two frames of 5 rows of 48 quads", len(quads), 480)
    check("quad_sof positions", [i for i, q in enumerate(quads) if q[2]], [0, 240])
    check("quad_eol positions", [i for i, q in enumerate(quads) if q[3]], list(range(47, 480, 48)))

    # Flat Y 341, Cb 682, Cr 240: every pixel word is 0xAA955 (Cb) or 0x3C155 (Cr).
    flat = [raw_row([341] * 48, [682] * 48, [240] * 48) for _ in range(4)]
    quads = model.run(model.Config(8, 4, 7), frame_beats(flat))
    check("flat quad_top", "%010x" % quads[0][0], "3c155aa955")
    check("flat quad_bot", "%010x" % quads[0][1], "3c155aa955")
    check("out.hex line of quad (0,0)", model.format_quad(*quads[0]), "13c155aa9553c155aa955")
    check("in.hex line of pixel 0", model.format_beat(flat[0][0], 1, 0), "1aa955")


def test_line_control():
    # W = 48, H = 4, rows of a single value each so the row order is visible
    def line(value, length, sof_at=(), eol=True):
        return [(value, int(i in sof_at), int(eol and i == length - 1)) for i in range(length)]

    beats = line(9, 5)                       # dropped before pix_sof
    beats += line(1, 48, sof_at=(0,))
    beats += line(2, 20)                     # short, padded to 48
    beats += line(3, 48, eol=False)          # missing pix_eol
    beats += line(8, 48)                     # dropped as its tail
    beats += line(4, 48, sof_at=(7,))        # early pix_sof, ordinary
    beats += line(5, 50)                     # long, two pixels dropped
    frames, partial = model.assemble_frames(model.Config(8, 4, 7), beats)
    rows = [sorted(set(row)) for row in frames[0]] if frames else []
    check("line control frames", len(frames), 1)
    check("line control row values", rows, [[1], [2], [3], [4]])
    check("line control leftover", partial, [])


def main():
    global model
    parser = argparse.ArgumentParser(description="Reference model checks")
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "scl_model.py"),
                        help="model file to check (default: model/scl_model.py)")
    arguments = parser.parse_args()
    model = load_model(arguments.model)
    print("checking %s" % arguments.model, flush=True)

    for test in (test_co_siting, test_top_row, test_cubic_clamp, test_blend,
                 test_decision, test_frame_shape, test_line_control):
        print("-- %s" % test.__name__, flush=True)
        try:
            test()
        except Exception as error:
            results["failed"] += 1
            print("FAIL %s raised %r" % (test.__name__, error), flush=True)

    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())

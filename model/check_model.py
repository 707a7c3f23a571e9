# DITSO-RGBIR model self-check

import argparse
import importlib.util
import pathlib
import random
import sys
import time

MODEL_PATH = pathlib.Path(__file__).resolve().with_name("ditso_model.py")

# Input mosaic as printed in the specification, R standing for the W class
MOSAIC = ("BGRG", "GIGI", "RGBG", "GIGI")

# Uniform scene, one value per site class
UNIFORM = {"B": 800, "G": 1600, "W": 1200, "I": 400}


def load_model(name):
    spec = importlib.util.spec_from_file_location(name, MODEL_PATH)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class Results:
    def __init__(self, quiet=False):
        self.passed = 0
        self.failed = []
        self.quiet = quiet

    def expect(self, name, got, want):
        if got == want:
            self.passed += 1
            if not self.quiet:
                print(f"  pass  {name}")
        else:
            self.failed.append(name)
            print(f"  FAIL  {name}: got {got}, expected {want}")


def uniform_frame(model, width, height, overrides=None):
    frame = [[UNIFORM[model.site_class(r, c)] for c in range(width)] for r in range(height)]
    for (r, c), value in (overrides or {}).items():
        frame[r][c] = value
    return frame


def config(width, height, bypass=0, r=(0, 1023), g=(0, 1023), b=(0, 1023)):
    return {"width": width, "height": height, "bypass": bypass,
            "lo_r": r[0], "hi_r": r[1], "lo_g": g[0], "hi_g": g[1], "lo_b": b[0], "hi_b": b[1]}


def check_site_classes(model, results):
    wrong = []
    for row_phase in range(4):
        for col_phase in range(4):
            want = MOSAIC[row_phase][col_phase].replace("R", "W")
            if model.site_class(row_phase + 8, col_phase - 8) != want:
                wrong.append((row_phase, col_phase))
    results.expect("site class of every mosaic phase", wrong, [])
    results.expect("slope channel of G, B, I, W sites",
                   [model.SLOPE_CHANNEL[kind] for kind in "GBIW"], ["G", "B", "R", "B"])

    # correct each class with fixed slopes R 256, G 512, B 1023
    cfg = config(8, 8, r=(256, 256), g=(512, 512), b=(1023, 1023))
    output = model.process_frame(uniform_frame(model, 8, 8), cfg)
    results.expect("G site (0, 1): 1600 - 512 * 100 >> 8", output[0][1], (1400, 400))
    results.expect("B site (2, 2): 800 - 1023 * 100 >> 8", output[2][2], (401, 400))
    results.expect("I site (1, 1): 1200 - 256 * 100 >> 8", output[1][1], (1100, 400))
    results.expect("W site (0, 2): blue 800 corrected on channel B", output[0][2], (401, 400))

    # pick the NW and SE reds where (r + c) mod 4 = 0
    frame = uniform_frame(model, 8, 8, {(0, 2): 1000, (2, 4): 1003})
    output = model.process_frame(frame, cfg)
    results.expect("I site (1, 3): reds (0, 2) and (2, 4) give 1002 - 100", output[1][3], (902, 400))

    # pick the NE and SW reds where (r + c) mod 4 = 2
    frame = uniform_frame(model, 8, 8, {(0, 2): 1201})
    output = model.process_frame(frame, cfg)
    results.expect("I site (1, 1): reds (0, 2) and (2, 0) give 1201 - 100", output[1][1], (1101, 400))

    # average four blues at a W site
    for blues, want in (((800, 801, 802, 802), 801 - 399), ((800, 801, 802, 804), 802 - 399),
                        ((800, 800, 801, 801), 801 - 399)):
        positions = ((2, 2), (6, 2), (4, 0), (4, 4))
        frame = uniform_frame(model, 8, 8, dict(zip(positions, blues)))
        output = model.process_frame(frame, cfg)
        results.expect(f"W site (4, 2): blues {blues}", output[4][2], (want, 400))


def check_ir_estimator(model, results):
    cases = (
        ("B site g1 < g2 takes (a + d + 1) >> 1", {(1, 1): 100, (3, 3): 300, (1, 3): 1000, (3, 1): 2000}, (2, 2), 200),
        ("B site g2 < g1 takes (b + e + 1) >> 1", {(1, 1): 100, (3, 3): 1100, (1, 3): 500, (3, 1): 501}, (2, 2), 501),
        ("B site g1 = g2 takes all four", {(1, 1): 100, (3, 3): 201, (1, 3): 300, (3, 1): 401}, (2, 2), 251),
        ("W site g1 < g2", {(3, 1): 10, (5, 3): 20, (3, 3): 3000, (5, 1): 10}, (4, 2), 15),
        ("G site on odd row is horizontal", {(1, 1): 400, (1, 3): 403, (0, 2): 4000}, (1, 2), 402),
        ("G site on even row is vertical", {(1, 1): 1000, (3, 1): 1001, (2, 0): 4000}, (2, 1), 1001),
        ("I site is its own sample", {(3, 3): 1234}, (3, 3), 1234),
    )
    for name, overrides, (r, c), want in cases:
        frame = uniform_frame(model, 8, 8, overrides)
        results.expect(name, model.ir_estimate(frame, r, c), want)


def check_borders(model, results):
    rng = random.Random(11)
    width, height = 10, 14
    frame = [[rng.randrange(4096) for _ in range(width)] for _ in range(height)]
    results.expect("row -1 is row 1", [model.raw_at(frame, -1, c) for c in range(width)], frame[1])
    results.expect("row -4 is row 4", [model.raw_at(frame, -4, c) for c in range(width)], frame[4])
    results.expect("row H + 2 is row H - 2", [model.raw_at(frame, height + 2, c) for c in range(width)],
                   frame[height - 2])
    results.expect("column -3 is column 3", [model.raw_at(frame, r, -3) for r in range(height)],
                   [row[3] for row in frame])
    results.expect("column W + 1 is column W - 3", [model.raw_at(frame, r, width + 1) for r in range(height)],
                   [row[width - 3] for row in frame])
    results.expect("corner (-1, W) is (1, W - 4)", model.raw_at(frame, -1, width), frame[1][width - 4])

    # compare the padded frame with the accessor
    for reg_h in model.SUPPORTED_REG_H:
        padded, row_margin, col_margin = model.extend(frame, reg_h)
        mismatches = 0
        for i, row in enumerate(padded):
            for j, value in enumerate(row):
                mismatches += value != model.raw_at(frame, i - row_margin, j - col_margin)
        results.expect(f"extend matches raw_at at REG_H {reg_h}", mismatches, 0)

    # mirror keeps the IR estimate symmetric about column 0
    asymmetric = [(r, k) for r in range(-3, height + 3) for k in range(1, 4)
                  if model.ir_estimate(frame, r, -k) != model.ir_estimate(frame, r, k)]
    results.expect("IR estimate at column -k equals column k", asymmetric, [])

    # reach the corner diagonals through the mirror
    frame = uniform_frame(model, 8, 8, {(1, 1): 777})
    results.expect("B site (0, 0) estimates from (1, 1) alone", model.ir_estimate(frame, 0, 0), 777)

    # estimate generated rows from repeated raw rows, not by copying estimates
    frame = uniform_frame(model, 8, 10, {(9, 1): 100, (7, 1): 201, (5, 1): 3000})
    results.expect("G site (10, 1) uses rows 9 and 11 = 7", model.ir_estimate(frame, 10, 1), 151)
    results.expect("G site (6, 1) differs from (10, 1)", model.ir_estimate(frame, 6, 1), 1601)


def check_slope_rules(model, results):
    cases = (
        ("num = 0 gives LO", (0, 5, 7, 900), 7),
        ("num < 0 gives LO", (-3, 5, 7, 900), 7),
        ("den = 0 gives LO", (0, 0, 7, 900), 7),
        ("num = den gives 1023", (10, 10, 0, 1023), 1023),
        ("num > den gives 1023", (11, 10, 0, 1023), 1023),
        ("quotient 1 * 1024 // 3", (1, 3, 0, 1023), 341),
        ("quotient 2 * 1024 // 3 truncates", (2, 3, 0, 1023), 682),
        ("clamp to LO", (1, 3, 400, 1023), 400),
        ("clamp to HI", (2, 3, 0, 300), 300),
        ("num >= den clamps to HI", (10, 10, 0, 512), 512),
        ("LO > HI with num > 0 gives HI", (1, 3, 600, 500), 500),
        ("LO > HI with num <= 0 gives LO", (-1, 3, 600, 500), 600),
    )
    for name, (num, den, lo, hi), want in cases:
        results.expect(name, model.clamp_slope(num, den, lo, hi), want)

    # sum a flat window
    frame = uniform_frame(model, 8, 8)
    sums = model.regression_sums(frame, 2, 2, "G", 5)
    want = {"n": 12, "Sx": 1200, "Sy": 4800, "Sxx": 120000, "Sxy": 480000, "num": 0, "den": 0}
    results.expect("flat G window at (2, 2)", sums, want)

    # fit two red samples at I site (1, 1), x = 150, 100 and y = 240, 200
    frame = uniform_frame(model, 8, 8, {(1, 3): 800, (0, 2): 960, (2, 0): 800})
    sums = model.regression_sums(frame, 1, 1, "R", 5)
    want = {"n": 2, "Sx": 250, "Sy": 440, "Sxx": 32500, "Sxy": 56000, "num": 2000, "den": 2500}
    results.expect("two-sample R window at (1, 1)", sums, want)
    results.expect("slope 2000 * 1024 // 2500", model.slope(frame, 1, 1, "R", 0, 1023, 5), 819)
    results.expect("slope raised to LO 900", model.slope(frame, 1, 1, "R", 900, 1023, 5), 900)
    results.expect("slope cut to HI 800", model.slope(frame, 1, 1, "R", 0, 800, 5), 800)
    output = model.process_frame(frame, config(8, 8))
    results.expect("I site (1, 1): 880 - 819 * 125 >> 8", output[1][1], (481, 400))

    # take slopes of 1.0 or more as 1023 before dividing, where num * 1024 // den would wrap to 0 or 512
    results.expect("slope 60 / 1 gives 1023", model.clamp_slope(60, 1, 0, 1023), 1023)
    results.expect("slope 3 / 2 gives 1023", model.clamp_slope(3, 2, 0, 1023), 1023)
    results.expect("slope 60 / 1 clamps to HI 700", model.clamp_slope(60, 1, 0, 700), 700)

    # fit x = 101, 100 and y = 260, 200 at I site (1, 1), so num = 60 and den = 1
    frame = uniform_frame(model, 8, 8, {(1, 3): 410, (0, 2): 1040, (2, 0): 800})
    sums = model.regression_sums(frame, 1, 1, "R", 5)
    want = {"n": 2, "Sx": 201, "Sy": 460, "Sxx": 20201, "Sxy": 46260, "num": 60, "den": 1}
    results.expect("steep two-sample R window at (1, 1)", sums, want)
    results.expect("steep slope at (1, 1) is 1023", model.slope(frame, 1, 1, "R", 0, 1023, 5), 1023)
    output = model.process_frame(frame, config(8, 8))
    results.expect("I site (1, 1): 920 - 1023 * 100 >> 8", output[1][1], (521, 400))


def check_saturation(model, results):
    results.expect("correction beyond p gives 0", model.correct(100, 4095, 1023), 0)
    results.expect("largest correction is 4088", model.correct(4088, 4095, 1023), 0)
    results.expect("4089 minus 4088 is 1", model.correct(4089, 4095, 1023), 1)
    results.expect("slope 0 keeps 4095", model.correct(4095, 4095, 0), 4095)

    frame = [[4095] * 8 for _ in range(8)]
    output = model.process_frame(frame, config(8, 8, r=(0, 0), g=(0, 0), b=(0, 0)))
    results.expect("full-scale frame stays at 4095", {beat for row in output for beat in row}, {(4095, 4095)})

    frame = [[4095 if model.site_class(r, c) == "I" else 0 for c in range(8)] for r in range(8)]
    output = model.process_frame(frame, config(8, 8, r=(1023, 1023), g=(1023, 1023), b=(1023, 1023)))
    results.expect("dark colour under full IR gives 0", {beat for row in output for beat in row}, {(0, 4095)})


def check_rounding(model, results):
    results.expect("1001 / 2 rounds up to 501", model.round_shift(1001, 1), 501)
    results.expect("1000 / 2 is 500", model.round_shift(1000, 1), 500)
    results.expect("1002 / 4 rounds up to 251", model.round_shift(1002, 2), 251)
    results.expect("1001 / 4 rounds down to 250", model.round_shift(1001, 2), 250)
    results.expect("1003 / 4 rounds up to 251", model.round_shift(1003, 2), 251)


def check_site_counts(model, results):
    for reg_h in model.SUPPORTED_REG_H:
        h = (reg_h - 1) // 2
        brute = {}
        for row_phase in range(4):
            for col_phase in range(4):
                counts = dict.fromkeys(model.CHANNELS, 0)
                for r in range(row_phase - h, row_phase + h + 1):
                    for c in range(col_phase - 2, col_phase + 3):
                        channel = model.WINDOW_CHANNEL[model.site_class(r, c)]
                        if channel:
                            counts[channel] += 1
                brute[(row_phase, col_phase)] = counts
        table = model.site_count_table(reg_h)
        results.expect(f"n table at REG_H {reg_h} matches a brute-force count", table, brute)
        largest = max(max(counts.values()) for counts in table.values())
        results.expect(f"largest n at REG_H {reg_h}", largest, {5: 13, 7: 18}[reg_h])


def check_fast_path(model, results):
    rng = random.Random(7)
    sizes = ((8, 8), (10, 10), (18, 14), (30, 8))
    for reg_h in model.SUPPORTED_REG_H:
        for width, height in sizes:
            frame = [[rng.randrange(4096) for _ in range(width)] for _ in range(height)]
            limits = [sorted((rng.randrange(1024), rng.randrange(1024))) for _ in range(3)]
            for cfg in (config(width, height), config(width, height, 0, *limits), config(width, height, 1)):
                output = model.process_frame(frame, cfg, reg_h)
                mismatches = sum(output[r][c] != model.output_pixel(frame, r, c, cfg, reg_h)
                                 for r in range(height) for c in range(width))
                results.expect(f"frame {width}x{height} REG_H {reg_h} bypass {cfg['bypass']} "
                               f"limits {cfg['lo_r']}..{cfg['hi_r']}: cached path equals direct path",
                               mismatches, 0)

            # compare num and den from column sums with site-by-site sums
            slopes = model.frame_slopes(frame, config(width, height), reg_h)
            mismatches = 0
            for r in range(height):
                for c in range(width):
                    channel = model.SLOPE_CHANNEL[model.site_class(r, c)]
                    sums = model.regression_sums(frame, r, c, channel, reg_h)
                    mismatches += slopes[r][c][1:] != (sums["num"], sums["den"], sums["n"])
            results.expect(f"frame {width}x{height} REG_H {reg_h}: column sums equal site sums", mismatches, 0)


def check_rejects(model, results):
    for name, width, height in (("odd width", 9, 8), ("height below 8", 8, 6), ("width above 1280", 1282, 8)):
        frame = [[0] * width for _ in range(height)]
        try:
            model.process_frame(frame, config(width, height))
            outcome = "accepted"
        except ValueError:
            outcome = "rejected"
        results.expect(f"{name} is rejected", outcome, "rejected")


GROUPS = (
    ("site classes", check_site_classes),
    ("IR estimator", check_ir_estimator),
    ("borders", check_borders),
    ("slope", check_slope_rules),
    ("saturation", check_saturation),
    ("rounding", check_rounding),
    ("site counts", check_site_counts),
    ("cached path", check_fast_path),
    ("configuration", check_rejects),
)


def run_checks(model, quiet=False):
    results = Results(quiet)
    for name, group in GROUPS:
        print(f"{name}:")
        try:
            group(model, results)
        except Exception as error:
            results.failed.append(f"{name} raised {error!r}")
            print(f"  FAIL  {name} raised {error!r}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test-bad", action="store_true",
                        help="run the checks on a copy of the model that truncates instead of rounding")
    args = parser.parse_args()
    start = time.monotonic()

    if args.self_test_bad:

        # break rounding in a private copy of the model
        model = load_model("ditso_model_bad")
        model.round_shift = lambda total, shift: total >> shift
        print("checking a copy of the model with truncating averages")
        results = run_checks(model, quiet=True)
        print(f"perturbed model: {results.passed} passed, {len(results.failed)} failed")
        if results.failed:
            print("the perturbed model failed as expected")
            print("1 passed, 0 failed")
            return 0
        print("the perturbed model passed every check")
        print("0 passed, 1 failed")
        return 1

    results = run_checks(load_model("ditso_model"))
    print(f"run time {time.monotonic() - start:.1f} s")
    print(f"{results.passed} passed, {len(results.failed)} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())

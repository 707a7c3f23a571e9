# DITSO-RGBIR test case generator

import argparse
import pathlib
import random
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ditso_model as model

COMMAND = "python3 model/gen_cases.py"
DEFAULT_OUT = "tests/cases"

# IR leakage into each colour site, in 1/1024
CROSSTALK = {"R": 880, "G": 720, "B": 800}


def clip(value):
    return min(max(value, 0), model.PIXEL_MAX)


def config(width, height, bypass=0, r=(0, 1023), g=(0, 1023), b=(0, 1023)):
    return {"width": width, "height": height, "bypass": bypass,
            "lo_r": r[0], "hi_r": r[1], "lo_g": g[0], "hi_g": g[1], "lo_b": b[0], "hi_b": b[1]}


def register_words(cfg):
    def slope_word(channel):
        key = channel.lower()
        return (cfg["hi_" + key] << 16) | cfg["lo_" + key]

    return [cfg["width"], cfg["height"], cfg["bypass"], slope_word("r"), slope_word("g"), slope_word("b")]


def channel_of(r, c):
    """Colour that the sensor samples at (r, c), or I."""
    kind = model.site_class(r, c)
    return {"W": "R", "I": "I"}.get(kind, kind)


def mosaic(width, height, colour, infrared, rng, noise, crosstalk=CROSSTALK):
    """Sample colour and IR planes through the RGB-IR mosaic, with IR leaking into colour sites."""
    frame = []
    for r in range(height):
        row = []
        for c in range(width):
            channel = channel_of(r, c)
            ir = infrared(r, c)
            if channel == "I":
                value = ir
            else:
                value = colour(r, c)[channel] + crosstalk[channel] * ir // 1024
            if noise:
                value += rng.randint(-noise, noise)
            row.append(clip(value))
        frame.append(row)
    return frame


# Scenes

def value_noise(width, height, step, amplitude, rng):
    """Random levels on a coarse grid, interpolated bilinearly in integers."""
    columns = width // step + 2
    rows = height // step + 2
    grid = [[rng.randrange(amplitude + 1) for _ in range(columns)] for _ in range(rows)]
    field = []
    for r in range(height):
        i, v = divmod(r, step)
        row = []
        for c in range(width):
            j, u = divmod(c, step)
            top = grid[i][j] * (step - u) + grid[i][j + 1] * u
            bottom = grid[i + 1][j] * (step - u) + grid[i + 1][j + 1] * u
            row.append((top * (step - v) + bottom * v) // (step * step))
        field.append(row)
    return field


def natural_scene(width, height, rng):
    """Smooth colour gradients with a few hard-edged objects and IR that varies across the frame."""
    objects = []
    for _ in range(max(2, width // 160)):
        left = rng.randrange(width)
        right = min(width, left + rng.randrange(6, max(8, width // 6)))
        top = rng.randrange(height)
        bottom = min(height, top + rng.randrange(4, height + 1))
        tint = {channel: rng.randrange(200, 2400) for channel in "RGB"}
        objects.append((left, right, top, bottom, tint, rng.randrange(0, 1800)))
    foliage_start = rng.randrange(width // 4, width // 2)
    foliage_end = foliage_start + width // 4
    slant = rng.randrange(2, 6)
    texture = value_noise(width, height, 8, 400, rng)

    def colour(r, c):
        red = 500 + 1400 * c // width + 3 * r
        green = 1500 - 900 * abs(2 * c - width) // width - 2 * r
        blue = 400 + 1100 * (width - c) // width
        if c + slant * r > width * 3 // 4:
            red, green, blue = red // 2, green // 2, blue // 2
        for left, right, top, bottom, tint, _ in objects:
            if left <= c < right and top <= r < bottom:
                red, green, blue = tint["R"], tint["G"], tint["B"]
        return {"R": red, "G": green, "B": blue}

    def infrared(r, c):
        value = 150 + 600 * c // width + 20 * r + texture[r][c] // 4
        if foliage_start <= c < foliage_end:
            value += 700 + 300 * (c - foliage_start) // (foliage_end - foliage_start) + texture[r][c]
        for left, right, top, bottom, _, glow in objects:
            if left <= c < right and top <= r < bottom:
                value = glow
        return value

    return mosaic(width, height, colour, infrared, rng, noise=6)


def random_frame(width, height, rng):
    return [[rng.randrange(4096) for _ in range(width)] for _ in range(height)]


def tiled_scene(width, height, rng, tiles):
    """Tiles of 12 x 8 pixels whose colour follows IR with a steep, mild, inverse or no slope."""
    def kind_at(r, c):
        return tiles[(r // 8) % len(tiles)][(c // 12) % len(tiles[0])]

    def infrared(r, c):
        if kind_at(r, c) == "flat":
            return 1600
        return 600 + 180 * (c % 12) + 60 * (r % 8)

    def colour(r, c):
        ir = infrared(r, c)
        kind = kind_at(r, c)
        if kind == "steep":
            level = 100 + ir * 3 // 8
        elif kind == "mild":
            level = 2000 - ir * 5 // 8
        elif kind == "inverse":
            level = 3500 - ir * 3 // 2
        else:
            level = 1200
        return dict.fromkeys("RGB", level)

    frame = mosaic(width, height, colour, infrared, rng, noise=0)

    # disturb only the non-flat tiles so that flat windows keep den = 0
    for r in range(height):
        for c in range(width):
            if kind_at(r, c) != "flat":
                frame[r][c] = clip(frame[r][c] + rng.randint(-40, 40))
    return frame


def dark_scene(width, height, rng):
    def colour(r, c):
        return dict.fromkeys("RGB", rng.randrange(0, 120))

    def infrared(r, c):
        return rng.randrange(2800, 4096)

    return mosaic(width, height, colour, infrared, rng, noise=0)


def steep_scene(width, height, rng):
    """Colour that rises about twice as fast as IR, so most windows have num >= den."""
    texture = value_noise(width, height, 4, 700, rng)

    def colour(r, c):
        return {"R": 300, "G": 60, "B": 200}

    def infrared(r, c):
        return 250 + 700 * c // width + texture[r][c]

    return mosaic(width, height, colour, infrared, rng, noise=4, crosstalk={"R": 2100, "G": 2300, "B": 2600})


def cliff_scene(width, height, rng):
    """Blocks in which IR moves by 12 LSB while the colour moves by nearly full scale, so num is near 2^18 and more."""
    field = [[rng.randrange(2) for _ in range(width // 3 + 1)] for _ in range(height // 3 + 1)]

    def level(r, c):
        return field[r // 3][c // 3]

    def colour(r, c):
        return dict.fromkeys("RGB", 60 + 3900 * level(r, c))

    def infrared(r, c):
        return 1000 + 48 * level(r, c)

    return mosaic(width, height, colour, infrared, rng, noise=0, crosstalk={"R": 0, "G": 0, "B": 0})


def full_scale_frame(width, height, rng):
    frame = [[4095] * width for _ in range(height)]
    for r in range(6, 10):
        frame[r] = [rng.randrange(3800, 4096) for _ in range(width)]
    return frame


# Cases

def build_cases():
    cases = []

    rng = random.Random(1001)
    cases.append(("workload", [(natural_scene(1280, 24, rng), config(1280, 24))]))

    rng = random.Random(1002)
    cases.append(("borders", [(random_frame(width, height, rng), config(width, height))
                              for width, height in ((8, 8), (10, 10), (18, 14), (30, 8))]))

    rng = random.Random(1003)
    first = tiled_scene(24, 16, rng, (("flat", "steep"), ("mild", "inverse")))
    second = tiled_scene(24, 16, rng, (("inverse", "flat"), ("steep", "mild")))
    cases.append(("clamp", [(first, config(24, 16, r=(100, 200), g=(300, 400), b=(0, 50))),
                            (second, config(24, 16, r=(512, 512), g=(0, 0), b=(1023, 1023)))]))

    rng = random.Random(1004)
    cases.append(("bypass", [(natural_scene(24, 16, rng), config(24, 16, bypass=1))]))

    rng = random.Random(1005)
    cases.append(("saturate", [
        (dark_scene(24, 16, rng), config(24, 16, r=(1023, 1023), g=(1023, 1023), b=(1023, 1023))),
        (full_scale_frame(24, 16, rng), config(24, 16, r=(0, 0), g=(0, 0), b=(0, 0))),
    ]))

    rng = random.Random(1006)
    cases.append(("change", [
        (natural_scene(32, 16, rng), config(32, 16)),
        (natural_scene(24, 12, rng), config(24, 12, bypass=1, r=(50, 600), g=(100, 700), b=(0, 900))),
        (natural_scene(16, 8, rng), config(16, 8, r=(200, 800), g=(0, 500), b=(300, 1023))),
    ]))

    rng = random.Random(1007)
    cases.append(("small", [(random_frame(16, 8, rng), config(16, 8))]))

    rng = random.Random(1008)
    cases.append(("steep", [(steep_scene(32, 16, rng), config(32, 16, r=(40, 700), g=(100, 700), b=(60, 700))),
                            (cliff_scene(32, 16, rng), config(32, 16, r=(40, 700), g=(100, 700), b=(60, 700)))]))

    # one image under configurations A, B and the reset slopes
    rng = random.Random(1009)
    image = natural_scene(24, 16, rng)
    cases.append(("pending", [(image, config(24, 16, r=(100, 200), g=(300, 400), b=(0, 50))),
                              (image, config(24, 16, r=(512, 600), g=(0, 100), b=(700, 1023))),
                              (image, config(24, 16))]))

    # frame 0 has the reset configuration apart from HEIGHT
    rng = random.Random(1010)
    cases.append(("wide", [(natural_scene(1280, 8, rng), config(1280, 8)),
                           (natural_scene(1280, 8, rng), config(1280, 8, r=(60, 900), g=(0, 800), b=(30, 1000)))]))
    return cases


# Outcomes that a case must contain, written beside it for the testbench
REQUIRED = {"steep": "num_at_least_den"}


def write_hex(path, header, values, digits):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def summary(stats):
    order = ("den_zero", "num_not_positive", "num_at_least_den", "below_lo", "above_hi", "inside",
             "bayer_zero", "bayer_full", "bypass")
    return ", ".join(f"{key} {stats[key]}" for key in order if stats.get(key))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=DEFAULT_OUT, help="output folder")
    parser.add_argument("--reg-h", type=int, default=5, choices=model.SUPPORTED_REG_H)
    args = parser.parse_args()

    command = COMMAND
    if args.out != DEFAULT_OUT:
        command += f" --out {args.out}"
    if args.reg_h != 5:
        command += f" --reg-h {args.reg_h}"
    header = f"// generated by model/gen_cases.py; remake with: {command}"

    out = pathlib.Path(args.out)
    if args.out == DEFAULT_OUT:
        out = pathlib.Path(__file__).resolve().parent.parent / DEFAULT_OUT
    out.mkdir(parents=True, exist_ok=True)

    failed = False

    for name, frames in build_cases():
        start = time.monotonic()
        words = [len(frames)]
        pixels = []
        beats = []
        stats = {}
        for frame, cfg in frames:
            words += register_words(cfg)
            output = model.process_frame(frame, cfg, args.reg_h, stats)
            for row in frame:
                pixels += row
            for row in output:
                beats += [(ir << 12) | bayer for bayer, ir in row]

        write_hex(out / f"{name}.cfg.hex", header, words, 8)
        if name in REQUIRED:
            count = stats.get(REQUIRED[name], 0)
            write_hex(out / f"{name}.count.hex", header, [count], 8)
            print(f"{name}: {count} output pixels with {REQUIRED[name]}")
            if count == 0:
                print(f"error: case {name} has no output pixel with {REQUIRED[name]}")
                failed = True
        write_hex(out / f"{name}.in.hex", header, pixels, 3)
        write_hex(out / f"{name}.exp.hex", header, beats, 6)
        sizes = " ".join(f"{cfg['width']}x{cfg['height']}" for _, cfg in frames)
        print(f"{name}: {len(frames)} frame(s) {sizes}, {len(beats)} beats, {summary(stats)}, "
              f"{time.monotonic() - start:.2f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

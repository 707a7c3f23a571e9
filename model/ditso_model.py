# DITSO-RGBIR reference model

CHANNELS = ("R", "G", "B")
SUPPORTED_REG_H = (5, 7)
SLOPE_MAX = 1023
PIXEL_MAX = 4095

# Site class by (row mod 4, column mod 4)
SITE_CLASS = (
    ("B", "G", "W", "G"),
    ("G", "I", "G", "I"),
    ("W", "G", "B", "G"),
    ("G", "I", "G", "I"),
)

# Channel that a site adds to the regression window
WINDOW_CHANNEL = {"G": "G", "B": "B", "W": "R", "I": None}

# Channel whose slope corrects a site
SLOPE_CHANNEL = {"G": "G", "B": "B", "W": "B", "I": "R"}


def site_class(r, c):
    return SITE_CLASS[r % 4][c % 4]


def half_height(reg_h):
    if reg_h not in SUPPORTED_REG_H:
        raise ValueError(f"REG_H {reg_h} is not supported, use one of {SUPPORTED_REG_H}")
    return (reg_h - 1) // 2


def round_shift(total, shift):
    """Average with rounding half up."""
    return (total + (1 << (shift - 1))) >> shift


def frame_size(frame):
    height = len(frame)
    width = len(frame[0]) if height else 0
    return height, width


# Border rules

def map_index(index, size):
    """Map a row or column of the extended frame into the frame."""
    while index < 0 or index >= size:
        if index < 0:
            index = -index
        else:
            index -= 4
    return index


def raw_at(frame, r, c):
    height, width = frame_size(frame)
    return frame[map_index(r, height)][map_index(c, width)]


def extend(frame, reg_h=5):
    """Return the frame padded by the border rules, with its row and column margins."""
    row_margin = half_height(reg_h) + 1
    col_margin = 3
    height, width = frame_size(frame)
    columns = [map_index(c, width) for c in range(-col_margin, width + col_margin)]
    padded = []
    for r in range(-row_margin, height + row_margin):
        source = frame[map_index(r, height)]
        padded.append([source[c] for c in columns])
    return padded, row_margin, col_margin


# IR estimate

def estimate(raw, r, c):
    """IR estimate at (r, c) from an accessor raw(r, c) of the extended frame."""
    kind = site_class(r, c)
    if kind == "I":
        return raw(r, c)
    if kind == "G":
        if r % 2:
            return round_shift(raw(r, c - 1) + raw(r, c + 1), 1)
        return round_shift(raw(r - 1, c) + raw(r + 1, c), 1)

    a = raw(r - 1, c - 1)
    b = raw(r - 1, c + 1)
    e = raw(r + 1, c - 1)
    d = raw(r + 1, c + 1)
    g1 = abs(a - d)
    g2 = abs(b - e)
    if g1 < g2:
        return round_shift(a + d, 1)
    if g2 < g1:
        return round_shift(b + e, 1)
    return round_shift(a + b + d + e, 2)


def ir_estimate(frame, r, c):
    return estimate(lambda rr, cc: raw_at(frame, rr, cc), r, c)


# Regression window

def site_count_table(reg_h):
    """n per centre phase and channel, from the row and column phase counts of the window."""
    h = half_height(reg_h)
    table = {}
    for centre_row in range(4):
        row_counts = [0] * 4
        for r in range(centre_row - h, centre_row + h + 1):
            row_counts[r % 4] += 1
        for centre_col in range(4):
            col_counts = [0] * 4
            for c in range(centre_col - 2, centre_col + 3):
                col_counts[c % 4] += 1
            counts = dict.fromkeys(CHANNELS, 0)
            for row_phase in range(4):
                for col_phase in range(4):
                    channel = WINDOW_CHANNEL[SITE_CLASS[row_phase][col_phase]]
                    if channel:
                        counts[channel] += row_counts[row_phase] * col_counts[col_phase]
            table[(centre_row, centre_col)] = counts
    return table


def regression_sums(frame, r, c, channel, reg_h=5):
    """Window sums of one channel at centre (r, c), summed site by site."""
    h = half_height(reg_h)
    n = sx = sy = sxx = sxy = 0
    for rr in range(r - h, r + h + 1):
        for cc in range(c - 2, c + 3):
            if WINDOW_CHANNEL[site_class(rr, cc)] != channel:
                continue
            x = ir_estimate(frame, rr, cc) >> 2
            y = raw_at(frame, rr, cc) >> 2
            n += 1
            sx += x
            sy += y
            sxx += x * x
            sxy += x * y
    num = n * sxy - sx * sy
    den = n * sxx - sx * sx
    return {"n": n, "Sx": sx, "Sy": sy, "Sxx": sxx, "Sxy": sxy, "num": num, "den": den}


# Slope

def quotient(num, den):
    """Unclamped Q0.10 quotient for num > 0 and den > 0."""
    if num >= den:
        return SLOPE_MAX
    return (num * 1024) // den


def clamp_slope(num, den, lo, hi):
    if num <= 0 or den == 0:
        return lo
    return min(max(quotient(num, den), lo), hi)


def slope(frame, r, c, channel, lo, hi, reg_h=5):
    sums = regression_sums(frame, r, c, channel, reg_h)
    return clamp_slope(sums["num"], sums["den"], lo, hi)


# Correction

def correct(p, q, m):
    correction = (m * (q >> 2)) >> 8
    return max(p - correction, 0)


def neighbours(r, c):
    """Positions that are interpolated for the corrected value, empty for G and B sites."""
    kind = site_class(r, c)
    if kind == "I":
        if (r + c) % 4 == 2:
            return ((r - 1, c + 1), (r + 1, c - 1))
        return ((r - 1, c - 1), (r + 1, c + 1))
    if kind == "W":
        return ((r - 2, c), (r + 2, c), (r, c - 2), (r, c + 2))
    return ()


def corrected_pair(raw, ir, r, c):
    """Values p and q that the slope corrects at (r, c)."""
    positions = neighbours(r, c)
    if not positions:
        return raw(r, c), ir(r, c)
    shift = 1 if len(positions) == 2 else 2
    p = round_shift(sum(raw(rr, cc) for rr, cc in positions), shift)
    q = round_shift(sum(ir(rr, cc) for rr, cc in positions), shift)
    return p, q


def limits(cfg, channel):
    key = channel.lower()
    return cfg["lo_" + key], cfg["hi_" + key]


def output_pixel(frame, r, c, cfg, reg_h=5):
    """One output beat (bayer, ir) computed directly, without caches."""
    ir_centre = ir_estimate(frame, r, c)
    if cfg["bypass"]:
        return raw_at(frame, r, c), ir_centre
    channel = SLOPE_CHANNEL[site_class(r, c)]
    lo, hi = limits(cfg, channel)
    m = slope(frame, r, c, channel, lo, hi, reg_h)
    p, q = corrected_pair(lambda rr, cc: raw_at(frame, rr, cc),
                          lambda rr, cc: ir_estimate(frame, rr, cc), r, c)
    return correct(p, q, m), ir_centre


# Frame processing

def check_config(frame, cfg):
    height, width = frame_size(frame)
    if (width, height) != (cfg["width"], cfg["height"]):
        raise ValueError(f"frame is {width} x {height}, configuration says {cfg['width']} x {cfg['height']}")
    if any(len(row) != width for row in frame):
        raise ValueError("frame rows differ in length")
    if width % 2 or not 8 <= width <= 1280:
        raise ValueError(f"width {width} must be even and 8 to 1280")
    if height % 2 or not 8 <= height <= 4094:
        raise ValueError(f"height {height} must be even and 8 to 4094")
    if cfg["bypass"] not in (0, 1):
        raise ValueError("bypass must be 0 or 1")
    for channel in CHANNELS:
        for value in limits(cfg, channel):
            if not 0 <= value <= SLOPE_MAX:
                raise ValueError(f"slope limit {value} of channel {channel} is outside 0 to 1023")
    for row in frame:
        for value in row:
            if not 0 <= value <= PIXEL_MAX:
                raise ValueError(f"pixel {value} is outside 0 to 4095")
    return height, width


def frame_slopes(frame, cfg, reg_h=5, ir_grid=None):
    """Slope, num, den and n of every pixel from column sums, as rows of tuples."""
    height, width = frame_size(frame)
    h = half_height(reg_h)
    padded, row_margin, col_margin = extend(frame, reg_h)
    if ir_grid is None:
        ir_grid = ir_cache(padded, row_margin, col_margin, height, width, h)
    counts = site_count_table(reg_h)
    channel_limits = {channel: limits(cfg, channel) for channel in CHANNELS}
    columns = width + 4
    result = []

    for r in range(height):

        # sum each window column per channel
        sums = {channel: ([0] * columns, [0] * columns, [0] * columns, [0] * columns) for channel in CHANNELS}
        for s in range(r - h, r + h + 1):
            ir_row = ir_grid[s + h]
            raw_row = padded[s + row_margin]
            phase = SITE_CLASS[s % 4]
            for i in range(columns):
                channel = WINDOW_CHANNEL[phase[(i - 2) % 4]]
                if channel is None:
                    continue
                x = ir_row[i] >> 2
                y = raw_row[i - 2 + col_margin] >> 2
                sx, sy, sxx, sxy = sums[channel]
                sx[i] += x
                sy[i] += y
                sxx[i] += x * x
                sxy[i] += x * y

        # slide five columns and divide
        row = []
        for c in range(width):
            channel = SLOPE_CHANNEL[site_class(r, c)]
            n = counts[(r % 4, c % 4)][channel]
            sx, sy, sxx, sxy = (sum(column[c:c + 5]) for column in sums[channel])
            num = n * sxy - sx * sy
            den = n * sxx - sx * sx
            lo, hi = channel_limits[channel]
            row.append((clamp_slope(num, den, lo, hi), num, den, n))
        result.append(row)
    return result


def ir_cache(padded, row_margin, col_margin, height, width, h):
    """IR estimates for rows -h to height + h - 1 and columns -2 to width + 1."""
    def raw(r, c):
        return padded[r + row_margin][c + col_margin]

    return [[estimate(raw, r, c) for c in range(-2, width + 2)] for r in range(-h, height + h)]


def process_frame(frame, cfg, reg_h=5, stats=None):
    """Output rows of (bayer, ir) beats. Outcome counts are added to stats if a dict is given."""
    height, width = check_config(frame, cfg)
    h = half_height(reg_h)
    padded, row_margin, col_margin = extend(frame, reg_h)
    ir_grid = ir_cache(padded, row_margin, col_margin, height, width, h)

    def raw(r, c):
        return padded[r + row_margin][c + col_margin]

    def ir(r, c):
        return ir_grid[r + h][c + 2]

    if cfg["bypass"]:
        if stats is not None:
            stats["bypass"] = stats.get("bypass", 0) + width * height
        return [[(raw(r, c), ir(r, c)) for c in range(width)] for r in range(height)]

    slopes = frame_slopes(frame, cfg, reg_h, ir_grid)
    output = []
    for r in range(height):
        row = []
        for c in range(width):
            m, num, den, _ = slopes[r][c]
            p, q = corrected_pair(raw, ir, r, c)
            bayer = correct(p, q, m)
            row.append((bayer, ir(r, c)))
            if stats is not None:
                count_outcome(stats, num, den, m, bayer, limits(cfg, SLOPE_CHANNEL[site_class(r, c)]))
        output.append(row)
    return output


def count_outcome(stats, num, den, m, bayer, channel_limits):
    lo, hi = channel_limits
    if den == 0:
        key = "den_zero"
    elif num <= 0:
        key = "num_not_positive"
    elif num >= den:
        key = "num_at_least_den"
    else:
        raw_quotient = quotient(num, den)
        key = "below_lo" if raw_quotient < lo else "above_hi" if raw_quotient > hi else "inside"
    stats[key] = stats.get(key, 0) + 1
    if bayer == 0:
        stats["bayer_zero"] = stats.get("bayer_zero", 0) + 1
    if bayer == PIXEL_MAX:
        stats["bayer_full"] = stats.get("bayer_full", 0) + 1

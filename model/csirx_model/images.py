# ----------------------------------------------------------------------------
# images.py  Bayer test images for the cases
# ----------------------------------------------------------------------------

import math
import random


def _clip(value, depth):
    return min(max(value, 0), (1 << depth) - 1)


def gradient(width, rows, depth, amplitude, seed):
    """Smooth Bayer gradient with uniform noise of +/- amplitude codes.

    The residuals of a same-color predictor are about twice the noise, so
    the best-fit width lands near log2(4 * amplitude) + 1.
    """
    rng = random.Random(seed)
    top = (1 << depth) - 1
    gains = [0.55, 0.80, 0.80, 0.40]
    phase = rng.random() * 2 * math.pi
    image = []
    for y in range(rows):
        row = []
        for x in range(width):
            color = (y % 2) * 2 + (x % 2)
            level = 0.15 + 0.6 * x / width + 0.15 * math.sin(phase + 0.002 * x + 0.3 * y)
            base = int(top * gains[color] * level)
            noise = rng.randint(-amplitude, amplitude) if amplitude else 0
            row.append(_clip(base + noise, depth))
        image.append(row)
    return image


RAIL_PATTERNS = ("top", "bottom", "toggle", "near", "random", "ramp")


def rails(width, rows, depth, seed):
    """Image that sits on both rails, in runs of eight pixels.

    Each run is one of the patterns above: flat at a rail, lanes at
    opposite rails, within four codes of a rail, full-range random, or a
    steep ramp between the rails.
    """
    rng = random.Random(seed)
    top = (1 << depth) - 1
    image = []
    for y in range(rows):
        row = []
        for start in range(0, width, 8):
            pattern = rng.choice(RAIL_PATTERNS)
            for i in range(8):
                if pattern == "top":
                    value = top
                elif pattern == "bottom":
                    value = 0
                elif pattern == "toggle":
                    value = top if (i + y) % 4 < 2 else 0
                elif pattern == "near":
                    value = top - rng.randint(0, 3) if rng.random() < 0.5 else rng.randint(0, 3)
                elif pattern == "random":
                    value = rng.randint(0, top)
                else:
                    value = top * i // 7 if (start // 8 + y) % 2 else top * (7 - i) // 7
                row.append(value)
        image.append(row[:width])
    return image


def uniform(count, bits, seed):
    rng = random.Random(seed)
    return [rng.randint(0, (1 << bits) - 1) for _ in range(count)]

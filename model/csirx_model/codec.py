# ----------------------------------------------------------------------------
# codec.py  Compressed Bayer blocks, encoder and decoder
# ----------------------------------------------------------------------------

from dataclasses import dataclass

DEPTH_BITS = {0: 10, 1: 12, 2: 14, 3: 14}
DEPTH_CODE = {10: 0, 12: 1, 14: 2}

LEFT    = 0
ABOVE   = 1
AVERAGE = 2
MEDIAN  = 3

SLICES        = 4
BLOCK_PIXELS  = 8
HEADER_BITS   = 7
MAX_WIDTH     = 15
SUM_BITS      = 18
CHUNK_BYTES   = 64
CHUNK_BITS    = CHUNK_BYTES * 8


# ----------------------------------------------------------------------------
# Prediction and reconstruction
# ----------------------------------------------------------------------------

def predict(code, a, b, c, x, y, depth):
    if x < 2 and y < 2:
        return 1 << (depth - 1)
    if x < 2:
        return b
    if y < 2:
        return a
    if code == LEFT:
        return a
    if code == ABOVE:
        return b
    if code == AVERAGE:
        return (a + b) >> 1
    high = a if a > b else b
    low = b if a > b else a
    if c >= high:
        return low
    if c <= low:
        return high
    return a + b - c


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def reconstruct(prediction, residual, depth):
    total = wrap(prediction + residual, SUM_BITS)
    if total < 0:
        return 0
    top = (1 << depth) - 1
    if total > top:
        return top
    return total


def residual_range(width):
    if width == 0:
        return 0, 0
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def residual_width(residuals):
    low = min(residuals)
    high = max(residuals)
    if low == 0 and high == 0:
        return 0
    width = 1
    while low < -(1 << (width - 1)) or high > (1 << (width - 1)) - 1:
        width += 1
    return width


def block_bits(width):
    return HEADER_BITS + BLOCK_PIXELS * width


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

@dataclass
class SliceLine:
    pixels:      list
    blocks:      int
    cut:         bool
    width_error: bool


def decode_slice_line(bits, block_count, depth, y, above):
    """Decode one slice line from a '0'/'1' string.

    above is row y - 2 of the stripe as the line store holds it, and is
    only read for y >= 2.
    """
    pixels = []
    position = 0
    length = len(bits)
    for block in range(block_count):
        if position + HEADER_BITS > length:
            return SliceLine(pixels, block, True, False)
        code = int(bits[position:position + 2], 2)
        width = int(bits[position + 2:position + HEADER_BITS], 2)
        if width > MAX_WIDTH:
            return SliceLine(pixels, block, True, True)
        end = position + block_bits(width)
        if end > length:
            return SliceLine(pixels, block, True, False)

        field = position + HEADER_BITS
        sign = 1 << (width - 1) if width else 0
        for i in range(BLOCK_PIXELS):
            if width:
                raw = int(bits[field:field + width], 2)
                residual = raw - 2 * sign if raw & sign else raw
                field += width
            else:
                residual = 0
            x = block * BLOCK_PIXELS + i
            a = pixels[x - 2] if x >= 2 else 0
            b = above[x] if y >= 2 else 0
            c = above[x - 2] if y >= 2 and x >= 2 else 0
            prediction = predict(code, a, b, c, x, y, depth)
            pixels.append(reconstruct(prediction, residual, depth))
        position = end
    return SliceLine(pixels, block_count, False, False)


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

@dataclass
class Rule:
    predictor:     int = None
    width:         int = None
    min_width:     int = 0
    max_width:     int = MAX_WIDTH
    overshoot:     bool = False
    invalid_width: int = None


def _lossless_width(code, target, recon, above, start, y, depth):
    residuals = []
    for i in range(BLOCK_PIXELS):
        x = start + i
        if x >= 2:
            a = target[x - 2] if x - 2 >= start else recon[x - 2]
        else:
            a = 0
        b = above[x] if y >= 2 else 0
        c = above[x - 2] if y >= 2 and x >= 2 else 0
        residuals.append(target[x] - predict(code, a, b, c, x, y, depth))
    return residual_width(residuals)


def _encode_block(code, width, overshoot, target, recon, above, start, y,
                  depth):
    low, high = residual_range(width)
    top = (1 << depth) - 1
    residuals = []
    for i in range(BLOCK_PIXELS):
        x = start + i
        a = recon[x - 2] if x >= 2 else 0
        b = above[x] if y >= 2 else 0
        c = above[x - 2] if y >= 2 and x >= 2 else 0
        prediction = predict(code, a, b, c, x, y, depth)
        residual = min(max(target[x] - prediction, low), high)
        value = reconstruct(prediction, residual, depth)

        # Push rail pixels to the far end of the residual range, so that
        # the sum runs past the rail and only the clip brings it back.
        if overshoot:
            if value == top and reconstruct(prediction, high, depth) == top:
                residual = high
            elif value == 0 and reconstruct(prediction, low, depth) == 0:
                residual = low
            value = reconstruct(prediction, residual, depth)
        recon[x] = value
        residuals.append(residual)
    return residuals


def _field(value, width):
    return format(value & ((1 << width) - 1), "0%db" % width) if width else ""


class FrameEncoder:
    """Closed-loop encoder of compressed lines, one frame at a time."""

    def __init__(self, depth, blocks):
        self.depth = depth
        self.blocks = blocks
        self.width = blocks * BLOCK_PIXELS
        self.last_recon = []
        self.start_frame()

    def start_frame(self):
        self.y = 0
        self.rows = [[] for _ in range(SLICES)]

    def encode_line(self, line, rule=None, commit=True):
        """Return the four slice bitstreams of one line of 4 W pixels.

        rule is a Rule or a function of (slice, block, y) giving one.
        Rows that are not committed leave the frame's state unchanged.
        """
        if len(line) != SLICES * self.width:
            raise ValueError("line length does not match FORMAT.BLOCKS")
        if rule is None:
            rule = Rule()
        streams = []
        recon_rows = []
        for slice_index in range(SLICES):
            target = line[slice_index * self.width:(slice_index + 1) * self.width]
            rows = self.rows[slice_index]
            above = rows[self.y - 2] if self.y >= 2 else None
            recon = [0] * self.width
            parts = []
            for block in range(self.blocks):
                chosen = rule(slice_index, block, self.y) if callable(rule) else rule
                start = block * BLOCK_PIXELS
                if chosen.predictor is None:
                    widths = [_lossless_width(code, target, recon, above, start,
                                              self.y, self.depth)
                              for code in range(4)]
                    code = widths.index(min(widths))
                    fit = widths[code]
                else:
                    code = chosen.predictor
                    fit = _lossless_width(code, target, recon, above, start,
                                          self.y, self.depth)
                if chosen.width is not None:
                    width = chosen.width
                else:
                    width = min(max(fit, chosen.min_width), chosen.max_width)
                residuals = _encode_block(code, width, chosen.overshoot, target,
                                          recon, above, start, self.y,
                                          self.depth)
                header_width = width
                if chosen.invalid_width is not None:
                    header_width = chosen.invalid_width
                parts.append(_field(code, 2) + _field(header_width, 5))
                parts.extend(_field(r, width) for r in residuals)
            streams.append("".join(parts))
            recon_rows.append(recon)
        if commit:
            for slice_index in range(SLICES):
                self.rows[slice_index].append(recon_rows[slice_index])
            self.y += 1
        self.last_recon = [p for row in recon_rows for p in row]
        return streams


# ----------------------------------------------------------------------------
# Chunks
# ----------------------------------------------------------------------------

def _bits_to_bytes(bits):
    return bytes(int(bits[i:i + 8], 2) for i in range(0, len(bits), 8))


def chunks_needed(streams):
    return max(-(-len(bits) // CHUNK_BITS) for bits in streams)


def build_payload(streams, chunks=None, padding=None):
    """Interleave four slice bitstreams into a line payload of 64-byte chunks.

    chunks fixes the chunks a slice, and padding(count) returns the fill
    bits after each slice's last block (zeros when None).
    """
    needed = max(chunks_needed(streams), 1)
    if chunks is None:
        chunks = needed
    if chunks < needed:
        raise ValueError("line needs %d chunks a slice" % needed)
    slices = []
    for bits in streams:
        fill = chunks * CHUNK_BITS - len(bits)
        bits += padding(fill) if padding else "0" * fill
        slices.append(_bits_to_bytes(bits))
    payload = bytearray()
    for chunk in range(chunks):
        for data in slices:
            payload += data[chunk * CHUNK_BYTES:(chunk + 1) * CHUNK_BYTES]
    return bytes(payload)


def slice_chunks(payload):
    """Split whole 64-byte chunks of a line payload by slice."""
    whole = len(payload) // CHUNK_BYTES
    slices = [[] for _ in range(SLICES)]
    for chunk in range(whole):
        slices[chunk % SLICES].append(payload[chunk * CHUNK_BYTES:(chunk + 1) * CHUNK_BYTES])
    return slices


def chunks_to_bits(chunks):
    return "".join(format(byte, "08b") for chunk in chunks for byte in chunk)

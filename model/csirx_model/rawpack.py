# ----------------------------------------------------------------------------
# rawpack.py  CSI-2 RAW10, RAW12 and RAW14 packing
# ----------------------------------------------------------------------------

GROUP_PIXELS = 8


def group_bytes(bits):
    return GROUP_PIXELS * bits // 8


def _pack4_raw10(p):
    low = 0
    for i in range(4):
        low |= (p[i] & 0x3) << (2 * i)
    return [p[0] >> 2, p[1] >> 2, p[2] >> 2, p[3] >> 2, low]


def _unpack4_raw10(b):
    return [(b[i] << 2) | ((b[4] >> (2 * i)) & 0x3) for i in range(4)]


def _pack2_raw12(p):
    return [p[0] >> 4, p[1] >> 4, (p[0] & 0xF) | ((p[1] & 0xF) << 4)]


def _unpack2_raw12(b):
    return [(b[0] << 4) | (b[2] & 0xF), (b[1] << 4) | (b[2] >> 4)]


def _pack4_raw14(p):
    low = 0
    for i in range(4):
        low |= (p[i] & 0x3F) << (6 * i)
    return [p[0] >> 6, p[1] >> 6, p[2] >> 6, p[3] >> 6,
            low & 0xFF, (low >> 8) & 0xFF, low >> 16]


def _unpack4_raw14(b):
    low = b[4] | (b[5] << 8) | (b[6] << 16)
    return [(b[i] << 6) | ((low >> (6 * i)) & 0x3F) for i in range(4)]


_FORMATS = {
    10: (4, 5, _pack4_raw10, _unpack4_raw10),
    12: (2, 3, _pack2_raw12, _unpack2_raw12),
    14: (4, 7, _pack4_raw14, _unpack4_raw14),
}


def pack(pixels, bits):
    count, size, packer, _ = _FORMATS[bits]
    if len(pixels) % GROUP_PIXELS:
        raise ValueError("RAW lines hold whole groups of 8 pixels")
    limit = 1 << bits
    out = bytearray()
    for i in range(0, len(pixels), count):
        part = pixels[i:i + count]
        if any(value < 0 or value >= limit for value in part):
            raise ValueError("pixel out of range for RAW%d" % bits)
        out += bytes(packer(part))
    return bytes(out)


def unpack(data, bits):
    """Return (pixels of the whole groups, count of leftover bytes)."""
    count, size, _, unpacker = _FORMATS[bits]
    whole = len(data) // group_bytes(bits) * group_bytes(bits)
    pixels = []
    for i in range(0, whole, size):
        pixels += unpacker(data[i:i + size])
    return pixels, len(data) - whole

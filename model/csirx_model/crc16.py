# ----------------------------------------------------------------------------
# crc16.py  CSI-2 checksum, reflected x^16 + x^12 + x^5 + 1
# ----------------------------------------------------------------------------

POLYNOMIAL = 0x1021
INITIAL    = 0xFFFF


def _reflect16(value):
    result = 0
    for bit in range(16):
        if value & (1 << bit):
            result |= 1 << (15 - bit)
    return result


def _build_table(polynomial):
    reflected = _reflect16(polynomial)
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ reflected
            else:
                crc >>= 1
        table.append(crc)
    return table


_TABLE = _build_table(POLYNOMIAL)


def crc16(data, crc=INITIAL):
    table = _TABLE
    for byte in data:
        crc = (crc >> 8) ^ table[(crc ^ byte) & 0xFF]
    return crc

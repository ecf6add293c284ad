# ----------------------------------------------------------------------------
# test_crc16.py  CSI-2 checksum
# ----------------------------------------------------------------------------

from csirx_model.crc16 import crc16


def test_check_value():
    assert crc16(b"123456789") == 0x6F91


def test_empty_input_keeps_initial_value():
    assert crc16(b"") == 0xFFFF


def test_running_value_matches_whole():
    data = bytes(range(200))
    assert crc16(data[120:], crc16(data[:120])) == crc16(data)


def test_single_bit_errors_are_seen():
    data = bytearray(b"\x12\x34\x56\x78" * 8)
    good = crc16(data)
    for bit in range(len(data) * 8):
        data[bit // 8] ^= 1 << (bit % 8)
        assert crc16(data) != good
        data[bit // 8] ^= 1 << (bit % 8)

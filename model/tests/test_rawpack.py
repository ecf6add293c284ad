# ----------------------------------------------------------------------------
# test_rawpack.py  RAW10, RAW12 and RAW14 packing
# ----------------------------------------------------------------------------

import random

import pytest

from csirx_model import rawpack


@pytest.mark.parametrize("bits", [10, 12, 14])
def test_round_trip(bits):
    rng = random.Random(bits)
    top = (1 << bits) - 1
    pixels = [0, top, top, 0, 1, top - 1] + [rng.randint(0, top) for _ in range(8 * 50 - 6)]
    data = rawpack.pack(pixels, bits)
    assert len(data) == len(pixels) * bits // 8
    assert rawpack.unpack(data, bits) == (pixels, 0)


def test_raw10_layout():
    pixels = [0x3FF, 0x000, 0x155, 0x2AA] * 2
    assert rawpack.pack(pixels, 10)[:5] == bytes([0xFF, 0x00, 0x55, 0xAA, 0b10010011])


def test_raw12_layout():
    pixels = [0xABC, 0x123] * 4
    assert rawpack.pack(pixels, 12)[:3] == bytes([0xAB, 0x12, 0x3C])


def test_raw14_layout():
    pixels = [0x3FFF, 0x0001, 0x2000, 0x003F] * 2
    expected = bytes([0xFF, 0x00, 0x80, 0x00, 0x7F, 0x00, 0xFC])
    assert rawpack.pack(pixels, 14)[:7] == expected


@pytest.mark.parametrize("bits", [10, 12, 14])
def test_leftover_bytes_are_reported(bits):
    pixels = list(range(16))
    data = rawpack.pack(pixels, bits) + b"\x01\x02\x03\x04"
    assert rawpack.unpack(data, bits) == (pixels, 4)


def test_partial_group_is_refused():
    with pytest.raises(ValueError):
        rawpack.pack([1, 2, 3, 4], 10)

# ----------------------------------------------------------------------------
# test_codec.py  Block format, predictors, edge rules and clip
# ----------------------------------------------------------------------------

import random

import pytest

from csirx_model import codec, images
from csirx_model.codec import (ABOVE, AVERAGE, LEFT, MEDIAN, FrameEncoder, Rule,
                               decode_slice_line, predict, reconstruct)


def block(code, width, residuals):
    bits = format(code, "02b") + format(width, "05b")
    for value in residuals:
        bits += format(value & ((1 << width) - 1), "0%db" % width) if width else ""
    return bits


def decode_frame(streams_by_row, blocks, depth):
    """Decode one slice's rows with the row y - 2 that the decoder itself produced."""
    rows = []
    for y, bits in enumerate(streams_by_row):
        above = rows[y - 2] if y >= 2 else None
        result = decode_slice_line(bits, blocks, depth, y, above)
        assert not result.cut
        rows.append(result.pixels)
    return rows


# ----------------------------------------------------------------------------
# Predictors and edge rules
# ----------------------------------------------------------------------------

def test_predictor_table():
    assert predict(LEFT, 10, 20, 30, 4, 4, 12) == 10
    assert predict(ABOVE, 10, 20, 30, 4, 4, 12) == 20
    assert predict(AVERAGE, 10, 21, 30, 4, 4, 12) == 15
    assert predict(MEDIAN, 10, 20, 30, 4, 4, 12) == 10
    assert predict(MEDIAN, 10, 20, 5, 4, 4, 12) == 20
    assert predict(MEDIAN, 10, 20, 12, 4, 4, 12) == 18
    assert predict(MEDIAN, 20, 10, 20, 4, 4, 12) == 10
    assert predict(MEDIAN, 20, 10, 10, 4, 4, 12) == 20


@pytest.mark.parametrize("code", [LEFT, ABOVE, AVERAGE, MEDIAN])
@pytest.mark.parametrize("depth", [10, 12, 14])
def test_edge_rules(code, depth):
    a, b, c = 100, 200, 300
    for x in (0, 1):
        for y in (0, 1):
            assert predict(code, a, b, c, x, y, depth) == 1 << (depth - 1)
        assert predict(code, a, b, c, x, 2, depth) == b
        assert predict(code, a, b, c, x, 7, depth) == b
    for y in (0, 1):
        assert predict(code, a, b, c, 2, y, depth) == a
        assert predict(code, a, b, c, 9, y, depth) == a


def test_slice_start_ignores_the_neighbor_slice():
    image = images.gradient(4 * 16, 4, 12, 3, 5)
    encoder = FrameEncoder(12, 2)
    for y, line in enumerate(image):
        streams = encoder.encode_line(line, Rule())
        for slice_index, bits in enumerate(streams):
            above = encoder.rows[slice_index][y - 2] if y >= 2 else None
            result = decode_slice_line(bits, 2, 12, y, above)
            assert result.pixels == line[16 * slice_index:16 * (slice_index + 1)]


# ----------------------------------------------------------------------------
# Clip and sum width
# ----------------------------------------------------------------------------

def test_clip_at_both_rails():
    assert reconstruct(16380, 7, 14) == 16383
    assert reconstruct(3, -8, 14) == 0
    assert reconstruct(16383, 16383, 14) == 16383
    assert reconstruct(0, -16384, 14) == 0
    assert reconstruct(1023, 16383, 10) == 1023


def test_depth14_overshoot_in_a_block():
    # Pixel 0 is 8,192 + 8,188 = 16,380, and pixel 2 predicts from it with
    # r = +7: the sum is 16,387, which a 15-bit sum would wrap to a negative
    # value and clip to 0.
    bits = block(LEFT, 15, [8188, 0, 7, 0, 0, 0, 0, 0])
    pixels = decode_slice_line(bits, 1, 14, 0, None).pixels
    assert pixels[0] == 16380
    assert pixels[2] == 16383
    assert pixels[4] == 16383


def test_datapath_form_matches_the_predictor():
    # The tile selects among a + r, b + r, (a + X) / 2 and a + X, with X
    # formed a stage early and every add 18 bits wide.
    rng = random.Random(7)
    top = (1 << 14) - 1
    for _ in range(20000):
        a, b, c = (rng.choice([0, top, rng.randint(0, top)]) for _ in range(3))
        r = rng.choice([-16384, 16383, rng.randint(-16384, 16383)])
        code = rng.randint(0, 3)
        if code == LEFT:
            total = codec.wrap(a + r, codec.SUM_BITS)
        elif code == ABOVE:
            total = codec.wrap(b + r, codec.SUM_BITS)
        elif code == AVERAGE:
            total = codec.wrap(a + codec.wrap(b + 2 * r, codec.SUM_BITS), codec.SUM_BITS) >> 1
        elif c >= max(a, b):
            total = codec.wrap(min(a, b) + r, codec.SUM_BITS)
        elif c <= min(a, b):
            total = codec.wrap(max(a, b) + r, codec.SUM_BITS)
        else:
            total = codec.wrap(a + codec.wrap(b - c + r, codec.SUM_BITS), codec.SUM_BITS)
        expected = min(max(total, 0), top)
        assert reconstruct(predict(code, a, b, c, 4, 4, 14), r, 14) == expected


# ----------------------------------------------------------------------------
# Block format
# ----------------------------------------------------------------------------

def test_block_header_and_residual_order():
    bits = block(ABOVE, 3, [-4, -1, 0, 1, 2, 3, -3, -2])
    assert len(bits) == 7 + 24
    assert bits[:7] == "0100011"
    pixels = decode_slice_line(bits, 1, 10, 0, None).pixels
    assert pixels == [508, 511, 508, 512, 510, 515, 507, 513]


def test_width_zero_block_is_seven_bits():
    bits = block(MEDIAN, 0, [0] * 8) + block(LEFT, 0, [0] * 8)
    result = decode_slice_line(bits, 2, 12, 0, None)
    assert not result.cut
    assert result.pixels == [2048] * 16


def test_residual_width():
    assert codec.residual_width([0] * 8) == 0
    assert codec.residual_width([-1, 0]) == 1
    assert codec.residual_width([1]) == 2
    assert codec.residual_width([-2, 1]) == 2
    assert codec.residual_width([-16384, 16383]) == 15


@pytest.mark.parametrize("width", range(16, 32))
def test_invalid_width_stops_the_line(width):
    bits = block(LEFT, 2, [1] * 8) + format(width, "07b") + "1" * 300
    result = decode_slice_line(bits, 4, 12, 0, None)
    assert result.width_error and result.cut
    assert result.blocks == 1
    assert len(result.pixels) == 8


def test_line_ending_early_keeps_whole_blocks_only():
    bits = block(LEFT, 4, [1] * 8) + block(LEFT, 4, [2] * 8)
    result = decode_slice_line(bits[:-1], 2, 12, 0, None)
    assert result.cut and not result.width_error
    assert result.blocks == 1
    short = decode_slice_line(bits[:5], 2, 12, 0, None)
    assert short.cut and short.blocks == 0 and short.pixels == []


# ----------------------------------------------------------------------------
# Encoder and decoder round trip
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("depth", [10, 12, 14])
@pytest.mark.parametrize("code", [LEFT, ABOVE, AVERAGE, MEDIAN])
def test_round_trip_every_width(depth, code):
    blocks = 4
    for width in range(16):
        image = images.rails(4 * blocks * 8, 6, depth, 100 * depth + 10 * code + width)
        encoder = FrameEncoder(depth, blocks)
        rule = Rule(predictor=code, width=width, overshoot=True)
        streams = [encoder.encode_line(line, rule) for line in image]
        for slice_index in range(4):
            rows = decode_frame([s[slice_index] for s in streams], blocks, depth)
            for bits in (s[slice_index] for s in streams):
                assert len(bits) == blocks * codec.block_bits(width)
            assert rows == encoder.rows[slice_index]


@pytest.mark.parametrize("depth", [10, 12, 14])
def test_best_fit_is_lossless(depth):
    blocks = 8
    image = images.rails(4 * blocks * 8, 6, depth, depth)
    image[2:] = images.gradient(4 * blocks * 8, 4, depth, 9, depth)
    encoder = FrameEncoder(depth, blocks)
    streams = [encoder.encode_line(line, Rule()) for line in image]
    for slice_index in range(4):
        rows = decode_frame([s[slice_index] for s in streams], blocks, depth)
        stripe = slice(slice_index * blocks * 8, (slice_index + 1) * blocks * 8)
        assert rows == [line[stripe] for line in image]


def test_maximum_width_is_respected():
    image = images.gradient(4 * 64, 4, 12, 40, 3)
    encoder = FrameEncoder(12, 8)
    for line in image:
        for bits in encoder.encode_line(line, Rule(max_width=5)):
            position = 0
            for _ in range(8):
                width = int(bits[position + 2:position + 7], 2)
                assert width <= 5
                position += codec.block_bits(width)


def test_invalid_width_is_planted():
    image = images.gradient(4 * 32, 1, 12, 2, 3)
    encoder = FrameEncoder(12, 4)

    def rule(slice_index, block_index, y):
        if (slice_index, block_index) == (1, 2):
            return Rule(invalid_width=19)
        return Rule()

    streams = encoder.encode_line(image[0], rule)
    result = decode_slice_line(streams[1], 4, 12, 0, None)
    assert result.width_error and result.blocks == 2
    assert not decode_slice_line(streams[0], 4, 12, 0, None).cut


def test_payload_chunks_interleave_slices():
    streams = ["1" * 700, "0" * 10, "1" * 1100, "0" * 5]
    payload = codec.build_payload(streams)
    assert len(payload) == 4 * 3 * 64
    chunks = codec.slice_chunks(payload)
    assert [len(c) for c in chunks] == [3, 3, 3, 3]
    assert codec.chunks_to_bits(chunks[2])[:1100] == "1" * 1100
    assert payload[128:192] == bytes([0xFF] * 64)

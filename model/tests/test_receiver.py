# ----------------------------------------------------------------------------
# test_receiver.py  Untimed receiver from trio words to streams
# ----------------------------------------------------------------------------

import random

from csirx_model import codec, images, rawpack
from csirx_model.codec import FrameEncoder, Rule
from csirx_model.packets import (DT_COMPRESSED, DT_FE, DT_FS, DT_RAW10, DT_RAW12,
                                 Link, Packet)
from csirx_model.receiver import (ADDRESS_CTRL, ADDRESS_FORMAT, ADDRESS_IRQ_STATUS,
                                  COUNTER_ADDRESS, IRQ_BIT, Line, Receiver,
                                  ctrl_word, format_word, pair_word)


def receiver(depth=12, blocks=3, vc=0):
    model = Receiver()
    model.write(ADDRESS_FORMAT, format_word(DT_COMPRESSED, depth, blocks))
    model.write(ADDRESS_CTRL, ctrl_word(True, vc))
    return model


def line_packet(encoder, line, rule=Rule(), **errors):
    streams = encoder.encode_line(line, rule, errors.pop("commit", True))
    return Packet(DT_COMPRESSED, payload=codec.build_payload(streams), **errors)


def lines_of(items):
    return [item for item in items if isinstance(item, Line)]


def pixels_of(line):
    values = []
    for _, _, data in line.pairs:
        values += [data & 0x3FFF, data >> 14]
    return values


def test_compressed_frame_reaches_every_stream():
    model = receiver()
    encoder = FrameEncoder(12, 4)
    image = images.gradient(128, 3, 12, 5, 1)
    link = Link(leading=2)
    link.send(Packet(DT_FS))
    for line in image:
        link.send(line_packet(encoder, line))
    link.send(Packet(DT_FE))
    streams = model.run(link.tokens)
    for stream, items in enumerate(streams):
        assert items[0] == "FS" and items[-1] == "FE"
        lines = lines_of(items)
        assert [line.row for line in lines] == [0, 1, 2]
        for y, line in enumerate(lines):
            assert pixels_of(line) == image[y][32 * stream:32 * (stream + 1)]
            flags = [(first, last) for first, last, _ in line.pairs]
            assert flags == [(1, 0)] + [(0, 0)] * 14 + [(0, 1)]
    assert model.counts["LINE"] == 3 and model.counts["FRAME"] == 1
    assert model.counts["CUT"] == 0


def test_raw_pair_k_goes_to_stream_k_mod_4():
    model = receiver()
    pixels = images.uniform(64, 12, 2)
    link = Link()
    link.send(Packet(DT_RAW12, payload=rawpack.pack(pixels, 12)))
    streams = model.run(link.tokens)
    for stream, items in enumerate(streams):
        (line,) = lines_of(items)
        pairs = [4 * j + stream for j in range(8)]
        assert [data for _, _, data in line.pairs] == \
            [pair_word(pixels[2 * k], pixels[2 * k + 1]) for k in pairs]
        assert line.pairs[0][:2] == (1, 0) and line.pairs[-1][:2] == (0, 1)


def test_raw_leftover_bytes_still_deliver_the_groups():
    model = receiver()
    pixels = images.uniform(16, 10, 3)
    link = Link()
    link.send(Packet(DT_RAW10, payload=rawpack.pack(pixels, 10) + b"\x01\x02"))
    streams = model.run(link.tokens)
    assert all(len(lines_of(items)[0].pairs) == 2 for items in streams)
    assert model.counts["LEN_ERR"] == 1 and model.counts["CUT"] == 0


def test_cut_line_ends_with_a_pad_pair_and_leaves_stale_words():
    depth = 12
    blocks = 16
    model = receiver(depth, blocks - 1)
    encoder = FrameEncoder(depth, blocks)
    image = images.rails(4 * 8 * blocks, 5, depth, 9)
    rule = Rule(width=15, overshoot=True)
    link = Link()
    link.send(Packet(DT_FS))
    packets = [line_packet(encoder, line, rule) for line in image]

    # Row 2 is cut after 30 lockstep reads, 360 bytes: chunks 0 to 4 are
    # whole, so slice 0 keeps two chunks and the others one each.
    packets[2].cut_words = 3 + 30
    for packet in packets:
        link.send(packet)
    streams = model.run(link.tokens)
    assert model.counts["CUT"] == 4

    for stream, items in enumerate(streams):
        rows = lines_of(items)
        cut = rows[2]
        chunks = 2 if stream == 0 else 1
        whole = chunks * codec.CHUNK_BITS // codec.block_bits(15)
        assert cut.cut and len(cut.pairs) == 4 * whole + 1
        assert cut.pairs[-1] == (0, 1, 0)
        assert not rows[3].stale and rows[4].stale

        # Row 4 predicts from the blocks row 2 reached and from row 0's
        # words, which the cut left in the same SRAM.
        stripe = slice(stream * 8 * blocks, (stream + 1) * 8 * blocks)
        row0 = pixels_of(rows[0])
        row2 = pixels_of(cut)[:8 * whole]
        above = row2 + row0[8 * whole:]
        bits = encoder_bits(image, rule, depth, blocks, stream, 4)
        expected = codec.decode_slice_line(bits, blocks, depth, 4, above).pixels
        assert pixels_of(rows[4]) == expected
        assert pixels_of(rows[3]) == image[3][stripe]


def encoder_bits(image, rule, depth, blocks, stream, row):
    encoder = FrameEncoder(depth, blocks)
    for y in range(row + 1):
        streams = encoder.encode_line(image[y], rule)
    return streams[stream]


def test_width_error_cuts_one_stream():
    model = receiver(12, 7)
    encoder = FrameEncoder(12, 8)
    image = images.gradient(256, 1, 12, 4, 4)

    def rule(slice_index, block, y):
        return Rule(invalid_width=30) if (slice_index, block) == (3, 5) else Rule()

    link = Link()
    link.send(line_packet(encoder, image[0], rule))
    streams = model.run(link.tokens)
    assert model.counts["WIDTH"] == 1 and model.counts["CUT"] == 1
    (line,) = lines_of(streams[3])
    assert len(line.pairs) == 4 * 5 + 1 and line.pairs[-1] == (0, 1, 0)
    assert all(not lines_of(streams[s])[0].cut for s in range(3))


def test_header_events():
    model = receiver()
    encoder = FrameEncoder(12, 4)
    image = images.gradient(128, 3, 12, 5, 6)
    link = Link()
    link.send(line_packet(encoder, image[0], bad_first=(0, 2)))
    link.send(line_packet(encoder, image[1], commit=False, bad_both=(1,)))
    mismatch = line_packet(encoder, image[1], commit=False)
    mismatch.header_override = {0: (DT_COMPRESSED, 0, mismatch.header_wc + 256)}
    link.send(mismatch)
    link.send(line_packet(encoder, image[1]))
    streams = model.run(link.tokens)
    assert model.counts["HDR_FIX"] == 2
    assert model.counts["HDR_ERR"] == 1
    assert model.counts["HDR_MIS"] == 1
    assert model.counts["LINE"] == 2
    assert [line.row for line in lines_of(streams[0])] == [0, 1]
    assert pixels_of(lines_of(streams[1])[1]) == image[1][32:64]


def test_filter_lengths_and_crc():
    model = receiver(vc=5)
    rng = random.Random(8)
    encoder = FrameEncoder(12, 4)
    image = images.gradient(128, 2, 12, 5, 7)
    link = Link()
    link.send(Packet(DT_FS, vc=4))
    link.send(Packet(DT_RAW10, vc=4, payload=bytes(20)))
    link.send(Packet(0x12, vc=5, payload=bytes(40)))
    link.send(Packet(0x05, vc=5, data=3))
    link.send(Packet(DT_RAW10, vc=5, payload=bytes(rng.getrandbits(8) for _ in range(21))))
    link.send(Packet(DT_COMPRESSED, vc=5, payload=bytes(128)))
    packet = line_packet(encoder, image[0], crc_error=True)
    packet.vc = 5
    link.send(packet)
    streams = model.run(link.tokens)
    assert model.counts["LEN_ERR"] == 2
    assert model.counts["CRC_ERR"] == 1
    assert model.counts["LINE"] == 3
    for stream, items in enumerate(streams):
        (line,) = items
        assert pixels_of(line) == image[0][32 * stream:32 * (stream + 1)]


def test_disabled_receiver_passes_nothing():
    model = receiver()
    model.write(ADDRESS_CTRL, ctrl_word(False))
    link = Link()
    link.send(Packet(DT_FS))
    link.send(Packet(DT_RAW10, payload=bytes(10)))
    assert model.run(link.tokens) == [[], [], [], []]
    assert model.counts["LINE"] == 0


def test_frame_start_restarts_the_row_count():
    model = receiver()
    encoder = FrameEncoder(12, 4)
    link = Link()
    for frame in range(2):
        encoder.start_frame()
        image = images.gradient(128, 3, 12, 5, 10 + frame)
        link.send(Packet(DT_FS))
        for line in image:
            link.send(line_packet(encoder, line))
        link.send(Packet(DT_FE))
    streams = model.run(link.tokens)
    rows = [line.row for line in lines_of(streams[2])]
    assert rows == [0, 1, 2, 0, 1, 2]
    assert not any(line.stale for line in lines_of(streams[2]))


def test_counters_saturate_clear_and_set_irq_bits():
    model = receiver()
    model.count("DROP", 0x10005)
    assert model.read(COUNTER_ADDRESS["DROP"]) == 0xFFFF
    assert model.read(ADDRESS_IRQ_STATUS) == 1 << IRQ_BIT["DROP"]
    model.write(COUNTER_ADDRESS["DROP"], 0)
    assert model.read(COUNTER_ADDRESS["DROP"]) == 0
    assert model.read(ADDRESS_IRQ_STATUS) == 1 << IRQ_BIT["DROP"]
    model.write(ADDRESS_IRQ_STATUS, 1 << IRQ_BIT["DROP"])
    assert model.read(ADDRESS_IRQ_STATUS) == 0
    model.count("LINE")
    assert model.read(ADDRESS_IRQ_STATUS) == 0

# ----------------------------------------------------------------------------
# test_packets.py  Packet headers and lane distribution
# ----------------------------------------------------------------------------

import random

import pytest

from csirx_model.crc16 import crc16
from csirx_model.packets import (DT_FS, DT_RAW12, Link, Packet, check_header,
                                 header_copy, long_packet_ppi_words, merge_reads,
                                 split_bursts, unpack_ppi)


def test_header_copy_fields():
    h0, h1, check = header_copy(0x2B, 5, 0x1234)
    assert h0 == (5 << 6) | 0x2B
    assert h1 == 0x1234
    assert check == crc16(bytes([h0 & 0xFF, h0 >> 8, 0x34, 0x12]))


def test_header_words_on_every_trio():
    packet = Packet(DT_FS, vc=3, data=7)
    for words in packet.trio_words():
        h = unpack_ppi(words)
        assert h[0:3] == header_copy(DT_FS, 3, 7)
        assert h[3:6] == h[0:3]
        assert check_header(words) == ((DT_FS, 3, 7), False)


def test_bad_first_copy_is_corrected():
    packet = Packet(DT_RAW12, vc=1, payload=bytes(24), bad_first=(1,))
    trios = packet.trio_words()
    assert check_header(trios[0]) == ((DT_RAW12, 1, 24), False)
    assert check_header(trios[1]) == ((DT_RAW12, 1, 24), True)


def test_both_copies_bad_is_an_error():
    packet = Packet(DT_RAW12, payload=bytes(24), bad_both=(2,))
    assert check_header(packet.trio_words()[2]) == (None, False)


@pytest.mark.parametrize("wc", [2, 10, 12, 22, 24, 256, 1000, 10240])
def test_lane_distribution_round_trip(wc):
    rng = random.Random(wc)
    payload = bytes(rng.getrandbits(8) for _ in range(wc))
    trios = Packet(0x2B, payload=payload).trio_words()
    assert [len(words) for words in trios] == [long_packet_ppi_words(wc)] * 3
    reads = list(zip(*(words[3:] for words in trios)))
    words16 = merge_reads(reads)
    data = b"".join(word.to_bytes(2, "little") for word in words16)
    assert data[:wc] == payload
    assert words16[wc // 2] == crc16(payload)


def test_word_w_goes_to_trio_w_mod_3():
    payload = bytes(range(36))
    trios = Packet(0x2C, payload=payload).trio_words()
    for w in range(18):
        trio, position = w % 3, w // 3
        word = unpack_ppi(trios[trio][3:])[position]
        assert word == payload[2 * w] | (payload[2 * w + 1] << 8)


def test_crc_error_changes_only_the_crc_word():
    payload = bytes(range(48))
    good = Packet(0x2C, payload=payload).trio_words()
    bad = Packet(0x2C, payload=payload, crc_error=True).trio_words()
    differs = [(t, i) for t in range(3) for i in range(len(good[t])) if good[t][i] != bad[t][i]]
    assert len(differs) == 1


def test_link_gaps_and_skew():
    link = Link(leading=4)
    link.send(Packet(DT_FS), skew=(0, 3, 1))
    link.send(Packet(DT_FS), skew=(2, 0, 0))
    for trio in range(3):
        bursts = split_bursts(link.tokens[trio])
        assert [len(burst) for burst in bursts] == [3, 3]
    assert link.sent[0].starts == [5, 8, 6]
    assert link.sent[1].starts[1] >= 12
    for tokens in link.tokens:
        assert tokens[:4] == [None] * 4


def test_spacing_holds_every_trio_apart():
    link = Link()
    link.send(Packet(DT_FS), skew=(3, 0, 0), spacing=100)
    link.send(Packet(DT_FS), skew=(0, 2, 0), spacing=100)
    first, second = link.sent
    assert all(second.starts[t] - first.starts[t] >= 100 for t in range(3))

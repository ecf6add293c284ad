# ----------------------------------------------------------------------------
# packets.py  CSI-2 packets on three C-PHY trios
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

from .crc16 import crc16

DT_FS         = 0x00
DT_FE         = 0x01
DT_RAW10      = 0x2B
DT_RAW12      = 0x2C
DT_RAW14      = 0x2D
DT_COMPRESSED = 0x30

RAW_BITS = {DT_RAW10: 10, DT_RAW12: 12, DT_RAW14: 14}

TRIOS         = 3
HEADER_WORDS  = 3
WORDS_PER_ROW = 6


# ----------------------------------------------------------------------------
# Packet header
# ----------------------------------------------------------------------------

def header_copy(dt, vc, wc):
    h0 = ((vc & 0xF) << 6) | (dt & 0x3F)
    h1 = wc & 0xFFFF
    check = crc16(bytes([h0 & 0xFF, h0 >> 8, h1 & 0xFF, h1 >> 8]))
    return [h0, h1, check]


def copy_is_valid(copy):
    h0, h1, check = copy
    return crc16(bytes([h0 & 0xFF, h0 >> 8, h1 & 0xFF, h1 >> 8])) == check


def copy_fields(copy):
    h0, h1, _ = copy
    return h0 & 0x3F, (h0 >> 6) & 0xF, h1


def pack_ppi(words16):
    return [words16[2 * i] | (words16[2 * i + 1] << 16)
            for i in range(len(words16) // 2)]


def unpack_ppi(words32):
    result = []
    for word in words32:
        result.append(word & 0xFFFF)
        result.append(word >> 16)
    return result


def check_header(ppi_words):
    """Return (fields, corrected) for one trio, fields None on a header error."""
    h = unpack_ppi(ppi_words[:HEADER_WORDS])
    first, second = h[0:3], h[3:6]
    if copy_is_valid(first):
        return copy_fields(first), False
    if copy_is_valid(second):
        return copy_fields(second), True
    return None, False


# ----------------------------------------------------------------------------
# Payload words
# ----------------------------------------------------------------------------

def payload_words16(payload):
    data = bytes(payload)
    if len(data) % 2:
        data += b"\x00"
    return [data[i] | (data[i + 1] << 8) for i in range(0, len(data), 2)]


def long_packet_ppi_words(wc):
    return HEADER_WORDS + -(-((wc + 1) // 2 + 1) // WORDS_PER_ROW)


@dataclass
class Packet:
    dt:              int
    vc:              int = 0
    payload:         bytes = None
    data:            int = 0
    wc:              int = None
    bad_first:       tuple = ()
    bad_both:        tuple = ()
    header_override: dict = field(default_factory=dict)
    crc_error:       bool = False
    cut_words:       int = None
    filler:          int = 0
    note:            str = ""

    @property
    def is_long(self):
        return self.dt >= 0x10

    @property
    def header_wc(self):
        if self.wc is not None:
            return self.wc
        if self.is_long:
            return len(self.payload)
        return self.data

    def trio_headers(self):
        headers = []
        for trio in range(TRIOS):
            if trio in self.header_override:
                dt, vc, wc = self.header_override[trio]
            else:
                dt, vc, wc = self.dt, self.vc, self.header_wc
            first = header_copy(dt, vc, wc)
            second = list(first)

            # Flip a WC bit rather than the CRC word, so that a receiver that
            # used a failing copy would also take a wrong length.
            if trio in self.bad_first or trio in self.bad_both:
                first[1] ^= 0x0100
            if trio in self.bad_both:
                second[1] ^= 0x0010
            headers.append(first + second)
        return headers

    def sequence16(self):
        words = payload_words16(self.payload)
        check = crc16(self.payload)
        if self.crc_error:
            check ^= 0x0001
        words.append(check)
        while len(words) % WORDS_PER_ROW:
            words.append(self.filler)
        return words

    def trio_words(self):
        headers = self.trio_headers()
        trios = [pack_ppi(headers[trio]) for trio in range(TRIOS)]
        if self.is_long:
            sequence = self.sequence16()
            for trio in range(TRIOS):
                trios[trio] += pack_ppi(sequence[trio::TRIOS])
        if self.cut_words is not None:
            trios = [words[:self.cut_words] for words in trios]
        return trios


def merge_reads(reads):
    """16-bit payload words in link order from lockstep PPI reads."""
    words = []
    for w0, w1, w2 in reads:
        words += [w0 & 0xFFFF, w1 & 0xFFFF, w2 & 0xFFFF,
                  w0 >> 16, w1 >> 16, w2 >> 16]
    return words


# ----------------------------------------------------------------------------
# Link of three trios
# ----------------------------------------------------------------------------

@dataclass
class Sent:
    packet: Packet
    starts: list
    lengths: list


class Link:
    """Token streams of one phase, with None for an idle word cycle."""

    def __init__(self, leading=0):
        self.tokens = [[], [], []]
        self.notes = [{}, {}, {}]
        self.sent = []
        self.last_starts = None
        if leading:
            self.idle(leading)

    @property
    def end(self):
        return max(len(tokens) for tokens in self.tokens)

    def idle(self, count):
        target = self.end + count
        for tokens in self.tokens:
            tokens.extend([None] * (target - len(tokens)))

    def send(self, packet, gap=1, skew=(0, 0, 0), spacing=None):
        """Queue a packet after at least gap idle words on every trio.

        spacing, if given, starts the packet on every trio at least that many
        word cycles after the previous packet that was sent with a spacing.
        """
        assert gap >= 1
        words = packet.trio_words()
        base = self.end + gap
        if spacing is not None and self.last_starts is not None:
            base = max([base] + [self.last_starts[trio] + spacing - skew[trio]
                                 for trio in range(TRIOS)])
        starts = []
        for trio in range(TRIOS):
            tokens = self.tokens[trio]
            tokens.extend([None] * (base + skew[trio] - len(tokens)))
            starts.append(len(tokens))
            if packet.note:
                self.notes[trio][len(tokens)] = packet.note
            tokens.extend(words[trio])
        if spacing is not None:
            self.last_starts = starts
        self.sent.append(Sent(packet, starts, [len(w) for w in words]))
        return base


def split_bursts(tokens):
    bursts = []
    current = None
    for token in tokens:
        if token is None:
            current = None
            continue
        if current is None:
            current = []
            bursts.append(current)
        current.append(token)
    return bursts

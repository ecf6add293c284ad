# ----------------------------------------------------------------------------
# receiver.py  Untimed model of the receiver and its tiles
# ----------------------------------------------------------------------------

from dataclasses import dataclass

from . import codec
from . import rawpack
from .packets import (DT_FE, DT_FS, RAW_BITS, WORDS_PER_ROW, check_header,
                      merge_reads, split_bursts)
from .crc16 import crc16

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ID_VALUE = 0x43535258

ADDRESS_ID         = 0x000
ADDRESS_CTRL       = 0x004
ADDRESS_FORMAT     = 0x008
ADDRESS_STATUS     = 0x00C
ADDRESS_IRQ_STATUS = 0x010
ADDRESS_IRQ_ENABLE = 0x014

EVENTS = ["HDR_FIX", "HDR_ERR", "HDR_MIS", "CRC_ERR", "LEN_ERR", "OVERFLOW",
          "DROP", "WIDTH", "CUT", "FRAME", "LINE"]

COUNTER_ADDRESS = {name: 0x020 + 4 * index for index, name in enumerate(EVENTS)}

# CNT_LINE has no interrupt bit.
IRQ_BIT = {name: index for index, name in enumerate(EVENTS[:10])}

COUNTER_LIMIT = 0xFFFF


def format_word(dt=0x30, depth=12, blocks=255):
    return (dt & 0x3F) | (codec.DEPTH_CODE[depth] << 8) | ((blocks & 0xFF) << 16)


def ctrl_word(enable, vc=0):
    return (1 if enable else 0) | ((vc & 0xF) << 4)


@dataclass
class Config:
    enable:     bool = False
    vc:         int = 0
    dt:         int = 0x30
    depth_code: int = 1
    blocks:     int = 255

    @property
    def depth(self):
        return codec.DEPTH_BITS[self.depth_code]


# ----------------------------------------------------------------------------
# Output events
# ----------------------------------------------------------------------------

@dataclass
class Line:
    kind:  str
    row:   int
    pairs: list
    cut:   bool = False
    stale: bool = False


def pair_word(even, odd):
    return (even & 0x3FFF) | ((odd & 0x3FFF) << 14)


# ----------------------------------------------------------------------------
# Slice tile
# ----------------------------------------------------------------------------

class Tile:
    WORDS = 256

    def __init__(self, index):
        self.index = index
        self.banks = [[None] * self.WORDS, [None] * self.WORDS]
        self.row = 0
        self.frame = 0
        self.items = []

    def take(self):
        items, self.items = self.items, []
        return items

    def frame_start(self):
        self.items.append("FS")
        self.row = 0
        self.frame += 1

    def frame_end(self):
        self.items.append("FE")

    def _emit(self, kind, row, values, cut, stale):
        pairs = []
        for i, (even, odd) in enumerate(values):
            first = 1 if i == 0 else 0
            last = 1 if i == len(values) - 1 else 0
            pairs.append((first, last, pair_word(even, odd)))
        self.items.append(Line(kind, row, pairs, cut, stale))

    def compressed_line(self, chunks, config):
        """Decode one slice line and return (cut, width_error)."""
        y = self.row
        block_count = config.blocks + 1
        bank = self.banks[y % 2]
        above = []
        fresh = []
        if y >= 2:
            for word in bank[:block_count]:
                if word is None:
                    above += [0] * codec.BLOCK_PIXELS
                    fresh.append(False)
                else:
                    above += word[1]
                    fresh.append(word[0] == (self.frame, y - 2))
        result = codec.decode_slice_line(codec.chunks_to_bits(chunks),
                                         block_count, config.depth, y, above)

        # Only whole blocks reach the line store. The other words keep
        # whatever an earlier row left in them.
        for block in range(result.blocks):
            start = block * codec.BLOCK_PIXELS
            bank[block] = ((self.frame, y),
                           tuple(result.pixels[start:start + codec.BLOCK_PIXELS]))
        stale = y >= 2 and not all(fresh[:result.blocks])

        values = [(result.pixels[2 * i], result.pixels[2 * i + 1])
                  for i in range(len(result.pixels) // 2)]
        if result.cut:
            values.append((0, 0))
        self._emit("compressed", y, values, result.cut, stale)
        self.row += 1
        return result.cut, result.width_error

    def raw_line(self, bits, values, ends):
        """Output a stream's RAW pairs, padded when the last pair never came."""
        cut = not ends
        if cut:
            values = values + [(0, 0)]
        self._emit("RAW%d" % bits, self.row, values, cut, False)
        return cut


# ----------------------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------------------

class Receiver:
    def __init__(self):
        self.config = Config()
        self.counts = dict.fromkeys(EVENTS, 0)
        self.irq_status = 0
        self.irq_enable = 0
        self.tiles = [Tile(index) for index in range(codec.SLICES)]

    # Register access

    def write(self, address, data):
        if address == ADDRESS_CTRL:
            self.config.enable = bool(data & 1)
            self.config.vc = (data >> 4) & 0xF
        elif address == ADDRESS_FORMAT:
            self.config.dt = data & 0x3F
            self.config.depth_code = (data >> 8) & 0x3
            self.config.blocks = (data >> 16) & 0xFF
        elif address == ADDRESS_IRQ_STATUS:
            self.irq_status &= ~data
        elif address == ADDRESS_IRQ_ENABLE:
            self.irq_enable = data & 0x3FF
        else:
            for name, counter in COUNTER_ADDRESS.items():
                if counter == address:
                    self.counts[name] = 0

    def read(self, address):
        config = self.config
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CTRL:
            return ctrl_word(config.enable, config.vc)
        if address == ADDRESS_FORMAT:
            return config.dt | (config.depth_code << 8) | (config.blocks << 16)
        if address == ADDRESS_STATUS:
            return 1
        if address == ADDRESS_IRQ_STATUS:
            return self.irq_status
        if address == ADDRESS_IRQ_ENABLE:
            return self.irq_enable
        for name, counter in COUNTER_ADDRESS.items():
            if counter == address:
                return self.counts[name]
        raise KeyError("no register at 0x%03x" % address)

    def count(self, event, amount=1):
        if amount <= 0:
            return
        self.counts[event] = min(self.counts[event] + amount, COUNTER_LIMIT)
        if event in IRQ_BIT:
            self.irq_status |= 1 << IRQ_BIT[event]

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    # Link

    def run(self, trio_tokens):
        """Play one phase of token streams and return each stream's items."""
        bursts = [split_bursts(tokens) for tokens in trio_tokens]
        if len({len(trio) for trio in bursts}) != 1:
            raise ValueError("trios carry different numbers of packets")
        for group in zip(*bursts):
            self.packet(list(group))
        return [tile.take() for tile in self.tiles]

    def packet(self, bursts):
        if any(len(burst) < 3 for burst in bursts):
            return

        # Header check and trio agreement
        fields = []
        for burst in bursts:
            header, corrected = check_header(burst)
            if corrected:
                self.count("HDR_FIX")
            fields.append(header)
        errors = sum(1 for header in fields if header is None)
        if errors:
            self.count("HDR_ERR", errors)
            return
        if len(set(fields)) != 1:
            self.count("HDR_MIS")
            return
        dt, vc, wc = fields[0]

        # Filter
        config = self.config
        if not config.enable or vc != config.vc:
            return
        if dt < 0x10:
            if dt == DT_FS:
                for tile in self.tiles:
                    tile.frame_start()
            elif dt == DT_FE:
                self.count("FRAME")
                for tile in self.tiles:
                    tile.frame_end()
            return
        compressed = dt == config.dt
        line = compressed or dt in RAW_BITS
        if line:
            self.count("LINE")
        if wc % 2:
            self.count("LEN_ERR")
            return
        if not line:
            return
        if compressed and (wc == 0 or wc % (codec.SLICES * codec.CHUNK_BYTES)):
            self.count("LEN_ERR")
            return

        # Lockstep reads, fewer when the next start cut the packet
        reads = list(zip(*(burst[3:] for burst in bursts)))
        needed = -(-(wc // 2 + 1) // WORDS_PER_ROW)
        complete = len(reads) >= needed
        words = merge_reads(reads[:needed])
        data = b"".join(word.to_bytes(2, "little") for word in words)
        payload = data[:wc]
        if complete and crc16(payload) != words[wc // 2]:
            self.count("CRC_ERR")

        if compressed:
            self.compressed(payload)
        else:
            self.raw(payload, RAW_BITS[dt], wc, complete)

    def compressed(self, payload):
        chunks = codec.slice_chunks(payload)
        for tile in self.tiles:
            cut, width_error = tile.compressed_line(chunks[tile.index], self.config)
            self.count("CUT", int(cut))
            self.count("WIDTH", int(width_error))

    def raw(self, payload, bits, wc, complete):
        pixels, leftover = rawpack.unpack(payload, bits)
        if complete and leftover:
            self.count("LEN_ERR")
        groups = wc // rawpack.group_bytes(bits)
        arrived = len(pixels) // rawpack.GROUP_PIXELS
        for tile in self.tiles:
            values = []
            for group in range(arrived):
                pair = 4 * group + tile.index
                values.append((pixels[2 * pair], pixels[2 * pair + 1]))
            ends = groups > 0 and arrived == groups
            self.count("CUT", int(tile.raw_line(bits, values, ends)))

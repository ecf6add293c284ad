# ----------------------------------------------------------------------------
# backlog.py  Coarse chunk-buffer occupancy estimate of a phase
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

from . import codec
from . import rawpack
from .packets import DT_FE, DT_FS, HEADER_WORDS, RAW_BITS, TRIOS

CORE_PER_WORD  = 850.0 / 428.6
FRONT_LATENCY  = 12
BYTES_PER_READ = 12
WINDOW_BITS    = 192
RAW_CHUNK      = 16
SLOTS          = 8
ENTRIES        = 16


@dataclass
class Item:
    kind:    str
    packet:  int
    start:   float
    arrival: list = field(default_factory=list)
    layout:  list = field(default_factory=list)
    pairs:   list = field(default_factory=list)
    cut:     bool = False


@dataclass
class Estimate:
    peak_slots:   int
    peak_entries: int
    min_rate:     float
    end:          float


def block_layout(bits, block_count):
    """(start, end) bit positions of the blocks a tile decodes, and a cut flag."""
    layout = []
    position = 0
    for _ in range(block_count):
        if position + codec.HEADER_BITS > len(bits):
            return layout, True
        width = int(bits[position + 2:position + codec.HEADER_BITS], 2)
        end = position + codec.block_bits(width)
        if width > codec.MAX_WIDTH or end > len(bits):
            return layout, True
        layout.append((position, end))
        position = end
    return layout, False


def _queues(sent, config):
    queues = [[] for _ in range(codec.SLICES)]
    for index, item in enumerate(sent):
        packet = item.packet
        if packet.bad_both or packet.header_override:
            continue
        if not config.enable or packet.vc != config.vc:
            continue

        def read_time(word, starts=item.starts):
            return max(starts[trio] + word for trio in range(TRIOS)) * CORE_PER_WORD + FRONT_LATENCY

        if not packet.is_long:
            if packet.dt in (DT_FS, DT_FE):
                for queue in queues:
                    queue.append(Item("marker", index, read_time(HEADER_WORDS - 1)))
            continue
        wc = packet.header_wc
        reads = min(item.lengths) - HEADER_WORDS
        received = min(wc, BYTES_PER_READ * reads)
        start = read_time(HEADER_WORDS - 1)
        if wc % 2:
            continue

        if packet.dt == config.dt:
            if wc == 0 or wc % (codec.SLICES * codec.CHUNK_BYTES):
                continue
            chunks = codec.slice_chunks(packet.payload[:received])
            for slice_index, queue in enumerate(queues):
                line = Item("compressed", index, start)
                for number in range(len(chunks[slice_index])):
                    last_byte = codec.CHUNK_BYTES * (codec.SLICES * number + slice_index + 1)
                    word = HEADER_WORDS + -(-last_byte // BYTES_PER_READ) - 1
                    line.arrival.append(read_time(word))
                bits = codec.chunks_to_bits(chunks[slice_index])
                line.layout, line.cut = block_layout(bits, config.blocks + 1)
                queue.append(line)

        elif packet.dt in RAW_BITS:
            size = rawpack.group_bytes(RAW_BITS[packet.dt])
            groups = received // size
            for queue in queues:
                line = Item("raw", index, start)
                for first in range(0, groups, RAW_CHUNK):
                    last = min(first + RAW_CHUNK, groups)
                    word = HEADER_WORDS + -(-(size * last) // BYTES_PER_READ) - 1
                    line.arrival.append(read_time(word))
                    line.pairs.append(last - first)
                queue.append(line)
    return queues


def _tile(queue):
    now = 0.0
    slots = []
    entries = []
    lines = {}
    for item in queue:
        if item.kind == "marker":
            begin = max(now, item.start)
            entries.append((item.start, begin))
            now = begin + 1
            continue
        now = max(now, item.start) + 1

        if item.kind == "raw":
            first = None
            for arrival, count in zip(item.arrival, item.pairs):
                begin = max(now, arrival)
                first = begin if first is None else first
                entries.append((arrival, begin))
                now = begin + count
                slots.append((arrival, now))
            if first is not None:
                lines[item.packet] = (first, now - 1, 2 * sum(item.pairs))
            continue

        starts = []
        for begin_bit, end_bit in item.layout:
            ready = item.arrival[(end_bit - 1) // codec.CHUNK_BITS]
            begin = max(now, ready)
            starts.append((begin_bit, end_bit, begin))
            now = begin + 4
        line_end = now + 1
        for number, arrival in enumerate(item.arrival):
            taken = free = line_end
            for begin_bit, end_bit, begin in starts:
                if end_bit > number * codec.CHUNK_BITS - WINDOW_BITS and taken == line_end:
                    taken = max(begin, arrival)
                if begin_bit >= (number + 1) * codec.CHUNK_BITS - WINDOW_BITS:
                    free = max(begin, arrival)
                    break
            entries.append((arrival, taken))
            slots.append((arrival, free))
        if starts:
            pixels = codec.BLOCK_PIXELS * len(starts)
            lines[item.packet] = (starts[0][2], starts[-1][2] + 3, pixels)
        now = line_end
    return now, slots, entries, lines


def _peak(intervals):
    peak = 0
    for arrival, _ in intervals:
        held = sum(1 for begin, end in intervals if begin <= arrival < end)
        peak = max(peak, held)
    return peak


def estimate(sent, config):
    """Peak slots and entries of any tile, least line rate and end time."""
    queues = _queues(sent, config)
    peak_slots = 0
    peak_entries = 0
    end = 0.0
    rates = {}
    for queue in queues:
        finish, slots, entries, lines = _tile(queue)
        peak_slots = max(peak_slots, _peak(slots))
        peak_entries = max(peak_entries, _peak(entries))
        end = max(end, finish)
        for packet, (first, last, pixels) in lines.items():
            rates[packet] = rates.get(packet, 0.0) + pixels / (last - first + 1)
    if sent:
        last_word = max(max(item.starts[trio] + item.lengths[trio] for trio in range(TRIOS))
                        for item in sent)
        end = max(end, last_word * CORE_PER_WORD)
    compressed = [rate for packet, rate in rates.items()
                  if sent[packet].packet.dt == config.dt]
    return Estimate(peak_slots, peak_entries, min(compressed) if compressed else 0.0, end)

# Fragment router and retransmission rings

from .record import fragment_ok, record_length

RING_BYTES = 131072
ANCHOR_BYTES = 1024
ANCHORS = RING_BYTES // ANCHOR_BYTES
ANCHOR_RESERVE = 2054
HEADROOM = 6144
CONNS = 32

DEFAULT_TABLE = tuple((True, s) if s < CONNS else (False, 0) for s in range(256))


def lane_records(lane):
    if hasattr(lane, "records"):
        return list(lane.records())
    return [bytes(r) for r in lane if fragment_ok(r)]


def route(lanes, table=DEFAULT_TABLE):
    streams = {c: bytearray() for c in range(CONNS)}
    queues = [lane_records(lane) for lane in lanes]
    positions = [0] * len(queues)

    # serve lanes round robin, one record each
    pending = True
    while pending:
        pending = False
        for n, queue in enumerate(queues):
            if positions[n] < len(queue):
                record = queue[positions[n]]
                positions[n] += 1
                pending = True
                enable, conn = table[record[0]]
                if enable:
                    streams[conn] += record
    return {c: bytes(s) for c, s in streams.items()}


class Ring:
    def __init__(self, size=RING_BYTES, reserve=ANCHOR_RESERVE, keep_history=True):
        self.size = size
        self.reserve = reserve
        self.memory = bytearray(size)
        self.anchors = [0] * (size // ANCHOR_BYTES)
        self.tail = 0
        self.una = 0
        self.peak = 0
        self.history = bytearray() if keep_history else None

    def free(self):
        return self.size - self.reserve - (self.tail - self.una)

    def occupancy(self):
        return self.tail - self.una

    def write_record(self, record):
        length = len(record)
        if length > self.free():
            return False
        start = self.tail % self.size

        # copy with wrap
        first = min(length, self.size - start)
        self.memory[start:start + first] = record[:first]
        if first < length:
            self.memory[0:length - first] = record[first:]

        # set anchors for every 1 KiB boundary the record covers
        block = -(-start // ANCHOR_BYTES)
        boundary = block * ANCHOR_BYTES
        while boundary < start + length:
            self.anchors[(boundary // ANCHOR_BYTES) % len(self.anchors)] = start
            boundary += ANCHOR_BYTES

        self.tail += length
        if self.history is not None:
            self.history += record
        if self.tail - self.una > self.peak:
            self.peak = self.tail - self.una
        return True

    def acknowledge(self, una):
        if una < self.una or una > self.tail:
            raise ValueError("una %d outside %d..%d" % (una, self.una, self.tail))
        self.una = una

    def anchor(self, block):
        return self.anchors[block % len(self.anchors)]

    def read(self, offset, length):
        if offset < self.tail - self.size or offset + length > self.tail:
            raise ValueError("bytes %d..%d not held" % (offset, offset + length))
        start = offset % self.size
        if start + length <= self.size:
            return bytes(self.memory[start:start + length])
        return bytes(self.memory[start:]) + bytes(self.memory[:start + length - self.size])

    def first_record_at_or_after(self, r):
        if r > self.tail or r < self.una - self.reserve:
            raise ValueError("resume point %d outside the ring" % r)
        if r == self.tail:
            return r

        # stream offset of the anchor record of R's block
        block = (r % self.size) // ANCHOR_BYTES
        block_start = r - (r % ANCHOR_BYTES)
        back = (block * ANCHOR_BYTES - self.anchor(block)) % self.size
        offset = block_start - back

        # walk record headers up to R
        while offset < r:
            offset += record_length(self.read(offset, 4))
        return offset

# Front-end fragment sources

import random

from .record import build_fragment, crc32

STREAMS_PER_LANE = 4
BAD_KINDS = ("crc", "length", "code", "noend", "lock")
LOCK_VIOLATIONS = 40
LOCK_IDLES = 16


class Fragment:
    __slots__ = ("index", "stream", "seq", "idles", "data", "kind", "violation")

    def __init__(self, index, stream, seq, idles, data, kind=None, violation=None):
        self.index = index
        self.stream = stream
        self.seq = seq
        self.idles = idles
        self.data = data
        self.kind = kind
        self.violation = violation

    @property
    def good(self):
        return self.kind is None

    @property
    def characters(self):
        end = 0 if self.kind == "noend" else 1
        return self.idles + 1 + len(self.data) + end

    def line(self):
        text = "%d %s" % (self.idles, self.data.hex())
        if isinstance(self.violation, list):
            text += "".join(" V%d" % v for v in self.violation)
        elif self.violation is not None:
            text += " V%d" % self.violation
        if self.kind == "noend":
            text += " N"
        return text


def corrupt(data, kind, byte=None):
    length = len(data) - 8

    # damage the last CRC byte
    if kind == "crc":
        return data[:-1] + bytes((data[-1] ^ 0x5A,)), None

    # claim one byte more than is sent, with a CRC that matches the bytes sent
    if kind == "length":
        claimed = length + 1
        body = data[:2] + bytes((claimed >> 8, claimed & 0xFF)) + data[4:-4]
        return body + crc32(body).to_bytes(4, "little"), None

    # replace one byte by a code violation
    if kind == "code":
        position = 4 + length // 2 if byte is None else byte
        return data, position

    # A burst of violations on every other character, enough that any
    # 256-character window or block holds at least 16, so the lane loses lock.
    if kind == "lock":
        if length < 2 * LOCK_VIOLATIONS:
            raise ValueError("a lock fragment needs a payload of at least %d bytes" % (2 * LOCK_VIOLATIONS))
        return data, [4 + 2 * j for j in range(LOCK_VIOLATIONS)]

    if kind == "noend":
        return data, None
    raise ValueError("unknown bad fragment kind %r" % kind)


class LaneSource:
    def __init__(self, lane, seed, count=None, length=(56, 1024), idles=(2, 2), bad=None,
                 streams=None):
        if length[0] < 56 or length[1] > 1024 or length[0] > length[1]:
            raise ValueError("payload length range must lie in 56..1024")
        if idles[0] < 2 or idles[0] > idles[1]:
            raise ValueError("at least two idles go between fragments")
        self.lane = lane
        self.count = count
        self.length = tuple(length)
        self.idles = tuple(idles)
        self.streams = list(streams) if streams else [STREAMS_PER_LANE * lane + k for k in range(STREAMS_PER_LANE)]
        self.bad = {}
        for entry in bad or ():
            if isinstance(entry, dict):
                index, kind, byte = entry["index"], entry["kind"], entry.get("byte")
            else:
                index, kind, byte = (tuple(entry) + (None,))[:3]
            self.bad[index] = (kind, byte)
        self.rng = random.Random((seed << 8) ^ (0x5EED0000 + lane))
        self.next_seq = {s: 0 for s in self.streams}
        self.produced = 0
        self._cache = []

    def __iter__(self):
        index = 0
        while self.count is None or index < self.count:
            yield self.fragment(index)
            index += 1

    def fragment(self, index):
        while len(self._cache) <= index:
            self._cache.append(self._make(len(self._cache)))
        return self._cache[index]

    def take(self):
        if self.count is not None and self.produced >= self.count:
            return None
        fragment = self._make(self.produced)
        return fragment

    def _make(self, index):
        self.produced = index + 1
        stream = self.streams[index % len(self.streams)]
        seq = self.next_seq[stream]
        self.next_seq[stream] = (seq + 1) & 0xFF
        length = self.rng.randint(*self.length)
        idles = self.rng.randint(*self.idles)
        data = build_fragment(stream, seq, self.rng.randbytes(length))
        kind = violation = None
        if index > 0 and self.bad.get(index - 1, (None,))[0] == "lock":
            idles = max(idles, LOCK_IDLES)
        if index in self.bad:
            kind, byte = self.bad[index]
            data, violation = corrupt(data, kind, byte)
        return Fragment(index, stream, seq, idles, data, kind, violation)

    def fragments(self):
        if self.count is None:
            raise ValueError("an unbounded source has no fragment list")
        return [self.fragment(i) for i in range(self.count)]

    def records(self):
        return [f.data for f in self.fragments() if f.good]

    def lines(self):
        return [f.line() for f in self.fragments()]

# Shared test helpers

import random
import zlib

RING_BYTES = 131072
ANCHOR_RESERVE = 2054


def make_fragment(stream, seq, payload, length=None):
    """Build a fragment from the specification's byte table."""
    if length is None:
        length = len(payload)
    head = bytes([stream, seq & 0xFF, length >> 8, length & 0xFF])
    crc = zlib.crc32(head + payload)
    return head + payload + crc.to_bytes(4, "little")


def payload_of(length, seed=1):
    generator = random.Random(seed)
    return bytes(generator.randrange(256) for _ in range(length))


def record_of_size(size, stream=0, seq=0, seed=0):
    """Record of exactly size bytes (64 to 1,032)."""
    return make_fragment(stream, seq, payload_of(size - 8, seed=seed))


def table_entry(table, stream):
    """Connection of a stream in a stream table, or None when disabled.

    Accepts a mapping or a sequence whose items are a connection number,
    None, an (enable, connection) pair or an object with those attributes.
    """
    if isinstance(table, dict):
        entry = table.get(stream)
    else:
        entry = table[stream] if stream < len(table) else None
    if entry is None:
        return None
    if isinstance(entry, int):
        return entry
    if isinstance(entry, (tuple, list)):
        enable, conn = entry
        return conn if enable else None
    enable = getattr(entry, "enable", getattr(entry, "enabled", True))
    return entry.conn if enable else None

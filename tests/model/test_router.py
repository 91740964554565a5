# Router and ring tests

import pytest

from model import router
from helpers import (ANCHOR_RESERVE, RING_BYTES, make_fragment, payload_of,
                     record_of_size, table_entry)


def set_una(ring, una):
    if hasattr(ring, "ack") and callable(ring.ack):
        ring.ack(una)
    else:
        ring.una = una


def lane_fragments(lane, count, seed=0, extra_streams=()):
    """Fragments of streams 4n to 4n+3 in turn, with their own sequences."""
    fragments = []
    streams = [4 * lane + k for k in range(4)] + list(extra_streams)
    seqs = {s: 0 for s in streams}
    for index in range(count):
        stream = streams[index % len(streams)]
        length = 56 + (index * 37 + lane * 101 + seed) % 969
        payload = payload_of(length, seed=lane * 10007 + index + seed)
        fragments.append(make_fragment(stream, seqs[stream], payload))
        seqs[stream] = (seqs[stream] + 1) % 256
    return fragments


def records_by_stream(lanes):
    by_stream = {}
    for fragments in lanes:
        for fragment in fragments:
            by_stream.setdefault(fragment[0], []).append(fragment)
    return by_stream


# Default stream table

def test_default_table_maps_stream_to_connection():
    for stream in range(32):
        assert table_entry(router.DEFAULT_TABLE, stream) == stream


def test_default_table_disables_other_streams():
    for stream in range(32, 256):
        assert table_entry(router.DEFAULT_TABLE, stream) is None


def test_default_table_lane_feeds_port():
    for conn in range(32):
        lane = conn // 4
        streams_of_lane = range(4 * lane, 4 * lane + 4)
        feeding = [s for s in range(256)
                   if table_entry(router.DEFAULT_TABLE, s) == conn]
        assert feeding == [conn]
        assert conn in streams_of_lane
        assert conn // 8 == lane // 2


# Routing with the default table

def test_route_default_table_exact_streams():
    lanes = [lane_fragments(n, 24, seed=n) for n in range(8)]
    streams = router.route(lanes, router.DEFAULT_TABLE)
    by_stream = records_by_stream(lanes)
    for conn in range(32):
        assert bytes(streams.get(conn, b"")) == b"".join(by_stream.get(conn, []))


def test_route_drops_disabled_streams():
    lanes = [lane_fragments(n, 30, seed=n, extra_streams=(40 + n, 200)) for n in range(8)]
    streams = router.route(lanes, router.DEFAULT_TABLE)
    total = sum(len(bytes(v)) for v in streams.values())
    expected = sum(len(f) for fragments in lanes for f in fragments if f[0] < 32)
    assert total == expected
    by_stream = records_by_stream(lanes)
    for conn in range(32):
        assert bytes(streams.get(conn, b"")) == b"".join(by_stream.get(conn, []))


def test_route_shared_connection_keeps_stream_order():
    # Map stream 4 (lane 1) onto connection 0 next to stream 0 (lane 0)
    table = type(router.DEFAULT_TABLE)(router.DEFAULT_TABLE) if isinstance(
        router.DEFAULT_TABLE, dict) else list(router.DEFAULT_TABLE)
    table[4] = _entry_like(router.DEFAULT_TABLE, 0)
    lanes = [lane_fragments(n, 16, seed=n) for n in range(8)]
    streams = router.route(lanes, table)
    data = bytes(streams[0])
    parsed = _split_records(data)
    by_stream = records_by_stream(lanes)
    assert [r for r in parsed if r[0] == 0] == by_stream[0]
    assert [r for r in parsed if r[0] == 4] == by_stream[4]
    assert len(parsed) == len(by_stream[0]) + len(by_stream[4])
    assert not streams.get(4)


def _entry_like(table, conn):
    sample = table[0]
    if isinstance(sample, int):
        return conn
    if isinstance(sample, (tuple, list)):
        return type(sample)((True, conn))
    clone = type(sample).__new__(type(sample))
    clone.__dict__.update(sample.__dict__)
    clone.conn = conn
    return clone


def _split_records(data):
    records = []
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset + 2:offset + 4], "big")
        records.append(data[offset:offset + length + 8])
        offset += length + 8
    return records


# Ring free space

def test_ring_starts_empty():
    ring = router.Ring()
    assert ring.tail == 0 and ring.una == 0
    assert ring.free() == RING_BYTES - ANCHOR_RESERVE


def test_ring_free_space_rule():
    ring = router.Ring()
    sizes = [64, 1032, 500, 1000, 777]
    tail = 0
    for index, size in enumerate(sizes):
        assert ring.write_record(record_of_size(size, seq=index, seed=index))
        tail += size
        assert ring.tail == tail
        assert ring.free() == RING_BYTES - ANCHOR_RESERVE - tail
    set_una(ring, 1500)
    assert ring.free() == RING_BYTES - ANCHOR_RESERVE - (tail - 1500)


def test_ring_refuses_record_that_does_not_fit():
    ring = router.Ring()
    size = 1032
    count = 0
    while ring.free() >= size:
        assert ring.write_record(record_of_size(size, seq=count, seed=count))
        count += 1
    tail = ring.tail
    assert tail == count * size
    assert ring.free() == RING_BYTES - ANCHOR_RESERVE - tail
    assert not ring.write_record(record_of_size(size, seq=count))
    assert ring.tail == tail
    # A record that fits exactly is still taken
    fitting = ring.free()
    if fitting >= 64:
        assert ring.write_record(record_of_size(fitting, seq=count))
        assert ring.free() == 0


def test_ring_record_fits_exactly_at_limit():
    ring = router.Ring()
    for index in range(125):
        assert ring.write_record(record_of_size(1032, seq=index, seed=index))
    # 125 x 1,032 = 129,000 leaves 131,072 - 2,054 - 129,000 = 18
    assert ring.free() == 18
    assert not ring.write_record(record_of_size(64))
    set_una(ring, 46)
    assert ring.free() == 64
    assert ring.write_record(record_of_size(64))
    assert ring.free() == 0
    assert not ring.write_record(record_of_size(64))


# Anchors

def test_anchor_record_containing_block_start():
    ring = router.Ring()
    for index in range(20):
        assert ring.write_record(record_of_size(1000, seq=index, seed=index))
    assert ring.anchor(0) == 0
    assert ring.anchor(1) == 1000
    assert ring.anchor(2) == 2000
    assert ring.anchor(3) == 3000
    assert ring.anchor(7) == 7000
    assert ring.anchor(10) == 10000
    assert ring.anchor(19) == 19000


def test_anchor_record_starting_exactly_at_block():
    ring = router.Ring()
    for index in range(8):
        assert ring.write_record(record_of_size(1024, seq=index, seed=index))
    for block in range(8):
        assert ring.anchor(block) == 1024 * block


def test_anchor_small_records():
    ring = router.Ring()
    for index in range(40):
        assert ring.write_record(record_of_size(100, seq=index, seed=index))
    # Block 1 starts at 1,024 inside the record at 1,000
    assert ring.anchor(1) == 1000
    # Block 2 starts at 2,048 inside the record at 2,000
    assert ring.anchor(2) == 2000
    assert ring.anchor(3) == 3000


# First record at or after a resume point

def test_first_record_at_or_after_basic():
    ring = router.Ring()
    for index in range(10):
        assert ring.write_record(record_of_size(1000, seq=index, seed=index))
    assert ring.first_record_at_or_after(0) == 0
    assert ring.first_record_at_or_after(1) == 1000
    assert ring.first_record_at_or_after(999) == 1000
    assert ring.first_record_at_or_after(1000) == 1000
    assert ring.first_record_at_or_after(2500) == 3000
    assert ring.first_record_at_or_after(9001) == 10000
    # R equal to the tail gives F = R
    assert ring.first_record_at_or_after(10000) == 10000


def test_first_record_mixed_sizes():
    ring = router.Ring()
    sizes = [64, 1032, 300, 1032, 64, 64, 900, 1032, 1032, 128]
    starts = []
    tail = 0
    for index, size in enumerate(sizes):
        starts.append(tail)
        assert ring.write_record(record_of_size(size, seq=index, seed=index))
        tail += size
    for r in range(0, tail + 1, 7):
        expected = min([s for s in starts if s >= r], default=tail)
        assert ring.first_record_at_or_after(r) == expected, r


def test_host_reset_nearly_full_ring():
    ring = router.Ring()
    index = 0
    # Fill until the acknowledged point allows, acknowledging 8,100 first
    while ring.tail < 9000:
        assert ring.write_record(record_of_size(1000, seq=index, seed=index))
        index += 1
    set_una(ring, 8100)
    while ring.tail < 136000:
        assert ring.write_record(record_of_size(1000, seq=index, seed=index))
        index += 1
    assert ring.tail == 136000
    # free = 131,072 - 2,054 - (136,000 - 8,100) = 1,118
    assert ring.free() == 1118
    assert ring.write_record(record_of_size(1000, seq=index, seed=index))
    index += 1
    assert ring.tail == 137000
    assert ring.free() == 118
    # The next record would overwrite bytes that the walk from anchor 7 needs
    assert not ring.write_record(record_of_size(1000, seq=index, seed=index))
    assert ring.tail == 137000
    assert ring.anchor(7) == 7000
    assert ring.first_record_at_or_after(8100) == 9000
    assert ring.first_record_at_or_after(9000) == 9000
    assert ring.first_record_at_or_after(136001) == 137000

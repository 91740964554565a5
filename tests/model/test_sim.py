# Whole-board simulation tests

import copy

import pytest

from model import record, router, sim

CONNS = 32


def expected_streams(sources):
    """Connection streams built from the lane records with the default table."""
    streams = {c: bytearray() for c in range(CONNS)}
    for source in sources:
        for data in source.records():
            stream = data[0]
            if stream < CONNS:
                streams[stream] += data
    return streams


def record_starts(stream):
    starts = set()
    offset = 0
    while offset < len(stream):
        starts.add(offset)
        offset += 8 + int.from_bytes(stream[offset + 2:offset + 4], "big")
    starts.add(offset)
    return starts


def check_delivery(simulation, results):
    expected = simulation.expected
    routed = simulation.routed
    problems = []
    for conn in range(CONNS):
        want = bytes(expected[conn])
        if bytes(routed.get(conn, b"")) != want:
            problems.append(f"conn {conn}: model route differs from the lane records")
        for stream, seq, payload in record.parse_records(want):
            assert stream == conn
        starts = record_starts(want)
        openings = simulation.hosts[conn // 8].openings(conn)
        if not openings:
            problems.append(f"conn {conn}: never opened")
            continue
        covered = 0
        for index, got in enumerate(openings):
            got = bytes(got)
            if len(got) < 16:
                problems.append(f"conn {conn} opening {index}: no resume header")
                continue
            r = int.from_bytes(got[:8], "big")
            f = int.from_bytes(got[8:16], "big")
            data = got[16:]
            if f < r or f not in starts:
                problems.append(f"conn {conn} opening {index}: F {f} is not a record start at or after R {r}")
            if r > covered:
                problems.append(f"conn {conn} opening {index}: resumes at {r}, bytes from {covered} lost")
            if data != want[r:r + len(data)]:
                problems.append(f"conn {conn} opening {index}: data from {r} differs from the records")
            covered = max(covered, r + len(data))
        if covered != len(want):
            problems.append(f"conn {conn}: delivered {covered} of {len(want)} bytes")
    assert results["lost"] == 0
    assert results["delivered"] == results["offered"]
    return problems


def run(count=80, length=(1024, 1024), bad=None, **options):
    lanes = []
    for lane in range(8):
        spec = dict(count=count, length=length)
        if bad:
            spec["bad"] = bad
        lanes.append(spec)
    simulation = sim.Simulation(lanes=lanes, **options)
    # Copy the sources before the run consumes them
    simulation.expected = expected_streams([copy.deepcopy(lane.source) for lane in simulation.lanes])
    simulation.routed = router.route([copy.deepcopy(lane.source) for lane in simulation.lanes])
    results = simulation.run()
    return simulation, results


def test_no_loss_every_stream_exact():
    simulation, results = run(seed=1, run_us=3000, drain_us=30000)
    assert results["offered"] > 0
    assert check_delivery(simulation, results) == []
    assert simulation.check_streams() == []


def test_short_records_no_loss():
    simulation, results = run(seed=4, run_us=2000, drain_us=30000, length=(56, 1024),
                              bad=[(3, "crc"), (7, "length"), (11, "code"), (15, "noend")])
    assert check_delivery(simulation, results) == []


@pytest.mark.parametrize("seed", [2, 3])
def test_drops_and_reordering_lose_no_byte(seed):
    simulation, results = run(seed=seed, run_us=4000, drain_us=60000, length=(56, 1024),
                              network=dict(drop=0.03, reorder=0.02))
    assert results["network"]["dropped"] > 0
    assert check_delivery(simulation, results) == []


def test_outage_loses_no_byte():
    simulation, results = run(seed=5, run_us=6000, drain_us=80000,
                              network=dict(drop=0.01, dark=((0, 1_000_000, 5_000_000), (2, 2_000_000, 3_500_000))))
    assert results["network"]["dark"] > 0
    assert results["ports"][0]["outages"] > 0
    assert check_delivery(simulation, results) == []

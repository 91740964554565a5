# Stream-order check tests

from model import case as case_module
from model import check
from model.record import RESUME_HEADER_BYTES, resume_header

CASE = {
    "seed": 3,
    "lanes": {"fragments": 24, "length": [56, 200], "idles": [2, 2]},
    "stream_order": True,
}


def write_connections(tmp_path, streams):
    for c in range(32):
        data = bytes(streams.get(c, b""))
        (tmp_path / ("recv%d_0.bin" % c)).write_bytes(resume_header(0, 0) + data)


def remapped_streams(move_after):
    """Stream 1 moves from connection 1 to connection 0 after its first records."""
    records = case_module.expected_records(CASE)
    streams = {}
    moved = 0
    for stream in sorted(records):
        for record in records[stream]:
            conn = stream
            if stream == 1:
                conn = 0 if moved >= move_after else 1
                moved += 1
            streams.setdefault(conn, bytearray()).extend(record)
    return streams


def test_remapped_stream_passes(tmp_path):
    write_connections(tmp_path, remapped_streams(1))
    assert check.check_stream_order(CASE, str(tmp_path)) == 0


def test_swapped_records_fail(tmp_path):
    records = case_module.expected_records(CASE)
    streams = remapped_streams(1)
    first, second = records[2][0], records[2][1]
    streams[2] = bytearray(second + first + b"".join(records[2][2:]))
    write_connections(tmp_path, streams)
    assert check.check_stream_order(CASE, str(tmp_path)) == 1


def test_missing_record_fails(tmp_path):
    records = case_module.expected_records(CASE)
    streams = remapped_streams(1)
    streams[3] = bytearray(b"".join(records[3][1:]))
    write_connections(tmp_path, streams)
    assert check.check_stream_order(CASE, str(tmp_path)) == 1


def test_resumed_opening_overlaps(tmp_path):
    streams = remapped_streams(0)
    data = bytes(streams[5])
    write_connections(tmp_path, streams)
    (tmp_path / "recv5_0.bin").write_bytes(resume_header(0, 0) + data[:100])
    (tmp_path / "recv5_1.bin").write_bytes(resume_header(60, 60) + data[60:])
    assert check.check_stream_order(CASE, str(tmp_path)) == 0
    assert RESUME_HEADER_BYTES == 16


def test_restart_allows_one_gap(tmp_path):
    restart_case = dict(CASE, stream_order="restart")
    records = case_module.expected_records(restart_case)
    streams = remapped_streams(0)
    first = bytes(streams[4])
    write_connections(tmp_path, streams)
    (tmp_path / "recv4_0.bin").write_bytes(resume_header(0, 0) + b"".join(records[4][:1]))
    (tmp_path / "recv4_1.bin").write_bytes(resume_header(0, 0) + b"".join(records[4][2:]))
    assert check.check_stream_order(restart_case, str(tmp_path)) == 0

    # a second gap fails
    (tmp_path / "recv4_1.bin").write_bytes(resume_header(0, 0) + records[4][2] + b"".join(records[4][4:]))
    assert check.check_stream_order(restart_case, str(tmp_path)) == 1
    assert first

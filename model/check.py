# Received stream check

import glob
import os
import re
import sys

from .case import expected_records, expected_streams, load_case
from .record import RESUME_HEADER_BYTES, fragment_ok, parse_resume_header, record_length, record_starts
from .router import CONNS


def first_record_at_or_after(starts, end, r):
    for start in starts:
        if start >= r:
            return start
    return end


def check_connection(c, expect, files):
    starts = record_starts(expect)
    covered = []
    for k, path in files:
        with open(path, "rb") as handle:
            data = handle.read()
        if len(data) < RESUME_HEADER_BYTES:
            return "opening %d has no resume header" % k
        r, f = parse_resume_header(data)
        body = data[RESUME_HEADER_BYTES:]
        if r > len(expect):
            return "opening %d resumes at %d beyond the stream end %d" % (k, r, len(expect))
        if f != first_record_at_or_after(starts, len(expect), r):
            return "opening %d names F %d, the first record at or after R %d is %d" % (
                k, f, r, first_record_at_or_after(starts, len(expect), r))
        if r + len(body) > len(expect):
            return "opening %d runs %d bytes past the stream end" % (k, r + len(body) - len(expect))
        if body != expect[r:r + len(body)]:
            bad = next(i for i in range(len(body)) if body[i] != expect[r + i])
            return "opening %d differs at stream offset %d" % (k, r + bad)
        covered.append((r, r + len(body)))

    # require the openings to cover the whole stream
    reach = 0
    for start, end in sorted(covered):
        if start > reach:
            break
        reach = max(reach, end)
    if reach < len(expect):
        return "stream covered only up to %d of %d bytes" % (reach, len(expect))
    return None


def merge_openings(files):
    """Join the openings of one connection by stream offset. Returns the
    bytes from offset 0 and an error text, or None."""
    data = bytearray()
    for k, path in files:
        with open(path, "rb") as handle:
            opening = handle.read()
        if len(opening) < RESUME_HEADER_BYTES:
            return data, "opening %d has no resume header" % k
        r, f = parse_resume_header(opening)
        body = opening[RESUME_HEADER_BYTES:]
        if r > len(data):
            return data, "opening %d resumes at %d beyond the %d bytes received" % (k, r, len(data))
        overlap = min(len(body), len(data) - r)
        if bytes(data[r:r + overlap]) != body[:overlap]:
            return data, "opening %d differs from an earlier opening" % k
        data += body[overlap:]
    return data, None


def split_epochs(files):
    """Openings after a board restart resume at zero and start a new epoch."""
    epochs = []
    for k, path in files:
        with open(path, "rb") as handle:
            head = handle.read(RESUME_HEADER_BYTES)
        if not epochs or (len(head) == RESUME_HEADER_BYTES and parse_resume_header(head)[0] == 0):
            epochs.append([])
        epochs[-1].append((k, path))
    return epochs


def one_gap(got, want):
    """True when got is want with one run of records left out."""
    prefix = 0
    while prefix < len(got) and prefix < len(want) and got[prefix] == want[prefix]:
        prefix += 1
    rest = got[prefix:]
    return len(rest) <= len(want) - prefix and want[len(want) - len(rest):] == rest


def check_stream_order(case, outdir):
    """Check that every stream's records arrive whole and in order, in
    whichever connections the stream table sent them to, with the interleave
    of streams in one connection left free."""
    expect = expected_records(case)
    got = {}
    failed = 0
    for c in range(CONNS):
        files = []
        for path in glob.glob(os.path.join(outdir, "recv%d_*.bin" % c)):
            match = re.fullmatch(r"recv%d_(\d+)\.bin" % c, os.path.basename(path))
            if match:
                files.append((int(match.group(1)), path))
        files.sort()
        restart = case.get("stream_order") == "restart"
        epochs = split_epochs(files) if restart else [files]
        error = None
        for n, epoch in enumerate(epochs):
            data, error = merge_openings(epoch)
            if error:
                break

            # a restart can cut the last record of an epoch, which is then lost
            error = take_records(c, data, got, n + 1 < len(epochs))
            if error:
                break
        if error:
            failed += 1
            print("conn %2d: FAIL %s" % (c, error), flush=True)
        else:
            print("conn %2d: ok, %d openings in %d epochs" % (c, len(files), len(epochs)), flush=True)
    for stream in sorted(set(expect) | set(got)):
        want = expect.get(stream, [])
        pieces = {}
        for c, record in got.get(stream, []):
            pieces.setdefault(c, []).append(record)

        # the pieces must follow one another in some order of their connections
        orders = [list(pieces)] + ([list(reversed(list(pieces)))] if len(pieces) == 2 else [])
        matched = None
        if restart:
            if len(pieces) == 1 and one_gap(list(pieces.values())[0], want):
                matched = list(pieces)
        elif len(pieces) <= 2:
            matched = next((order for order in orders if sum((pieces[c] for c in order), []) == want), None)
        received = sum(len(v) for v in pieces.values())
        if matched is not None:
            print("stream %3d: ok, %d of %d records in connections %s" % (
                stream, received, len(want), " then ".join(str(c) for c in matched)), flush=True)
        else:
            failed += 1
            print("stream %3d: FAIL %d records expected, %d received in connections %s" % (
                stream, len(want), received, sorted(pieces)), flush=True)
    print("%d failed" % failed)
    return 0 if failed == 0 else 1


def take_records(c, data, got, cut_allowed=False):
    """Parse one epoch of a connection into records by stream."""
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data) or offset + record_length(data, offset) > len(data):
            if cut_allowed:
                print("conn %2d: %d bytes of a record cut by the restart" % (c, len(data) - offset))
                return None
            return "stream ends inside a record at offset %d" % offset
        record = bytes(data[offset:offset + record_length(data, offset)])
        if not fragment_ok(record):
            return "bad record at offset %d" % offset
        got.setdefault(record[0], []).append((c, record))
        offset += len(record)
    return None


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 2:
        print("usage: python3 -m model.check CASE OUTDIR", file=sys.stderr)
        return 2
    case = load_case(argv[0])
    outdir = argv[1]
    if case.get("stream_order"):
        return check_stream_order(case, outdir)
    streams = expected_streams(case)
    passed = failed = 0
    for c in range(CONNS):
        expect = streams[c]
        files = []
        for path in glob.glob(os.path.join(outdir, "recv%d_*.bin" % c)):
            match = re.fullmatch(r"recv%d_(\d+)\.bin" % c, os.path.basename(path))
            if match:
                files.append((int(match.group(1)), path))
        files.sort()
        expect_path = os.path.join(outdir, "expect%d.bin" % c)
        error = None
        if os.path.exists(expect_path):
            with open(expect_path, "rb") as handle:
                if handle.read() != expect:
                    error = "expect%d.bin does not match the case" % c
        else:
            error = "expect%d.bin is missing" % c
        if error is None and not files and expect:
            error = "no received file"
        if error is None:
            try:
                error = check_connection(c, expect, files)
            except ValueError as exc:
                error = str(exc)
        if error:
            failed += 1
            print("conn %2d: FAIL %s" % (c, error), flush=True)
        else:
            passed += 1
            print("conn %2d: ok, %d openings, %d bytes" % (c, len(files), len(expect)), flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

# Received stream check

import glob
import os
import re
import sys

from .case import expected_streams, load_case
from .record import RESUME_HEADER_BYTES, parse_resume_header, record_starts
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


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 2:
        print("usage: python3 -m model.check CASE OUTDIR", file=sys.stderr)
        return 2
    case = load_case(argv[0])
    outdir = argv[1]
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

# Top-level test cases

import json
import os
import sys

from .frontend import BAD_KINDS, LaneSource
from .router import CONNS, DEFAULT_TABLE, route

LANES = 8
PORTS = 4
PPM_CLOCKS = ["rx_clk%d" % p for p in range(PORTS)] + ["dclk_l", "dclk_r", "clk25"]
CASE_KEYS = {"seed", "lanes", "bad_fragments", "disabled_streams", "testbench", "description", "stream_order",
             "sram_flips", "stream_map"}
TESTBENCH_KEYS = {"plusargs", "lead_in_us", "drop_segments", "bad_fcs", "ppm", "ack_delay_us", "run_us"}


def load_case(path):
    with open(path) as handle:
        case = json.load(handle)
    unknown = set(case) - CASE_KEYS
    if unknown:
        raise ValueError("unknown case keys: %s" % ", ".join(sorted(unknown)))
    testbench = case.get("testbench", {})
    unknown = set(testbench) - TESTBENCH_KEYS
    if unknown:
        raise ValueError("unknown testbench keys: %s" % ", ".join(sorted(unknown)))
    for entry in case.get("bad_fragments", []):
        if entry["kind"] not in BAD_KINDS:
            raise ValueError("bad fragment kind must be one of %s" % ", ".join(BAD_KINDS))
    for name in testbench.get("ppm", {}):
        if name not in PPM_CLOCKS:
            raise ValueError("unknown clock %r in ppm" % name)
    return case


def lane_specs(case):
    lanes = case.get("lanes", {})
    specs = lanes if isinstance(lanes, list) else [lanes] * LANES
    if len(specs) != LANES:
        raise ValueError("lanes must give one entry per lane or one for all")
    result = []
    for n, spec in enumerate(specs):
        bad = [b for b in case.get("bad_fragments", []) if b["lane"] == n]
        result.append(dict(count=spec.get("fragments", 1), length=tuple(spec.get("length", (56, 1024))),
                           idles=tuple(spec.get("idles", (2, 2))), bad=bad))
    return result


def lane_sources(case):
    return [LaneSource(n, case.get("seed", 1), **spec) for n, spec in enumerate(lane_specs(case))]


def stream_table(case):
    """Default table, with the entries that the case writes through the
    gateway before the first fragment arrives."""
    table = list(DEFAULT_TABLE)
    for stream, conn in case.get("stream_map", {}).items():
        table[int(stream)] = (True, conn)
    for stream in case.get("disabled_streams", []):
        table[stream] = (False, table[stream][1])
    return table


def expected_streams(case):
    """Connection streams, with every stored bit error that the case plants,
    because a repeated parity error sends the data as read."""
    streams = route(lane_sources(case), stream_table(case))
    for flip in case.get("sram_flips", []):
        data = bytearray(streams[flip["conn"]])
        data[flip["offset"]] ^= 1 << flip["bit"]
        streams[flip["conn"]] = bytes(data)
    return streams


def expected_records(case):
    """Good records of every enabled stream in lane order, keyed by stream."""
    table = stream_table(case)
    records = {}
    for source in lane_sources(case):
        for record in source.records():
            if table[record[0]][0]:
                records.setdefault(record[0], []).append(record)
    return records


def tb_args(case):
    testbench = case.get("testbench", {})
    lines = ["+seed=%d" % case.get("seed", 1)]
    lines.append("+run_us=%d" % testbench.get("run_us", 2000))
    lines.append("+ack_delay_us=%d" % testbench.get("ack_delay_us", 40000))
    for drop in testbench.get("drop_segments", []):
        lines.append("+drop_seg=%d:%d" % (drop["conn"], drop["k"]))
    for bad in testbench.get("bad_fcs", []):
        lines.append("+bad_fcs=%d:%d" % (bad["port"], bad["k"]))
    for name, ppm in sorted(testbench.get("ppm", {}).items()):
        lines.append("+ppm_%s=%d" % (name, ppm))
    # stored bit errors at a stream offset, one plusarg each
    for flip in case.get("sram_flips", []):
        lane = flip["offset"] % 8
        word = flip["conn"] * 16384 + (flip["offset"] % 131072) // 8
        lines.append("+sram_flip_at=%s:%d:%d:%d" % ("a" if lane < 4 else "b", word, 9 * (lane % 4) + flip["bit"],
                                                   flip["at_us"]))
    # plusargs that the model does not need, such as resets and pulls
    lines.extend(testbench.get("plusargs", []))
    return lines


def write_case(case, outdir):
    os.makedirs(outdir, exist_ok=True)

    # The board takes about 30 us after power-up to lock its PLL and
    # release and align the cables, and a fragment sent before then is
    # lost on a real board too, so the first fragment waits for the lead-in.
    lead_in = int(case.get("testbench", {}).get("lead_in_us", 80) * 40)

    # write lane stimulus
    for n, source in enumerate(lane_sources(case)):
        with open(os.path.join(outdir, "lane%d.txt" % n), "w") as handle:
            for index, line in enumerate(source.lines()):
                if index == 0:
                    idles, _, rest = line.partition(" ")
                    line = "%d %s" % (int(idles) + lead_in, rest)
                handle.write(line + "\n")
        print("lane %d: %d fragments" % (n, source.count), flush=True)

    # write expected streams
    streams = expected_streams(case)
    for c in range(CONNS):
        with open(os.path.join(outdir, "expect%d.bin" % c), "wb") as handle:
            handle.write(streams[c])
    fed = sum(1 for c in range(CONNS) if streams[c])
    print("expected streams: %d connections fed, %d bytes" % (fed, sum(map(len, streams.values()))))

    with open(os.path.join(outdir, "tb_args.txt"), "w") as handle:
        handle.write("\n".join(tb_args(case)) + "\n")
    print("plusargs written")


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 2:
        print("usage: python3 -m model.case CASE OUTDIR", file=sys.stderr)
        return 2
    write_case(load_case(argv[0]), argv[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())

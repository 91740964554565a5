# Worked cases for resets and losses

import sys

from .record import build_fragment, parse_records, parse_resume_header, resume_header
from .router import Ring
from .sim import Simulation
from .tcp import ESTABLISHED, Host, Sender


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, text):
        if condition:
            self.passed += 1
            print("  ok    " + text, flush=True)
        else:
            self.failed += 1
            print("  FAIL  " + text, flush=True)


def exchange(sender, host, now=0, limit=100000):
    # pass segments over a lossless 250 us link until both sides are quiet
    queue = [(now, "host", s) for s in sender.on_timer(now)]
    while queue:
        queue.sort(key=lambda item: item[0])
        when, side, segment = queue.pop(0)
        if side == "host":
            replies = host.on_segment(segment, when)
            queue += [(when + 250000, "board", r) for r in replies]
        else:
            out = sender.on_segment(segment, when)
            while True:
                picked = sender.pick(when)
                if picked is None:
                    break
                out.append(picked)
            queue += [(when + 250000, "host", s) for s in out]
        if not queue:
            deadline = host.next_timer()
            if deadline is not None:
                queue += [(deadline + 250000, "board", r) for r in host.on_timer(deadline)]
        limit -= 1
        if limit == 0:
            raise RuntimeError("exchange did not settle")


def host_reset_full_ring(checks):
    print("host reset with a nearly full ring (1,000-byte records, una 8,100, tail 137,000)")
    ring = Ring()
    for i in range(137):
        if i == 9:
            ring.acknowledge(8100)
        ring.write_record(build_fragment(0, i & 0xFF, bytes([i & 0xFF]) * 992))
    checks.expect(ring.tail == 137000, "tail %d" % ring.tail)
    checks.expect(ring.free() == 118, "free %d = 131,072 - 2,054 - 128,900" % ring.free())
    checks.expect(not ring.write_record(build_fragment(0, 137, bytes(992))), "next record waits")
    checks.expect(ring.anchor(7) == 7000, "anchor of block 7 (ring offset 7,168) is %d" % ring.anchor(7))
    checks.expect(ring.anchor(5) == 4928, "anchor of block 5, rewritten on the second lap, is %d" % ring.anchor(5))
    f = ring.first_record_at_or_after(8100)
    checks.expect(f == 9000, "walk 7,000 -> 8,000 -> 9,000 gives F %d" % f)

    # reopen a sender on this ring against a host
    sender = Sender(0, ring, pull=True)
    sender.on_tail(ring.tail, 0)
    host = Host()
    exchange(sender, host)
    data = host.openings(0)[0]
    r, f = parse_resume_header(data)
    checks.expect((r, f) == (8100, 9000), "resume header R %d F %d" % (r, f))
    checks.expect(bytes(data[:16]) == resume_header(8100, 9000), "header bytes %s" % bytes(data[:16]).hex())
    body = bytes(data[16:])
    checks.expect(body == ring.read(8100, 137000 - 8100), "stream from R matches the ring")
    records = parse_records(body[f - r:])
    checks.expect(len(records) == 128 and records[0][1] == 9, "%d records parsed from F, first seq %d" % (
        len(records), records[0][1]))


def host_restart_in_traffic(checks):
    print("surface host on port 0 dies at 10 ms and restarts at 22 ms under full load")
    sim = Simulation(run_us=40000, drain_us=100000, events=[
        {"at_us": 10000, "action": "host_die", "port": 0},
        {"at_us": 22000, "action": "host_restart", "port": 0}])
    results = sim.run()
    errors = sim.check_streams()
    checks.expect(not errors, "streams match the rings%s" % ("" if not errors else ": " + errors[0]))
    checks.expect(results["lost"] == 0 and results["overflow"] == 0, "no byte lost (lane FIFO overflow %d)" % results["overflow"])
    checks.expect(results["throttle"][0] > 0, "left cable throttled %d times while the host was away" % results["throttle"][0])
    peak = max(results["conns"][c]["peak"] for c in range(8))
    checks.expect(peak <= 131072 - 2054, "peak tail - una %d stays within the ring less the reserve" % peak)
    for c in range(2):
        for k, data in enumerate(sim.hosts[0].openings(c)):
            r, f = parse_resume_header(data)
            print("    conn %d opening %d: R %d F %d, %d bytes" % (c, k, r, f, len(data) - 16))
    opens = [sim.sender(c).opens for c in range(8)]
    checks.expect(all(n == 2 for n in opens), "every port 0 connection reopened once (%s)" % opens)


def board_reset_half_open(checks):
    print("board reset at 5 ms while the host holds every connection")
    sim = Simulation(run_us=12000, drain_us=50000, trace=[0],
                     events=[{"at_us": 5000, "action": "board_reset"}])
    results = sim.run()
    lines = [l for l in sim.trace if "conn=0 " in l and l.split()[4] in ("board", "host")]
    after = [l for l in lines if float(l.split()[0]) > 5000]
    after = after[next(i for i, l in enumerate(after) if "board sends" in l and "conn=0 S " in l):]
    for line in after[:7]:
        print("    " + line)
    flags = [l.split("conn=0 ")[1].split()[0] for l in after[:6]]
    checks.expect(flags[:5] == ["S", "A", "R", "S", "SA"], "SYN, challenge ACK, RST, SYN, SYN-ACK: %s" % flags[:5])
    ack = int(after[1].split("ack=")[1].split()[0])
    rst = int(after[2].split("seq=")[1].split()[0])
    checks.expect(ack == rst, "RST sequence %d equals the challenge acknowledgment %d" % (rst, ack))
    checks.expect(sim.sender(0).state == ESTABLISHED, "connection 0 established again")
    errors = sim.check_streams()
    checks.expect(not errors, "streams of both board epochs match%s" % ("" if not errors else ": " + errors[0]))


def engine_reset_resume(checks):
    print("engine reset at 5 ms: connections resume from the last acknowledged byte")
    sim = Simulation(run_us=12000, drain_us=50000, events=[{"at_us": 5000, "action": "engine_reset"}])
    results = sim.run()
    errors = sim.check_streams()
    checks.expect(not errors and results["lost"] == 0, "streams match, no byte lost")
    r, f = parse_resume_header(sim.hosts[1].openings(9)[-1])
    checks.expect(r > 0 and f >= r, "conn 9 reopened with R %d F %d" % (r, f))


def queue_drop_silence(checks):
    print("one connection, 0.5 ms RTT, 60 KB window, a switch queue drops the rest of a window")
    table = [(s < 4, 0) for s in range(256)]
    lanes = [dict(count=120 if n == 0 else 0) for n in range(8)]
    sim = Simulation(run_us=0, drain_us=50000, lanes=lanes, table=table, trace=[0], conns=[0],
                     host=dict(window=60000), network=dict(bursts=[(0, 2800000, 3400000)]))
    results = sim.run()
    for line in sim.trace:
        if ("silent" in line or "ended" in line or "timeout" in line or "outage" in line
                or "ARP" in line) and 2500 < float(line.split()[0]) < 4300:
            print("    " + line)
    port = results["ports"][0]
    conn = results["conns"][0]
    checks.expect(port["silences"] >= 1 and port["probes"] >= 1, "port went silent (%d) and probed (%d)" % (
        port["silences"], port["probes"]))
    checks.expect(port["outages"] == 0, "no outage declared")
    checks.expect(conn["congestion_timeouts"] >= 1 and conn["outage_timeouts"] == 0,
                  "timeouts handled as congestion: %d" % conn["congestion_timeouts"])
    cut = [l for l in sim.trace if "timeout" in l]
    checks.expect(bool(cut) and "-> 2920" in cut[0], "cwnd cut to two MSS: %s" % (cut[0].split("  ")[-1] if cut else "none"))
    checks.expect(results["lost"] == 0 and not sim.check_streams(), "every byte delivered")


SCENARIOS = dict(host_reset=host_reset_full_ring, host_restart=host_restart_in_traffic,
                 board_reset=board_reset_half_open, engine_reset=engine_reset_resume,
                 queue_drop=queue_drop_silence)


def main(argv=None):
    names = (sys.argv[1:] if argv is None else argv) or list(SCENARIOS)
    checks = Checks()
    for name in names:
        SCENARIOS[name](checks)
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

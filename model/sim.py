# Board simulation

import argparse
import heapq
import json
import os
import sys
import time

from .frontend import LaneSource
from .network import TO_BOARD, TO_HOST, Network
from .record import RESUME_HEADER_BYTES, parse_resume_header
from .router import ANCHOR_RESERVE, CONNS, DEFAULT_TABLE, HEADROOM, RING_BYTES, Ring
from .tcp import Host, Segment, Sender, wire_bytes

LANES = 8
PORTS = 4
CONNS_PER_PORT = 8
LANES_PER_CABLE = 4
CHAR_NS = 25
BYTE_NS = 8
ARP_WIRE_BYTES = 84
LANE_FIFO_BYTES = 4096
LANE_FIFO_HIGH = 2048
THROTTLE_DELAY_NS = 20000
FED_WINDOW_NS = 1000000
SUPERVISOR_TICK_NS = 10000
INIT_NS = 4194304
THROTTLE_POINT = RING_BYTES - ANCHOR_RESERVE - HEADROOM
ARP_REQUEST = "ARP_REQUEST"
ARP_REPLY = "ARP_REPLY"


def padded(length):
    return (length + 7) & ~7


def frame_wire_ns(frame):
    if isinstance(frame, Segment):
        return wire_bytes(frame) * BYTE_NS
    return ARP_WIRE_BYTES * BYTE_NS


class Lane:
    def __init__(self, index, source):
        self.index = index
        self.cable = index // LANES_PER_CABLE
        self.source = source
        self.fifo = []
        self.fifo_head = 0
        self.level = 0
        self.paused = False
        self.done = False
        self.offered = 0
        self.overflow_bytes = 0
        self.bad = 0


class Port:
    def __init__(self, index):
        self.index = index
        self.senders = []
        self.busy = False
        self.control = []
        self.control_head = 0
        self.next_pick = 0
        self.quiet_since = 0
        self.probing = False
        self.next_probe = 0
        self.first_probe = 0
        self.outage = False
        self.counters = dict(frames=0, data_bytes=0, wire_bytes=0, silences=0, probes=0, outages=0,
                             returns=0, bad_fcs=0)
        self.host_busy_until = 0
        self.host_timer = None


class Simulation:
    def __init__(self, seed=1, run_us=20000, drain_us=50000, lanes=None, length=(1024, 1024),
                 idles=(2, 2), table=DEFAULT_TABLE, network=None, host=None, sender=None, events=(),
                 drop_segments=(), bad_fcs=(), lane_stagger_ns=1000, trace=(), conns=None):
        self.now = 0
        self.seed = seed
        self.run_ns = int(run_us * 1000)
        self.drain_ns = int(drain_us * 1000)
        self.table = list(table)
        self.queue = []
        self.serial = 0
        self.trace_ports = set(trace)
        self.trace = []
        self.network = Network(seed=seed, **(network or {}))
        self.host_args = dict(host or {})
        self.sender_args = dict(sender or {})
        self.enabled_conns = set(range(CONNS) if conns is None else conns)

        # front-end lanes
        self.lanes = []
        for n in range(LANES):
            spec = dict(length=length, idles=idles)
            if lanes is not None:
                spec.update(lanes[n])
            source = LaneSource(n, seed, count=spec.get("count"), length=spec["length"],
                                idles=spec["idles"], bad=spec.get("bad"))
            self.lanes.append(Lane(n, source))
        self.lane_stagger_ns = lane_stagger_ns

        # rings, engines and hosts
        self.epoch = 0
        self.rings = [Ring() for _ in range(CONNS)]
        self.offered = [bytearray() for _ in range(CONNS)]
        self.epochs = [(0, self.rings, self.offered)]
        self.init_done_at = 0
        self.iss_epoch = {}
        self.ports = [Port(p) for p in range(PORTS)]
        self.hosts = [Host(port=p, seed=seed, **self.host_args) for p in range(PORTS)]
        self.timer_at = [None] * CONNS
        for c in range(CONNS):
            self.ports[c // CONNS_PER_PORT].senders.append(self._new_sender(c))
        self.openings = {c: [] for c in range(CONNS)}

        # router and throttle
        self.router_busy = False
        self.router_next = 0
        self.fed = [dict() for _ in range(2)]
        self.throttle = [False, False]
        self.throttle_log = [[(0, False)], [(0, False)]]
        self.throttle_count = [0, 0]
        self.counters = dict(records=0, disabled=0, router_waits=0, bad_fragments=0,
                             segments_dropped_tb=0)

        # testbench faults
        self.drop_segments = {(d["conn"], d["k"]) if isinstance(d, dict) else tuple(d) for d in drop_segments}
        self.data_seen = [0] * CONNS
        self.bad_fcs = {(d["port"], d["k"]) if isinstance(d, dict) else tuple(d) for d in bad_fcs}
        self.host_frames = [0] * PORTS

        self.samples = []
        self.port_samples = []
        for event in events:
            self.at(int(event["at_us"] * 1000), self._scenario_event, event)

    @classmethod
    def from_case(cls, case, **options):
        from .case import lane_specs, stream_table
        testbench = case.get("testbench", {})
        host = dict(ack_delay_us=testbench.get("ack_delay_us", 40000))
        return cls(seed=case.get("seed", 1), run_us=0, lanes=lane_specs(case), table=stream_table(case),
                   host=host, drop_segments=testbench.get("drop_segments", ()),
                   bad_fcs=testbench.get("bad_fcs", ()), **options)

    def write_received(self, outdir):
        os.makedirs(outdir, exist_ok=True)
        for port in self.ports:
            host = self.hosts[port.index]
            for c in range(port.index * CONNS_PER_PORT, (port.index + 1) * CONNS_PER_PORT):
                for k, data in enumerate(host.openings(c)):
                    with open(os.path.join(outdir, "recv%d_%d.bin" % (c, k)), "wb") as handle:
                        handle.write(data)

    def _new_sender(self, c):
        return Sender(c, self.rings[c], pull=True, enabled=c in self.enabled_conns, **self.sender_args)

    def sender(self, c):
        return self.ports[c // CONNS_PER_PORT].senders[c % CONNS_PER_PORT]

    # event queue
    def at(self, when, fn, *args):
        self.serial += 1
        heapq.heappush(self.queue, (when, self.serial, fn, args))

    def run(self, until_ns=None):
        until = self.run_ns + self.drain_ns if until_ns is None else until_ns
        if self.now == 0:
            self._start()
        queue = self.queue
        while queue and queue[0][0] <= until:
            when, _, fn, args = heapq.heappop(queue)
            self.now = when
            fn(*args)
            if self.now > self.run_ns and self._drained():
                break
        return self.results()

    def _start(self):
        for lane in self.lanes:
            self.at(lane.index * self.lane_stagger_ns, self._lane_next, lane)
        for c in range(CONNS):
            self._sender_timer(c, None)
        for port in self.ports:
            self.at(SUPERVISOR_TICK_NS, self._supervise, port)
        self.at(1000000, self._sample)

    def _drained(self):
        if any(not lane.done or lane.fifo_head < len(lane.fifo) for lane in self.lanes):
            return False
        for c in range(CONNS):
            ring = self.rings[c]
            if ring.tail != ring.una:
                return False
        return True

    def _sample(self):
        delivered = sum(r.una for _, rings, _ in self.epochs for r in rings)
        offered = sum(lane.offered for lane in self.lanes)
        self.samples.append((self.now, offered, delivered))
        self.port_samples.append((self.now, sum(self.rings[c].una for c in range(CONNS_PER_PORT))))
        self.at(self.now + 1000000, self._sample)

    # lanes
    def _lane_next(self, lane):
        if lane.source.count is None and self.now >= self.run_ns:
            lane.done = True
            return
        if self._throttle_seen(lane.cable):
            lane.paused = True
            return
        fragment = lane.source.take()
        if fragment is None:
            lane.done = True
            return
        end = self.now + fragment.characters * CHAR_NS
        self.at(end, self._lane_commit, lane, fragment, self.now)

    def _throttle_seen(self, cable):
        seen = self.now - THROTTLE_DELAY_NS
        state = False
        for when, value in reversed(self.throttle_log[cable]):
            if when <= seen:
                state = value
                break
        return state

    def _lane_commit(self, lane, fragment, started):
        if started < self.epochs[-1][0]:
            lane.bad += 1
        elif fragment.good:
            size = padded(len(fragment.data))
            enable, conn = self.table[fragment.stream]
            if enable:
                lane.offered += len(fragment.data)
            if lane.level + size > LANE_FIFO_BYTES:
                lane.overflow_bytes += len(fragment.data) if enable else 0
            else:
                lane.fifo.append(fragment.data)
                lane.level += size
                if enable:
                    self.offered[conn] += fragment.data
                self._evaluate_throttle(lane.cable)
                self._router_kick()
        else:
            lane.bad += 1
            self.counters["bad_fragments"] += 1
        self._lane_next(lane)

    # router
    def _router_kick(self):
        if self.router_busy:
            return
        if self.now < self.init_done_at:
            self.at(self.init_done_at, self._router_kick)
            return
        for step in range(LANES):
            lane = self.lanes[(self.router_next + step) % LANES]
            if lane.fifo_head >= len(lane.fifo):
                continue
            record = lane.fifo[lane.fifo_head]
            enable, conn = self.table[record[0]]
            if enable and len(record) > self.rings[conn].free():
                self.counters["router_waits"] += 1
                continue
            self.router_next = (lane.index + 1) % LANES
            self.router_busy = True
            words = padded(len(record)) // 8
            self.at(self.now + 16 * (words + 1), self._router_done, lane, record, enable, conn, self.epoch)
            return

    def _router_done(self, lane, record, enable, conn, epoch):
        if epoch != self.epoch:
            self.router_busy = False
            self._router_kick()
            return
        lane.fifo[lane.fifo_head] = None
        lane.fifo_head += 1
        if lane.fifo_head > 4096:
            del lane.fifo[:lane.fifo_head]
            lane.fifo_head = 0
        lane.level -= padded(len(record))
        self.router_busy = False
        if enable:
            self.rings[conn].write_record(record)
            self.counters["records"] += 1
            self.fed[lane.cable][conn] = self.now
            sender = self.sender(conn)
            sender.on_tail(self.rings[conn].tail, self.now)
            self._port_kick(self.ports[conn // CONNS_PER_PORT])
            self._sender_resched(conn)
        else:
            self.counters["disabled"] += 1
        self._evaluate_throttle(lane.cable)
        self._router_kick()

    # throttle
    def _evaluate_throttle(self, cable):
        asserted = False
        for lane in self.lanes[cable * LANES_PER_CABLE:(cable + 1) * LANES_PER_CABLE]:
            if lane.level > LANE_FIFO_HIGH:
                asserted = True
        fed = self.fed[cable]
        for conn, when in list(fed.items()):
            if self.now - when > FED_WINDOW_NS:
                del fed[conn]
            elif self.rings[conn].free() < HEADROOM:
                asserted = True
        if asserted != self.throttle[cable]:
            self.throttle[cable] = asserted
            self.throttle_log[cable].append((self.now, asserted))
            if asserted:
                self.throttle_count[cable] += 1
                self.at(self.now + FED_WINDOW_NS, self._evaluate_throttle, cable)
            else:
                self.at(self.now + THROTTLE_DELAY_NS, self._lanes_resume, cable)
        elif asserted:
            self.at(self.now + 100000, self._evaluate_throttle, cable)

    def _lanes_resume(self, cable):
        for lane in self.lanes[cable * LANES_PER_CABLE:(cable + 1) * LANES_PER_CABLE]:
            if lane.paused and not self._throttle_seen(cable):
                lane.paused = False
                self._lane_next(lane)

    def _log(self, port, text):
        if port.index in self.trace_ports:
            self.trace.append("%10.3f us  port %d  %s" % (self.now / 1000, port.index, text))

    # engines and MAC transmit
    def _sender_timer(self, c, when):
        if when is not None and self.timer_at[c] != when:
            return
        self.timer_at[c] = None
        sender = self.sender(c)
        port = self.ports[c // CONNS_PER_PORT]
        timeouts, cwnd, ssthresh = sender.counters["timeouts"], sender.cwnd, sender.ssthresh
        opens = sender.opens
        for segment in sender.on_timer(self.now):
            self._send_control(port, segment)
        if sender.opens != opens:
            self.iss_epoch[(c, sender.iss)] = self.epoch
        if sender.counters["timeouts"] != timeouts:
            self._log(port, "conn %d timeout, cwnd %d -> %d, ssthresh %d -> %d%s" % (
                c, cwnd, sender.cwnd, ssthresh, sender.ssthresh, " (outage)" if sender.outage else ""))
        self._port_kick(port)
        self._sender_resched(c)

    def _sender_resched(self, c):
        when = self.sender(c).next_timer(self.now)
        if when is None:
            return
        when = max(when, self.now)
        if self.timer_at[c] is not None and self.timer_at[c] <= when:
            return
        self.timer_at[c] = when
        self.at(when, self._sender_timer, c, when)

    def _send_control(self, port, frame):
        port.control.append(frame)
        self._port_kick(port)

    def _port_kick(self, port):
        if port.busy:
            return
        frame = None
        if port.control_head < len(port.control):
            frame = port.control[port.control_head]
            port.control_head += 1
            if port.control_head == len(port.control):
                port.control.clear()
                port.control_head = 0
        else:
            for step in range(CONNS_PER_PORT):
                k = (port.next_pick + step) % CONNS_PER_PORT
                segment = port.senders[k].pick(self.now)
                if segment is not None:
                    port.next_pick = (k + 1) % CONNS_PER_PORT
                    frame = segment
                    self._sender_resched(segment.conn)
                    break
        if frame is None:
            return
        wire_ns = frame_wire_ns(frame)
        port.busy = True
        port.counters["frames"] += 1
        port.counters["wire_bytes"] += wire_ns // BYTE_NS
        if isinstance(frame, Segment):
            port.counters["data_bytes"] += len(frame.payload)
        arrival = self.network.transit(port.index, TO_HOST, self.now, wire_ns)
        self._log(port, "board sends %r%s" % (frame, "" if arrival is not None else ", lost"))
        if arrival is not None:
            self.at(arrival, self._host_receive, port, frame)
        self.at(self.now + wire_ns, self._mac_done, port)

    def _mac_done(self, port):
        port.busy = False
        self._port_kick(port)

    # hosts
    def _host_receive(self, port, frame):
        host = self.hosts[port.index]
        if frame == ARP_REQUEST:
            if host.alive:
                self._host_send(port, ARP_REPLY)
            return
        if frame.payload:
            self.data_seen[frame.conn] += 1
            if (frame.conn, self.data_seen[frame.conn]) in self.drop_segments:
                self.counters["segments_dropped_tb"] += 1
                return
        for reply in host.on_segment(frame, self.now):
            self._host_send(port, reply)
        self._host_resched(port)

    def _host_send(self, port, frame):
        start = max(self.now, port.host_busy_until)
        wire_ns = frame_wire_ns(frame)
        port.host_busy_until = start + wire_ns
        self.host_frames[port.index] += 1
        if (port.index, self.host_frames[port.index]) in self.bad_fcs:
            port.counters["bad_fcs"] += 1
            return
        arrival = self.network.transit(port.index, TO_BOARD, start, wire_ns)
        self._log(port, "host sends %r%s" % (frame, "" if arrival is not None else ", lost"))
        if arrival is not None:
            self.at(arrival, self._board_receive, port, frame)

    def _host_resched(self, port):
        when = self.hosts[port.index].next_timer()
        if when is None or (port.host_timer is not None and port.host_timer <= when):
            return
        port.host_timer = when
        self.at(when, self._host_timer, port, when)

    def _host_timer(self, port, when):
        if port.host_timer != when:
            return
        port.host_timer = None
        for reply in self.hosts[port.index].on_timer(self.now):
            self._host_send(port, reply)
        self._host_resched(port)

    # board receive and outage supervisor
    def _board_receive(self, port, frame):
        port.quiet_since = self.now
        if port.probing and not port.outage:
            self._log(port, "silence ended by %r" % (frame,))
        if port.outage:
            self._log(port, "return on %r" % (frame,))
            port.outage = False
            port.counters["returns"] += 1
            for sender in port.senders:
                sender.on_return(self.now)
                self._sender_resched(sender.conn)
        port.probing = False
        if isinstance(frame, Segment):
            c = frame.conn
            sender = self.sender(c)
            before = self.rings[c].una
            for segment in sender.on_segment(frame, self.now):
                self._send_control(port, segment)
            self._sender_resched(c)
            if self.rings[c].una != before:
                self._router_kick()
                if any(self.throttle):
                    self._evaluate_throttle(0)
                    self._evaluate_throttle(1)
        self._port_kick(port)

    def _supervise(self, port):
        self.at(self.now + SUPERVISOR_TICK_NS, self._supervise, port)
        if not any(s.outstanding() for s in port.senders):
            if not port.outage:
                port.quiet_since = self.now
                port.probing = False
            return
        if self.now - port.quiet_since < 200000:
            return
        if not port.probing:
            self._log(port, "silent since %.3f us" % (port.quiet_since / 1000))
            port.probing = True
            port.counters["silences"] += 1
            port.first_probe = self.now
            port.next_probe = self.now
        if self.now >= port.next_probe:
            port.counters["probes"] += 1
            port.next_probe += 100000
            self._send_control(port, ARP_REQUEST)
        if not port.outage and self.now - port.first_probe >= 1000000:
            port.outage = True
            port.counters["outages"] += 1
            self._log(port, "outage declared")
            for sender in port.senders:
                sender.on_outage()

    # scenario events
    def _scenario_event(self, event):
        action = event["action"]
        if action == "host_reset":
            c = event["conn"]
            port = self.ports[c // CONNS_PER_PORT]
            for segment in self.hosts[port.index].reset_connection(c):
                self._host_send(port, segment)
        elif action == "host_die":
            self.hosts[event["port"]].die()
        elif action == "host_restart":
            self.hosts[event["port"]].restart()
        elif action == "engine_reset":
            for c in range(CONNS):
                if event.get("port") in (None, c // CONNS_PER_PORT):
                    self._replace_sender(c, self.now)
        elif action == "board_reset":
            self.epoch += 1
            self.rings = [Ring() for _ in range(CONNS)]
            self.offered = [bytearray() for _ in range(CONNS)]
            self.epochs.append((self.now, self.rings, self.offered))
            self.init_done_at = self.now + INIT_NS
            for lane in self.lanes:
                lane.fifo = []
                lane.fifo_head = 0
                lane.level = 0
            for port in self.ports:
                port.control.clear()
                port.control_head = 0
            for c in range(CONNS):
                self._replace_sender(c, self.init_done_at)
        else:
            raise ValueError("unknown scenario action %r" % action)

    def _replace_sender(self, c, open_at):
        port = self.ports[c // CONNS_PER_PORT]
        sender = self._new_sender(c)
        sender.open_at = open_at
        port.senders[c % CONNS_PER_PORT] = sender
        self.timer_at[c] = None
        self._sender_resched(c)

    # results
    def results(self):
        conns = {}
        for c in range(CONNS):
            ring = self.rings[c]
            sender = self.sender(c)
            conns[c] = dict(tail=ring.tail, una=ring.una, peak=ring.peak, opens=sender.opens,
                            offered=len(self.offered[c]), **sender.counters)
        offered = sum(lane.offered for lane in self.lanes)
        overflow = sum(lane.overflow_bytes for lane in self.lanes)
        delivered = sum(r.una for _, rings, _ in self.epochs for r in rings)
        return dict(now_ns=self.now, offered=offered, delivered=delivered, overflow=overflow,
                    lost=offered - delivered if self.epoch == 0 else None, conns=conns,
                    throttle=list(self.throttle_count), counters=dict(self.counters),
                    ports=[dict(p.counters) for p in self.ports], network=dict(self.network.counters),
                    samples=list(self.samples))

    def check_streams(self):
        errors = []
        for port in self.ports:
            host = self.hosts[port.index]
            for c in range(port.index * CONNS_PER_PORT, (port.index + 1) * CONNS_PER_PORT):
                for k, data in enumerate(host.openings(c)):
                    epoch = self.iss_epoch[(c, host.opened_irs[c][k])]
                    history = self.epochs[epoch][1][c].history
                    if len(data) < RESUME_HEADER_BYTES:
                        continue
                    r, f = parse_resume_header(data)
                    body = bytes(data[RESUME_HEADER_BYTES:])
                    if bytes(history[r:r + len(body)]) != body:
                        errors.append("conn %d opening %d differs from the ring stream" % (c, k))
                    if f != first_start(history, r):
                        errors.append("conn %d opening %d names F %d, not a record start" % (c, k, f))
                for e, (_, rings, offered) in enumerate(self.epochs):
                    history = bytes(rings[c].history)
                    if e + 1 == len(self.epochs) and bytes(offered[c]) != history:
                        errors.append("conn %d ring stream differs from the lane records" % c)
                    if not bytes(offered[c]).startswith(history):
                        errors.append("conn %d ring stream is not a prefix of the lane records" % c)
        return errors


def first_start(history, r):
    offset = 0
    while offset < r:
        offset += 8 + ((history[offset + 2] << 8) | history[offset + 3])
    return offset


def rate_gbps(nbytes, ns):
    return nbytes * 8 / ns if ns else 0.0


def summary(sim, results, wall):
    lines = []
    run_ns = sim.run_ns
    samples = [s for s in results["samples"] if s[0] <= run_ns]
    warm = [s for s in samples if s[0] >= min(10000000, run_ns // 5)]
    if len(warm) >= 2:
        (t0, o0, d0), (t1, o1, d1) = warm[0], warm[-1]
        lines.append("offered   %.3f Gb/s of records from %.1f to %.1f ms" % (rate_gbps(o1 - o0, t1 - t0), t0 / 1e6, t1 / 1e6))
        lines.append("delivered %.3f Gb/s in order over the same interval" % rate_gbps(d1 - d0, t1 - t0))
    conns = results["conns"]
    active = [c for c in conns if conns[c]["offered"]]
    peak = max((conns[c]["peak"] for c in active), default=0)
    lines.append("offered %d bytes, delivered %d bytes, lane FIFO overflow %d bytes, lost %s bytes" % (
        results["offered"], results["delivered"], results["overflow"], results["lost"]))
    lines.append("end of offer %.1f ms, drained at %.1f ms" % (run_ns / 1e6, results["now_ns"] / 1e6))
    lines.append("peak tail - una %d bytes (throttle point %d), throttle assertions %s" % (
        peak, THROTTLE_POINT, results["throttle"]))
    totals = {}
    for c in active:
        for key in ("segments", "retransmitted_bytes", "timeouts", "congestion_timeouts",
                    "outage_timeouts", "fast_retransmits", "opens"):
            totals[key] = totals.get(key, 0) + conns[c][key]
    lines.append("senders: " + ", ".join("%s %d" % kv for kv in totals.items()))
    ports = results["ports"]
    lines.append("ports: " + ", ".join("%s %s" % (k, [p[k] for p in ports])
                                        for k in ("silences", "probes", "outages", "returns")))
    lines.append("network: " + ", ".join("%s %d" % kv for kv in results["network"].items()))
    lines.append("peak per connection: " + " ".join(str(conns[c]["peak"]) for c in active))
    lines.append("wall time %.1f s" % wall)
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--run-ms", type=float, default=50.0)
    parser.add_argument("--drain-ms", type=float, default=100.0)
    parser.add_argument("--length", type=int, nargs=2, default=[1024, 1024])
    parser.add_argument("--idles", type=int, nargs=2, default=[2, 2])
    parser.add_argument("--drop", type=float, default=0.0)
    parser.add_argument("--reorder", type=float, default=0.0)
    parser.add_argument("--delay-us", type=float, default=250.0)
    parser.add_argument("--outage", type=float, nargs=2, metavar=("START_MS", "LENGTH_MS"))
    parser.add_argument("--ack-delay-us", type=int, default=40000)
    parser.add_argument("--window", type=int, default=65536)
    parser.add_argument("--outage-retransmit", action="store_true",
                        help="retransmit on a timeout during a declared outage, the first rule")
    parser.add_argument("--saturate", action="store_true",
                        help="map the 16 streams of the left cable onto the 8 connections of port 0")
    parser.add_argument("--case", help="run a test case instead of full load")
    parser.add_argument("--outdir", help="write the received streams as recv<c>_<k>.bin here")
    parser.add_argument("--json", help="write the results to this file")
    args = parser.parse_args(argv)
    sender = dict(outage_retransmit=args.outage_retransmit)

    if args.case:
        from .case import load_case
        sim = Simulation.from_case(load_case(args.case), drain_us=args.drain_ms * 1000, sender=sender)
        print("simulating case %s" % args.case, flush=True)
        results = sim.run()
        errors = sim.check_streams()
        for error in errors:
            print("error: " + error)
        print("offered %d bytes, delivered %d bytes, lost %d bytes, drained at %.2f ms" % (
            results["offered"], results["delivered"], results["lost"], results["now_ns"] / 1e6))
        print("dropped by the testbench: %d segments, %s bad-FCS frames" % (
            results["counters"]["segments_dropped_tb"], [p["bad_fcs"] for p in results["ports"]]))
        if args.outdir:
            sim.write_received(args.outdir)
            print("received streams written to %s" % args.outdir)
        return 0 if not errors and results["lost"] == 0 else 1

    dark = []
    if args.outage:
        start, length = args.outage
        dark.append((None, int(start * 1e6), int((start + length) * 1e6)))
    network = dict(delay_us=args.delay_us, drop=args.drop, reorder=args.reorder, dark=dark)
    table = DEFAULT_TABLE
    if args.saturate:
        table = [(True, s // 2) if s < 16 else (False, 0) for s in range(256)]
    sim = Simulation(seed=args.seed, table=table, run_us=args.run_ms * 1000, drain_us=args.drain_ms * 1000,
                     length=tuple(args.length), idles=tuple(args.idles), network=network,
                     host=dict(window=args.window, ack_delay_us=args.ack_delay_us), sender=sender)
    print("simulating %.1f ms of lane input, seed %d" % (args.run_ms, args.seed), flush=True)
    wall = time.time()
    results = sim.run()
    wall = time.time() - wall
    errors = sim.check_streams()
    for line in summary(sim, results, wall):
        print(line)
    if args.saturate:
        samples = [s for s in sim.port_samples if 10000000 <= s[0] <= sim.run_ns]
        (t0, d0), (t1, d1) = samples[0], samples[-1]
        print("port 0 goodput %.1f MB/s from %.1f to %.1f ms" % ((d1 - d0) * 1e3 / (t1 - t0), t0 / 1e6, t1 / 1e6))
    for error in errors:
        print("error: " + error)
    print("streams %s" % ("match" if not errors else "differ"))
    if args.outdir:
        sim.write_received(args.outdir)
        print("received streams written to %s" % args.outdir)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(results, handle, indent=1)
    ok = not errors and results["lost"] == 0
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

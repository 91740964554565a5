# TCP sender engine rules and surface host

import random
from collections import deque

from .record import RESUME_HEADER_BYTES, resume_header
from .router import Ring

FIN = 0x01
SYN = 0x02
RST = 0x04
PSH = 0x08
ACK = 0x10

CLOSED = "CLOSED"
SYN_SENT = "SYN_SENT"
ESTABLISHED = "ESTABLISHED"
HOLDOFF = "HOLDOFF"

MASK = 0xFFFFFFFF
TICK_NS = 1024
CLK62_NS = 16
BOARD_MSS = 1460
DEFAULT_MSS = 536
WINDOW_LIMIT = 131071
CWND_LIMIT = 131072
HEADER_END = 1 + RESUME_HEADER_BYTES

# Ethernet preamble 8, header 14, IP 20, TCP 20, FCS 4, gap 12
FRAME_OVERHEAD = 78
MIN_FRAME = 60


def seq_diff(a, b):
    d = (a - b) & MASK
    return d - (1 << 32) if d & 0x80000000 else d


def ticks_from_us(us):
    return -(-us * 1000 // TICK_NS)


def wire_bytes(segment):
    options = 8 if segment.options else 0
    frame = max(54 + options + len(segment.payload), MIN_FRAME)
    return frame + 24


class Segment:
    __slots__ = ("conn", "flags", "seq", "ack", "window", "options", "payload")

    def __init__(self, conn, flags, seq, ack=0, window=0, options=None, payload=b""):
        self.conn = conn
        self.flags = flags
        self.seq = seq & MASK
        self.ack = ack & MASK
        self.window = window
        self.options = options or {}
        self.payload = payload

    def __repr__(self):
        names = "".join(n for bit, n in ((SYN, "S"), (ACK, "A"), (RST, "R"), (FIN, "F"), (PSH, "P"))
                        if self.flags & bit)
        return "Segment(conn=%d %s seq=%d ack=%d win=%d len=%d%s)" % (
            self.conn, names, self.seq, self.ack, self.window, len(self.payload),
            " opt=%r" % self.options if self.options else "")


class Sender:
    def __init__(self, conn, ring=None, mss=BOARD_MSS, rto_min_us=200, rto_max_us=1000,
                 rto_init_us=1000, coalesce_us=100, holdoff_us=1000, pull=False, enabled=True,
                 outage_retransmit=False):
        self.conn = conn
        self.detached = ring is None
        self.ring = Ring() if ring is None else ring
        self.board_mss = mss
        self.rto_min = ticks_from_us(rto_min_us)
        self.rto_max = ticks_from_us(rto_max_us)
        self.rto_init = ticks_from_us(rto_init_us)
        self.coalesce_ns = coalesce_us * 1000
        self.holdoff_ns = holdoff_us * 1000
        self.pull = pull
        self.outage_retransmit = outage_retransmit
        self.enabled = enabled

        self.state = CLOSED
        self.open_at = 0
        self.tail = self.ring.tail
        self.una = self.ring.una
        self.outage = False
        self.opens = 0
        self.counters = dict(segments=0, retransmitted_bytes=0, timeouts=0, congestion_timeouts=0,
                             outage_timeouts=0, fast_retransmits=0, probes=0, resets_received=0,
                             rst_sent=0, syn_sent=0)
        self._reset_connection()

    # connection rows
    def _reset_connection(self):
        self.iss = 0
        self.irs = 0
        self.resume = self.una
        self.first = self.una
        self.una_rel = 0
        self.nxt_rel = 0
        self.max_rel = 0
        self.mss = self.board_mss
        self.cwnd = 10 * self.board_mss
        self.ssthresh = CWND_LIMIT
        self.bytes_acked = 0
        self.saved_cwnd = self.cwnd
        self.saved_ssthresh = self.ssthresh
        self.snd_wnd = 0
        self.snd_scale = 0
        self.srtt = None
        self.rttvar = 0
        self.rto_base = self.rto_init
        self.rto = self.rto_init
        self.dup_acks = 0
        self.rexmt_at = None
        self.syn_retry = False
        self.timing = None
        self.arrivals = deque()

    @property
    def snd_una(self):
        return (self.iss + self.una_rel) & MASK

    @property
    def snd_nxt(self):
        return (self.iss + self.nxt_rel) & MASK

    @property
    def snd_max(self):
        return (self.iss + self.max_rel) & MASK

    @property
    def rcv_nxt(self):
        return (self.irs + 1) & MASK

    def outstanding(self):
        return self.state == ESTABLISHED and self.max_rel > self.una_rel

    def _tail_rel(self):
        return HEADER_END + self.tail - self.resume

    def _rto_ns(self):
        return self.rto * TICK_NS

    # events
    def on_tail(self, tail, now=0):
        if tail > self.tail:
            self.tail = tail
            if self.state == ESTABLISHED:
                self.arrivals.append((self._tail_rel(), now))
        return self._finish(now)

    def on_timer(self, now):
        out = []
        if self.state in (CLOSED, HOLDOFF):
            if self.enabled and now >= self.open_at:
                out.append(self._open(now))
        elif self.state == SYN_SENT:
            if self.rexmt_at is not None and now >= self.rexmt_at:
                if not self.syn_retry:
                    self.rto = min(self.rto * 2, self.rto_max)
                self.syn_retry = False
                self.rexmt_at = now + self._rto_ns()
                out.append(self._syn())
        elif self.state == ESTABLISHED:
            if self.rexmt_at is not None and now >= self.rexmt_at:
                out += self._timeout(now)
        return out + self._finish(now)

    def on_segment(self, segment, now):
        out = []
        flags = segment.flags
        if self.state == SYN_SENT:
            out = self._syn_sent(segment, now)
        elif self.state == ESTABLISHED:
            if flags & RST:
                if segment.seq == self.rcv_nxt:
                    self._holdoff(now)
            elif flags & SYN:
                out.append(self._control(ACK, self.snd_max))
            elif flags & FIN:
                seq = segment.ack if flags & ACK else self.snd_max
                out.append(self._control(RST, seq))
                self._holdoff(now)
            elif flags & ACK:
                out += self._ack(segment, now)
        return out + self._finish(now)

    def on_outage(self):
        self.outage = True
        self.cwnd = self.saved_cwnd
        self.ssthresh = self.saved_ssthresh
        return []

    def on_return(self, now):
        self.outage = False
        if self.outstanding():
            self.nxt_rel = self.una_rel
            self.dup_acks = 0
            self.timing = None
            self.rexmt_at = now + self._rto_ns()
        return self._finish(now)

    def pick(self, now):
        segment = self._next_segment(now)
        self._arm(now)
        return segment

    def next_timer(self, after=None):
        if self.state in (CLOSED, HOLDOFF):
            return self.open_at if self.enabled else None
        times = []
        if self.rexmt_at is not None:
            times.append(self.rexmt_at)
        if self.state == ESTABLISHED and self.arrivals and self.nxt_rel >= self.max_rel:
            usable = min(self.cwnd, self.snd_wnd) - (self.nxt_rel - self.una_rel)
            deadline = self.arrivals[0][1] + self.coalesce_ns
            if usable > 0 and (after is None or deadline > after):
                times.append(deadline)
        return min(times) if times else None

    # opening
    def _open(self, now):
        self._reset_connection()
        self.state = SYN_SENT
        self.opens += 1
        self.iss = (now // CLK62_NS) & MASK
        self.nxt_rel = self.max_rel = 1
        self.rexmt_at = now + self._rto_ns()
        return self._syn()

    def _syn(self):
        self.counters["syn_sent"] += 1
        return Segment(self.conn, SYN, self.iss, 0, 0, {"mss": self.board_mss, "wscale": 0})

    def _syn_sent(self, segment, now):
        flags = segment.flags
        if flags & RST:
            if flags & ACK and segment.ack == (self.iss + 1) & MASK:
                self._holdoff(now)
            return []
        if not flags & ACK:
            return []
        if segment.ack != (self.iss + 1) & MASK:
            self.counters["rst_sent"] += 1
            self.syn_retry = True
            self.rexmt_at = now + self.rto_min * TICK_NS
            return [Segment(self.conn, RST, segment.ack)]
        if not flags & SYN:
            return []

        # take the host's options
        self.irs = segment.seq
        self.mss = min(self.board_mss, segment.options.get("mss", DEFAULT_MSS))
        self.snd_scale = segment.options.get("wscale", 0) if "wscale" in segment.options else 0
        self.snd_wnd = min(segment.window, WINDOW_LIMIT)
        self.cwnd = 10 * self.mss
        self.saved_cwnd = self.cwnd
        self.una_rel = 1
        self.nxt_rel = self.max_rel = 1
        self.rto = self.rto_base
        self.rexmt_at = None
        self.state = ESTABLISHED

        # build the resume header
        self.resume = self.una
        if self.detached and self.resume > self.ring.tail:
            self.first = self.resume
        else:
            self.first = self.ring.first_record_at_or_after(self.resume)
        self.header = resume_header(self.resume, self.first)
        if self.tail > self.resume:
            self.arrivals.append((self._tail_rel(), now))
        return [self._control(ACK, self.snd_nxt)]

    def _holdoff(self, now):
        self.counters["resets_received"] += 1
        self.state = HOLDOFF
        self.open_at = now + self.holdoff_ns
        self.rexmt_at = None
        self.arrivals.clear()

    # acknowledgments
    def _ack(self, segment, now):
        out = []
        ack_rel = seq_diff(segment.ack, self.iss)
        window = min(segment.window << self.snd_scale, WINDOW_LIMIT)
        flight = self.nxt_rel - self.una_rel

        if self.una_rel < ack_rel <= self.max_rel:
            acked = ack_rel - self.una_rel
            self.una_rel = ack_rel
            if self.nxt_rel < ack_rel:
                self.nxt_rel = ack_rel
            if ack_rel >= HEADER_END:
                self.una = self.resume + ack_rel - HEADER_END
                if not self.detached or self.una <= self.ring.tail:
                    self.ring.acknowledge(self.una)
            self.dup_acks = 0

            # sample the round trip
            if self.timing is not None and ack_rel >= self.timing[1]:
                self._rtt_sample(now // TICK_NS - self.timing[2] // TICK_NS)
                self.timing = None
            self.rto = self.rto_base

            # grow the window
            if self.cwnd < self.ssthresh:
                self.cwnd += min(acked, self.mss)
            else:
                self.bytes_acked += acked
                if self.bytes_acked >= self.cwnd:
                    self.bytes_acked -= self.cwnd
                    self.cwnd += self.mss
            self.cwnd = min(self.cwnd, CWND_LIMIT)
            self.saved_cwnd = self.cwnd
            self.saved_ssthresh = self.ssthresh

            self.snd_wnd = window
            self.rexmt_at = now + self._rto_ns() if self.max_rel > self.una_rel else None
        elif (ack_rel == self.una_rel and self.max_rel > self.una_rel and window == self.snd_wnd
              and not segment.payload and not segment.flags & (SYN | FIN)):
            self.dup_acks += 1
            if self.dup_acks == 3:
                self.counters["fast_retransmits"] += 1
                self.ssthresh = max(flight >> 1, 2 * self.mss)
                self.cwnd = self.ssthresh
                self.bytes_acked = 0
                length = min(self.mss, self.max_rel - self.una_rel)
                if self.timing is not None and self.timing[0] < self.una_rel + length:
                    self.timing = None
                out.append(self._build(self.una_rel, length, now))
        else:
            self.snd_wnd = window
        return out

    def _rtt_sample(self, sample):
        if self.srtt is None:
            self.srtt = sample
            self.rttvar = sample >> 1
        else:
            self.rttvar += (abs(self.srtt - sample) - self.rttvar) >> 2
            self.srtt += (sample - self.srtt) >> 3
        self.rto_base = min(max(self.srtt + (self.rttvar << 2), self.rto_min), self.rto_max)

    # timers
    def _timeout(self, now):
        self.counters["timeouts"] += 1
        self.rto = min(self.rto * 2, self.rto_max)
        self.timing = None
        self.dup_acks = 0

        # probe a zero window with one byte at snd_nxt
        if self.snd_wnd == 0:
            self.nxt_rel = self.una_rel
            if self._tail_rel() > self.nxt_rel:
                self.counters["probes"] += 1
                self.rexmt_at = now + self._rto_ns()
                return [self._build(self.nxt_rel, 1, now)]
            self.rexmt_at = None
            return []

        # go back to snd_una
        flight = self.nxt_rel - self.una_rel
        if self.outage:
            self.counters["outage_timeouts"] += 1

            # keep the timer running but leave the dark link alone
            if not self.outage_retransmit:
                self.rexmt_at = now + self._rto_ns()
                return []
        else:
            self.counters["congestion_timeouts"] += 1
            self.ssthresh = max(flight >> 1, 2 * self.mss)
            self.cwnd = 2 * self.mss
            self.bytes_acked = 0
        self.nxt_rel = self.una_rel
        self.rexmt_at = now + self._rto_ns() if self.max_rel > self.una_rel else None
        return []

    def _arm(self, now):
        if self.state != ESTABLISHED or self.rexmt_at is not None:
            return
        if self.max_rel > self.una_rel:
            self.rexmt_at = now + self._rto_ns()
        elif self.snd_wnd == 0 and self._tail_rel() > self.nxt_rel:
            self.rexmt_at = now + self._rto_ns()

    def _finish(self, now):
        out = []
        if not self.pull:
            while True:
                segment = self._next_segment(now)
                if segment is None:
                    break
                out.append(segment)
        self._arm(now)
        return out

    # segments
    def _control(self, flags, seq):
        if flags & RST:
            self.counters["rst_sent"] += 1
        ack = self.rcv_nxt if flags & ACK else 0
        return Segment(self.conn, flags, seq, ack, 0)

    def _next_segment(self, now):
        if self.state != ESTABLISHED:
            return None
        start = self.nxt_rel
        usable = min(self.cwnd, self.snd_wnd) - (start - self.una_rel)

        # send the resume header alone
        if start < HEADER_END:
            length = HEADER_END - start
            if usable < length:
                return None
            return self._build(start, length, now)

        available = self._tail_rel() - start
        length = min(self.mss, usable, available)
        if length <= 0:
            return None
        if length < self.mss and start >= self.max_rel:
            while self.arrivals and self.arrivals[0][0] <= start:
                self.arrivals.popleft()
            if not self.arrivals or now - self.arrivals[0][1] < self.coalesce_ns:
                return None
        return self._build(start, length, now)

    def _build(self, start, length, now):
        end = start + length
        if start < HEADER_END:
            payload = self.header[start - 1:end - 1]
        else:
            offset = self.resume + start - HEADER_END

            # a sender without a ring sends zeros
            if self.detached and offset + length > self.ring.tail:
                payload = bytes(length)
            else:
                payload = self.ring.read(offset, length)
        if start < self.max_rel:
            self.counters["retransmitted_bytes"] += min(end, self.max_rel) - start
        elif self.timing is None:
            self.timing = (start, end, now)
        self.counters["segments"] += 1
        if start == self.nxt_rel:
            self.nxt_rel = end
        if end > self.max_rel:
            self.max_rel = end
        while self.arrivals and self.arrivals[0][0] <= self.max_rel:
            self.arrivals.popleft()
        if self.rexmt_at is None:
            self.rexmt_at = now + self._rto_ns()
        return Segment(self.conn, ACK, (self.iss + start) & MASK, self.rcv_nxt, 0, None, payload)


class HostConnection:
    def __init__(self, conn, irs, iss):
        self.conn = conn
        self.state = "SYN_RCVD"
        self.irs = irs
        self.rcv_nxt = (irs + 1) & MASK
        self.iss = iss
        self.snd_nxt = (iss + 1) & MASK
        self.out_of_order = {}
        self.unacked = 0
        self.ack_at = None
        self.data = None


class Host:
    def __init__(self, port=0, window=65536, wscale=7, mss=BOARD_MSS, ack_delay_us=40000, seed=1):
        self.port = port
        self.window = window
        self.wscale = wscale
        self.mss = mss
        self.ack_delay_ns = ack_delay_us * 1000
        self.rng = random.Random((seed << 4) ^ (0xC0FFEE + port))
        self.alive = True
        self.connections = {}
        self.received = {}
        self.opened_at = {}
        self.opened_irs = {}
        self.counters = dict(acks=0, dup_acks=0, challenge_acks=0, resets_sent=0, out_of_order=0,
                             duplicate_segments=0)

    # host controls
    def reset_connection(self, conn):
        entry = self.connections.pop(conn, None)
        if entry is None or not self.alive:
            return []
        self.counters["resets_sent"] += 1
        return [Segment(conn, RST, entry.snd_nxt)]

    def die(self):
        self.alive = False
        self.connections.clear()

    def restart(self):
        self.alive = True
        self.connections.clear()

    def openings(self, conn):
        return self.received.get(conn, [])

    # segments
    def _ack(self, entry):
        entry.unacked = 0
        entry.ack_at = None
        self.counters["acks"] += 1
        return Segment(entry.conn, ACK, entry.snd_nxt, entry.rcv_nxt, self.window >> self.wscale)

    def on_segment(self, segment, now):
        if not self.alive:
            return []
        conn = segment.conn
        flags = segment.flags
        entry = self.connections.get(conn)

        # unknown connection
        if entry is None:
            if flags & RST:
                return []
            if flags & SYN and not flags & ACK:
                entry = HostConnection(conn, segment.seq, self.rng.getrandbits(32))
                self.connections[conn] = entry
                return [self._syn_ack(entry)]
            self.counters["resets_sent"] += 1
            if flags & ACK:
                return [Segment(conn, RST, segment.ack)]
            return [Segment(conn, RST | ACK, 0, segment.seq + len(segment.payload))]

        if flags & RST:
            if segment.seq == entry.rcv_nxt:
                del self.connections[conn]
                return []
            if entry.state == "ESTABLISHED" and 0 <= seq_diff(segment.seq, entry.rcv_nxt) < self.window:
                self.counters["challenge_acks"] += 1
                return [self._ack(entry)]
            return []

        if flags & SYN:
            if entry.state == "SYN_RCVD":
                if segment.seq != entry.irs:
                    entry = HostConnection(conn, segment.seq, self.rng.getrandbits(32))
                    self.connections[conn] = entry
                return [self._syn_ack(entry)]
            self.counters["challenge_acks"] += 1
            return [self._ack(entry)]

        if not flags & ACK:
            return []
        if entry.state == "SYN_RCVD":
            if segment.ack != entry.snd_nxt:
                self.counters["resets_sent"] += 1
                return [Segment(conn, RST, segment.ack)]
            entry.state = "ESTABLISHED"
            entry.data = bytearray()
            self.received.setdefault(conn, []).append(entry.data)
            self.opened_at.setdefault(conn, []).append(now)
            self.opened_irs.setdefault(conn, []).append(entry.irs)
        if flags & FIN:
            return []
        if segment.payload:
            return self._data(entry, segment, now)
        return []

    def _syn_ack(self, entry):
        window = min(self.window, 65535)
        return Segment(entry.conn, SYN | ACK, entry.iss, entry.rcv_nxt, window,
                       {"mss": self.mss, "wscale": self.wscale})

    def _data(self, entry, segment, now):
        offset = seq_diff(segment.seq, entry.rcv_nxt)
        length = len(segment.payload)

        # duplicate data is acknowledged at once
        if offset + length <= 0:
            self.counters["duplicate_segments"] += 1
            return [self._ack(entry)]

        # buffer data beyond a hole and send a duplicate acknowledgment
        if offset > 0:
            if offset + length <= self.window:
                entry.out_of_order[segment.seq] = segment.payload
            self.counters["out_of_order"] += 1
            self.counters["dup_acks"] += 1
            return [self._ack(entry)]

        # take the new bytes and any buffered bytes that now follow
        fresh = segment.payload[-offset:] if offset < 0 else segment.payload
        entry.data += fresh
        entry.rcv_nxt = (entry.rcv_nxt + len(fresh)) & MASK
        entry.unacked += len(fresh)
        filled = False
        while entry.out_of_order:
            progressed = False
            for seq in list(entry.out_of_order):
                payload = entry.out_of_order[seq]
                start = seq_diff(seq, entry.rcv_nxt)
                if start + len(payload) <= 0:
                    del entry.out_of_order[seq]
                elif start <= 0:
                    del entry.out_of_order[seq]
                    tail = payload[-start:] if start < 0 else payload
                    entry.data += tail
                    entry.rcv_nxt = (entry.rcv_nxt + len(tail)) & MASK
                    progressed = filled = True
            if not progressed:
                break

        if filled or offset < 0 or entry.out_of_order or entry.unacked > self.mss:
            return [self._ack(entry)]
        if entry.ack_at is None:
            entry.ack_at = now + self.ack_delay_ns
        return []

    def next_timer(self):
        times = [e.ack_at for e in self.connections.values() if e.ack_at is not None]
        return min(times) if times else None

    def on_timer(self, now):
        out = []
        for entry in self.connections.values():
            if entry.ack_at is not None and now >= entry.ack_at:
                out.append(self._ack(entry))
        return out

# Sender rules tests

import pytest

from model import record, router, tcp
from helpers import record_of_size

MSS = 1460
US = 1000
IRS = 0x70000000
T_SYN = 16 * 1000
T_OPEN = T_SYN + 50 * US
MASK = 0xFFFFFFFF


def flags_of(segment):
    return segment.flags & (tcp.SYN | tcp.ACK | tcp.RST | tcp.FIN)


def ticks(us):
    """Accept floor, rounded or ceiling conversion of microseconds to 1.024 us ticks."""
    return {us * 1000 // 1024, round(us * 1000 / 1024), -(-us * 1000 // 1024)}


def filled_ring(total, size=1000):
    ring = router.Ring()
    index = 0
    while ring.tail + size <= total:
        assert ring.write_record(record_of_size(size, seq=index % 256, seed=index))
        index += 1
    return ring


def grow(ring, total, size=1000):
    index = ring.tail // size
    while ring.tail + size <= total:
        assert ring.write_record(record_of_size(size, seq=index % 256, seed=index))
        index += 1


def segments(result):
    return list(result or [])


def data_segments(result, iss):
    return [s for s in segments(result) if s.payload and s.seq != (iss + 1) & MASK]


def offset_of(segment, iss, r=0):
    return r + ((segment.seq - (iss + 17)) & MASK)


class Link:
    """A sender opened against a host that answers as the test says."""

    def __init__(self, ring, window=65535, wscale=0, mss=MSS, **options):
        self.ring = ring
        self.sender = tcp.Sender(0, ring=ring, **options)
        self.sent = []
        syn = segments(self.sender.on_timer(T_SYN))
        assert len(syn) == 1
        self.syn = syn[0]
        self.iss = self.syn.seq
        self.window = window
        answer = tcp.Segment(0, tcp.SYN | tcp.ACK, IRS, (self.iss + 1) & MASK, window,
                             {"mss": mss, "wscale": wscale})
        self.opening = segments(self.sender.on_segment(answer, T_OPEN))
        self.sent += self.opening

    def seq(self, offset, r=0):
        return (self.iss + 17 + offset - r) & MASK

    def ack(self, seq, now, window=None):
        segment = tcp.Segment(0, tcp.ACK, (IRS + 1) & MASK, seq & MASK,
                              self.window if window is None else window)
        out = segments(self.sender.on_segment(segment, now))
        self.sent += out
        return out

    def timer(self, now):
        out = segments(self.sender.on_timer(now))
        self.sent += out
        return out

    def tail(self, now):
        out = segments(self.sender.on_tail(self.ring.tail, now))
        self.sent += out
        return out

    def flight(self):
        return (self.sender.snd_nxt - self.sender.snd_una) & MASK


# Opening

def test_open_sends_syn():
    sender = tcp.Sender(0, ring=router.Ring())
    out = segments(sender.on_timer(T_SYN))
    assert len(out) == 1
    syn = out[0]
    assert flags_of(syn) == tcp.SYN
    assert syn.window == 0
    assert syn.options.get("mss") == 1460
    assert syn.options.get("wscale") == 0
    assert not syn.payload
    # The ISS is the clk62 cycle count when the SYN is built
    assert syn.seq == (T_SYN // 16) & MASK
    assert sender.state == tcp.SYN_SENT


def test_syn_sent_unacceptable_ack_gets_rst_then_syn():
    sender = tcp.Sender(0, ring=router.Ring(), rto_min_us=200)
    syn = segments(sender.on_timer(T_SYN))[0]
    stale = (syn.seq + 5000) & MASK
    now = T_SYN + 10 * US
    out = segments(sender.on_segment(tcp.Segment(0, tcp.ACK, 1234, stale, 100), now))
    assert len(out) == 1
    assert flags_of(out[0]) & tcp.RST
    assert out[0].seq == stale
    # No SYN before rto_min, one after it
    early = segments(sender.on_timer(now + 190 * US))
    assert not [s for s in early if flags_of(s) & tcp.SYN]
    later = segments(sender.on_timer(now + 203 * US))
    assert [s for s in later if flags_of(s) == tcp.SYN]


def test_syn_ack_gives_ack_then_header_then_data():
    ring = filled_ring(5000)
    link = Link(ring, window=65535)
    assert link.sender.state == tcp.ESTABLISHED
    first = link.opening[0]
    assert flags_of(first) == tcp.ACK
    assert first.seq == (link.iss + 1) & MASK
    assert first.ack == (IRS + 1) & MASK
    assert not first.payload
    header = link.opening[1]
    assert header.seq == (link.iss + 1) & MASK
    assert bytes(header.payload) == record.resume_header(0, 0)
    data = link.opening[2:]
    assert data, "full segments waiting at the opening were not sent"
    assert data[0].seq == (link.iss + 17) & MASK
    for segment in link.opening:
        assert segment.window == 0
        assert flags_of(segment) & tcp.ACK
    for segment in data:
        start = offset_of(segment, link.iss)
        assert bytes(segment.payload) == ring.read(start, len(segment.payload))


def test_effective_mss_from_option():
    ring = filled_ring(20000)
    link = Link(ring, mss=1000)
    data = data_segments(link.opening, link.iss)
    assert data and max(len(s.payload) for s in data) == 1000
    ring2 = filled_ring(20000)
    sender = tcp.Sender(0, ring=ring2)
    syn = segments(sender.on_timer(T_SYN))[0]
    out = segments(sender.on_segment(
        tcp.Segment(0, tcp.SYN | tcp.ACK, IRS, (syn.seq + 1) & MASK, 65535, {}), T_OPEN))
    data = [s for s in out if s.payload and len(s.payload) != 16]
    assert data and max(len(s.payload) for s in data) == 536


# Segmenting

def test_full_segments_then_coalescing():
    ring = filled_ring(3000)
    link = Link(ring, coalesce_us=100)
    data = data_segments(link.opening, link.iss)
    assert [len(s.payload) for s in data] == [MSS, MSS]
    assert not data_segments(link.timer(T_OPEN + 95 * US), link.iss)
    late = data_segments(link.timer(T_OPEN + 106 * US), link.iss)
    assert [len(s.payload) for s in late] == [80]
    assert offset_of(late[0], link.iss) == 2 * MSS


def test_new_tail_full_segment_goes_at_once():
    ring = filled_ring(1000)
    link = Link(ring, coalesce_us=100)
    assert not data_segments(link.opening, link.iss)
    grow(ring, 2000)
    out = data_segments(link.tail(T_OPEN + 10 * US), link.iss)
    assert [len(s.payload) for s in out] == [MSS]


def test_never_beyond_tail():
    ring = filled_ring(1000)
    link = Link(ring, coalesce_us=20)
    now = T_OPEN
    for step in range(60):
        now += 7 * US
        if step % 3 == 0:
            grow(ring, ring.tail + 1000)
            link.tail(now)
        link.timer(now)
        if step % 5 == 4:
            link.ack(link.sender.snd_nxt, now)
    for segment in data_segments(link.sent, link.iss):
        end = offset_of(segment, link.iss) + len(segment.payload)
        assert end <= ring.tail


def test_window_is_host_window_when_smaller():
    ring = filled_ring(60000)
    link = Link(ring, window=4000, coalesce_us=50)
    link.timer(T_OPEN + 60 * US)
    assert link.flight() == 4000


def test_window_is_cwnd_when_smaller():
    ring = filled_ring(60000)
    link = Link(ring, window=65535, wscale=2, coalesce_us=50)
    link.timer(T_OPEN + 60 * US)
    assert link.sender.cwnd == 10 * MSS
    assert link.flight() == 10 * MSS


def test_host_window_scaled_and_limited():
    ring = filled_ring(129000, size=1000)
    link = Link(ring, window=65535, wscale=7, coalesce_us=0)
    # grow cwnd to its limit with acknowledgments
    now = T_OPEN
    for _ in range(200):
        now += 20 * US
        link.ack(link.sender.snd_nxt, now)
        link.timer(now)
        if link.sender.cwnd >= 131072:
            break
    grow(ring, ring.tail)
    assert link.sender.cwnd <= 131072
    assert link.flight() <= 131071


# Congestion control

def test_slow_start_increments():
    ring = filled_ring(60000)
    link = Link(ring, window=65535, wscale=2)
    cwnd = link.sender.cwnd
    assert cwnd == 10 * MSS
    una = link.sender.snd_una
    link.ack(una + 16 + MSS, T_OPEN + 100 * US)
    assert link.sender.cwnd == cwnd + MSS
    link.ack(una + 16 + 3 * MSS, T_OPEN + 110 * US)
    assert link.sender.cwnd == cwnd + 2 * MSS
    link.ack(una + 16 + 3 * MSS + 100, T_OPEN + 120 * US)
    assert link.sender.cwnd == cwnd + 2 * MSS + 100


def test_third_duplicate_fast_retransmit_and_congestion_avoidance():
    ring = filled_ring(60000)
    link = Link(ring, window=65535, wscale=2, coalesce_us=50)
    link.timer(T_OPEN + 60 * US)
    now = T_OPEN + 100 * US
    una = link.ack(link.seq(0), now) and link.sender.snd_una or link.sender.snd_una
    una = link.sender.snd_una
    flight = link.flight()
    assert flight > 4 * MSS
    out1 = link.ack(una, now + 1 * US)
    out2 = link.ack(una, now + 2 * US)
    assert not [s for s in out1 + out2 if s.seq == una and s.payload]
    out3 = link.ack(una, now + 3 * US)
    again = [s for s in out3 if s.seq == una and s.payload]
    assert len(again) == 1 and len(again[0].payload) == MSS
    ssthresh = max(flight // 2, 2 * MSS)
    assert link.sender.ssthresh == ssthresh
    assert link.sender.cwnd == ssthresh
    out4 = link.ack(una, now + 4 * US)
    assert not [s for s in out4 if s.seq == una]
    assert link.sender.cwnd == ssthresh
    # Congestion avoidance: one MSS per cwnd bytes acknowledged
    cwnd = link.sender.cwnd
    acked = 0
    position = una
    while acked + MSS < cwnd:
        position += MSS
        acked += MSS
        link.ack(position, now + 10 * US + acked)
        assert link.sender.cwnd == cwnd, acked
    position += cwnd - acked
    link.ack(position, now + 50 * US)
    assert link.sender.cwnd == cwnd + MSS


def test_timeout_go_back_n():
    ring = filled_ring(60000)
    link = Link(ring, window=65535, wscale=2, coalesce_us=50, rto_init_us=1000)
    link.timer(T_OPEN + 60 * US)
    una = link.sender.snd_una
    flight = link.flight()
    deadline = link.sender.next_timer()
    assert deadline is not None
    out = data_segments(link.timer(deadline + 2048), link.iss)
    header = [s for s in link.sent[-4:] if s.seq == una]
    assert out or header
    assert link.sender.ssthresh == max(flight // 2, 2 * MSS)
    assert link.sender.cwnd == 2 * MSS
    # Resend from una within two MSS, the header counting as in flight
    resent = [s for s in link.sent if s.seq == una]
    assert resent
    assert link.flight() <= 2 * MSS


def test_rto_first_and_later_samples():
    ring = filled_ring(3000)
    link = Link(ring, window=65535, rto_min_us=200, rto_max_us=1000, coalesce_us=0)
    sent_at = T_OPEN
    # first data sample of 100 ticks
    link.ack(link.sender.snd_nxt, sent_at + 100 * 1024)
    syn_sample = (T_OPEN - T_SYN) // 1024
    no_syn = 100 + 4 * 50
    with_syn = (syn_sample + (100 - syn_sample) // 8) + 4 * (syn_sample // 2 + (abs(syn_sample - 100) - syn_sample // 2) // 4)
    assert link.sender.rto in (no_syn, with_syn)
    if link.sender.rto == no_syn:
        grow(ring, 6000)
        start = sent_at + 200 * 1024
        link.tail(start)
        link.ack(link.sender.snd_nxt, start + 200 * 1024)
        # RTTVAR 50 + (100 - 50)/4 = 62, SRTT 100 + 100/8 = 112
        assert link.sender.rto == 112 + 4 * 62


def test_rto_limits_and_backoff():
    ring = filled_ring(3000)
    link = Link(ring, window=65535, rto_min_us=200, rto_max_us=1000, coalesce_us=0)
    assert link.sender.rto in ticks(1000)
    link.ack(link.sender.snd_nxt, T_OPEN + 2 * 1024)
    assert link.sender.rto in ticks(200)
    grow(ring, 6000)
    link.tail(T_OPEN + 10 * US)
    rto = link.sender.rto
    now = link.sender.next_timer()
    seen = []
    for _ in range(4):
        link.timer(now)
        seen.append(link.sender.rto)
        now = link.sender.next_timer()
    limit = ticks(1000)
    expected = rto
    for value in seen:
        expected = min(2 * expected, max(limit))
        assert value == expected or (value in limit and expected in limit)
    # A new acknowledgment clears the backoff
    link.ack(link.sender.snd_nxt, now + 1000)
    assert link.sender.rto < max(limit) or link.sender.rto in ticks(1000)


# Outages

def test_outage_restores_saved_window_and_return_restarts():
    ring = filled_ring(60000)
    link = Link(ring, window=65535, wscale=2, coalesce_us=0)
    now = T_OPEN + 20 * US
    link.ack(link.sender.snd_una + 16 + 2 * MSS, now)
    saved = (link.sender.cwnd, link.sender.ssthresh)
    link.timer(now)
    # a timeout before the outage is congestion
    deadline = link.sender.next_timer()
    link.timer(deadline + 1024)
    assert link.sender.cwnd == 2 * MSS
    link.sender.on_outage()
    assert (link.sender.cwnd, link.sender.ssthresh) == saved
    # a timeout during the outage keeps the window
    deadline = link.sender.next_timer()
    link.timer(deadline + 1024)
    assert (link.sender.cwnd, link.sender.ssthresh) == saved
    una = link.sender.snd_una
    out = segments(link.sender.on_return(deadline + 5 * US))
    data = [s for s in out if s.payload]
    assert data and data[0].seq == una
    total = sum(len(s.payload) for s in data)
    assert total <= saved[0]
    assert total >= min(saved[0], (link.sender.snd_max - una) & MASK) - MSS


# Host reset and resume

def test_host_rst_holdoff_and_resume():
    ring = filled_ring(10000)
    link = Link(ring, window=65535, holdoff_us=300, coalesce_us=0)
    # acknowledge up to stream offset 2,500, inside the third record
    link.ack(link.seq(2500), T_OPEN + 20 * US)
    now = T_OPEN + 30 * US
    out = segments(link.sender.on_segment(
        tcp.Segment(0, tcp.RST, (IRS + 1) & MASK, 0, 0), now))
    assert link.sender.state == tcp.HOLDOFF
    assert not [s for s in segments(link.sender.on_timer(now + 280 * US)) if flags_of(s) & tcp.SYN]
    syn = [s for s in segments(link.sender.on_timer(now + 310 * US)) if flags_of(s) == tcp.SYN]
    assert len(syn) == 1
    assert syn[0].seq != link.iss
    iss = syn[0].seq
    out = segments(link.sender.on_segment(
        tcp.Segment(0, tcp.SYN | tcp.ACK, IRS + 99, (iss + 1) & MASK, 65535, {"mss": MSS}), now + 320 * US))
    header = [s for s in out if s.seq == (iss + 1) & MASK and len(s.payload) == 16]
    assert header
    assert bytes(header[0].payload) == record.resume_header(2500, 3000)
    data = [s for s in out if s.seq == (iss + 17) & MASK and s.payload]
    assert data
    assert bytes(data[0].payload) == ring.read(2500, len(data[0].payload))


def test_fin_answered_with_rst_and_reopen():
    ring = filled_ring(3000)
    link = Link(ring, holdoff_us=300)
    now = T_OPEN + 50 * US
    out = segments(link.sender.on_segment(
        tcp.Segment(0, tcp.FIN | tcp.ACK, (IRS + 1) & MASK, link.sender.snd_una, 65535), now))
    assert [s for s in out if flags_of(s) & tcp.RST]
    reopened = []
    t = now
    for _ in range(40):
        t += 50 * US
        reopened += [s for s in segments(link.sender.on_timer(t)) if flags_of(s) == tcp.SYN]
        if reopened:
            break
    assert reopened

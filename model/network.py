# Surface network links

import random

TO_HOST = 0
TO_BOARD = 1


class Network:
    def __init__(self, seed=1, ports=4, delay_us=250, drop=0.0, drop_to_host=None, drop_to_board=None,
                 reorder=0.0, reorder_us=50, dark=(), bursts=()):
        self.ports = ports
        self.delay_ns = int(delay_us * 1000)
        self.drop = (drop if drop_to_host is None else drop_to_host,
                     drop if drop_to_board is None else drop_to_board)
        self.reorder = reorder
        self.reorder_ns = int(reorder_us * 1000)
        self.dark = [self._period(p) for p in dark]
        self.bursts = [self._period(p) for p in bursts]
        self.rngs = {(port, way): random.Random((seed << 8) ^ (port << 1) ^ way ^ 0x4E7)
                     for port in range(ports) for way in (TO_HOST, TO_BOARD)}
        self.counters = {"sent": 0, "dropped": 0, "dark": 0, "reordered": 0}

    @staticmethod
    def _period(entry):
        if isinstance(entry, dict):
            return entry.get("port"), int(entry["start_us"] * 1000), int(entry["end_us"] * 1000)
        port, start, end = entry
        return port, int(start), int(end)

    def is_dark(self, port, start, end):
        for p, a, b in self.dark:
            if (p is None or p == port) and start < b and end > a:
                return True
        return False

    def transit(self, port, way, sent, wire_ns=0):
        self.counters["sent"] += 1
        rng = self.rngs[(port, way)]
        lost = rng.random() < self.drop[way]
        late = rng.random() < self.reorder
        extra = rng.randrange(self.reorder_ns + 1) if late else 0
        arrival = sent + wire_ns + self.delay_ns + extra

        # lose every frame that overlaps a dark period
        if self.is_dark(port, sent, arrival):
            self.counters["dark"] += 1
            return None
        if way == TO_HOST:
            for p, a, b in self.bursts:
                if (p is None or p == port) and a <= sent < b:
                    self.counters["dark"] += 1
                    return None
        if lost:
            self.counters["dropped"] += 1
            return None
        if late:
            self.counters["reordered"] += 1
        return arrival

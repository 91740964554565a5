#!/usr/bin/env python3
# Late endpoints and wide nets of one routed seed

import argparse
import collections
import csv
import json
import os
import re
import sys
import tempfile

UNIT = re.compile(r"^(g_port\[\d+\]\.u_\w+|g_cable\[\d+\]\.u_\w+|u_\w+|g_\w+\[\d+\]\.\w+|[\w$]+)")


def unit_of(cell):
    match = UNIT.match(cell)
    name = match.group(1) if match else cell
    return re.sub(r"\[\d+\]", "[]", name)


def load(report, clock):
    """Endpoints of one clock: (cell, port) -> (arrival, net delay, fanout, net)."""
    data = json.load(open(report))
    if "detailed_net_timings" not in data:
        raise ValueError(f"{report}: no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    endpoints = {}
    for net in data["detailed_net_timings"]:
        fanout = len(net["endpoints"])
        for end in net["endpoints"]:
            if not end["event"].endswith(clock):
                continue
            delay, arrival = end["delay"]
            key = (end["cell"], end["port"])
            if key not in endpoints or arrival > endpoints[key][0]:
                endpoints[key] = (arrival, delay, fanout, net["net"])
    if not endpoints:
        raise ValueError(f"{report}: no endpoint of clock {clock}")
    return endpoints


def congestion(folder, iteration):
    """Overused wires per net in one router2 iteration of a heat map."""
    names = [name for name in os.listdir(folder) if name.endswith(f"congestion_by_net_{iteration}.csv")]
    if len(names) != 1:
        raise ValueError(f"{folder}: expected one congestion_by_net file of iteration {iteration}, found {len(names)}")
    rows = []
    for line_number, row in enumerate(csv.reader(open(os.path.join(folder, names[0]))), 1):
        if len(row) != 2 or not row[1].isdigit():
            raise ValueError(f"{names[0]}:{line_number}: unparsed line")
        rows.append((int(row[1]), row[0]))
    return sorted(rows, reverse=True)


def report(path, clock, budget, fanout_limit, heatmap, iteration, top, out):
    endpoints = load(path, clock)
    late = {key: value for key, value in endpoints.items() if value[0] > budget}

    # arrival histogram
    out.write(f"clock {clock}: {len(endpoints)} endpoints, {len(late)} arrive after {budget:.2f} ns\n")
    histogram = collections.Counter(int(value[0]) for value in endpoints.values())
    out.write("arrival ns  endpoints\n")
    for whole in sorted(histogram):
        out.write(f"{whole:4d}-{whole + 1:<4d}  {histogram[whole]}\n")

    # late endpoints by unit
    units = collections.Counter()
    worst = {}
    for (cell, _), value in late.items():
        unit = unit_of(cell)
        units[unit] += 1
        worst[unit] = max(worst.get(unit, 0.0), value[0])
    out.write("\nunit  late endpoints  worst arrival ns\n")
    for unit, count in units.most_common(top):
        out.write(f"{unit}  {count}  {worst[unit]:.2f}\n")

    # wide nets among the late endpoints
    nets = {}
    for value in late.values():
        arrival, delay, fanout, net = value
        if fanout >= fanout_limit:
            count, worst_arrival, worst_delay, _ = nets.get(net, (0, 0.0, 0.0, fanout))
            nets[net] = (count + 1, max(worst_arrival, arrival), max(worst_delay, delay), fanout)
    wide = sum(entry[0] for entry in nets.values())
    out.write(f"\nlate endpoints on nets of fanout {fanout_limit} or more: {wide}\n")
    out.write("fanout  late  worst arrival ns  worst net delay ns  net\n")
    for net, (count, arrival, delay, fanout) in sorted(nets.items(), key=lambda item: -item[1][0])[:top]:
        out.write(f"{fanout}  {count}  {arrival:.2f}  {delay:.2f}  {net[:120]}\n")

    # most congested nets of one router2 iteration
    if heatmap:
        rows = congestion(heatmap, iteration)
        out.write(f"\nrouter2 iteration {iteration}: {sum(count for count, _ in rows)} overused wires on {len(rows)} nets\n")
        out.write("overused  net\n")
        for count, net in rows[:top]:
            out.write(f"{count}  {net[:120]}\n")
    return len(late)


def self_test():
    """The report must parse the committed case and refuse broken input."""
    here = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "timing")
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        sink = open(os.devnull, "w")
        print("self-test: late endpoints of the crossing case")
        late = report(os.path.join(here, "crossings_report.json"), "clk125", 0.5, 1, None, 1, 10, sink)
        if late == 0:
            print("FAIL: no late endpoint found at a 0.5 ns budget")
            failures += 1

        case = os.path.join(here, "crossings_report.json")
        broken = os.path.join(folder, "broken.json")
        json.dump({"fmax": {}}, open(broken, "w"))
        heat = os.path.join(folder, "heat")
        os.mkdir(heat)
        open(os.path.join(heat, "map_congestion_by_net_1.csv"), "w").write("net_a,12\nnet_b,many\n")
        refusals = [
            ("a report without detailed timing", (broken, "clk125", None)),
            ("an unknown clock", (case, "clk999", None)),
            ("an unparsed heat-map line", (case, "clk125", heat)),
        ]
        for name, (path, clock, heatmap) in refusals:
            print(f"self-test: {name} must fail")
            try:
                report(path, clock, 8.0, 64, heatmap, 1, 10, sink)
                print(f"FAIL: accepted {name}")
                failures += 1
            except ValueError as error:
                print(f"  refused: {error}")
    print("self-test:", "passed" if failures == 0 else f"{failures} failed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="?")
    parser.add_argument("--clock", default="clk125")
    parser.add_argument("--budget", type=float, default=8.0, help="arrival budget in ns")
    parser.add_argument("--fanout", type=int, default=48, help="list late nets of this fanout or more")
    parser.add_argument("--heatmap", help="router2 heat-map folder")
    parser.add_argument("--iteration", type=int, default=1)
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    if not args.report:
        parser.error("a report is needed")
    try:
        report(args.report, args.clock, args.budget, args.fanout, args.heatmap, args.iteration, args.top, sys.stdout)
    except (ValueError, OSError) as error:
        print(f"endpoint_report: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

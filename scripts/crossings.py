#!/usr/bin/env python3
# Clock crossings in the routed design

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_constraints import list_tables  # noqa: E402

# Clock of each domain, by the shortest name of its clock net
DOMAINS = {
    "clk125": ("clk125", 125.0),
    "clk62": ("clk62", 62.5),
    "g_cable[0].u_cable.dclk": ("dclk_l", 100.0),
    "g_cable[1].u_cable.dclk": ("dclk_r", 100.0),
    **{f"rgmii_rxc[{n}]": (f"rx_clk[{n}]", 125.0) for n in range(4)},
}
PERIOD = {name: 1000.0 / mhz for name, mhz in DOMAINS.values()}

# Synchronizer instances of each crossing of the specification's list, keyed
# by the start of the crossing's signal text. Reset synchronizers are found
# from their chain and belong to the domain reset row.
LANE = r"g_cable\[\d\]\.u_cable\.u_core\.g_lane\[\d\]"
PORT = r"g_port\[\d\]"
CROSSINGS = [
    ("lane FIFO committed count", "gray", rf"{LANE}\.u_fifo\.u_commit_gray"),
    ("lane FIFO filled-word pointer", "gray", rf"{LANE}\.u_fifo\.u_filled_gray"),
    ("lane error events", "bit", rf"{LANE}\.u_(crc|len|code|overflow)\.u_toggle"),
    ("lane FIFO read pointer", "gray", rf"{LANE}\.u_fifo\.u_read_gray"),
    ("MAC receive committed frame count", "gray", rf"{PORT}\.u_mac\.u_commit_sync"),
    ("MAC receive read pointer", "gray", rf"{PORT}\.u_mac\.u_read_ptr_sync"),
    ("MAC receive read frame count", "gray", rf"{PORT}\.u_mac\.u_read_count_sync"),
    ("received segments", "gray",
     rf"{PORT}\.u_(rx|upd|cmd)_fifo\.u_wr_gray_at_rd|{PORT}\.u_(desc|una)_fifo\.u_rd_gray_at_wr"),
    ("segment descriptors", "gray",
     rf"{PORT}\.u_(desc|una)_fifo\.u_wr_gray_at_rd|{PORT}\.u_(rx|upd|cmd)_fifo\.u_rd_gray_at_wr"),
    ("domain resets", "reset", rf"reset chains|{PORT}\.u_mac\.u_rx_drop"),
    ("event FIFO resets", "reset", rf"{PORT}\.u_(rx|upd|cmd|desc|una)_fifo\.u_(wr|rd)_rst"),
    ("status bits", "bit",
     rf"{LANE}\.u_locked|g_cable\[\d\]\.u_cable\.u_core\.u_monitor\.u_toggle|{PORT}\.u_engine_status"),
    ("MAC receive error events", "gray", rf"{PORT}\.u_mac\.u_(fcs|len|ovf)_event\.u_sync"),
]

REGISTER_TYPES = {"TRELLIS_FF"}
STOP_TYPES = {"DP16KD", "PDPW16KD", "IDDRX1F", "IDDRX2F", "ODDRX1F", "EHXPLLL", "CLKDIVF", "ECLKSYNCB",
              "TRELLIS_IO", "$scopeinfo"}
DATA_PINS = ("DI", "M", "CE", "LSR")


class Netlist:
    """Registers, their clocks and the combinational cone of every input."""

    def __init__(self, path):
        data = json.load(open(path))
        tops = [m for m in data["modules"].values() if m.get("attributes", {}).get("top")]
        module = tops[0] if tops else data["modules"]["readout_top"]
        self.cells = module["cells"]
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.names[bit].append(name if len(bits) == 1 else f"{name}[{index}]")
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
        self.domain_of_bit = {}

    def net_name(self, bit):
        names = self.names.get(bit)
        return min(names, key=lambda name: (name.startswith("$"), len(name), name)) if names else f"bit {bit}"

    def domain(self, bit):
        if bit not in self.domain_of_bit:
            name = self.net_name(bit)
            self.domain_of_bit[bit] = DOMAINS.get(name, (name, None))[0]
        return self.domain_of_bit[bit]

    def register_domain(self, name):
        cell = self.cells[name]
        return self.domain(cell["connections"]["CLK"][0])

    def sources(self, bit, seen=None):
        """Registers that reach this net through logic, each with its domain."""
        found = {}
        stack = [bit]
        seen = set() if seen is None else seen
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit not in self.driver:
                continue
            name, port = self.driver[bit]
            cell = self.cells[name]
            kind = cell["type"]
            if kind in REGISTER_TYPES:
                found[name] = self.register_domain(name)
            elif kind in STOP_TYPES:
                continue
            elif kind == "TRELLIS_DPR16X4":
                # follow the read port alone, which is combinational
                for port_name in cell["connections"]:
                    if port_name.startswith("RAD"):
                        stack.extend(cell["connections"][port_name])
            else:
                for port_name, bits in cell["connections"].items():
                    if cell.get("port_directions", {}).get(port_name) == "input":
                        stack.extend(bits)
        return found


def find_synchronizers(netlist):
    """First flops of every two-flop synchronizer, and every reset chain flop.

    The last flop of a reset chain takes the name of the reset it drives,
    so chain flops are known by their source file instead."""
    first = {}
    chains = collections.defaultdict(list)
    for name, cell in netlist.cells.items():
        if cell["type"] not in REGISTER_TYPES:
            continue
        q_names = netlist.names.get(cell["connections"]["Q"][0], [])
        meta = [match for match in (re.fullmatch(r"(.*)\.meta(\[(\d+)\])?", q) for q in q_names) if match]
        if meta:
            first[name] = (meta[0].group(1), "DI", int(meta[0].group(3) or 0))
        elif "reset_sync.sv" in cell.get("attributes", {}).get("src", ""):
            key = (cell["connections"]["LSR"][0], cell["connections"]["CLK"][0])
            chains[key].append(name)
    for (lsr, _), flops in chains.items():
        names = [q for flop in flops for q in netlist.names.get(netlist.cells[flop]["connections"]["Q"][0], [])]
        instances = sorted({re.sub(r"\.(chain|rst_out)(\[\d+\])?$", "", q) for q in names
                            if re.search(r"\.(chain|rst_out)(\[\d+\])?$", q)})
        instance = instances[0] if instances else f"reset chain of {netlist.net_name(lsr)}"
        for bit, flop in enumerate(sorted(flops)):
            first[flop] = (instance, "LSR", bit)
    return first


def event_domain(event):
    """Domain of a nextpnr clock event such as 'posedge $glbnet$clk125'."""
    name = re.sub(r"^(posedge|negedge) ", "", event)
    name = re.sub(r"^\$glbnet\$", "", name)
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return DOMAINS.get(name, (name, None))[0]


def read_timings(path):
    """Arrival of every routed endpoint pin: (cell, port) -> [(launch, min, max)]."""
    report = json.load(open(path))
    if "detailed_net_timings" not in report:
        raise SystemExit(f"crossings: {path} has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    arrivals = collections.defaultdict(list)
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            low, high = endpoint["delay"]
            arrivals[(endpoint["cell"], endpoint["port"])].append((net["event"], net["driver"], low, high))
    if not arrivals:
        raise SystemExit(f"crossings: {path} lists no endpoint")
    return arrivals


def parse_bound(text, destination=None, sources=()):
    """Bound in ns that a row of the list gives, or None where it gives none.

    A row gives either a figure ("below 8 ns") or one period of the
    destination clock or of the faster of the two clocks."""
    match = re.search(r"below ([\d.]+) ns", text)
    if match:
        return float(match.group(1))
    if "one period of the destination clock" in text and destination in PERIOD:
        return PERIOD[destination]
    if "one period of the faster clock" in text:
        periods = [PERIOD[name] for name in (destination, *sources) if name in PERIOD]
        return min(periods) if periods else None
    return None


def expand_domains(text):
    names = set()
    for part in re.split(r",\s*", text):
        part = part.strip()
        if part == "any":
            names |= set(PERIOD)
        elif part == "dclk_l/r":
            names |= {"dclk_l", "dclk_r"}
        elif part == "rx_clk[n]":
            names |= {f"rx_clk[{n}]" for n in range(4)}
        else:
            names.add(part)
    return names


def self_test(cases):
    """Judge the crossing case and broken copies of it, each in a new process."""
    netlist_path = os.path.join(cases, "crossings_netlist.json")
    report_path = os.path.join(cases, "crossings_report.json")
    spec_path = os.path.join(cases, "crossings_spec.rst")
    for path in (netlist_path, report_path, spec_path):
        if not os.path.exists(path):
            print(f"crossings: {path} not found")
            return 1
    base_netlist = json.load(open(netlist_path))
    base_report = json.load(open(report_path))
    base_spec = open(spec_path).read()
    meta_status = "g_port[0].u_engine_status.meta_TRELLIS_FF_Q"

    def slow_bit(netlist, report, spec):
        report["detailed_net_timings"][1]["endpoints"][0]["delay"] = [9.6, 9.6]

    def no_detail(netlist, report, spec):
        del report["detailed_net_timings"]

    def lost_bit(netlist, report, spec):
        del report["detailed_net_timings"][0]

    def loose_register(netlist, report, spec):
        cells = netlist["modules"]["readout_top"]["cells"]
        cells["g_port[0].u_engine.taken_TRELLIS_FF_Q"] = {
            "type": "TRELLIS_FF", "attributes": {}, "parameters": {},
            "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [3], "DI": [10], "Q": [70]}}

    def logic_ahead(netlist, report, spec):
        cells = netlist["modules"]["readout_top"]["cells"]
        cells["g_port[0].u_engine.ready_LUT4_Z"] = {
            "type": "LUT4", "attributes": {}, "parameters": {},
            "port_directions": {"A": "input", "B": "input", "Z": "output"},
            "connections": {"A": [40], "B": [62], "Z": [71]}}
        cells[meta_status]["connections"]["DI"] = [71]

    def unlisted(netlist, report, spec):
        spec[0] = spec[0][:spec[0].index("   * - any")]

    def extra_row(netlist, report, spec):
        spec[0] += ("   * - clk125\n     - dclk_l/r\n     - lane FIFO read pointer (10 bits)\n"
                    "     - Gray code, two flops\n     - skew below 10 ns\n")

    def reversed_row(netlist, report, spec):
        spec[0] = spec[0].replace("   * - any\n     - clk125", "   * - any\n     - clk62")

    def fifo_reset_unlisted(netlist, report, spec):
        start = spec[0].index("   * - clk125, clk62")
        spec[0] = spec[0][:start] + spec[0][spec[0].index("   * - any"):]

    def slow_fifo_reset(netlist, report, spec):
        report["detailed_net_timings"][-1]["endpoints"][0]["delay"] = [9.0, 9.0]

    scenarios = [("listed crossings within bounds", None, True),
                 ("Gray bit 1 arrives 8.2 ns after bit 0", slow_bit, False),
                 ("report without detailed net timings", no_detail, False),
                 ("arrival of one Gray bit missing", lost_bit, False),
                 ("register fed from clk125 without synchronizer", loose_register, False),
                 ("logic ahead of a synchronizer", logic_ahead, False),
                 ("status bits missing from the list", unlisted, False),
                 ("listed crossing not in the netlist", extra_row, False),
                 ("synchronizer in the other direction from its row", reversed_row, False),
                 ("event FIFO reset missing from the list", fifo_reset_unlisted, False),
                 ("event FIFO reset 9 ns into clk125", slow_fifo_reset, False)]
    failures = 0
    for name, change, expected in scenarios:
        folder = tempfile.mkdtemp(prefix="crossings-")
        try:
            netlist = json.loads(json.dumps(base_netlist))
            report = json.loads(json.dumps(base_report))
            spec = [base_spec]
            if change:
                change(netlist, report, spec)
            paths = [os.path.join(folder, leaf) for leaf in ("netlist.json", "report.json", "spec.rst")]
            json.dump(netlist, open(paths[0], "w"))
            json.dump(report, open(paths[1], "w"))
            open(paths[2], "w").write(spec[0])
            result = subprocess.run([sys.executable, os.path.abspath(__file__), paths[0], paths[1], "--spec", paths[2]],
                                    capture_output=True, text=True)
            passed = result.returncode == 0
            good = passed == expected
            failures += not good
            reason = [line for line in result.stdout.splitlines() if "FAIL " in line][:1]
            print(f"{'ok  ' if good else 'FAIL'} {name}: {'passed' if passed else 'failed'}"
                  + (f" ({reason[0].split('FAIL ', 1)[1]})" if reason and not passed else ""))
            if not good:
                sys.stdout.write(result.stdout + result.stderr)
        finally:
            shutil.rmtree(folder)
    print(f"crossings self-test: {len(scenarios) - failures} of {len(scenarios)} cases as expected")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="synthesized netlist JSON, whose cell names the routed design keeps")
    parser.add_argument("report", nargs="?", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--run", default="", help="run named in the table")
    parser.add_argument("--rst", help="write the crossing table as reStructuredText")
    parser.add_argument("--detail", help="write every synchronizer's figures as CSV")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--cases", default="tests/cases/timing")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args.cases))
    if not args.netlist or not args.report:
        parser.error("a netlist and a report are needed")

    for path in (args.netlist, args.report, args.spec):
        if not os.path.exists(path):
            sys.exit(f"crossings: {path} not found")
    rows = list_tables(open(args.spec).read(), "Clock crossings")
    header, rows = rows[0], rows[1:]
    if not rows or header[:5] != ["From", "To", "Signal", "Synchronizer", "Routed-delay bound"]:
        sys.exit("crossings: the clock crossing table has no rows or other columns")

    print(f"crossings: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    if any(cell["type"] == "TRELLIS_COMB" for cell in netlist.cells.values()):
        sys.exit(f"crossings: {args.netlist} is a packed netlist; give the synthesized one")
    print(f"crossings: reading {args.report}", flush=True)
    arrivals = read_timings(args.report)

    # group the first synchronizer flops by instance
    first = find_synchronizers(netlist)
    instances = collections.defaultdict(list)
    for cell, (instance, pin, bit) in first.items():
        instances[instance].append((bit, cell, pin))
    print(f"crossings: {len(first)} first synchronizer flops in {len(instances)} synchronizers")

    failures = []
    untimed = []
    directions = []
    figures = collections.defaultdict(list)
    claimed = set()
    for instance, flops in sorted(instances.items()):
        pin = flops[0][2]
        destination = netlist.register_domain(flops[0][1])
        launch = {}
        for _, cell, _ in flops:
            bit = netlist.cells[cell]["connections"][pin][0]
            launch.update(netlist.sources(bit))
            # reject logic ahead of a data synchronizer, which can glitch into it
            driver = netlist.driver.get(bit)
            if pin == "DI" and (driver is None or netlist.cells[driver[0]]["type"] not in REGISTER_TYPES):
                failures.append(f"{cell}: first synchronizer flop not driven by a register "
                                f"({driver[0] if driver else 'no driver'})")
        source_domains = sorted(set(launch.values()) - {destination})
        if pin == "LSR" and not source_domains and launch:
            continue
        # A reset from a cell that is no register (the PLL lock) has no
        # launching flop and no timed path, so it is listed but not measured.
        if pin == "LSR" and not launch:
            untimed.append((instance, destination))
            continue
        # a reset chain with a pattern of its own belongs to that row, any other to the domain resets
        matches = [index for index, (_, _, pattern) in enumerate(CROSSINGS) if re.fullmatch(pattern, instance)]
        if pin == "LSR" and not matches:
            matches = [index for index, (_, _, pattern) in enumerate(CROSSINGS) if "reset chains" in pattern]
        if not matches:
            failures.append(f"synchronizer {instance} belongs to no crossing this check knows")
            continue
        claimed.add(instance)

        # read the routed arrival at every first flop
        bits = []
        for bit, cell, _ in sorted(flops):
            # the packer may move a flop's data input from DI to M
            entries = arrivals.get((cell, pin), []) or (arrivals.get((cell, "M"), []) if pin == "DI" else [])
            crossing = [entry for entry in entries if event_domain(entry[0]) != destination]
            if not entries:
                failures.append(f"{instance} bit {bit}: no routed arrival at {cell}.{pin} in the report")
                continue
            low = min(entry[2] for entry in (crossing or entries))
            high = max(entry[3] for entry in (crossing or entries))
            bits.append((bit, cell, low, high, sorted({entry[1] for entry in (crossing or entries)})))
        sources = ", ".join(source_domains) or ("asynchronous input" if not launch else destination)
        figures[matches[0]].append((instance, sources, destination, bits))

    # match the listed crossings with those found
    table = []
    for row in rows:
        origin, target, signal, synchronizer, bound_text = row[:5]
        index = next((i for i, (start, _, _) in enumerate(CROSSINGS) if signal.startswith(start)), None)
        if index is None:
            failures.append(f"crossing {signal!r} has no synchronizer pattern in this check")
            table.append((row, None, None, "no pattern", "FAIL"))
            continue
        kind = CROSSINGS[index][1]
        found = figures.get(index, [])
        if not found:
            failures.append(f"crossing {signal!r}: no synchronizer found in the netlist")
            table.append((row, None, None, "not found", "FAIL"))
            continue

        allowed_from, allowed_to = expand_domains(origin), expand_domains(target)
        worst = None
        misdirected = 0
        for instance, sources, destination, bits in found:
            if not bits:
                continue
            for source in sources.split(", "):
                if source in PERIOD and source not in allowed_from or destination not in allowed_to:
                    failures.append(f"{instance}: crosses {sources} to {destination}, the list gives "
                                    f"{origin} to {target}")
                    directions.append((instance, sources, destination, signal))
                    misdirected += 1
                    break
            spec_bound = parse_bound(bound_text, destination, sources.split(", "))
            if kind == "gray" and len(bits) > 1:
                figure = max(bit[3] for bit in bits) - min(bit[2] for bit in bits)
                faster = min([PERIOD[destination]] + [PERIOD[s] for s in sources.split(", ") if s in PERIOD])
                bound = spec_bound if spec_bound is not None else faster
                measure = "skew"
            else:
                figure = max(bit[3] for bit in bits)
                bound = spec_bound if spec_bound is not None else PERIOD.get(destination, 8.0)
                measure = "delay"
            if worst is None or figure - bound > worst[1] - worst[2]:
                worst = (instance, figure, bound, measure, spec_bound is not None)
        if worst is None:
            table.append((row, None, None, "no routed figure", "FAIL"))
            continue
        instance, figure, bound, measure, listed = worst
        origin_bound = "specification" if listed else "proposed"
        result = "PASS" if figure < bound and not misdirected else "FAIL"
        if figure >= bound:
            failures.append(f"crossing {signal!r}: {measure} {figure:.2f} ns at {instance}, bound {bound:g} ns")
        table.append((row, (measure, bound, origin_bound), (figure, instance, len(found)), "", result))

    unlisted = sorted({CROSSINGS[index][0] for index in figures} -
                      {start for start, _, _ in CROSSINGS if any(r[2].startswith(start) for r in rows)})
    for start in unlisted:
        names = ", ".join(sorted({f[0] for index in figures if CROSSINGS[index][0] == start
                                  for f in figures[index]})[:4])
        failures.append(f"crossing {start!r} is in the netlist ({names} ...) but not in the specification's list")

    # find registers fed from another domain without a synchronizer
    first_cells = set(first)
    loose = []
    print("crossings: searching every register input for another domain", flush=True)
    for name, cell in netlist.cells.items():
        if cell["type"] not in REGISTER_TYPES or name in first_cells:
            continue
        destination = netlist.register_domain(name)
        for pin in DATA_PINS:
            if pin not in cell["connections"]:
                continue
            for source, domain in netlist.sources(cell["connections"][pin][0]).items():
                if domain != destination:
                    loose.append((name, pin, source, domain, destination))
    for name, pin, source, domain, destination in loose[:20]:
        failures.append(f"{name}.{pin} ({destination}) is fed from {source} ({domain}) without a synchronizer")
    if len(loose) > 20:
        failures.append(f"{len(loose) - 20} more register inputs fed from another domain without a synchronizer")

    print()
    print(f"{'crossing':58s} {'found':>5s} {'measure':>7s} {'bound ns':>9s} {'routed ns':>9s}  result")
    for row, bound, figure, note, result in table:
        label = f"{row[0]} > {row[1]}: {row[2]}"[:58]
        if figure:
            print(f"{label:58s} {figure[2]:5d} {bound[0]:>7s} {bound[1]:9.2f} {figure[0]:9.2f}  {result}"
                  f"{' (bound proposed)' if bound[2] == 'proposed' else ''}")
        else:
            print(f"{label:58s} {'':5s} {'':7s} {'':9s} {'':9s}  {result} ({note})")

    for instance, destination in untimed:
        print(f"reset {instance} into {destination} comes from no register and is not timed")

    if args.detail:
        with open(args.detail, "w") as handle:
            handle.write("crossing,instance,from,to,bit,first_flop,launch,min_ns,max_ns\n")
            for index, found in sorted(figures.items()):
                for instance, sources, destination, bits in found:
                    for bit, cell, low, high, drivers in bits:
                        handle.write(f"\"{CROSSINGS[index][0]}\",\"{instance}\",\"{sources}\",{destination},{bit},"
                                     f"\"{cell}\",\"{' '.join(drivers)}\",{low:.3f},{high:.3f}\n")
        print(f"crossings: every synchronizer in {args.detail}")
    if args.rst:
        write_rst(args.rst, table, args.run, unlisted, loose, untimed, directions)
        print(f"crossings: table in {args.rst}")

    for failure in failures:
        print(f"crossings: FAIL {failure}")
    if failures:
        sys.exit(f"crossings: {len(failures)} failures")
    print("crossings: every listed crossing found and within its bound")


def write_rst(path, table, run, unlisted, loose, untimed, directions):
    lines = [
        "Clock Crossings in the Routed Design",
        "====================================",
        "",
        "Every clock crossing of the specification's list is built with its own synchronizer, and this page "
        "gives the routed delay into each of them. A two-flop synchronizer is found by its ``meta`` flops and "
        "a reset synchronizer by its chain. The figure is the routed arrival at the first synchronizer flop, "
        "from the clock edge of the launching flop, as the nextpnr timing report gives it. For a Gray-coded "
        "bus it is the skew between the bits, the latest arrival of any bit less the earliest. For a single "
        "bit or a reset it is the latest arrival. The worst synchronizer of each crossing is named.",
        "",
        "The bounds are those of the specification's list. A single bit or a reset must arrive within one "
        "period of the destination clock, and the bits of a Gray bus within one period of the faster of the "
        "two clocks, so that a sample never sees two steps of the count at once. A row that gives no bound "
        "is judged by the same rule, marked as proposed.",
        "",
        f"This page is generated by ``scripts/crossings.py`` (``make crossings``) from {run or 'a routed run'}. "
        "Regenerate it from every routed run that goes into a release.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Crossing",
        "     - Synchronizer",
        "     - Instances",
        "     - Bound",
        "     - Routed figure",
        "     - Result",
    ]
    for row, bound, figure, note, result in table:
        lines.append(f"   * - {row[0]} to {row[1]}, {row[2]}")
        lines.append(f"     - {row[3]}")
        if figure:
            lines.append(f"     - {figure[2]}")
            lines.append(f"     - {bound[0]} below {bound[1]:.2f} ns ({bound[2]})")
            lines.append(f"     - {figure[0]:.2f} ns (``{figure[1]}``)")
        else:
            lines += ["     -", "     -", f"     - {note}"]
        lines.append(f"     - {result.lower()}")
    if untimed:
        lines += ["", "A reset that comes from no register has no timed path and is not measured: "
                  + ", ".join(f"``{instance}`` into {destination}" for instance, destination in untimed) + "."]
    if unlisted or loose or directions:
        lines += ["", "Open items", "----------", ""]
        for start in unlisted:
            lines.append(f"- The netlist synchronizes a crossing ({start}) that the specification does not list.")
        for instance, sources, destination, signal in directions:
            lines.append(f"- ``{instance}`` crosses from {sources} to {destination}, which the row of "
                         f"{signal.split(',')[0]} does not give.")
        if loose:
            lines.append(f"- {len(loose)} register inputs are fed from another clock domain without a synchronizer.")
    open(path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

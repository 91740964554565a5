#!/usr/bin/env python3
# I/O registers and board budgets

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
from crossings import Netlist  # noqa: E402

IO_REGISTERS = {"ODDRX1F", "IDDRX1F", "IDDRX2F", "ODDRX2F", "IDDRX2DQA", "ODDRX2DQA"}
IO_LOGIC_TYPES = {"IOLOGIC", "SIOLOGIC"}
PAD_PORTS = {"I": ("I", "IOLDO"), "T": ("T", "IOLTO"), "O": ("O",)}

# Pins of each budgeted interface. Every register on them must be in the
# I/O cell, except the throttle outputs and any SRAM bus enable left in a
# fabric flop, which are budgeted with their routed delay.
GROUPS = [
    ("SRAM A", r"sram_a_(addr|ce_n|we_n|bw_n|dq|clk)"),
    ("SRAM B", r"sram_b_(addr|ce_n|we_n|bw_n|dq|clk)"),
    *[(f"RGMII {n}", rf"rgmii_(txc|tx_ctl|rx_ctl)\[{n}\]|rgmii_(txd|rxd)\[{4 * n}\]|"
                     rf"rgmii_(txd|rxd)\[{4 * n + 1}\]|rgmii_(txd|rxd)\[{4 * n + 2}\]|rgmii_(txd|rxd)\[{4 * n + 3}\]")
      for n in range(4)],
    ("cable left", r"lane_l|throttle_l"),
    ("cable right", r"lane_r|throttle_r"),
]
IN_FABRIC_ALLOWED = {"throttle_l", "throttle_r"}

# Figures that the budgets take from the specification, by the text of
# its rows. The RGMII figures are those of the RGMII 2.0 specification.
SRAM_FIGURES = {
    "clock_to_pad": "FPGA clock-to-pad, every SRAM output",
    "flight": "board flight, each way",
    "tco": "SRAM tCO",
    "tdoh": "SRAM tDOH",
    "setup_hold": "SRAM setup and hold",
}
RGMII_FIGURES = [
    ("TskewT, clock to data at the transmitter", 0.5),
    ("PHY internal clock delay", 2.0),
    ("PHY setup and hold at its receiver (TsetupR, TholdR)", 1.0),
    ("PHY output window around RXC with internal delay (TsetupT, TholdT)", 1.2),
]
PERIOD = 8.0


def port_bits(netlist_data):
    tops = [m for m in netlist_data["modules"].values() if m.get("attributes", {}).get("top")]
    module = tops[0] if tops else netlist_data["modules"]["readout_top"]
    bits = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            bits[label] = (bit, port["direction"])
    return bits


def users_of(netlist):
    users = collections.defaultdict(list)
    for name, cell in netlist.cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "output":
                for bit in bits:
                    users[bit].append((name, port))
    return users


def truthy(value):
    text = str(value)
    if text and set(text) <= {"0", "1"}:
        return int(text, 2) != 0
    return text.lower() not in ("", "false", "no")


def pad_of(netlist, users, bit):
    """I/O buffer that synthesis placed on a port bit (a BB or OB taken from the library), or None."""
    for name, port in users.get(bit, []):
        if netlist.cells[name]["type"] == "TRELLIS_IO" and port == "B":
            return name
    return None


def io_flop(netlist, users, name, function, pad, pad_pin):
    """A flop that nextpnr packs into the I/O logic: marked syn_useioff and wired to the pad alone."""
    cell = netlist.cells[name]
    if not truthy(cell.get("attributes", {}).get("syn_useioff", "")):
        return False
    if function == "input":
        return True
    return users.get(cell["connections"]["Q"][0], []) == [(pad, pad_pin)]


def classify(netlist, users, pin, bit, direction):
    """Every register on this pin: (function, kind, cell, pin of the pad cell, pad cell or None)."""
    found = []
    pad = pad_of(netlist, users, bit)
    if pad:
        connections = netlist.cells[pad]["connections"]
        if direction in ("output", "inout") and "I" in connections:
            found.append(("output", netlist.driver.get(connections["I"][0]), "I"))
        if isinstance(connections.get("T", ["0"])[0], int):
            found.append(("output enable", netlist.driver.get(connections["T"][0]), "T"))
        if direction in ("input", "inout") and "O" in connections:
            for name, port in users.get(connections["O"][0], []):
                found.append(("input", (name, port), "O"))
    driver = None if pad else netlist.driver.get(bit)
    if direction in ("output", "inout") and driver:
        name, port = driver
        cell = netlist.cells[name]
        if cell["type"] == "$_TBUF_":
            data_driver = netlist.driver.get(cell["connections"]["A"][0])
            enable_driver = netlist.driver.get(cell["connections"]["E"][0])
            found.append(("output", data_driver, "I"))
            found.append(("output enable", enable_driver, "T"))
        else:
            found.append(("output", driver, "I"))
    if direction in ("input", "inout") and not pad:
        for name, port in users.get(bit, []):
            found.append(("input", (name, port), "O"))
    rows = []
    for function, source, pad_pin in found:
        if source is None:
            rows.append((function, "undriven", "", pad_pin, pad))
            continue
        name = source[0]
        kind = netlist.cells[name]["type"]
        if kind in IO_REGISTERS:
            rows.append((function, "I/O cell", name, pad_pin, pad))
        elif kind == "TRELLIS_FF" and pad and io_flop(netlist, users, name, function, pad, pad_pin):
            rows.append((function, "I/O cell flop", name, pad_pin, pad))
        elif kind == "TRELLIS_FF":
            rows.append((function, "fabric flop", name, pad_pin, pad))
        else:
            rows.append((function, f"logic ({kind})", name, pad_pin, pad))
    return rows


class Routed:
    """Pads of the routed netlist and the I/O logic cells wired to them."""

    def __init__(self, path):
        data = json.load(open(path))
        tops = [m for m in data["modules"].values() if m.get("attributes", {}).get("top")]
        module = tops[0] if tops else data["modules"]["readout_top"]
        self.cells = module["cells"]
        self.port_bits = {}
        for name, port in module.get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                self.port_bits[name if len(port["bits"]) == 1 else f"{name}[{index}]"] = bit
        self.pad_at = {}
        self.io_logic_at = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell["type"] == "TRELLIS_IO" and port == "B":
                        self.pad_at[bit] = name
                    if cell["type"] in IO_LOGIC_TYPES:
                        self.io_logic_at[bit].append(name)

    def pad(self, pin, pad):
        for name in (pad, f"{pin}$tr_io", pin):
            if name and self.cells.get(name, {}).get("type") == "TRELLIS_IO":
                return name
        return self.pad_at.get(self.port_bits.get(pin))

    def register_site(self, pin, pad, pad_pin):
        """Bel of the I/O logic cell on the pad's I, T or O net, or None.

        The packer merges IDDR, ODDR and syn_useioff flops into an I/O logic
        cell wired to its pad, so the register is found by that wire and not
        by a name, which the packer chooses."""
        name = self.pad(pin, pad)
        if name is None:
            return None, f"no pad of {pin} in the routed netlist"
        # a packed register reaches the pad on its dedicated IOLDO or IOLTO input
        connections = self.cells[name]["connections"]
        for port in PAD_PORTS[pad_pin]:
            bits = connections.get(port, [])
            logic = self.io_logic_at.get(bits[0], []) if bits and isinstance(bits[0], int) else []
            if logic:
                return self.cells[logic[0]].get("attributes", {}).get("NEXTPNR_BEL", logic[0]), None
        return None, f"pad {name} {'/'.join(PAD_PORTS[pad_pin])} not wired to an I/O logic cell"


def read_arrivals(path):
    report = json.load(open(path))
    if "detailed_net_timings" not in report:
        raise SystemExit(f"io_budget: {path} has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    arrivals = collections.defaultdict(list)
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            arrivals[(endpoint["cell"], endpoint["port"])].append((net["driver"], net["event"], *endpoint["delay"]))
    return arrivals


def pad_arrival(arrivals, pin, pad_pin, pad=None):
    """Latest routed arrival at the pad cell's input and the cell that drives it."""
    for cell in (pad, f"{pin}$tr_io", pin):
        if cell and (cell, pad_pin) in arrivals:
            entry = max(arrivals[(cell, pad_pin)], key=lambda item: item[3])
            return entry[3], entry[0]
    return None, None


def sram_figures(spec):
    rows = list_tables(spec, "SRAM controller")
    values = {}
    for key, label in SRAM_FIGURES.items():
        match = [row for row in rows if row[0] == label]
        if not match:
            raise SystemExit(f"io_budget: figure {label!r} not in the specification's SRAM table")
        numbers = [float(value) for value in re.findall(r"([\d.]+) ns", match[0][1])]
        if not numbers:
            raise SystemExit(f"io_budget: figure {label!r} has no value in ns")
        values[key] = numbers
        values[key + "_status"] = match[0][2].split()[0] if match[0][2] else ""
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="synthesized netlist JSON, for the registers")
    parser.add_argument("report", nargs="?", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--routed", help="routed netlist (nextpnr --write), for the bel of each register")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--run", default="")
    parser.add_argument("--rst", help="write the budget page as reStructuredText")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--cases", default="tests/cases/timing")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args.cases))
    if not args.netlist or not args.report:
        parser.error("a netlist and a report are needed")
    if not args.routed:
        sys.exit("io_budget: give the routed netlist with --routed, to see where each I/O register was placed")
    for path in [args.netlist, args.report, args.spec, args.routed]:
        if not os.path.exists(path):
            sys.exit(f"io_budget: {path} not found")

    failures = []
    print(f"io_budget: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    if any(cell["type"] == "TRELLIS_COMB" for cell in netlist.cells.values()):
        sys.exit(f"io_budget: {args.netlist} is a packed netlist; give the synthesized one and --routed")
    pins = port_bits(json.load(open(args.netlist)))
    users = users_of(netlist)
    print(f"io_budget: reading {args.routed}", flush=True)
    routed = Routed(args.routed)
    print(f"io_budget: reading {args.report}", flush=True)
    arrivals = read_arrivals(args.report)
    figures = sram_figures(open(args.spec).read())

    # classify every register on the pins of each interface
    table = []
    for group, pattern in GROUPS:
        members = [pin for pin in pins if re.fullmatch(rf"({pattern})(\[\d+\])?", pin)]
        if not members:
            failures.append(f"{group}: no pin found")
            continue
        summary = collections.OrderedDict()
        for pin in members:
            bit, direction = pins[pin]
            base = re.sub(r"\[\d+\]$", "", pin)
            rows = classify(netlist, users, pin, bit, direction)
            if not rows:
                failures.append(f"{pin}: no register found")
            for function, kind, cell, pad_pin, pad in rows:
                delay = None
                bel = ""
                if kind.startswith("I/O cell"):
                    bel, problem = routed.register_site(pin, pad, pad_pin)
                    if problem:
                        failures.append(f"{pin} {function}: {cell} is not placed in an I/O logic site ({problem})")
                elif kind == "fabric flop":
                    delay, driver = pad_arrival(arrivals, pin, pad_pin, pad)
                    if driver and driver != cell:
                        kind = "fabric flop and logic"
                    if delay is None:
                        failures.append(f"{pin} {function}: no routed arrival at the pad in the report")
                    if base not in IN_FABRIC_ALLOWED and function != "output enable":
                        failures.append(f"{pin} {function}: register {cell} is in the fabric, not the I/O cell")
                else:
                    failures.append(f"{pin} {function}: {kind} {cell} drives the pin without a register")
                key = (base, function, kind)
                entry = summary.setdefault(key, {"count": 0, "worst": None, "cell": cell, "bel": bel})
                entry["count"] += 1
                if delay is not None and (entry["worst"] is None or delay > entry["worst"]):
                    entry["worst"], entry["cell"] = delay, cell
        for (base, function, kind), entry in summary.items():
            table.append((group, base, function, kind, entry["count"], entry["worst"], entry["cell"]))

    print(f"{'interface':12s} {'port':16s} {'function':14s} {'register':22s} {'bits':>4s} {'routed ns':>9s}")
    for group, base, function, kind, count, worst, cell in table:
        figure = f"{worst:9.2f}" if worst is not None else f"{'':9s}"
        print(f"{group:12s} {base:16s} {function:14s} {kind:22s} {count:4d} {figure}")

    # add up the SRAM budget
    clock_to_pad = figures["clock_to_pad"][0]
    flight = figures["flight"][0]
    setup, hold = figures["setup_hold"]
    edge = PERIOD / 2 + clock_to_pad + flight
    budget = []
    for group in ("SRAM A", "SRAM B"):
        enable = [row for row in table if row[0] == group and row[2] == "output enable"]
        if not enable:
            failures.append(f"{group}: no output enable found")
        in_io = [row for row in enable if row[3].startswith("I/O cell")]
        in_fabric = [row for row in enable if not row[3].startswith("I/O cell")]
        worst_enable = max((row[5] for row in in_fabric if row[5] is not None), default=None)
        arrive = clock_to_pad + flight
        budget.append((group, "address, controls and write data (ODDRX1F) setup at the SRAM",
                       f"{edge:.1f} - {arrive:.1f} - {setup:.1f}", edge - arrive - setup))
        budget.append((group, "address, controls and write data (ODDRX1F) hold at the SRAM",
                       f"{PERIOD:.0f} + {arrive:.1f} - {edge:.1f} - {hold:.1f}", PERIOD + arrive - edge - hold))
        read_valid = edge + 2 * PERIOD + figures["tco"][0] + flight
        read_end = edge + 3 * PERIOD + figures["tdoh"][0] + flight
        budget.append((group, "read data (IDDRX1F) setup at FPGA edge k+4, less the pad input delay",
                       f"{4 * PERIOD:.0f} - {read_valid:.1f}", 4 * PERIOD - read_valid))
        budget.append((group, "read data (IDDRX1F) hold after FPGA edge k+4, less the pad input delay",
                       f"{read_end:.1f} - {4 * PERIOD:.0f}", read_end - 4 * PERIOD))
        if in_io:
            budget.append((group, "bus drive (I/O cell register to T) setup at the SRAM with the first write word",
                           f"{edge:.1f} - ({clock_to_pad:.1f} + {flight:.1f}) - {setup:.1f}", edge - arrive - setup))
        if not in_fabric:
            continue
        if worst_enable is None:
            failures.append(f"{group}: no routed figure for the output enable")
            continue
        turn_on = worst_enable + clock_to_pad + flight
        budget.append((group, "bus drive (fabric flop to T, routed) setup at the SRAM with the first write word",
                       f"{edge:.1f} - ({worst_enable:.2f} + {clock_to_pad:.1f} + {flight:.1f}) - {setup:.1f}",
                       edge - turn_on - setup))
    print()
    for group, item, formula, margin in budget:
        print(f"{group:8s} {item:86s} {margin:6.2f} ns")
        if margin < 0:
            failures.append(f"{group}: {item} misses by {-margin:.2f} ns")

    if args.rst:
        write_rst(args.rst, table, budget, figures, args.run, failures)
        print(f"io_budget: page in {args.rst}")
    for failure in failures:
        print(f"io_budget: FAIL {failure}")
    if failures:
        sys.exit(f"io_budget: {len(failures)} failures")
    print("io_budget: every register placed as required, every SRAM margin positive")


def write_rst(path, table, budget, figures, run, failures):
    lines = [
        "I/O Budgets",
        "===========",
        "",
        "Every SRAM and RGMII pin has its registers in the I/O cell, so the board budgets depend on the "
        "assumed pad and device figures, and on the routed design only where a register stays in the "
        "fabric. The output enable of each SRAM data pin is a flop that the packer places in the I/O "
        "logic beside the pad, where it drives the tristate input T directly. A register counts as placed "
        "in the I/O cell when the routed netlist wires the pad's I, T or O to an I/O logic cell. The two "
        "throttle outputs leave fabric flops, and so would an enable that the packer left in the fabric. "
        "For them the routed arrival from the flop to the pad cell is taken from the nextpnr timing report.",
        "",
        f"The tables are generated by ``scripts/io_budget.py`` (``make io-budget``) from {run or 'a routed run'}. "
        "Regenerate the page from every routed run that goes into a release.",
        "",
        "Registers",
        "---------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Interface",
        "     - Port",
        "     - Function",
        "     - Register",
        "     - Bits",
        "     - Routed flop to pad",
    ]
    for group, base, function, kind, count, worst, cell in table:
        lines += [f"   * - {group}", f"     - ``{base}``", f"     - {function}", f"     - {kind}",
                  f"     - {count}", f"     - {worst:.2f} ns" if worst is not None else "     -"]
    lines += [
        "",
        "SRAM",
        "----",
        "",
        "The figures are those of the specification's SRAM table, "
        + ("all of them assumed: " if all(figures[key + "_status"] == "assumed" for key in SRAM_FIGURES)
           else "some of them assumed: ")
        + f"clock-to-pad {figures['clock_to_pad'][0]:.1f} ns, board flight {figures['flight'][0]:.1f} ns, "
        f"tCO {figures['tco'][0]:.1f} ns, tDOH {figures['tdoh'][0]:.1f} ns, setup "
        f"{figures['setup_hold'][0]:.1f} ns and hold {figures['setup_hold'][1]:.1f} ns. "
        "Times are taken from the FPGA clock edge that launches the command. The SRAM edge that samples "
        "it comes half a period later plus the clock-to-pad and flight delays. The output enable register "
        "switches at the edge that launches the first write word from the ODDRX1F cell, and the pad is "
        "assumed to turn its driver on within the clock-to-pad delay.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - SRAM",
        "     - Path",
        "     - Margin (ns)",
        "     - Arithmetic",
    ]
    for group, item, formula, margin in budget:
        lines += [f"   * - {group}", f"     - {item}", f"     - {margin:.2f}", f"     - {formula}"]
    lines += [
        "",
        "An enable in a fabric flop adds its routed delay to the pad, including any logic in front of T. "
        "The turn-around of the data bus is not budgeted. "
        "The controller leaves one idle cycle at each change of direction, but the SRAM's "
        "clock-to-low-impedance time is not among the assumed figures.",
        "",
        "RGMII",
        "-----",
        "",
        "Every RGMII register is an ODDRX1F or IDDRX1F cell, so no routed figure enters the budget. The "
        "PHY figures below are assumed, with the values of the RGMII 2.0 specification, until the PHY is "
        "chosen.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Figure",
        "     - Value (ns)",
        "     - Status",
    ]
    for label, value in RGMII_FIGURES:
        lines += [f"   * - {label}", f"     - {value:.1f}", "     - assumed"]
    skew, delay, window, output = (value for _, value in RGMII_FIGURES)
    lines += [
        "",
        f"On transmit, TXC leaves its ODDRX1F cell edge-aligned with the data, and the PHY delays it by "
        f"{delay:.1f} ns. The PHY then sees {delay:.1f} - {skew:.1f} = {delay - skew:.1f} ns of setup against "
        f"its {window:.1f} ns, and {PERIOD / 2:.1f} - {delay:.1f} - {skew:.1f} = {PERIOD / 2 - delay - skew:.1f} ns "
        f"of hold against its {window:.1f} ns, so {delay - skew - window:.1f} ns is left on each side.",
        "",
        f"On receive, the PHY holds each data half {output:.1f} ns before and after its delayed RXC edge. The "
        "IDDRX1F cells sample on RXC after its global clock network, so the clock insertion delay less the "
        "data input delay shifts the sampling point by that amount. nextpnr does not report the insertion "
        "delay, so the receive budget stays open until it is known.",
        "",
        "Cables",
        "------",
        "",
        "The lane inputs are IDDRX2F cells on the edge clock of their own cable, and the link receiver "
        "aligns characters by bit offset, so a static phase budget depends on the front end's clock to "
        "data skew, which is not yet given. The throttle outputs leave a fabric flop and are taken by the "
        "front end as a level, so their routed delay is far inside the 20 µs the front end is given to stop.",
    ]
    if failures:
        lines += ["", "Open items", "----------", ""]
        lines += [f"- {failure}." for failure in failures]
    open(path, "w").write("\n".join(lines) + "\n")


def self_test(cases):
    netlist_path = os.path.join(cases, "io_netlist.json")
    report_path = os.path.join(cases, "io_report.json")
    routed_path = os.path.join(cases, "io_routed.json")
    for path in (netlist_path, report_path, routed_path):
        if not os.path.exists(path):
            print(f"io_budget: {path} not found")
            return 1
    base_netlist = json.load(open(netlist_path))
    base_report = json.load(open(report_path))
    base_routed = json.load(open(routed_path))
    enable_flop = "u_sram.u_io_a.dq_off_TRELLIS_FF_Q_0"
    enable_pad = "u_sram.u_io_a.g_dq[0].u_pad"

    def fabric_address(netlist, report, routed):
        cells = netlist["modules"]["readout_top"]["cells"]
        cells["u_sram.u_io_a.g_addr[0].u_addr"]["type"] = "TRELLIS_FF"

    def enable_left_in_fabric(netlist, report, routed):
        cells = routed["modules"]["readout_top"]["cells"]
        del cells[f"{enable_pad}$IOL"]["connections"]["IOLTO"]
        del cells[enable_pad]["connections"]["IOLTO"]
        cells[enable_pad]["connections"]["T"] = [9000]
        cells["dq_off_SLICE"] = {"type": "TRELLIS_SLICE", "parameters": {}, "attributes": {},
                                 "port_directions": {"Q0": "output"}, "connections": {"Q0": [9000]}}

    def fabric_enable(delay):
        def change(netlist, report, routed):
            netlist["modules"]["readout_top"]["cells"][enable_flop]["attributes"] = {}
            net = report["detailed_net_timings"][0]
            net["driver"], net["port"] = enable_flop, "Q"
            net["endpoints"][0]["delay"] = [delay, delay]
        return change

    def no_enable_figure(netlist, report, routed):
        netlist["modules"]["readout_top"]["cells"][enable_flop]["attributes"] = {}
        del report["detailed_net_timings"][0]

    def no_detail(netlist, report, routed):
        del report["detailed_net_timings"]

    def no_rgmii(netlist, report, routed):
        ports = netlist["modules"]["readout_top"]["ports"]
        for name in [name for name in ports if name.startswith("rgmii")]:
            del ports[name]

    scenarios = [("registers in place, margins positive", None, True),
                 ("address register in the fabric", fabric_address, False),
                 ("tristate register left in the fabric by the packer", enable_left_in_fabric, False),
                 ("output enable in a fabric flop 1.0 ns from its pad", fabric_enable(1.0), True),
                 ("output enable in a fabric flop 3.1 ns from its pad", fabric_enable(3.1), False),
                 ("output enable in a fabric flop without routed figure", no_enable_figure, False),
                 ("report without detailed net timings", no_detail, False),
                 ("RGMII pins missing", no_rgmii, False),
                 ("routed netlist not given", None, False)]
    failures = 0
    for name, change, expected in scenarios:
        folder = tempfile.mkdtemp(prefix="io-")
        try:
            netlist = json.loads(json.dumps(base_netlist))
            report = json.loads(json.dumps(base_report))
            routed = json.loads(json.dumps(base_routed))
            if change:
                change(netlist, report, routed)
            paths = [os.path.join(folder, leaf) for leaf in ("netlist.json", "report.json", "routed.json")]
            json.dump(netlist, open(paths[0], "w"))
            json.dump(report, open(paths[1], "w"))
            json.dump(routed, open(paths[2], "w"))
            arguments = paths[:2] + ([] if name == "routed netlist not given" else ["--routed", paths[2]])
            result = subprocess.run([sys.executable, os.path.abspath(__file__), *arguments],
                                    capture_output=True, text=True)
            passed = result.returncode == 0
            good = passed == expected
            failures += not good
            reason = [line for line in result.stdout.splitlines() if "FAIL " in line][:1]
            reason = [line.split("FAIL ", 1)[1] for line in reason] or result.stderr.strip().splitlines()[-1:]
            print(f"{'ok  ' if good else 'FAIL'} {name}: {'passed' if passed else 'failed'}"
                  + (f" ({reason[0]})" if reason and not passed else ""))
            if not good:
                sys.stdout.write(result.stdout + result.stderr)
        finally:
            shutil.rmtree(folder)
    print(f"io_budget self-test: {len(scenarios) - failures} of {len(scenarios)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    main()

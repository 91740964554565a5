#!/usr/bin/env python3
# LUT account per unit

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

# Units of the specification's resource table, by the modules they contain.
# A subtree is charged to the first module on its path that names a unit.
UNITS = [
    ("Link receiver, 8b/10b, fragment CRC", ["cable_rx", "cable_core", "lane_rx", "lane_fifo", "cable_monitor"]),
    ("Fragment router and buffer writer", ["frag_router"]),
    ("SRAM controller with parity", ["sram_ctrl", "sram_io"]),
    ("TCP sender engine with stager, 8 connections", ["tcp_engine", "seg_stager"]),
    ("Receive parser", ["rx_parser"]),
    ("RGMII MAC with FIFOs and counters", ["rgmii_mac"]),
    ("Register gateway, statistics, outage supervisor", ["reg_gateway", "port_settings", "outage_supervisor"]),
]
OTHER = "Top level, clocking and event FIFOs"
KINDS = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21", "DP16KD", "PDPW16KD"]
TOP = "readout_top"


def synthesize(folder):
    """Synthesize with the hierarchy kept, as the Makefile does for the flat netlist."""
    os.makedirs(folder, exist_ok=True)
    sources = open("rtl/files.f").read().split()
    netlist = os.path.join(folder, "hierarchy.json")
    log = os.path.join(folder, "yosys.log")
    script = (f"read_slang /usr/local/share/yosys/ecp5/cells_bb.v tb/sim_lib/dp16kd.sv {' '.join(sources)} "
              f"--top {TOP} --blackboxed-module DP16KD --keep-hierarchy; "
              f"synth_ecp5 -top {TOP} -noflatten -json {netlist}")
    print(f"lut_account: synthesizing with the hierarchy kept into {netlist}", flush=True)
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], env=environment,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(netlist):
        sys.exit(f"lut_account: yosys failed, see {log}")
    return netlist


def base_name(module):
    """Module name without the parameter or instance suffix that yosys adds."""
    name = module.lstrip("\\")
    name = re.sub(r"^\$paramod\$[0-9a-f]*\\?", "", name)
    return re.split(r"[$\\]", name)[0]


def unit_of(module):
    base = base_name(module)
    for unit, modules in UNITS:
        if base in modules:
            return unit
    return None


def account(netlist_path):
    data = json.load(open(netlist_path))
    modules = data["modules"]
    if TOP not in modules:
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if not tops:
            sys.exit(f"lut_account: {netlist_path} has no top module")
        top = tops[0]
    else:
        top = TOP
    designs = [name for name, module in modules.items() if not module.get("attributes", {}).get("blackbox")]
    if len(designs) < 2:
        sys.exit(f"lut_account: {netlist_path} holds one design module; was it synthesized flat?")

    totals = collections.defaultdict(collections.Counter)
    instances = collections.Counter()
    unknown = collections.Counter()

    def walk(name, unit, path):
        module = modules[name]
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                below = unit or unit_of(kind)
                if unit is None and below is not None:
                    instances[below] += 1
                walk(kind, below, f"{path}.{cell_name}")
            else:
                totals[unit or OTHER][kind] += 1
                if kind.startswith("$") and kind not in ("$scopeinfo", "$_TBUF_"):
                    unknown[kind] += 1

    walk(top, None, top)
    if unknown:
        sys.exit(f"lut_account: unmapped cells left in the netlist: {dict(unknown)}")
    return totals, instances


def estimates(spec_path):
    rows = list_tables(open(spec_path).read(), "Resources")
    header, rows = rows[0], rows[1:]
    if header[:3] != ["Unit", "Count", "LUT estimate"]:
        sys.exit(f"lut_account: the resource table of {spec_path} has other columns: {header}")
    table = {}
    for row in rows:
        # the total, and rows for logic that the plan has no estimate for
        if row[0] == "Total" or not row[1].strip() or not row[2].strip():
            continue
        table[row[0]] = (int(row[1]), int(row[2].replace(",", "")))
    return table


def self_test(cases):
    """Account the small hierarchical case and broken copies of it."""
    netlist_path = os.path.join(cases, "lut_netlist.json")
    if not os.path.exists(netlist_path):
        print(f"lut_account: {netlist_path} not found")
        return 1
    base = json.load(open(netlist_path))

    def drop_parser(data):
        del data["modules"]["readout_top"]["cells"]["u_rx_parser"]

    def flatten(data):
        data["modules"] = {name: module for name, module in data["modules"].items()
                           if name == "readout_top" or module["attributes"].get("blackbox")}
        data["modules"]["readout_top"]["cells"] = {"c0": {"type": "LUT4", "connections": {}}}

    def generic_cell(data):
        data["modules"]["readout_top"]["cells"]["u_and"] = {"type": "$_AND_", "connections": {}}

    scenarios = [("every unit found", None, "doc/specification.rst", True),
                 ("receive parser missing", drop_parser, "doc/specification.rst", False),
                 ("netlist synthesized flat", flatten, "doc/specification.rst", False),
                 ("generic cell left unmapped", generic_cell, "doc/specification.rst", False),
                 ("specification without a resource table", None,
                  os.path.join(cases, "crossings_spec.rst"), False)]
    failures = 0
    for name, change, spec, expected in scenarios:
        folder = tempfile.mkdtemp(prefix="lut-")
        try:
            data = json.loads(json.dumps(base))
            if change:
                change(data)
            path = os.path.join(folder, "netlist.json")
            json.dump(data, open(path, "w"))
            result = subprocess.run([sys.executable, os.path.abspath(__file__), "--netlist", path, "--spec", spec],
                                    capture_output=True, text=True)
            passed = result.returncode == 0
            good = passed == expected
            failures += not good
            print(f"{'ok  ' if good else 'FAIL'} {name}: {'passed' if passed else 'failed'}"
                  + ("" if passed else f" ({(result.stderr or result.stdout).strip().splitlines()[-1]})"))
        finally:
            shutil.rmtree(folder)
    print(f"lut_account self-test: {len(scenarios) - failures} of {len(scenarios)} cases as expected")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="netlist JSON synthesized with -noflatten")
    parser.add_argument("--build", default="build/lut", help="folder for a new synthesis")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--markdown", help="write the account as a markdown table")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--cases", default="tests/cases/timing")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args.cases))

    for path in [args.spec] + ([args.netlist] if args.netlist else []):
        if not os.path.exists(path):
            sys.exit(f"lut_account: {path} not found")
    planned = estimates(args.spec)
    for unit, _ in UNITS:
        if unit not in planned:
            sys.exit(f"lut_account: unit {unit!r} not in the specification's resource table")
    for unit in planned:
        if unit not in [name for name, _ in UNITS]:
            sys.exit(f"lut_account: unit {unit!r} of the specification has no modules in this account")

    netlist = args.netlist or synthesize(args.build)
    print(f"lut_account: reading {netlist}", flush=True)
    totals, instances = account(netlist)

    header = ["Unit", "Top instances", "LUT4", "CCU2C", "LUT4 with carry", "LUT estimate", "Of estimate", "FF",
              "DPR16X4", "EBR"]
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    grand = collections.Counter()
    for unit in [name for name, _ in UNITS] + [OTHER]:
        counts = totals.get(unit, collections.Counter())
        if unit != OTHER and not counts:
            sys.exit(f"lut_account: no cell of unit {unit!r} found")
        luts = counts["LUT4"] + 2 * counts["CCU2C"]
        ebr = counts["DP16KD"] + counts["PDPW16KD"]
        estimate = planned.get(unit, (None, None))[1]
        share = f"{100 * luts / estimate:.0f}%" if estimate else ""
        grand.update(counts)
        lines.append("| " + " | ".join([unit, str(instances.get(unit, "")), f"{counts['LUT4']:,}",
                                        f"{counts['CCU2C']:,}", f"{luts:,}", f"{estimate:,}" if estimate else "",
                                        share, f"{counts['TRELLIS_FF']:,}", f"{counts['TRELLIS_DPR16X4']:,}",
                                        str(ebr)]) + " |")
    total_luts = grand["LUT4"] + 2 * grand["CCU2C"]
    total_estimate = sum(value for _, value in planned.values())
    lines.append("| " + " | ".join(["Total", "", f"{grand['LUT4']:,}", f"{grand['CCU2C']:,}", f"{total_luts:,}",
                                    f"{total_estimate:,}", f"{100 * total_luts / total_estimate:.0f}%",
                                    f"{grand['TRELLIS_FF']:,}", f"{grand['TRELLIS_DPR16X4']:,}",
                                    str(grand["DP16KD"] + grand["PDPW16KD"])]) + " |")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.markdown:
        open(args.markdown, "w").write(text)
        print(f"lut_account: table in {args.markdown}")


if __name__ == "__main__":
    main()

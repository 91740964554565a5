#!/usr/bin/env python3
# Constraint and flow setting check

import argparse
import glob
import os
import re
import sys

# Clocks that enter on a pin, by their name in the specification. The PLL
# and CLKDIVF outputs are derived by nextpnr and need no FREQUENCY line.
CLOCK_PORTS = {
    "clk25": ["clk25"],
    "eclk_l, eclk_r": ["fclk_l", "fclk_r"],
    "rx_clk[0..3]": [f"rgmii_rxc[{n}]" for n in range(4)],
}
DERIVED_SOURCES = ("EHXPLLL", "CLKDIVF")


def list_tables(text, title):
    """Rows of the list-tables in the section with this title."""
    match = re.search(rf"^{re.escape(title)}\n([-=~])\1+\n(.*?)(?=^\S[^\n]*\n[-=~]{{3,}}\n|\Z)", text, re.M | re.S)
    if not match:
        raise SystemExit(f"check_constraints: no section {title!r}")
    rows = []
    for block in re.split(r"^   \* - ", match.group(2), flags=re.M)[1:]:
        cells = re.split(r"^     - ?", block, flags=re.M)
        rows.append([" ".join(cell.split()) for cell in cells])
    return rows


def read_lpf(paths):
    frequency, locate, iobuf = {}, {}, {}
    errors = []
    for path in paths:
        for number, line in enumerate(open(path), start=1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            where = f"{path}:{number}"
            if match := re.fullmatch(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', text, re.I):
                frequency.setdefault(match.group(1), []).append((float(match.group(2)), where))
            elif match := re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"\s*;', text):
                locate.setdefault(match.group(1), []).append((match.group(2), where))
            elif match := re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s+IO_TYPE=(\w+)((?:\s+\w+=\w+)*)\s*;', text):
                iobuf.setdefault(match.group(1), []).append((match.group(2), where))
            elif re.fullmatch(r"BLOCK\s+(RESETPATHS|ASYNCPATHS)\s*;", text):
                pass
            else:
                errors.append(f"{where}: line not understood: {text}")
    return frequency, locate, iobuf, errors


def top_ports(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+\w+.*?\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"check_constraints: no module header in {path}")
    body = re.sub(r"//[^\n]*", "", header.group(0))
    body = body[body.rfind("#(") if "#(" in body else 0:]
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire|logic)?\s*(\[(\d+):(\d+)\])?\s*(\w+)", body):
        name = match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            ports += [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
        else:
            ports.append(name)
    if not ports:
        raise SystemExit(f"check_constraints: no ports parsed from {path}")
    return ports


def port_standards(interface):
    """Standard of every port base name in the interface port table."""
    standards = {}
    for row in list_tables(interface, "Ports")[1:]:
        if len(row) < 3:
            continue
        for name in re.findall(r"``([^`]+)``", row[0]):
            base = re.sub(r"\[.*", "", name)
            for side in ("a", "b") if "_x_" in base else ("",):
                standards[base.replace("_x_", f"_{side}_") if side else base] = row[2]
    return standards


def make_variables(text):
    variables = {}
    for match in re.finditer(r"^([A-Za-z_][A-Za-z_0-9]*)\s*(?::=|\?=|=)\s*(.*)$", text, re.M):
        variables.setdefault(match.group(1), match.group(2).strip())
    return variables


def expand(text, variables, depth=0):
    if depth > 8:
        return text

    def prefix(match):
        words = expand(match.group(2), variables, depth + 1).split()
        return " ".join(match.group(1) + word for word in words)

    text = re.sub(r"\$\(addprefix ([^,]*),([^()]*(?:\([^()]*\))?[^()]*)\)", prefix, text)
    text = re.sub(r"\$\((\w+)\)", lambda m: expand(variables.get(m.group(1), m.group(0)), variables, depth + 1), text)
    return text


def device_from_spec(spec):
    part = re.search(r"LFE5U-(\d+)F", spec)
    grade = re.search(r"speed grade (\d)", spec)
    balls = re.search(r"(\d+)-ball package", spec)
    if not (part and grade and balls):
        raise SystemExit("check_constraints: device, speed grade or package not found in the specification")
    return {"--" + part.group(1) + "k": True, "--package": "CABGA" + balls.group(1), "--speed": grade.group(1)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--top", default="rtl/top/readout_top.sv")
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--clocking", default="rtl/top/clock_reset.sv")
    parser.add_argument("--lpf", nargs="*", default=sorted(glob.glob("constraints/*.lpf")))
    args = parser.parse_args()

    for path in [args.spec, args.interface, args.top, args.makefile, args.clocking] + args.lpf:
        if not os.path.exists(path):
            sys.exit(f"check_constraints: {path} not found")
    if not args.lpf:
        sys.exit("check_constraints: no constraint files")
    spec = open(args.spec).read()
    interface = open(args.interface).read()
    frequency, locate, iobuf, errors = read_lpf(args.lpf)

    # compare every pin clock with the specification
    groups = [("constraint files", len(errors))]
    print("clocks")
    clocks = list_tables(spec, "Clocks")[1:]
    if not clocks:
        errors.append("no clock rows in the specification")
    constrained = set()
    for row in clocks:
        name, source, text = row[0], row[1], row[2]
        if source.startswith(DERIVED_SOURCES):
            continue
        if name not in CLOCK_PORTS:
            errors.append(f"clock {name} enters on a pin that this check does not know")
            continue
        value = re.match(r"([\d.]+) MHz", text)
        if not value:
            errors.append(f"clock {name}: frequency {text!r} not understood")
            continue
        for port in CLOCK_PORTS[name]:
            constrained.add(port)
            lines = frequency.get(port, [])
            if len(lines) != 1:
                errors.append(f"{port}: {len(lines)} FREQUENCY lines, expected 1")
            elif lines[0][0] != float(value.group(1)):
                errors.append(f"{lines[0][1]}: {port} at {lines[0][0]:g} MHz, specified {value.group(1)} MHz")
            else:
                print(f"  {port:16s} {lines[0][0]:g} MHz")
    for port in sorted(set(frequency) - constrained):
        errors.append(f"{frequency[port][0][1]}: FREQUENCY on {port}, which is no pin clock of the specification")
    groups.append(("clocks", len(errors)))

    # every top-level port has one site and the documented standard
    print("ports")
    ports = top_ports(args.top)
    standards = port_standards(interface)
    for port in ports:
        base = re.sub(r"\[.*", "", port)
        sites = locate.get(port, [])
        buffers = iobuf.get(port, [])
        if len(sites) != 1:
            errors.append(f"{port}: {len(sites)} LOCATE lines, expected 1")
        if len(buffers) != 1:
            errors.append(f"{port}: {len(buffers)} IOBUF lines, expected 1")
        elif base not in standards:
            errors.append(f"{port}: no standard given in the interface port table")
        elif buffers[0][0] != standards[base]:
            errors.append(f"{buffers[0][1]}: {port} is {buffers[0][0]}, the interface gives {standards[base]}")
    for port in sorted((set(locate) | set(iobuf)) - set(ports)):
        errors.append(f"{port}: constrained but not a port of the top level")
    print(f"  {len(ports)} ports, {len(set(locate) & set(ports))} placed")
    groups.append(("ports", len(errors)))

    # PLL settings against the clock table, outputs in phase with the input
    print("pll")
    pll_text = open(args.clocking).read()
    pll_match = re.search(r"EHXPLLL\s*#\((.*?)\)\s*\w+\s*\(", pll_text, re.S)
    if not pll_match:
        errors.append(f"{args.clocking}: no EHXPLLL instance")
    else:
        settings = dict(re.findall(r"\.(\w+)\(\s*\"?([\w.]+)\"?\s*\)", pll_match.group(1)))
        try:
            divide = {name: int(settings[name]) for name in
                      ("CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV", "CLKOS_DIV", "CLKOP_CPHASE", "CLKOS_CPHASE")}
        except (KeyError, ValueError) as problem:
            errors.append(f"{args.clocking}: PLL setting missing or not a number: {problem}")
            divide = None
        if divide:
            rates = {row[0]: row[2] for row in clocks}
            reference = float(re.match(r"([\d.]+)", rates.get("clk25", "0")).group(1))
            clkop = reference * divide["CLKFB_DIV"] / divide["CLKI_DIV"]
            vco = clkop * divide["CLKOP_DIV"]
            clkos = vco / divide["CLKOS_DIV"]
            for name, value in (("clk125", clkop), ("clk62", clkos)):
                wanted = re.match(r"([\d.]+) MHz", rates.get(name, ""))
                if not wanted or abs(float(wanted.group(1)) - value) > 1e-6:
                    errors.append(f"PLL gives {name} at {value:g} MHz, specified {rates.get(name)}")
                else:
                    print(f"  {name:16s} {value:g} MHz")
            if not 400 <= vco <= 800:
                errors.append(f"PLL VCO at {vco:g} MHz is outside 400 to 800 MHz")
            for output in ("CLKOP", "CLKOS"):
                if divide[f"{output}_CPHASE"] != divide[f"{output}_DIV"] - 1:
                    errors.append(f"PLL {output} coarse phase {divide[output + '_CPHASE']} is not zero phase")
                if settings.get(f"{output}_FPHASE", "0") != "0":
                    errors.append(f"PLL {output} fine phase is not zero")
            if settings.get("FEEDBK_PATH") != "CLKOP":
                errors.append("PLL feedback is not taken from CLKOP")
    groups.append(("pll", len(errors)))

    # device, constraint files and options of every place-and-route command
    print("flow")
    makefile = open(args.makefile).read()
    variables = make_variables(makefile)
    device = device_from_spec(spec)
    commands = [expand(" ".join(command.split("\\\n")), variables)
                for command in re.findall(r"^\t(?:[^\n]*\\\n)*[^\n]*", makefile, re.M)]
    routes = [command for command in commands if "nextpnr-ecp5" in command]
    # nextpnr may write a configuration that misses a clock only when a
    # command of the Makefile judges the routed timing with --require-pass
    timing_judged = any("check_timing.py" in command and "--require-pass" in command.split()
                        for command in commands)
    if not routes:
        errors.append("no nextpnr-ecp5 command in the Makefile")
    for command in routes:
        words = command.split()
        label = f"command {routes.index(command) + 1}"
        for option, value in device.items():
            if option not in words:
                errors.append(f"place and route ({label}): {option} missing")
            elif value is not True and words[words.index(option) + 1] != value:
                errors.append(f"place and route ({label}): {option} {words[words.index(option) + 1]}, "
                              f"specified {value}")
        for word in words:
            if word.startswith("--") and any(size in word for size in ("12k", "25k", "45k", "85k", "um-", "um5g-")) \
                    and word not in device:
                errors.append(f"place and route ({label}): device option {word} is not the specified part")
            if word == "--timing-allow-fail" and timing_judged:
                continue
            if "allow" in word or word == "--ignore-loops":
                errors.append(f"place and route ({label}): {word} hides a failure")
        if "--out-of-context" not in words:
            given = {words[i + 1] for i, word in enumerate(words[:-1]) if word == "--lpf"}
            for path in args.lpf:
                if path not in given:
                    errors.append(f"place and route ({label}): {path} not passed")
    # keep allow options out of the release runs of every seed
    release = re.search(r"^seed-%:[^\n]*\n((?:\t[^\n]*\n)+)", makefile, re.M)
    if not release:
        errors.append("no seed-% rule for the release runs in the Makefile")
    else:
        words = expand(" ".join(release.group(1).split("\\\n")), variables).split()
        if "nextpnr-ecp5" not in words:
            errors.append("the seed-% rule runs no nextpnr-ecp5")
        for word in words:
            if "allow" in word or word == "--ignore-loops":
                errors.append(f"place and route (seed-% rule): {word} is not allowed in a release run")
        if "--detailed-timing-report" not in words:
            errors.append("place and route (seed-% rule): no --detailed-timing-report for the crossing check")
    synth = [command for command in commands if "synth_ecp5" in command]
    if not any("synth_ecp5 -top readout_top" in command for command in synth):
        errors.append("no synth_ecp5 -top readout_top command in the Makefile")
    print(f"  {len(routes)} place-and-route commands, {len(synth)} synthesis commands")
    groups.append(("flow", len(errors)))

    for error in errors:
        print(f"check_constraints: error: {error}")
    failed = 0
    previous = 0
    for name, count in groups:
        print(f"{'FAIL' if count > previous else 'PASS'} {name}")
        failed += count > previous
        previous = count
    print(f"{len(groups) - failed} passed, {failed} failed")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Routed timing check

import argparse
import csv
import json
import os
import re
import subprocess
import sys

# Every clock that nextpnr must report after routing, by its net name, with
# the target of the specification's clock table. Edge clocks drive only
# IDDRX2F and CLKDIVF cells, so nextpnr reports them only if a timed path
# ever ends on one. A reported edge clock must still carry its target.
EXPECTED_CLOCKS = [
    ("clk125", r"\$glbnet\$clk125", 125.0, True),
    ("clk62", r"\$glbnet\$clk62", 62.5, True),
    ("dclk_l", r"\$glbnet\$g_cable\[0\]\.u_cable\.dclk", 100.0, True),
    ("dclk_r", r"\$glbnet\$g_cable\[1\]\.u_cable\.dclk", 100.0, True),
    ("rx_clk[0]", r"\$glbnet\$rgmii_rxc\[0\]\$TRELLIS_IO_IN", 125.0, True),
    ("rx_clk[1]", r"\$glbnet\$rgmii_rxc\[1\]\$TRELLIS_IO_IN", 125.0, True),
    ("rx_clk[2]", r"\$glbnet\$rgmii_rxc\[2\]\$TRELLIS_IO_IN", 125.0, True),
    ("rx_clk[3]", r"\$glbnet\$rgmii_rxc\[3\]\$TRELLIS_IO_IN", 125.0, True),
    ("eclk_l", r"(\$glbnet\$)?(fclk_l\$TRELLIS_IO_IN|g_cable\[0\]\.u_cable\.eclk)", 200.0, False),
    ("eclk_r", r"(\$glbnet\$)?(fclk_r\$TRELLIS_IO_IN|g_cable\[1\]\.u_cable\.eclk)", 200.0, False),
]

FMAX_LINE = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz "
                       r"\((PASS|FAIL) at ([0-9.]+) MHz\)$")
# nextpnr 0.11.1 writes these lines (timing_log.cc) only when it finds a hold
# violation, so their absence is the only sign of a clean run.
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):$")
HOLD_PATH = re.compile(r"^(Warning|ERROR): Hold/min time violation for (clock|path) (.*):$")

CASES = "tests/cases/timing"


class TimingError(Exception):
    pass


def routed_section(lines, path):
    """Lines after the last 'Routing complete.', which hold the routed figures."""
    ends = [index for index, line in enumerate(lines) if line == "Info: Routing complete."]
    if not ends:
        raise TimingError(f"{path}: routing did not complete (no 'Routing complete.' line)")
    return lines[ends[-1] + 1:]


def parse_log(path):
    if not os.path.exists(path):
        raise TimingError(f"{path}: not found")
    lines = open(path, errors="replace").read().splitlines()
    content = [line for line in lines if line.strip()]
    if not content or content[-1] != "Info: Program finished normally.":
        last = content[-1] if content else "an empty file"
        raise TimingError(f"{path}: does not end normally (last line: {last})")
    errors = [line for line in lines if line.startswith("ERROR")]

    routed = routed_section(lines, path)
    fmax = {}
    for line in routed:
        if "Max frequency for clock" not in line:
            continue
        match = FMAX_LINE.match(line)
        if not match:
            raise TimingError(f"{path}: line not understood: {line}")
        name = match.group(2)
        if name in fmax:
            raise TimingError(f"{path}: clock {name} reported twice after routing")
        fmax[name] = (float(match.group(3)), float(match.group(5)), match.group(4))

    hold_count = 0
    hold_paths = []
    for line in routed:
        if "Hold/min" not in line:
            continue
        if match := HOLD_COUNT.match(line):
            hold_count += int(match.group(1))
        elif match := HOLD_PATH.match(line):
            hold_paths.append(match.group(3))
        else:
            raise TimingError(f"{path}: hold line not understood: {line}")
    if hold_paths and not hold_count:
        hold_count = len(hold_paths)
    return fmax, hold_count, hold_paths, errors


def unrouted_globals(path):
    """Clocks that nextpnr promoted but did not route on a primary network.

    nextpnr-ecp5 routes a promoted clock that also reaches non-clock pins
    (block RAM clocks count as such) only on networks 0 to 7, and leaves a
    ninth such clock to the general router without a warning."""
    text = open(path, errors="replace").read()
    promoted = re.findall(r"promoting clock net (\S+) to global network", text)
    routed = re.findall(r"routing clock net \$glbnet\$(\S+) using global (\d+)", text)
    if "Routing globals..." not in text:
        raise TimingError(f"{path}: no global routing section")
    if not promoted:
        raise TimingError(f"{path}: promotes no clock")
    names = {name for name, _ in routed}
    return [name for name in promoted if name not in names], routed


def judge_clocks(fmax):
    """Failures of the clock set and of each clock, and the Fmax rows.

    A failure is a pair of its kind and text. A missing, extra or
    retargeted clock breaks the run itself; a missed target is timing."""
    problems, rows = [], []
    claimed = set()
    for label, pattern, target, required in EXPECTED_CLOCKS:
        names = [name for name in fmax if re.fullmatch(pattern, name)]
        if not names:
            if required:
                problems.append(("run", f"clock {label} missing from the routed report"))
            continue
        if len(names) > 1:
            problems.append(("run", f"clock {label} matches {len(names)} nets: {', '.join(names)}"))
        for name in names:
            claimed.add(name)
            achieved, constraint, result = fmax[name]
            if abs(constraint - target) > 0.01:
                problems.append(("run", f"clock {label} ({name}) constrained to {constraint:g} MHz, "
                                        f"expected {target:g} MHz"))
            if result != "PASS" or achieved <= target:
                problems.append(("timing", f"clock {label} reaches {achieved:.2f} MHz, target {target:g} MHz"))
            rows.append((label, name, achieved, constraint, result))
    for name in sorted(set(fmax) - claimed):
        problems.append(("run", f"clock {name} is not a clock of the specification"))
        rows.append(("?", name, *fmax[name]))
    return problems, rows


def check(log, report):
    """Print the routed timing and return its failures as (kind, text)."""
    fmax, hold_count, hold_paths, errors = parse_log(log)
    missing, routed = unrouted_globals(log)
    for name, network in routed:
        print(f"clock {name} on primary network {network}")

    if not os.path.exists(report):
        raise TimingError(f"{report}: not found")
    with open(report) as handle:
        data = json.load(handle)
    if "fmax" not in data or "utilization" not in data:
        raise TimingError(f"{report}: lacks fmax or utilization")
    if not fmax:
        raise TimingError(f"{log}: no clock found after routing")

    problems, rows = judge_clocks(fmax)
    print(f"{'clock':10s} {'net':40s} {'Fmax MHz':>9s} {'target':>7s}  result")
    for label, name, achieved, constraint, result in rows:
        print(f"{label:10s} {name:40s} {achieved:9.2f} {constraint:7.2f}  {result}")

    # compare the report with the log
    for name, (achieved, constraint, _) in fmax.items():
        entry = data["fmax"].get(name)
        if entry is None:
            problems.append(("run", f"clock {name} is in the log but not in {report}"))
        elif abs(entry["achieved"] - achieved) > 0.01 or abs(entry["constraint"] - constraint) > 0.01:
            problems.append(("run", f"clock {name}: {report} gives {entry['achieved']:.2f} MHz at "
                                    f"{entry['constraint']:g}, the log {achieved:.2f} at {constraint:g}"))
    for name in sorted(set(data["fmax"]) - set(fmax)):
        problems.append(("run", f"clock {name} is in {report} but not in the routed log"))

    if hold_count:
        print(f"hold violations: {hold_count}")
        for path in hold_paths:
            print(f"  {path}")
        problems.append(("timing", f"{hold_count} hold violations"))
    else:
        print("hold violations: none (no hold section after routing)")
    if missing:
        problems.append(("run", f"promoted clocks not routed on a primary network: {', '.join(missing)}"))

    # Without --timing-allow-fail nextpnr reports a missed clock or a hold path
    # as an error, which the lines above already judge.
    for line in errors:
        if FMAX_LINE.match(line) or HOLD_PATH.match(line):
            continue
        kind = "timing" if line.startswith("ERROR: Max frequency") else "run"
        problems.append((kind, f"log error: {line}"))

    usage = data["utilization"]
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "MULT18X18D", "TRELLIS_IO"):
        if cell in usage:
            print(f"{cell:16s} {usage[cell]['used']:7d} of {usage[cell]['available']:7d}")
    return problems


def self_test(folder):
    """Run the check on every case of the case table, each in a new process."""
    table = os.path.join(folder, "cases.csv")
    if not os.path.exists(table):
        print(f"check_timing: {table} not found")
        return 1
    failures = 0
    rows = list(csv.DictReader(open(table)))
    if not rows:
        print(f"check_timing: {table} has no cases")
        return 1
    for row in rows:
        command = [sys.executable, os.path.abspath(__file__)]
        if row["mode"] == "require-pass":
            command.append("--require-pass")
        command += [os.path.join(folder, row["log"]), os.path.join(folder, row["report"])]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        passed = result.returncode == 0
        good = passed == (row["expect"] == "pass") and row["message"] in output
        failures += not good
        print(f"{'ok  ' if good else 'FAIL'} {row['log']:28s} {row['mode']:12s} expected {row['expect']}, "
              f"{'passed' if passed else 'failed'}" + ("" if row["message"] in output else
                                                      f", message {row['message']!r} not printed"))
        if not good:
            sys.stdout.write(output)
    print(f"check_timing self-test: {len(rows) - failures} of {len(rows)} cases as expected")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", nargs="?")
    parser.add_argument("report", nargs="?")
    parser.add_argument("--require-pass", action="store_true")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--cases", default=CASES)
    args = parser.parse_args()

    if args.self_test:
        sys.exit(self_test(args.cases))
    if not args.log or not args.report:
        parser.error("a log and a report are needed")
    try:
        problems = check(args.log, args.report)
    except (TimingError, OSError, ValueError, KeyError) as problem:
        sys.exit(f"check_timing: {problem}")

    # without --require-pass a missed target is printed but only a broken run fails
    failing = [text for kind, text in problems if args.require_pass or kind == "run"]
    for kind, text in problems:
        print(f"check_timing: {'FAIL' if text in failing else 'miss'} {text}")
    if failing:
        sys.exit(f"check_timing: {len(failing)} failures")
    print("check_timing: every clock meets its target, no hold violation" if args.require_pass
          else "check_timing: routed run complete")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Routed timing summary

import argparse
import json
import re
import sys


def parse_log(path):
    text = open(path).read()
    if "Info: Program finished normally." not in text and "Program finished normally" not in text:
        raise SystemExit(f"check_timing: {path} does not end normally")
    # the last block of Fmax lines is the routed one
    fmax = {}
    lines = [line for line in text.splitlines() if "Max frequency for clock" in line]
    for line in lines:
        match = re.search(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", line)
        if not match:
            raise SystemExit(f"check_timing: line not understood: {line}")
        fmax[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
    holds = re.findall(r"(\d+) Hold/min time violations", text)
    hold_count = int(holds[-1]) if holds else 0
    return fmax, hold_count


def unrouted_globals(path):
    """Clocks that nextpnr promoted but did not route on a primary network.

    nextpnr-ecp5 routes a promoted clock that also reaches non-clock pins
    (block RAM clocks count as such) only on networks 0 to 7, and leaves a
    ninth such clock to the general router without a warning."""
    text = open(path).read()
    promoted = re.findall(r"promoting clock net (\S+) to global network", text)
    routed = re.findall(r"routing clock net \$glbnet\$(\S+) using global (\d+)", text)
    if "Routing globals..." not in text:
        raise SystemExit(f"check_timing: {path} has no global routing section")
    if not promoted:
        raise SystemExit(f"check_timing: {path} promotes no clock")
    names = {name for name, _ in routed}
    return [name for name in promoted if name not in names], routed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("report")
    parser.add_argument("--require-pass", action="store_true")
    args = parser.parse_args()

    fmax, hold_count = parse_log(args.log)
    missing, routed = unrouted_globals(args.log)
    for name, network in routed:
        print(f"clock {name} on primary network {network}")
    if missing:
        raise SystemExit(f"check_timing: promoted clocks not routed on a primary network: {', '.join(missing)}")
    with open(args.report) as handle:
        report = json.load(handle)
    if "fmax" not in report or "utilization" not in report:
        raise SystemExit("check_timing: report lacks fmax or utilization")
    if not fmax:
        raise SystemExit("check_timing: no clock found in the log")

    print(f"{'clock':48s} {'Fmax MHz':>9s} {'target':>7s}  result")
    failed = 0
    for clock, (achieved, target, result) in sorted(fmax.items()):
        print(f"{clock:48s} {achieved:9.2f} {target:7.2f}  {result}")
        failed += result != "PASS"
    # nextpnr prints a hold section only when it finds a violation
    if hold_count:
        print(f"hold violations: {hold_count}")
    else:
        print("hold violations: none reported (nextpnr prints the hold section only when it finds one)")
    usage = report["utilization"]
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "MULT18X18D", "TRELLIS_IO"):
        if cell in usage:
            print(f"{cell:16s} {usage[cell]['used']:7d} of {usage[cell]['available']:7d}")
    if args.require_pass and (failed or hold_count):
        raise SystemExit(f"check_timing: {failed} clocks fail, {hold_count} hold violations")


if __name__ == "__main__":
    main()

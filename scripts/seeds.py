#!/usr/bin/env python3
# Seed runs summary and release judgement

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_timing  # noqa: E402

CASES = "tests/cases/timing"


def read_time(path):
    """Wall time in seconds and peak memory in MB from /usr/bin/time -v."""
    text = open(path).read()
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): ([\d:.]+)", text)
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    if not wall or not peak:
        raise ValueError(f"{path}: no wall time or peak memory")
    seconds = 0.0
    for field in wall.group(1).split(":"):
        seconds = seconds * 60 + float(field)
    return seconds, int(peak.group(1)) / 1024


def read_router(text):
    """Router2 iteration at which overuse reached 0, or how it ended."""
    iterations = [(int(number), int(overuse)) for number, overuse in
                  re.findall(r"^Info:\s+iter=(\d+) wires=\d+ overused=\d+ overuse=(\d+)", text, re.M)]
    if not iterations:
        return None, "router2 never iterated"
    for number, overuse in iterations:
        if overuse == 0:
            return number, f"overuse 0 at iteration {number}"
    number, overuse = iterations[-1]
    best = min(overuse for _, overuse in iterations)
    return None, f"diverged: overuse {overuse} at iteration {number}, lowest {best}"


def stage_seconds(text, patterns):
    total = 0.0
    found = False
    for pattern in patterns:
        for value in re.findall(pattern, text):
            total += float(value)
            found = True
    return total if found else None


def judge_seed(folder, seed):
    """One seed's figures and failures; a missing file is a failure."""
    run = f"{folder}/pnr-{seed}"
    result = {"seed": seed, "problems": [], "clocks": {}, "hold": None, "router": "", "place": None,
              "route": None, "wall": None, "peak": None, "status": None}
    paths = {name: os.path.join(run, name) for name in ("nextpnr.log", "report.json", "time.txt", "status")}
    for name, path in paths.items():
        if not os.path.exists(path):
            result["problems"].append(f"{path} missing")
    if result["problems"]:
        return result

    status = open(paths["status"]).read().strip()
    result["status"] = status
    if status == "124":
        result["problems"].append("stopped by the time limit")
    elif status != "0":
        result["problems"].append(f"nextpnr exit status {status}")
    try:
        result["wall"], result["peak"] = read_time(paths["time.txt"])
    except ValueError as problem:
        result["problems"].append(str(problem))

    text = open(paths["nextpnr.log"], errors="replace").read()
    _, result["router"] = read_router(text)
    if not result["router"].startswith("overuse 0"):
        result["problems"].append(result["router"])
    result["place"] = stage_seconds(text, [r"SA placement time ([\d.]+)s", r"HeAP Placer Time: ([\d.]+)s",
                                           r"Initial placement time ([\d.]+)s"])
    result["route"] = stage_seconds(text, [r"Router2 time ([\d.]+)s", r"Router1 time ([\d.]+)s"])

    try:
        fmax, hold_count, _, _ = check_timing.parse_log(paths["nextpnr.log"])
        problems, rows = check_timing.judge_clocks(fmax)
        result["hold"] = hold_count
        result["clocks"] = {label: (achieved, constraint) for label, _, achieved, constraint, _ in rows}
        for _, text_problem in check_timing.check(paths["nextpnr.log"], paths["report.json"]):
            result["problems"].append(text_problem)
    except (check_timing.TimingError, OSError, ValueError, KeyError) as problem:
        result["problems"].append(str(problem))
    return result


def summary(results, committed, passing, release):
    labels = [label for label, _, _, required in check_timing.EXPECTED_CLOCKS if required]
    lines = ["# Place and route over seeds", ""]
    header = ["Seed"] + [f"{label} MHz" for label in labels] + ["Hold", "Router2", "Placement s", "Routing s",
                                                                  "Wall min", "Peak GB", "Result"]
    lines.append("| " + " | ".join(header) + " |")
    lines.append("|" + "---|" * len(header))
    for result in results:
        cells = [str(result["seed"]) + (" (committed)" if result["seed"] == committed else "")]
        for label in labels:
            if label in result["clocks"]:
                achieved, target = result["clocks"][label]
                cells.append(f"{achieved:.2f} / {target:g}")
            else:
                cells.append("none")
        cells.append("none" if result["hold"] == 0 else "not read" if result["hold"] is None else str(result["hold"]))
        cells.append(result["router"] or "not read")
        cells.append(f"{result['place']:.0f}" if result["place"] is not None else "not read")
        cells.append(f"{result['route']:.0f}" if result["route"] is not None else "not read")
        cells.append(f"{result['wall'] / 60:.1f}" if result["wall"] is not None else "not read")
        cells.append(f"{result['peak'] / 1024:.2f}" if result["peak"] is not None else "not read")
        cells.append("met" if not result["problems"] else "failed")
        lines.append("| " + " | ".join(cells) + " |")
    lines.append("")
    for result in results:
        for problem in result["problems"]:
            lines.append(f"- seed {result['seed']}: {problem}")
    lines.append("")
    lines.append(f"Seeds that meet every clock and hold: {', '.join(map(str, passing)) or 'none'}.")
    lines.append("")
    lines.append(f"Release: {'met' if release else 'not met'}. A release needs every seed reported, and every "
                 f"clock and hold met on the committed seed {committed} and on at least one other.")
    return "\n".join(lines) + "\n"


def run(folder, seeds, committed, summary_path):
    if committed not in seeds:
        print(f"seeds: committed seed {committed} is not among {seeds}")
        return 1
    results = []
    for seed in seeds:
        print(f"seeds: reading seed {seed}", flush=True)
        results.append(judge_seed(folder, seed))
    passing = [result["seed"] for result in results if not result["problems"]]
    unreported = [result["seed"] for result in results if any(p.endswith(" missing") for p in result["problems"])]
    release = committed in passing and len(passing) >= 2 and not unreported
    text = summary(results, committed, passing, release)
    if summary_path:
        os.makedirs(os.path.dirname(summary_path) or ".", exist_ok=True)
        open(summary_path, "w").write(text)
        print(f"seeds: summary in {summary_path}")
    sys.stdout.write(text)
    return 0 if release else 1


def self_test(cases):
    """Build seed folders from the timing cases and judge them."""
    log_pass = os.path.join(cases, "pass_routed.log")
    log_slow = os.path.join(cases, "fail_clk125_slow.log")
    log_cut = os.path.join(cases, "fail_truncated.log")
    report_pass = os.path.join(cases, "report_pass.json")
    report_slow = os.path.join(cases, "report_clk125_slow.json")
    time_file = os.path.join(cases, "time.txt")
    for path in (log_pass, log_slow, log_cut, report_pass, report_slow, time_file):
        if not os.path.exists(path):
            print(f"seeds: {path} not found")
            return 1
    scenarios = [
        ("committed and one other met", {1: "pass", 2: "slow", 3: "pass", 4: "cut"}, 0),
        ("committed seed misses clk125", {1: "slow", 2: "pass", 3: "pass", 4: "pass"}, 1),
        ("only the committed seed met", {1: "pass", 2: "slow", 3: "cut", 4: "slow"}, 1),
        ("report of seed 4 missing", {1: "pass", 2: "pass", 3: "pass", 4: "no report"}, 1),
        ("seed 3 stopped by the time limit", {1: "pass", 2: "slow", 3: "timeout", 4: "slow"}, 1),
    ]
    failures = 0
    for name, plan, expected in scenarios:
        folder = tempfile.mkdtemp(prefix="seeds-")
        try:
            for seed, kind in plan.items():
                run_folder = os.path.join(folder, f"pnr-{seed}")
                os.makedirs(run_folder)
                log, report = {"pass": (log_pass, report_pass), "slow": (log_slow, report_slow),
                               "cut": (log_cut, report_pass), "no report": (log_pass, None),
                               "timeout": (log_pass, report_pass)}[kind]
                shutil.copy(log, os.path.join(run_folder, "nextpnr.log"))
                if report:
                    shutil.copy(report, os.path.join(run_folder, "report.json"))
                shutil.copy(time_file, os.path.join(run_folder, "time.txt"))
                open(os.path.join(run_folder, "status"), "w").write(
                    {"pass": "0", "slow": "1", "cut": "1", "no report": "0", "timeout": "124"}[kind] + "\n")
            command = [sys.executable, os.path.abspath(__file__), "--build", folder, "--committed", "1",
                       "1", "2", "3", "4"]
            code = subprocess.run(command, capture_output=True, text=True).returncode
            good = (code == 0) == (expected == 0)
            failures += not good
            print(f"{'ok  ' if good else 'FAIL'} {name}: release {'met' if code == 0 else 'not met'}")
        finally:
            shutil.rmtree(folder)
    print(f"seeds self-test: {len(scenarios) - failures} of {len(scenarios)} cases as expected")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("seeds", nargs="*", type=int)
    parser.add_argument("--build", default="build")
    parser.add_argument("--committed", type=int, default=1)
    parser.add_argument("--summary")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--cases", default=CASES)
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args.cases))
    if not args.seeds:
        parser.error("no seeds given")
    sys.exit(run(args.build, args.seeds, args.committed, args.summary))


if __name__ == "__main__":
    main()

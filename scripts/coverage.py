#!/usr/bin/env python3
"""RTL line coverage over the top-level cases"""

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ["smoke", "top_gateway", "top_engine_reset", "top_resume", "top_rx_reset",
         "disturb", "small_records", "tiny"]


def log(text):
    print(f"coverage: {text}", flush=True)


def run_case(name, build, output, started, results):
    env = dict(os.environ, COVERAGE="1", TB_BUILD_DIR=str(build))
    begin = time.time()
    with open(output, "w") as handle:
        process = subprocess.Popen(["sh", "tb/top/run.sh", name], cwd=ROOT, env=env,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            handle.flush()
            if line.startswith(("PASS build", "FAIL build")):
                started.set()
        process.wait()
    started.set()
    results[name] = (process.returncode, time.time() - begin)
    log(f"{name} {'passed' if process.returncode == 0 else 'FAILED'} "
        f"in {time.time() - begin:.0f} s, log in {output}")


def run_cases(cases, build, jobs):
    """Run the first case alone until its build is cached, then the rest."""
    results = {}
    threads = []
    first = threading.Event()
    for index, name in enumerate(cases):
        if index == 1:
            first.wait()
        while sum(thread.is_alive() for thread in threads) >= jobs:
            time.sleep(2)
        log(f"starting {name}")
        thread = threading.Thread(target=run_case,
                                  args=(name, build, build / f"{name}.log",
                                        first if index == 0 else threading.Event(), results))
        thread.start()
        threads.append(thread)
    for thread in threads:
        thread.join()
    return results


def parse_points(path):
    """Yield (point, lines, count) for every line point of a coverage file."""
    for raw in open(path, encoding="latin-1"):
        match = re.match(r"C '(.*)' (\d+)$", raw.rstrip("\n"))
        if not match:
            if raw.startswith("C "):
                raise ValueError(f"{path}: unparsed line {raw[:80]!r}")
            continue
        fields = {}
        for item in match.group(1).split("\x01"):
            if "\x02" in item:
                key, value = item.split("\x02", 1)
                fields[key] = value
        if not fields.get("page", "").startswith("v_line"):
            continue
        lines = set()
        for part in fields.get("S", fields.get("l", "")).split(","):
            if "-" in part:
                low, high = part.split("-")
                lines.update(range(int(low), int(high) + 1))
            elif part:
                lines.add(int(part))
        point = (fields.get("f", ""), fields.get("l", ""), fields.get("n", ""),
                 fields.get("page", ""), fields.get("o", ""))
        yield point, lines, int(match.group(2))


def relative(name, rtl_files):
    """Map a recorded source path onto its rtl/ path, or None."""
    if name in rtl_files:
        return name
    position = name.rfind("/rtl/")
    if position >= 0 and name[position + 1:] in rtl_files:
        return name[position + 1:]
    return None


def ranges(numbers):
    numbers = sorted(numbers)
    groups = []
    for number in numbers:
        if groups and number == groups[-1][1] + 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=CASES)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build", default="build/coverage")
    parser.add_argument("--table", default="runs/coverage/table.md")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--merge-only", action="store_true",
                        help="merge the coverage files of earlier runs without running the cases")
    parser.add_argument("--extra", nargs="*", default=[],
                        help="further coverage files to merge, such as those of unit testbenches")
    args = parser.parse_args()

    build = Path(args.build)
    if not build.is_absolute():
        build = ROOT / build
    build.mkdir(parents=True, exist_ok=True)
    os.chdir(ROOT)
    failures = []

    # run the cases
    results = {}
    if not args.merge_only:
        log(f"running {len(args.cases)} cases, {args.jobs} at once, builds in {build}")
        results = run_cases(args.cases, build, args.jobs)
        failures += [f"case {name} failed" for name, (status, _) in results.items() if status]

    # merge every case's coverage
    inputs = []
    for name in args.cases:
        data = build / "run" / name / "coverage.dat"
        if data.is_file() and data.stat().st_size > 0:
            inputs.append(str(data))
        else:
            failures.append(f"no coverage file for case {name}")
    inputs += args.extra
    if not inputs:
        log("no coverage files")
        print("FAIL coverage")
        return 1
    merged = build / "merged.dat"
    log(f"merging {len(inputs)} coverage files into {merged}")
    status = subprocess.run(["verilator_coverage", "--write", str(merged)] + inputs).returncode
    if status or not merged.is_file():
        print("FAIL coverage merge")
        return 1
    subprocess.run(["verilator_coverage", "--annotate", str(build / "annotated"), "--annotate-all",
                    str(merged)], stdout=subprocess.DEVNULL)

    # Sum each point over the instances of its module. A line is covered
    # when every point that holds it was reached in some instance.
    rtl_files = [line.strip() for line in open("rtl/files.f")
                 if line.strip() and not line.startswith("#")]
    points = {}
    for point, lines, count in parse_points(merged):
        name = relative(point[0], rtl_files)
        if name is None:
            continue
        key = (name,) + point[1:]
        total, held = points.get(key, (0, set()))
        points[key] = (total + count, held | lines)
    seen = {name: set() for name in rtl_files}
    missed = {name: set() for name in rtl_files}
    for key, (count, lines) in points.items():
        seen[key[0]] |= lines
        if count == 0:
            missed[key[0]] |= lines

    # per-file table
    total_lines = 0
    total_covered = 0
    rows = []
    for name in rtl_files:
        lines = len(seen[name])
        covered = lines - len(missed[name])
        total_lines += lines
        total_covered += covered
        percent = f"{100.0 * covered / lines:.1f}" if lines else "no lines"
        rows.append(f"| `{name}` | {lines} | {covered} | {percent} |")
    figure = 100.0 * total_covered / total_lines if total_lines else 0.0

    text = ["# RTL line coverage", "",
            f"Cases merged: {', '.join(args.cases)}."]
    if args.extra:
        text.append(f"Further coverage files: {', '.join(args.extra)}.")
    text += ["", "| File | Lines | Covered | % |", "|---|---|---|---|"] + rows
    text += [f"| total | {total_lines} | {total_covered} | {figure:.1f} |", ""]
    text += ["## Lines not covered", ""]
    for name in rtl_files:
        if not missed[name]:
            continue
        source = open(name).read().split("\n")
        text.append(f"`{name}`")
        text.append("")
        for low, high in ranges(missed[name]):
            where = f"{low}" if low == high else f"{low}-{high}"
            text.append(f"    {where:>9}  {source[low - 1].strip()[:90]}")
        text.append("")
    table = Path(args.table)
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join(text))
    log(f"table in {table}, annotated sources in {build / 'annotated'}")
    for name, (status, seconds) in results.items():
        log(f"{name}: {'passed' if status == 0 else 'FAILED'}, {seconds:.0f} s")
    log(f"{total_covered} of {total_lines} RTL lines covered, {figure:.1f} %")

    if figure < args.target:
        failures.append(f"line coverage {figure:.1f} % is below {args.target} %")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS line coverage {figure:.1f} % of at least {args.target} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Run the check list and summarise

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

# Synthesis and place-and-route run beside the other checks, because
# nextpnr uses one core and takes most of the time. Place and route writes
# the routed design even when a clock misses; the timing check judges the
# clocks from its log.
BACKGROUND_CHECKS = [
    ("synthesis", "make synth"),
    ("place and route", "make pnr"),
    ("pack", "make pack"),
    ("timing", "make timing"),
]

CI_CHECKS = [
    ("pinout", "python3 scripts/pinout.py --check"),
    ("constraints", "python3 scripts/check_constraints.py"),
    ("lint", "make lint"),
    ("model tests", "make model-test"),
    ("lane unit tests", "bash tb/lane/run.sh"),
    ("buffer unit tests", "bash tb/buffer/run.sh"),
    ("network unit tests", "bash tb/net/run.sh"),
    ("engine unit tests", "bash tb/engine/run.sh"),
    ("gateway unit tests", "bash tb/gateway/run.sh"),
    ("cell model tests", "bash tb/sim_lib/run.sh"),
    ("top-level CI case", "make tb CASE=tests/cases/ci_top.json"),
    ("top-level smoke case", "make tb CASE=tests/cases/smoke.json"),
    ("flow scripts", "make flow-test"),
    ("planted faults", "python3 scripts/faults.py run --time-limit 3600 --jobs 8"),
]

# checks that run side by side before the planted faults; each writes to
# a build folder of its own
PARALLEL_JOBS = 6

UNIT_COMMANDS = ["bash tb/lane/run.sh", "bash tb/buffer/run.sh", "bash tb/net/run.sh",
                 "bash tb/engine/run.sh", "bash tb/gateway/run.sh", "bash tb/sim_lib/run.sh"]


def load_known_misses(path):
    misses = {}
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    name, _, reason = line.partition(":")
                    misses[name.strip()] = reason.strip()
    except FileNotFoundError:
        pass
    return misses


def judge(name, code, misses):
    if name in misses:
        return "known miss" if code != 0 else "FAILED (listed as a known miss but passed)"
    return "passed" if code == 0 else "FAILED"


def start_background(checks, log_dir):
    # one shell runs the chain in order and stops at the first failure
    os.makedirs(log_dir, exist_ok=True)
    script = []
    for index, (name, command) in enumerate(checks):
        log = os.path.join(log_dir, f"background-{index}.log")
        script.append(f"start=$(date +%s); {command} > {log} 2>&1; "
                      f"echo $? $(( $(date +%s) - start )) > {log}.status || exit 1; "
                      f"[ $(cut -d' ' -f1 {log}.status) -eq 0 ] || exit 1")
    for index in range(len(checks)):
        status = os.path.join(log_dir, f"background-{index}.log.status")
        if os.path.exists(status):
            os.remove(status)
    return subprocess.Popen(["bash", "-c", "; ".join(script)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ci", action="store_true")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    misses = load_known_misses("tests/known_misses.txt")
    log_dir = "build/checks"
    os.makedirs(log_dir, exist_ok=True)
    background = [c for c in BACKGROUND_CHECKS if not args.only or c[0] in args.only]
    foreground = [c for c in CI_CHECKS if not args.only or c[0] in args.only]
    chain = start_background(background, log_dir) if background else None
    if chain:
        print(f"==> started in the background: {', '.join(name for name, _ in background)}", flush=True)

    results = []
    passed_commands = {}

    # every check but the planted faults, side by side, each into a log
    def run_logged(item):
        name, command = item
        log = os.path.join(log_dir, name.replace(" ", "-") + ".log")
        start = time.time()
        with open(log, "w") as handle:
            code = subprocess.call(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
        return name, command, code, time.time() - start, log

    first = [check for check in foreground if check[0] != "planted faults"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=PARALLEL_JOBS) as pool:
        for name, command, code, seconds, log in pool.map(run_logged, first):
            print(f"==> {name}: {command} (log {log})", flush=True)
            with open(log, errors="replace") as handle:
                lines = handle.readlines()
            sys.stdout.write("".join(lines[-25:]))
            passed_commands[command] = code == 0
            state = judge(name, code, misses)
            results.append((name, state, seconds))
            print(f"<== {name}: {state} in {seconds:.0f} s", flush=True)

    for name, command in foreground:
        if name != "planted faults":
            continue
        # the fault run need not repeat checks that passed above
        clean = [cmd for cmd, ok in passed_commands.items() if ok]
        if all(passed_commands.get(cmd) for cmd in UNIT_COMMANDS):
            clean.append("make unit-test")
            if passed_commands.get("make tb CASE=tests/cases/smoke.json"):
                clean.append("make unit-test tb CASE=tests/cases/smoke.json")
        if clean:
            command += " --clean-passed " + " ".join("'%s'" % cmd for cmd in clean)
        print(f"==> {name}: {command}", flush=True)
        start = time.time()
        code = subprocess.call(command, shell=True)
        seconds = time.time() - start
        passed_commands[command] = code == 0
        state = judge(name, code, misses)
        results.append((name, state, seconds))
        print(f"<== {name}: {state} in {seconds:.0f} s", flush=True)

    # collect the background chain
    if chain:
        print("==> waiting for the background checks", flush=True)
        chain.wait()
        for index, (name, command) in enumerate(background):
            log = os.path.join(log_dir, f"background-{index}.log")
            status = log + ".status"
            print(f"==> {name}: {command} (log {log})", flush=True)
            if os.path.exists(log):
                with open(log) as handle:
                    lines = handle.readlines()
                sys.stdout.write("".join(lines[-40:]))
            if os.path.exists(status):
                code, seconds = (int(field) for field in open(status).read().split())
            else:
                code, seconds = 1, 0
                print(f"<== {name}: not run, an earlier background check failed")
            state = judge(name, code, misses)
            results.append((name, state, seconds))
            print(f"<== {name}: {state} in {seconds:.0f} s", flush=True)

    passed = sum(1 for _, state, _ in results if state == "passed")
    failed = sum(1 for _, state, _ in results if state.startswith("FAILED"))
    known = sum(1 for _, state, _ in results if state == "known miss")
    print()
    for name, state, seconds in results:
        reason = f" ({misses[name]})" if state == "known miss" else ""
        print(f"{name:28s} {state}{reason}  {seconds:6.0f} s")
    if known:
        print(f"known misses, listed in tests/known_misses.txt: {known}")
    print(f"checks: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

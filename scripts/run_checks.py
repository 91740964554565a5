#!/usr/bin/env python3
# Run the check list and summarise

import argparse
import subprocess
import sys
import time

CI_CHECKS = [
    ("pinout", "make pinout-check"),
    ("constraints", "python3 scripts/check_constraints.py"),
    ("lint", "make lint"),
    ("model tests", "make model-test"),
    ("lane unit tests", "bash tb/lane/run.sh"),
    ("buffer unit tests", "bash tb/buffer/run.sh"),
    ("network unit tests", "bash tb/net/run.sh"),
    ("engine unit tests", "bash tb/engine/run.sh"),
    ("gateway unit tests", "bash tb/gateway/run.sh"),
    ("top-level smoke test", "make tb CASE=tests/cases/smoke.json"),
    ("synthesis", "make synth"),
    ("place, route and pack", "make pack"),
    ("planted faults", "python3 scripts/faults.py run"),
]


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ci", action="store_true")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    misses = load_known_misses("tests/known_misses.txt")
    passed = failed = known = 0
    results = []
    for name, command in CI_CHECKS:
        if args.only and name not in args.only:
            continue
        print(f"==> {name}: {command}", flush=True)
        start = time.time()
        code = subprocess.call(command, shell=True)
        seconds = time.time() - start
        if name in misses:
            if code != 0:
                state = "known miss"
                known += 1
            else:
                state = "FAILED (listed as a known miss but passed)"
                failed += 1
        elif code == 0:
            state = "passed"
            passed += 1
        else:
            state = "FAILED"
            failed += 1
        results.append((name, state, seconds))
        print(f"<== {name}: {state} in {seconds:.0f} s", flush=True)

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

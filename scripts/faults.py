#!/usr/bin/env python3
# Planted fault draw and run

import argparse
import concurrent.futures
import csv
import fnmatch
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/faults/table.csv"
WORK = "build/faults"
COLUMNS = ["id", "file", "line", "original", "operator", "mutated", "check", "state"]

# The first pattern that matches a file's path names the check that must catch its faults.
CHECKS = [
    ("rtl/lane/*", "bash tb/lane/run.sh"),
    ("rtl/buffer/*", "bash tb/buffer/run.sh"),
    ("rtl/net/*", "bash tb/net/run.sh"),
    ("rtl/engine/*", "bash tb/engine/run.sh"),
    ("rtl/gateway/*", "bash tb/gateway/run.sh"),
    ("rtl/common/*", "make unit-test tb CASE=tests/cases/smoke.json"),
    ("rtl/top/*", "make tb CASE=tests/cases/smoke.json"),
    ("constraints/pins.lpf", "python3 scripts/pinout.py --check"),
    ("constraints/timing.lpf", "python3 scripts/check_constraints.py"),
    ("Makefile", "python3 scripts/check_constraints.py"),
]


def check_for(path):
    for pattern, command in CHECKS:
        if fnmatch.fnmatch(path, pattern):
            return command
    return None


def kind_of(path):
    if path.endswith(".sv") or path.endswith(".v"):
        return "rtl"
    if path.endswith(".lpf"):
        return "constraints"
    if os.path.basename(path) == "Makefile":
        return "flow"
    return None


# SystemVerilog scanning

NUMBER = re.compile(r"(\d+)?\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+'\(")


def code_mask(line, numbers=True):
    """True for every character that is code, outside comments, strings and, unless asked, number literals."""
    mask = [True] * len(line)
    index = 0
    while index < len(line):
        if line.startswith("//", index):
            for rest in range(index, len(line)):
                mask[rest] = False
            break
        if line[index] == '"':
            end = line.find('"', index + 1)
            end = len(line) - 1 if end < 0 else end
            for rest in range(index, end + 1):
                mask[rest] = False
            index = end + 1
            continue
        index += 1
    if numbers:
        for match in NUMBER.finditer(line):
            for rest in range(match.start(), match.end()):
                mask[rest] = False
    return mask


def depths(line, mask):
    """Bracket depth before each character, counting (), [] and {}."""
    result = []
    depth = 0
    for char, code in zip(line, mask):
        if code and char in ")]}":
            depth -= 1
        result.append(depth)
        if code and char in "([{":
            depth += 1
    return result


def matching_close(line, mask, open_index):
    depth = 0
    for index in range(open_index, len(line)):
        if not mask[index]:
            continue
        if line[index] in "([{":
            depth += 1
        elif line[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index
    return None


def invert_if(line):
    mask = code_mask(line)
    for match in re.finditer(r"\bif\s*\(", line):
        if not mask[match.start()]:
            continue
        open_index = match.end() - 1
        close = matching_close(line, mask, open_index)
        if close is None:
            return None
        condition = line[open_index + 1:close]
        return line[:open_index] + "(!(" + condition + "))" + line[close + 1:]
    return None


def swap_equality(line):
    mask = code_mask(line)
    for index in range(len(line) - 1):
        if not (mask[index] and mask[index + 1]):
            continue
        pair = line[index:index + 2]
        before = line[index - 1] if index else " "
        after = line[index + 2] if index + 2 < len(line) else " "
        if pair == "==" and before not in "=!<>" and after != "=":
            return line[:index] + "!=" + line[index + 2:]
        if pair == "!=" and after != "=":
            return line[:index] + "==" + line[index + 2:]
    return None


def swap_relational(line):
    mask = code_mask(line)
    depth = depths(line, mask)
    for index, char in enumerate(line):
        if not mask[index] or char not in "<>":
            continue
        before = line[index - 1] if index else " "
        after = line[index + 1] if index + 1 < len(line) else " "
        if before in "<>=-" or after in "<>":
            continue
        if after == "=":
            # a nonblocking assignment sits outside every bracket
            if char == "<" and depth[index] == 0:
                continue
            return line[:index] + char + line[index + 2:]
        return line[:index] + char + "=" + line[index + 1:]
    return None


def swap_and_or(line):
    mask = code_mask(line)
    for index in range(len(line) - 1):
        if mask[index] and line[index:index + 2] in ("&&", "||"):
            other = "||" if line[index] == "&" else "&&"
            return line[:index] + other + line[index + 2:]
    return None


def increment_constant(line):
    code = code_mask(line)
    text = code_mask(line, numbers=False)
    select = []
    level = 0
    for char, inside in zip(line, code):
        level -= inside and char == "]"
        select.append(level)
        level += inside and char == "["

    # sized decimal constants first
    for match in re.finditer(r"(?<![\w.$])(\d+)'([sS]?)([dD])(\d+)\b", line):
        if not text[match.start()]:
            continue
        width, value = int(match.group(1)), int(match.group(4)) + 1
        if value < 1 << width:
            return line[:match.start(4)] + str(value) + line[match.end(4):]

    # then unsized decimals outside bit selects
    for match in re.finditer(r"(?<![\w.$'#])(\d+)(?![\w.'])", line):
        if code[match.start()] and select[match.start()] == 0:
            return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]
    return None


BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


def drop_constant_bit(line):
    text = code_mask(line, numbers=False)
    for match in re.finditer(r"(?<![\w.$])(\d+)'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)\b(?![?xXzZ])", line):
        if not text[match.start()]:
            continue
        width = int(match.group(1))
        base = match.group(3).lower()
        try:
            value = int(match.group(4).replace("_", ""), BASES[base])
        except ValueError:
            continue
        if width < 2 or value == 0:
            continue
        value >>= 1
        if base == "b":
            digits = format(value, f"0{width - 1}b")
        elif base == "o":
            digits = format(value, "o")
        elif base == "h":
            digits = format(value, "X")
        else:
            digits = str(value)
        literal = f"{width - 1}'{match.group(2)}{match.group(3)}{digits}"
        return line[:match.start()] + literal + line[match.end():]
    return None


def swap_ternary(line):
    mask = code_mask(line)
    depth = depths(line, mask)
    for question, char in enumerate(line):
        if not mask[question] or char != "?":
            continue
        level = depth[question]
        nesting = 0
        colon = None
        for index in range(question + 1, len(line)):
            if not mask[index] or depth[index] != level:
                continue
            if line[index] == "?":
                nesting += 1
            elif line[index] == ":" and line[index:index + 2] != "::" and line[index - 1] != ":":
                if nesting == 0:
                    colon = index
                    break
                nesting -= 1
        if colon is None:
            return None
        end = len(line)
        for index in range(colon + 1, len(line)):
            if not mask[index]:
                if line.startswith("//", index):
                    end = index
                    break
                continue
            if depth[index] < level or (depth[index] == level and line[index] in ";,"):
                end = index
                break
        first = line[question + 1:colon].strip()
        second = line[colon + 1:end].strip()
        if not first or not second:
            return None
        tail = line[end:]
        return line[:question + 1] + " " + second + " : " + first + ("" if tail[:1] in ";,)]}" else " ") + tail
    return None


# constraint and flow operators

def change_frequency(line):
    match = re.search(r'(FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([\d.]+)(\s*MHZ)', line, re.I)
    if not match or line.lstrip().startswith("#"):
        return None
    value = float(match.group(2)) * 0.8
    return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]


IO_TYPES = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVDS": "LVCMOS25",
            "LVCMOS18": "LVCMOS25", "SSTL135_I": "LVCMOS25"}


def change_io_type(line):
    match = re.search(r"IO_TYPE\s*=\s*(\w+)", line)
    if not match or line.lstrip().startswith("#") or match.group(1) not in IO_TYPES:
        return None
    return line[:match.start(1)] + IO_TYPES[match.group(1)] + line[match.end(1):]


def move_site(line):
    match = re.search(r'(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([A-Z]+)(\d+)"', line)
    if not match or line.lstrip().startswith("#"):
        return None
    number = int(match.group(3))
    number = number + 1 if number < 26 else number - 1
    return line[:match.start(3)] + str(number) + line[match.end(3):]


def change_speed_grade(line):
    match = re.search(r"--speed\s+(\d)\b", line)
    if not match or line.lstrip().startswith("#"):
        return None
    grade = {"6": "7", "7": "6", "8": "7"}[match.group(1)]
    return line[:match.start(1)] + grade + line[match.end(1):]


def change_device(line):
    match = re.search(r"--(25|45|85)k\b", line)
    if not match or line.lstrip().startswith("#"):
        return None
    size = {"25": "45", "45": "85", "85": "45"}[match.group(1)]
    return line[:match.start(1)] + size + line[match.end(1):]


def change_package(line):
    match = re.search(r"\bCABGA(\d+)\b", line)
    if not match or line.lstrip().startswith("#"):
        return None
    package = "381" if match.group(1) != "381" else "554"
    return line[:match.start(1)] + package + line[match.end(1):]


def drop_constraint_file(line):
    files = list(re.finditer(r"\S+\.lpf\b", line))
    if len(files) < 2 or line.lstrip().startswith("#"):
        return None
    last = files[-1]
    return line[:files[-2].end()] + line[last.end():]


def allow_timing_failure(line):
    match = re.search(r"\bnextpnr-ecp5\s", line)
    if not match or line.lstrip().startswith("#") or "allow-fail" in line:
        return None
    return line[:match.end()] + "--timing-allow-fail " + line[match.end():]


def drop_timing_judgement(line):
    match = re.search(r"check_timing\.py.*?(\s--require-pass)\b", line)
    if not match or line.lstrip().startswith("#"):
        return None
    return line[:match.start(1)] + line[match.end(1):]


OPERATORS = {
    "rtl": {
        "invert_if": invert_if,
        "swap_equality": swap_equality,
        "swap_relational": swap_relational,
        "swap_and_or": swap_and_or,
        "increment_constant": increment_constant,
        "drop_constant_bit": drop_constant_bit,
        "swap_ternary": swap_ternary,
    },
    "constraints": {
        "change_frequency": change_frequency,
        "change_io_type": change_io_type,
        "move_site": move_site,
    },
    "flow": {
        "change_speed_grade": change_speed_grade,
        "change_device": change_device,
        "change_package": change_package,
        "drop_constraint_file": drop_constraint_file,
        "allow_timing_failure": allow_timing_failure,
        "drop_timing_judgement": drop_timing_judgement,
    },
}


def all_operators():
    return {name: function for group in OPERATORS.values() for name, function in group.items()}


def applicable(path, text):
    """Operators that change this line, with the line each one gives."""
    kind = kind_of(path)
    if kind is None:
        return {}
    stripped = text.strip()
    if kind == "rtl" and (not stripped or stripped.startswith("//")):
        return {}
    result = {}
    for name, operator in OPERATORS[kind].items():
        mutated = operator(text)
        if mutated is not None and mutated != text:
            result[name] = mutated
    return result


# table

def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if set(row) != set(COLUMNS):
            raise SystemExit(f"faults: {path} has columns {sorted(row)}, expected {COLUMNS}")
    return rows


def append_rows(path, rows):
    new_file = not os.path.exists(path)
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        if new_file:
            writer.writeheader()
        writer.writerows(rows)


def draw(args):
    path = os.path.normpath(args.file)
    if kind_of(path) is None:
        raise SystemExit(f"faults: no operator applies to files like {path}")
    check = check_for(path)
    if check is None:
        raise SystemExit(f"faults: no check is mapped to {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")

    # skip faults that are already listed
    rows = read_table(args.table)
    taken = {(row["line"], row["operator"]) for row in rows if row["file"] == path}
    candidates = []
    for number, text in enumerate(lines, start=1):
        choices = {name: mutated for name, mutated in applicable(path, text).items()
                   if (str(number), name) not in taken}
        if choices:
            candidates.append((number, text, choices))
    if len(candidates) < args.count:
        raise SystemExit(f"faults: {path} has {len(candidates)} free lines, {args.count} asked for")

    # pick lines, then one operator per line
    generator = random.Random(f"{args.seed}:{path}")
    picked = sorted(generator.sample(candidates, args.count), key=lambda item: item[0])
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    new_rows = []
    for number, text, choices in picked:
        operator = generator.choice(sorted(choices))
        new_rows.append({
            "id": f"F{next_id:03d}", "file": path, "line": str(number), "original": text,
            "operator": operator, "mutated": choices[operator], "check": check, "state": "drawn",
        })
        next_id += 1
    append_rows(args.table, new_rows)
    for row in new_rows:
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}")
        print(f"    - {row['original'].strip()}")
        print(f"    + {row['mutated'].strip()}")
    print(f"faults: {len(new_rows)} rows appended to {args.table}")


# run

def copy_tree(root, target, untracked=False):
    if os.path.exists(target):
        shutil.rmtree(target)
    extra = ["--others", "--exclude-standard"] if untracked else []
    listing = subprocess.run(["git", "ls-files", "-z", "--cached"] + extra, cwd=root, capture_output=True, check=True)
    for name in listing.stdout.decode().split("\0"):
        if not name:
            continue
        source = os.path.join(root, name)
        destination = os.path.join(target, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        if os.path.islink(source):
            os.symlink(os.readlink(source), destination)
        elif os.path.exists(source):
            shutil.copy2(source, destination)


def run_command(command, cwd, log_path, limit):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, shell=True, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True, env=dict(os.environ, TMPDIR="/tmp"))
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            code = None
    return code, time.time() - start


def summary_of(log_path):
    lines = open(log_path, errors="replace").read().splitlines()
    for text in reversed(lines):
        if re.match(r"^\d+ passed, \d+ failed$", text.strip()):
            return text.strip()
    for text in reversed(lines):
        if text.strip():
            return text.strip()[:100]
    return "no output"


def module_of(text):
    match = re.search(r"^\s*module\s+(\w+)", text, re.M)
    return match.group(1) if match else None


def compile_probe(tree, path, log_path):
    """Lint the module of an RTL file with what it instantiates. Returns True when Verilator accepts it."""
    top = module_of(open(os.path.join(tree, path)).read())
    if top is None:
        return None

    # packages first, modules found by file name
    packages = sorted(glob.glob("rtl/*/*_pkg.sv", root_dir=tree),
                      key=lambda name: (name != "rtl/common/readout_pkg.sv", name))
    folders = sorted({os.path.dirname(name) for name in glob.glob("rtl/*/*.sv", root_dir=tree)})
    folders += [name for name in ("tb/sim_lib",) if os.path.isdir(os.path.join(tree, name))]
    library = [name for name in ("tb/sim_lib/ecp5_prims.sv",) if os.path.exists(os.path.join(tree, name))]
    command = ["verilator", "--lint-only", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top] + packages + library
    for folder in folders:
        command += ["-y", folder]
    if path not in packages:
        command.append(path)
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=tree, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def is_constraint_row(row):
    return kind_of(row["file"]) in ("constraints", "flow")


def run(args):
    root = os.getcwd()
    work = os.path.abspath(args.work)
    rows = read_table(args.table)
    if args.ids:
        unknown = set(args.ids) - {row["id"] for row in rows}
        if unknown:
            raise SystemExit(f"faults: no rows {sorted(unknown)} in {args.table}")
        rows = [row for row in rows if row["id"] in args.ids]
    if not rows:
        raise SystemExit(f"faults: {args.table} has no rows")
    os.makedirs(work, exist_ok=True)
    operators = all_operators()

    # Judge each check on the clean tree first, because a check that already
    # fails there would count every fault as caught.
    baseline_tree = os.path.join(work, "baseline")
    copy_tree(root, baseline_tree, args.untracked)
    probes = {}
    results = {}
    planted = []
    for row in rows:
        ident = row["id"]
        print(f"{ident} {row['file']}:{row['line']} {row['operator']}", flush=True)
        if row["state"] == "equivalent":
            print(f"{ident}: equivalent, not run", flush=True)
            results[ident] = (row, "equivalent", "")
            continue

        # copy the tree and find the line
        tree = os.path.join(work, ident)
        copy_tree(root, tree, args.untracked)
        target = os.path.join(tree, row["file"])
        lines = open(target).read().split("\n") if os.path.exists(target) else []
        number = int(row["line"])
        if number > len(lines) or lines[number - 1] != row["original"]:
            print(f"{ident}: line gone", flush=True)
            results[ident] = (row, "line gone", "the recorded line no longer reads as drawn")
            shutil.rmtree(tree)
            continue

        # mutate it as the operator does today
        operator = operators.get(row["operator"])
        if operator is None or operator(row["original"]) != row["mutated"]:
            print(f"{ident}: operator {row['operator']} no longer gives the recorded line", flush=True)
            results[ident] = (row, "operator changed", "the operator gives another line")
            shutil.rmtree(tree)
            continue
        lines[number - 1] = row["mutated"]
        with open(target, "w") as handle:
            handle.write("\n".join(lines))

        # separate a fault that does not compile from one the check finds
        if kind_of(row["file"]) == "rtl":
            if row["file"] not in probes:
                probes[row["file"]] = compile_probe(baseline_tree, row["file"],
                                                    os.path.join(work, f"baseline-{ident}-compile.log"))
            if probes[row["file"]]:
                compiled = compile_probe(tree, row["file"], os.path.join(work, f"{ident}-compile.log"))
                if compiled is False:
                    print(f"{ident}: does not build (see {work}/{ident}-compile.log)", flush=True)
                    results[ident] = (row, "does not build", "verilator rejects the mutated RTL")
                    shutil.rmtree(tree)
                    continue
        planted.append((row, tree))

    # Every check must pass on the clean tree. Those not passed by the
    # calling run are run once each, side by side.
    baseline = {}
    to_run = []
    for row, _ in planted:
        command = row["check"]
        if command in baseline or command in to_run:
            continue
        if command in args.clean_passed:
            baseline[command] = (0, "the calling run")
            print(f"{command}: passed on the clean tree in the calling run", flush=True)
        else:
            to_run.append(command)

    # each clean run gets a copy of its own, so that runs side by side do
    # not share a build folder
    def run_baseline(index, command):
        log_path = os.path.join(work, f"baseline-{index}.log")
        clean_tree = os.path.join(work, f"baseline-{index}")
        copy_tree(root, clean_tree, args.untracked)
        print(f"clean tree: running {command}", flush=True)
        code, seconds = run_command(command, clean_tree, log_path, args.time_limit)
        if not args.keep:
            shutil.rmtree(clean_tree)
        print(f"clean tree: {command} {'passes' if code == 0 else 'FAILS'} in {seconds:.0f} s: "
              f"{summary_of(log_path)}", flush=True)
        return command, (code, log_path)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for command, outcome in pool.map(lambda item: run_baseline(*item), enumerate(to_run)):
            baseline[command] = outcome

    def run_fault(row, tree):
        ident = row["id"]
        command = row["check"]
        code, log_path = baseline[command]
        if code != 0:
            state = "timed out" if code is None else "check fails on the clean tree"
            shutil.rmtree(tree)
            return row, "not judged", f"{state}, see {log_path}"
        log_path = os.path.join(work, f"{ident}.log")
        print(f"{ident}: running {command}", flush=True)
        code, seconds = run_command(command, tree, log_path, args.time_limit)
        if code is None:
            state = "timed out"
        elif code == 0:
            state = "escaped"
        else:
            state = "caught"
        print(f"{ident}: {state} in {seconds:.0f} s: {summary_of(log_path)}", flush=True)
        if not args.keep:
            shutil.rmtree(tree)
        return row, state, summary_of(log_path)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_fault, row, tree) for row, tree in planted]
        for future in futures:
            row, state, detail = future.result()
            results[row["id"]] = (row, state, detail)
    results = [results[row["id"]] for row in rows if row["id"] in results]

    if not args.keep:
        shutil.rmtree(baseline_tree)

    # record and judge
    with open(os.path.join(work, "results.csv"), "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["id", "file", "line", "operator", "result", "detail"])
        for row, state, detail in results:
            writer.writerow([row["id"], row["file"], row["line"], row["operator"], state, detail])
    print()
    for row, state, detail in results:
        print(f"{row['id']:5s} {row['file'] + ':' + row['line']:36s} {row['operator']:22s} {state}")
    caught = [row for row, state, _ in results if state == "caught"]
    failed = [row for row, state, _ in results if state not in ("caught", "equivalent")]
    problems = []
    if any(state in ("escaped", "timed out", "not judged", "operator changed") for _, state, _ in results):
        problems.append("a fault escaped or could not be judged")
    if len(caught) < 3:
        problems.append(f"{len(caught)} faults caught, at least 3 needed")
    if not any(is_constraint_row(row) for row in caught):
        problems.append("no fault in constraints or flow settings caught")
    for problem in problems:
        print(f"faults: {problem}")
    print(f"{len(caught)} passed, {len(failed)} failed")
    return 1 if problems else 0


def main():
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    parser = argparse.ArgumentParser(description="planted fault table")
    parser.add_argument("--table", default=TABLE)
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw", help="append randomly drawn faults of one file")
    draw_parser.add_argument("--seed", required=True)
    draw_parser.add_argument("--file", required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    run_parser = commands.add_parser("run", help="plant every fault in a copy and run its check")
    run_parser.add_argument("--ids", nargs="*")
    run_parser.add_argument("--time-limit", type=float, default=900)
    run_parser.add_argument("--clean-passed", nargs="*", default=[],
                            help="check commands that the calling run has just passed on this tree")
    run_parser.add_argument("--work", default=WORK, help="folder for the copies, logs and results")
    run_parser.add_argument("--keep", action="store_true", help="keep the mutated copies")
    run_parser.add_argument("--jobs", type=int, default=6, help="checks run side by side")
    run_parser.add_argument("--untracked", action="store_true",
                            help="copy files that git does not track yet, for a trial before they are committed")
    commands.add_parser("operators", help="list the operators")
    args = parser.parse_args()

    if args.command == "draw":
        draw(args)
    elif args.command == "run":
        sys.exit(run(args))
    else:
        for kind, group in OPERATORS.items():
            for name in group:
                print(f"{kind:12s} {name}")


if __name__ == "__main__":
    main()

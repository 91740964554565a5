#!/usr/bin/env python3
# Release run and summary

import argparse
import glob
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = "tests/cases"
NAMED_CASES = ["smoke", "ci_top"]

# The rate case clears the whole SRAM. The long cases take 35 to 40 minutes
# on an idle machine, so they get twice the default simulation limit of
# tb/top/run.sh. They start first, because they set the length of the run.
CLEAR_WORDS = {"top_rate": 524288}
LONG_CASES = ["top_outage", "top_throttle", "top_rate", "top_stalls"]
LONG_TIMEOUT = 7200
CASE_TIMEOUT = 3600

POLL_SECONDS = 0.5


def log(text):
    print(f"release: {text}", flush=True)


class Stage:
    def __init__(self, name, command, judge, weight=1, limit=3600, needs=None, tools=(), files=(),
                 env=None, precheck=None, prepare=None, ready=None, kind="other"):
        self.name = name
        self.command = command
        self.judge = judge
        self.weight = weight
        self.limit = limit
        self.needs = needs or {}
        self.tools = tools
        self.files = files
        self.env = env or {}
        self.precheck = precheck
        self.prepare = prepare
        self.ready = ready
        self.kind = kind
        self.gate = None

    def shown(self):
        prefix = " ".join(f"{key}={shlex.quote(value)}" for key, value in self.env.items())
        return f"{prefix} {self.command}" if prefix else self.command

    def static_problems(self):
        """Problems that are known before anything runs: tools and source files."""
        problems = [f"tool {tool} not found" for tool in self.tools if shutil.which(tool) is None]
        problems += [f"{path} missing" for path in self.files if not os.path.exists(path)]
        return problems


class Result:
    def __init__(self, state, seconds=0.0, problems=None, figures=None, section=None):
        self.state = state
        self.seconds = seconds
        self.problems = problems or []
        self.figures = figures or []
        self.section = section or []


# output parsing

def lines_matching(text, pattern):
    return [line.strip() for line in text.splitlines() if re.search(pattern, line)]


def expect_line(text, pattern, what):
    """The last line that matches, and a problem when there is none."""
    found = lines_matching(text, pattern)
    if not found:
        return None, [f"{what} missing from the log"]
    return found[-1], []


def judge_checkout(text, code):
    lines = [line for line in text.splitlines() if not line.startswith("command: ")]
    if code != 0 or not lines or not re.fullmatch(r"[0-9a-f]{40}", lines[0]):
        return ["commit not read"], []
    changed = [line for line in lines[1:] if line.strip()]
    figures = [f"commit {lines[0][:12]}"]
    if changed:
        return [f"{len(changed)} files differ from the commit: {', '.join(line[3:] for line in changed[:5])}"], figures
    return [], figures + ["working tree clean"]


def judge_synth(text, code):
    line, problems = expect_line(text, r"^LUT4 \d+\s+FF \d+\s+EBR \d+", "cell count line of check_synth.py")
    problems += lines_matching(text, r"^check_synth: ")
    return problems, [re.sub(r"\s+", " ", line)] if line else []


def judge_seeds(summary_path, seeds):
    def judge(text, code):
        if not os.path.exists(summary_path):
            return [f"{summary_path} missing"], []
        content = open(summary_path).read().splitlines()
        table = [line for line in content if line.startswith("|")]
        rows = {}
        for line in table:
            match = re.match(r"\|\s*(\d+)", line)
            if match:
                rows[int(match.group(1))] = line
        problems = [f"{summary_path}: seed {seed} missing from the table" for seed in seeds if seed not in rows]
        if not table or not rows:
            problems.append(f"{summary_path}: no seed table")
        verdict = [line for line in content if line.startswith("Release: ")]
        passing = [line for line in content if line.startswith("Seeds that meet every clock and hold:")]
        if not verdict or not passing:
            problems.append(f"{summary_path}: no release line")
            return problems, [], table
        problems += [line[2:] for line in content if re.match(r"- seed \d+: ", line)]
        if not verdict[0].startswith("Release: met."):
            problems.append("seeds: release not met")
        figures = [passing[0].rstrip("."), verdict[0].split(".")[0]]
        return problems, figures, ["## Place and route over seeds", ""] + table
    return judge


def judge_timing(text, code):
    rows = re.findall(r"^(\S+)\s+\S+\s+([\d.]+)\s+([\d.]+)\s+(PASS|FAIL)$", text, re.M)
    problems = [line for line in lines_matching(text, r"^check_timing: ") if "every clock meets" not in line]
    if not rows:
        problems.append("Fmax table missing from the log")
    if not lines_matching(text, r"^check_timing: every clock meets its target, no hold violation$"):
        problems.append("check_timing did not pass")
    hold = lines_matching(text, r"^hold violations: ")
    figures = [f"{sum(result == 'PASS' for *_, result in rows)} of {len(rows)} clocks met"] if rows else []
    figures += [hold[-1]] if hold else []
    return problems, figures


def judge_pack(bitstream):
    def judge(text, code):
        if not os.path.exists(bitstream) or os.path.getsize(bitstream) == 0:
            return [f"{bitstream} not written"] + lines_matching(text, r"(?i)error")[:3], []
        return [], [f"bitstream {os.path.getsize(bitstream) / 1e6:.2f} MB"]
    return judge


def judge_crossings(text, code):
    problems = [line[len("crossings: "):] for line in lines_matching(text, r"^crossings: FAIL ")]
    count, missing = expect_line(text, r"^crossings: \d+ first synchronizer flops", "synchronizer count")
    verdict, _ = expect_line(text, r"^crossings: every listed crossing found", "verdict")
    if verdict is None and not problems:
        problems.append("crossings verdict missing from the log")
    figures = [count[len("crossings: "):]] if count else []
    return problems[:10] + missing, figures + ([verdict[len("crossings: "):]] if verdict else [])


def judge_io_budget(text, code):
    problems = [line[len("io_budget: "):] for line in lines_matching(text, r"^io_budget: FAIL ")]
    margins = [float(value) for value in re.findall(r"^SRAM [AB]\s+.*\s(-?\d+\.\d+) ns$", text, re.M)]
    if not margins:
        problems.append("SRAM budget missing from the log")
    verdict, _ = expect_line(text, r"^io_budget: every register placed", "verdict")
    if verdict is None and not problems:
        problems.append("io_budget verdict missing from the log")
    figures = [f"smallest SRAM margin {min(margins):.2f} ns"] if margins else []
    return problems[:10], figures


def judge_case(simulation_log):
    """The steps of tb/top/run.sh, and the testbench's own count and rate from its log."""
    def judge(text, code):
        count, problems = expect_line(text, r"^\d+ passed, \d+ failed$", "pass/fail count of tb/top/run.sh")
        figures = [f"run.sh {count}"] if count else []
        simulation = open(simulation_log, errors="replace").read() if os.path.exists(simulation_log) else ""
        checks = lines_matching(simulation, r"^\d+ passed, \d+ failed$")
        figures += [f"testbench {checks[-1]}"] if checks else []
        took = re.findall(r"^run: simulation took (\d+) s", text, re.M)
        figures += [f"simulation {int(took[-1]) / 60:.1f} min"] if took else []
        figures += [line[len("tb_top: "):] for line in lines_matching(simulation, r"^tb_top: total .* Gb/s delivered")]
        problems += lines_matching(text, r"^FAIL ")[:5]
        return problems, figures
    return judge


def judge_coverage(text, code):
    line, problems = expect_line(text, r"^coverage: \d+ of \d+ RTL lines covered", "coverage figure")
    problems += [line[5:] for line in lines_matching(text, r"^FAIL ")]
    return problems, [line[len("coverage: "):]] if line else []


def judge_netlist(text, code):
    count, problems = expect_line(text, r"^\d+ passed, \d+ failed$", "pass/fail count of tb/top/run.sh")
    problems += lines_matching(text, r"^FAIL ")[:5]
    return problems, [f"netlist_short: {count}"] if count else []


def judge_fourstate(text, code):
    problems = lines_matching(text, r"^FAIL ")[:5]
    verdict = lines_matching(text, r"^PASS four-state run$")
    if not verdict and not problems:
        problems.append("four-state verdict missing from the log")
    figures = lines_matching(text, r"^fourstate: simulation took")
    return problems, [line[len("fourstate: "):] for line in figures] + verdict


def judge_model(text, code):
    runs = re.findall(r"^(\w+): exit (\d+) after ([\d.]+ s), (.*)$", text, re.M)
    problems = [] if runs else ["no model run in the log"]
    figures = []
    for name, status, seconds, states in runs:
        passed = re.search(rf"^{name}: PASS$", text, re.M) is not None
        if not passed:
            problems.append(f"{name} did not pass")
        figures.append(f"{name} {'pass' if passed else 'fail'}, {seconds}, {states.split(',')[0]}")
    problems += lines_matching(text, r"^\w+: FAIL")
    return problems, figures


# stage list

def need_files(*paths):
    def check():
        missing = [path for path in paths if not os.path.exists(path)]
        return f"{', '.join(missing)} missing" if missing else None
    return check


def pack_precheck(folder):
    """Nextpnr without the allow-fail option writes no configuration when a clock misses."""
    def check():
        config = f"{folder}/readout.config"
        if os.path.exists(config):
            return None
        status = open(f"{folder}/status").read().strip() if os.path.exists(f"{folder}/status") else "not recorded"
        errors = []
        if os.path.exists(f"{folder}/nextpnr.log"):
            errors = lines_matching(open(f"{folder}/nextpnr.log", errors="replace").read(), r"^ERROR: ")
        reason = f", {errors[0]}" if errors else ""
        return f"no routed configuration in {folder}: nextpnr exit status {status}{reason}"
    return check


def remove(*paths):
    def clear():
        for path in paths:
            if os.path.isdir(path) and not os.path.islink(path):
                shutil.rmtree(path)
            elif os.path.lexists(path):
                os.remove(path)
    return clear


def case_list(cases):
    """Every top_ case and the named ones, long cases first; a named case may be missing."""
    names = sorted(os.path.basename(path)[:-5] for path in glob.glob(os.path.join(cases, "top_*.json")))
    names += [name for name in NAMED_CASES if name not in names]
    return sorted(names, key=lambda name: (LONG_CASES.index(name) if name in LONG_CASES else len(LONG_CASES)))


def link_builds(first_folder, folder):
    """Share the Verilator build of the first case instead of building it in every case folder.

    tb/top/run.sh names a build after the hash of its inputs and flags, so
    a build of other flags is never used, and a case without a matching one
    builds its own."""
    def prepare():
        remove(folder)()
        os.makedirs(folder)
        for build in glob.glob(os.path.join(first_folder, "obj-*")):
            if not build.endswith(".tmp") and os.path.exists(os.path.join(build, "Vtb_top")):
                os.symlink(os.path.abspath(build), os.path.join(folder, os.path.basename(build)))
    return prepare


def build_finished(first_log, first_name):
    def ready(results):
        if first_name in results:
            return True
        if not os.path.exists(first_log):
            return False
        return re.search(r"^(PASS|FAIL) build|^\d+ passed, \d+ failed$", open(first_log, errors="replace").read(),
                         re.M) is not None
    return ready


def share_builds(stages, folder):
    """Start the first case alone, and the others once its build is done."""
    cases = [stage for stage in stages if stage.kind == "case"]
    for stage in cases[1:]:
        stage.prepare = link_builds(cases[0].env["TB_BUILD_DIR"], stage.env["TB_BUILD_DIR"])
        stage.ready = build_finished(os.path.join(folder, f"{cases[0].name}.log"), cases[0].name)
        stage.gate = f"the build of {cases[0].name}"


def release_plan(build, seeds, committed, cores, cases):
    folder = os.path.join(build, "release")
    make = f"make --no-print-directory BUILD={shlex.quote(build)}"
    seed_folder = f"{build}/pnr-{committed}"
    stages = [
        Stage("checkout", "git rev-parse HEAD && git status --porcelain", judge_checkout, limit=60, tools=["git"]),
        Stage("synth", f"{make} synth && python3 scripts/check_synth.py {build}/synth/yosys.log", judge_synth,
              limit=7200, tools=["make", "yosys"]),
    ]

    # place and route on every seed, then the committed seed's checks
    seed_list = " ".join(map(str, seeds))
    seeds_stage = Stage("seeds", f"{make} seeds SEED={committed} SEEDS=\"{seed_list}\"", None, weight=len(seeds),
                        limit=4500, needs={"synth": "pass"}, tools=["make", "nextpnr-ecp5"],
                        prepare=remove(f"{build}/seeds.md"))
    seeds_stage.judge = judge_seeds(f"{build}/seeds.md", seeds)
    stages.append(seeds_stage)
    for seed in seeds:
        run = f"{build}/pnr-{seed}"
        stages.append(Stage(f"timing-{seed}",
                            f"python3 scripts/check_timing.py --require-pass {run}/nextpnr.log {run}/report.json",
                            judge_timing, limit=300, needs={"seeds": "run"}))
    # Pack takes the routed configuration as it stands (-o), because make
    # would otherwise route it again with the allow-fail option.
    stages += [
        Stage("pack", f"{make} pack SEED={committed} -o {seed_folder}/readout.config", judge_pack(
              f"{seed_folder}/readout.bit"), limit=900, needs={"seeds": "run"}, tools=["make", "ecppack"],
              prepare=remove(f"{seed_folder}/readout.bit"), precheck=pack_precheck(seed_folder)),
        Stage("crossings", f"{make} crossings SEED={committed}", judge_crossings, limit=1800,
              needs={"seeds": "run"}, tools=["make"],
              precheck=need_files(f"{build}/synth/readout.json", f"{seed_folder}/report.json")),
        Stage("io-budget", f"{make} io-budget SEED={committed}", judge_io_budget, limit=1800,
              needs={"seeds": "run"}, tools=["make"],
              precheck=need_files(f"{build}/synth/readout.json", f"{seed_folder}/report.json",
                                  f"{seed_folder}/routed.json")),
    ]

    # full-length top-level cases, each in a folder of its own
    names = case_list(cases)
    for name in names:
        case_folder = f"{folder}/cases/{name}"
        env = {"TB_BUILD_DIR": case_folder}
        if name in CLEAR_WORDS:
            env["CLEAR_WORDS"] = str(CLEAR_WORDS[name])
        timeout = LONG_TIMEOUT if name in LONG_CASES else CASE_TIMEOUT
        if name in LONG_CASES:
            env["TB_TIMEOUT"] = str(timeout)
        case_file = os.path.join(cases, f"{name}.json")
        stages.append(Stage(f"case-{name}", f"sh tb/top/run.sh {case_file}",
                            judge_case(f"{case_folder}/run/{name}/sim.log"), limit=timeout + 1800,
                            tools=["verilator"], files=[case_file], env=env, kind="case",
                            prepare=remove(case_folder)))

    # coverage runs eight cases four at once, so it waits for the cases
    stages += [
        Stage("netlist-smoke", f"{make} netlist-smoke", judge_netlist, weight=2, limit=18000,
              tools=["make", "yosys", "verilator"]),
        Stage("fourstate", f"{make} fourstate", judge_fourstate, limit=3600, tools=["make", "yosys", "iverilog", "vvp"]),
        Stage("coverage", f"{make} coverage", judge_coverage, weight=4, limit=14400,
              needs={f"case-{name}": "done" for name in names}, tools=["make", "verilator", "verilator_coverage"]),
        Stage("model", f"{make} model", judge_model, weight=cores, limit=1800, tools=["make", "rumur", "cc"],
              env={"FORMAL_BUILD": os.path.abspath(os.path.join(build, "formal"))}),
    ]
    return stages


def select(stages, only):
    """Stages named in --only; 'cases' and 'timing' name their groups."""
    if not only:
        return stages, []
    wanted = [name.strip() for name in only.split(",") if name.strip()]
    chosen, unknown = set(), []
    for name in wanted:
        group = {"cases": "case-", "timing": "timing-"}.get(name)
        found = [stage.name for stage in stages if stage.name == name or (group and stage.name.startswith(group))]
        if not found:
            unknown.append(name)
        chosen.update(found)
    return [stage for stage in stages if stage.name in chosen], unknown


# running

def stop(process):
    """End the stage's own process group: first politely, then for good."""
    for sig, wait in ((signal.SIGTERM, 10), (signal.SIGKILL, 5)):
        try:
            os.killpg(process.pid, sig)
        except ProcessLookupError:
            return
        try:
            process.wait(wait)
            return
        except subprocess.TimeoutExpired:
            pass


def dependency(stage, results, selected):
    """'go', 'wait', or the reason why the stage cannot run."""
    for name, kind in stage.needs.items():
        if name not in selected:
            continue
        if name not in results:
            return "wait"
        result = results[name]
        if kind == "done":
            continue
        if result.state == "not run":
            return f"not run, because {name} was not run"
        if kind == "pass" and result.state != "pass":
            return f"not run, because {name} failed"
    return "go"


def finish(stage, process, handle, start, timed_out, folder):
    handle.close()
    seconds = time.time() - start
    code = process.returncode
    text = open(os.path.join(folder, f"{stage.name}.log"), errors="replace").read()
    try:
        outcome = stage.judge(text, code)
    except (OSError, ValueError, IndexError) as problem:
        outcome = ([f"result not read: {problem}"], [])
    problems, figures = outcome[0], outcome[1]
    section = outcome[2] if len(outcome) > 2 else []
    if timed_out:
        problems = [f"time-out after {stage.limit} s"] + problems
    elif code != 0:
        problems = [f"exit status {code}"] + problems
    return Result("fail" if problems else "pass", seconds, problems, figures, section)


def run_stages(stages, folder, cores, jobs):
    os.makedirs(folder, exist_ok=True)
    for stage in stages:
        remove(os.path.join(folder, f"{stage.name}.log"))()
    selected = {stage.name for stage in stages}
    pending = list(stages)
    running = {}
    results = {}
    peak = 0
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    environment["TMPDIR"] = "/tmp"

    def record(stage, result):
        results[stage.name] = result
        verdict = result.state if result.state != "pass" else "passed"
        detail = f": {result.problems[0]}" if result.problems else ""
        log(f"{stage.name} {verdict} after {duration(result.seconds)}{detail}")

    try:
        while pending or running:
            # collect finished and timed-out stages
            for name, (stage, process, handle, start) in list(running.items()):
                timed_out = False
                if process.poll() is None:
                    if time.time() - start <= stage.limit:
                        continue
                    stop(process)
                    timed_out = True
                del running[name]
                record(stage, finish(stage, process, handle, start, timed_out, folder))

            # start in order of priority; a stage that does not fit holds back the rest
            used = sum(min(stage.weight, cores) for stage, *_ in running.values())
            cases = sum(stage.kind == "case" for stage, *_ in running.values())
            for stage in list(pending):
                state = dependency(stage, results, selected)
                if state == "wait":
                    continue
                if state != "go":
                    pending.remove(stage)
                    record(stage, Result("not run", problems=[state]))
                    continue
                if stage.ready and not stage.ready(results):
                    continue
                if stage.kind == "case" and cases >= jobs:
                    continue
                weight = min(stage.weight, cores)
                if used + weight > cores:
                    break
                pending.remove(stage)

                # check and start
                problems = stage.static_problems()
                if not problems and stage.prepare:
                    stage.prepare()
                if not problems and stage.precheck:
                    problems = [problem for problem in [stage.precheck()] if problem]
                log_path = os.path.join(folder, f"{stage.name}.log")
                if problems:
                    with open(log_path, "w") as handle:
                        handle.write("".join(f"{problem}\n" for problem in problems))
                    record(stage, Result("fail", problems=problems))
                    continue
                log(f"starting {stage.name}: {stage.shown()}")
                handle = open(log_path, "w")
                handle.write(f"command: {stage.shown()}\n")
                handle.flush()
                process = subprocess.Popen(["sh", "-c", stage.command], cwd=ROOT, stdout=handle,
                                           stderr=subprocess.STDOUT, env=dict(environment, **stage.env),
                                           start_new_session=True)
                running[stage.name] = (stage, process, handle, time.time())
                used += weight
                cases += stage.kind == "case"
                peak = max(peak, used)

            # A stage still waiting with nothing running can never start
            if pending and not running:
                for stage in pending:
                    record(stage, Result("not run", problems=["could not be scheduled"]))
                pending.clear()
            time.sleep(POLL_SECONDS if running else 0)
    except KeyboardInterrupt:
        log("interrupted, stopping every running stage")
        for stage, process, handle, start in running.values():
            stop(process)
            handle.close()
            results[stage.name] = Result("fail", time.time() - start, ["interrupted"])
        for stage in pending:
            results[stage.name] = Result("not run", problems=["interrupted"])
    return results, peak


# summary

def duration(seconds):
    if seconds < 120:
        return f"{seconds:.0f} s"
    if seconds < 7200:
        return f"{seconds / 60:.1f} min"
    return f"{seconds / 3600:.2f} h"


def cell(text):
    return text.replace("|", "\\|")


def write_summary(path, stages, results, partial, build, started, seconds, cores, jobs):
    failed = [stage.name for stage in stages if results[stage.name].state != "pass"]
    checkout = results.get("checkout")
    lines = ["# Release summary", ""]
    if checkout and checkout.figures:
        where = ", ".join(checkout.figures)
    else:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=ROOT, capture_output=True, text=True)
        where = f"commit {commit.stdout.strip()}, working tree not checked" if commit.returncode == 0 else \
            "commit not read"
    lines.append(f"Run on {time.strftime('%Y-%m-%d %H:%M', time.localtime(started))} for {duration(seconds)}, "
                 f"{where}, build folder `{build}`, {cores} cores with at most {jobs} case simulations at once.")
    lines.append("")
    if partial:
        lines.append(f"Partial run of {len(stages)} stages, so not a release: "
                     f"{len(stages) - len(failed)} passed, {len(failed)} failed.")
    elif failed:
        lines.append(f"Release: **failed**, {len(failed)} of {len(stages)} stages failed ({', '.join(failed)}).")
    else:
        lines.append(f"Release: **passed**, every one of {len(stages)} stages passed.")
    lines += ["", "| Stage | Command | Result | Wall time | Figures |", "|---|---|---|---|---|"]
    for stage in stages:
        result = results[stage.name]
        wall = duration(result.seconds) if result.state != "not run" else ""
        lines.append(f"| {stage.name} | `{cell(stage.shown())}` | {result.state} | {wall} | "
                     f"{cell('; '.join(result.figures))} |")
    for stage in stages:
        if results[stage.name].section:
            lines += [""] + results[stage.name].section
    if failed:
        lines += ["", "## Failures", ""]
        for name in failed:
            for problem in results[name].problems or ["no reason recorded"]:
                lines.append(f"- {name}: {problem}")
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(path), exist_ok=True)
    open(path, "w").write(text)
    return text, failed


def print_plan(stages, folder, cores, jobs):
    log(f"plan of {len(stages)} stages, {cores} cores, at most {jobs} case simulations at once")
    problems = []
    for index, stage in enumerate(stages, 1):
        needs = ", ".join(f"{name} ({kind})" for name, kind in stage.needs.items()) or "none"
        print(f"{index:3d} {stage.name:28s} weight {stage.weight:<3d} limit {duration(stage.limit):>9s}  "
              f"after {needs if len(needs) < 60 else str(len(stage.needs)) + ' stages'}"
              f"{', ' + stage.gate if stage.gate else ''}")
        print(f"    {stage.shown()}")
        print(f"    log {os.path.join(folder, stage.name + '.log')}")
        problems += [f"{stage.name}: {problem}" for problem in stage.static_problems()]
    for problem in problems:
        log(f"FAIL {problem}")
    log(f"plan {'has ' + str(len(problems)) + ' problems' if problems else 'complete, every tool and case file found'}")
    return 1 if problems else 0


def release(args, stages):
    folder = os.path.join(args.build, "release")
    if args.dry_run:
        return print_plan(stages, folder, args.cores, args.jobs)
    started = time.time()
    log(f"running {len(stages)} stages on {args.cores} cores, logs in {folder}")
    if not args.only:
        remove(folder)()
    results, peak = run_stages(stages, folder, args.cores, args.jobs)
    summary = os.path.join(folder, "summary.md")
    text, failed = write_summary(summary, stages, results, bool(args.only), args.build, started,
                                 time.time() - started, args.cores, args.jobs)
    sys.stdout.write(text)
    log(f"summary in {summary}, at most {peak} cores in use")
    if args.commit_summary:
        os.makedirs(os.path.join(ROOT, "runs/release"), exist_ok=True)
        shutil.copy(summary, os.path.join(ROOT, "runs/release/summary.md"))
        log("summary copied to runs/release/summary.md")
    return 1 if failed else 0


# self-test

def self_test():
    """Run fake stage lists and dry runs that must pass or fail as stated."""
    failures = 0
    scratch = tempfile.mkdtemp(prefix="release-")

    def figure(text, code):
        line, problems = expect_line(text, r"^figure \d+$", "figure line")
        return problems, [line] if line else []

    def fake(name, command, **options):
        return Stage(name, command, figure, **options)

    scenarios = [
        ("every stage passes", [fake("first", "echo figure 1"), fake("second", "echo figure 2",
                                                                        needs={"first": "pass"})], 0, {}),
        ("a stage exits 1", [fake("first", "echo figure 1; exit 1"),
                             fake("second", "echo figure 2", needs={"first": "pass"}),
                             fake("third", "echo figure 3")], 1,
         {"first": "fail", "second": "not run", "third": "pass"}),
        ("a report line is missing", [fake("first", "echo nothing")], 1, {"first": "fail"}),
        ("a stage runs past its limit", [fake("first", "sleep 20; echo figure 1", limit=1)], 1, {"first": "fail"}),
        ("a tool is missing", [fake("first", "echo figure 1", tools=["no-such-tool-for-release"])], 1,
         {"first": "fail"}),
        ("an input file is missing", [fake("first", "echo figure 1", precheck=need_files(f"{scratch}/none"))], 1,
         {"first": "fail"}),
        ("three stages on two cores", [fake(name, "sleep 1; echo figure 1") for name in ("a", "b", "c")], 0,
         {"peak": 2}),
    ]
    for name, stages, expected, states in scenarios:
        folder = os.path.join(scratch, re.sub(r"\W+", "_", name))
        begin = time.time()
        quiet = open(os.devnull, "w")
        saved, sys.stdout = sys.stdout, quiet
        try:
            results, peak = run_stages(stages, folder, 2, 4)
            _, failed = write_summary(os.path.join(folder, "summary.md"), stages, results, False, folder, begin,
                                      time.time() - begin, 2, 4)
        finally:
            sys.stdout = saved
            quiet.close()
        code = 1 if failed else 0
        good = code == expected
        for stage_name, state in states.items():
            if stage_name == "peak":
                good &= peak == state
            else:
                good &= results[stage_name].state == state
        summary = open(os.path.join(folder, "summary.md")).read()
        good &= ("Release: **failed**" if expected else "Release: **passed**") in summary
        failures += not good
        print(f"{'ok  ' if good else 'FAIL'} {name}: release {'failed' if code else 'passed'}, "
              f"{time.time() - begin:.1f} s")

    # dry runs of the real plan over a case folder with and without a named case
    cases = os.path.join(scratch, "cases")
    os.makedirs(cases)
    for case in ("top_one", "smoke", "ci_top"):
        open(os.path.join(cases, f"{case}.json"), "w").write("{}\n")
    for name, remove_case, expected in (("dry run with every case file", None, "found"),
                                        ("dry run without ci_top.json", "ci_top", "missing")):
        if remove_case:
            os.remove(os.path.join(cases, f"{remove_case}.json"))
        command = [sys.executable, os.path.abspath(__file__), "--dry-run", "--build", os.path.join(scratch, "build"),
                   "--cases", cases]
        completed = subprocess.run(command, capture_output=True, text=True)
        missing = f"{cases}/ci_top.json missing" in completed.stdout
        listed = "case-top_one" in completed.stdout and "case-smoke" in completed.stdout
        good = listed and (missing and completed.returncode == 1 if expected == "missing" else not missing)
        failures += not good
        print(f"{'ok  ' if good else 'FAIL'} {name}: exit {completed.returncode}"
              f"{', case file reported missing' if missing else ''}")
        if not good:
            sys.stdout.write(completed.stdout + completed.stderr)

    # an unknown stage name in --only
    completed = subprocess.run([sys.executable, os.path.abspath(__file__), "--dry-run", "--only", "no-such-stage"],
                               capture_output=True, text=True)
    good = completed.returncode == 2 and "no-such-stage" in completed.stderr
    failures += not good
    print(f"{'ok  ' if good else 'FAIL'} unknown stage in --only: exit {completed.returncode}")

    shutil.rmtree(scratch)
    total = len(scenarios) + 3
    print(f"release self-test: {total - failures} of {total} cases as expected")
    return 1 if failures else 0


def interrupt(number, frame):
    raise KeyboardInterrupt


def main():
    signal.signal(signal.SIGTERM, interrupt)
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--seeds", default="1 2 3 4", help="seeds to place and route, as in SEEDS")
    parser.add_argument("--committed", type=int, default=1, help="the committed seed, as in SEED")
    parser.add_argument("--jobs", type=int, default=4, help="case simulations at once")
    parser.add_argument("--cores", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--cases", default=CASES)
    parser.add_argument("--only", help="comma-separated stages; 'cases' and 'timing' select their groups")
    parser.add_argument("--dry-run", action="store_true")
    parser.add_argument("--commit-summary", action="store_true", help="copy the summary to runs/release/summary.md")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    os.chdir(ROOT)

    if args.self_test:
        sys.exit(self_test())
    seeds = [int(seed) for seed in args.seeds.split()]
    if args.committed not in seeds:
        parser.error(f"committed seed {args.committed} is not among the seeds {args.seeds}")
    if args.jobs < 1 or args.cores < 1:
        parser.error("--jobs and --cores must be at least 1")
    stages, unknown = select(release_plan(args.build, seeds, args.committed, args.cores, args.cases), args.only)
    if unknown:
        parser.error(f"unknown stage {', '.join(unknown)}")
    share_builds(stages, os.path.join(args.build, "release"))
    if args.only and args.commit_summary:
        parser.error("a partial run is not a release, so its summary is not committed")
    if not [name for name in case_list(args.cases) if name.startswith("top_")]:
        parser.error(f"no top_ case in {args.cases}")
    sys.exit(release(args, stages))


if __name__ == "__main__":
    main()

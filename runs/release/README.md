# Release run

A release is judged on the full-size runs of one clean checkout. `make release` runs every one of them through `scripts/release.py`, side by side within the cores of the machine, and writes one summary with each stage's command, result, wall time and figures. The release passes only when every stage passes. You run it from a fresh clone with

    make release                                        # everything, several hours
    make release RELEASE_OPTIONS=--commit-summary       # and copy the summary here
    make release RELEASE_OPTIONS=--dry-run              # print the plan and check tools and case files
    make release RELEASE_OPTIONS="--only model,pack"    # chosen stages, not a release

`BUILD`, `SEED` and `SEEDS` are those of the other targets, and `JOBS` (4 by default) limits the case simulations that run at once. Every stage writes its log to `$(BUILD)/release/<stage>.log`, and the summary goes to `$(BUILD)/release/summary.md`. With `--commit-summary` it is also copied to `runs/release/summary.md`. A run with `--only` is marked as partial and its summary is never copied.

## Stages

| Stage | Command | Passes when |
|---|---|---|
| `checkout` | `git rev-parse HEAD`, `git status --porcelain` | no file differs from the commit |
| `synth` | `make synth`, then `scripts/check_synth.py` on its log | the cell count line is printed and no multiplier is used |
| `seeds` | `make seeds` (seeds 1 to 4, no allow-fail option) | `$(BUILD)/seeds.md` lists every seed and reads `Release: met` |
| `timing-1` to `timing-4` | `scripts/check_timing.py --require-pass` on each seed's log and report | every clock meets its target with no hold violation |
| `pack` | `make pack SEED=1` | the bitstream is written from the routed configuration of seed 1 |
| `crossings` | `make crossings SEED=1` | every listed crossing is found and within its bound |
| `io-budget` | `make io-budget SEED=1` | every I/O register is placed as required and every SRAM margin is positive |
| `case-<name>` | `tb/top/run.sh` on every `top_` case, `smoke` and `ci_top` | every step of `run.sh` passes |
| `netlist-smoke` | `make netlist-smoke` | `netlist_short` passes on the synthesized netlist |
| `fourstate` | `make fourstate` | `PASS four-state run` |
| `coverage` | `make coverage` | every coverage case passes and at least 90 % of the RTL lines are covered |
| `model` | `make model` | every Murphi model ends with `PASS` |

Each case runs in its own `TB_BUILD_DIR` under `$(BUILD)/release/cases/<name>`. `top_rate` clears the whole SRAM (`CLEAR_WORDS=524288`), and `top_outage`, `top_throttle`, `top_rate` and `top_stalls` get a simulation limit of 7,200 s (`TB_TIMEOUT`) in place of 3,600 s, because they run 35 to 40 minutes on an idle machine. The case runs are described in `runs/top_cases/README.md`.

A stage fails when its command exits with an error, when it runs past its time limit, when a tool or input file that it needs is missing, or when the line or file that carries its result is not found. A stage that needs an earlier one is reported as not run when that stage failed or was not run, and it counts as a failure. Pack needs the routed configuration of the committed seed. Nextpnr writes none when a clock misses without the allow-fail option, so pack then fails with nextpnr's exit status and first error line. The pack stage passes `-o` for the configuration to make, because make would otherwise route the seed again with `--timing-allow-fail`.

## Scheduling

The stages are started in the order of the table as long as their weights fit in the cores of the machine (`--cores`, all of them by default). A stage that does not fit holds back those after it. Synthesis starts first, beside the first case and the netlist and four-state runs, and the seeds start when synthesis has passed. The seeds weigh 4, the netlist run 2 and coverage 4, because it runs four cases at once. Coverage waits for every case to end. The Murphi models run on 15 threads, so `model` runs alone at the end.

The first case is started alone. Once its Verilator build is done, the other cases start, and the build is linked into each of their folders, which saves a Verilator build, run on every core, for each case. `tb/top/run.sh` names a build after the hash of its inputs and flags, so `top_rate`, with its other SRAM clear, still builds its own.

## Outputs changed by a release

Three stages rewrite files of the repository, as their targets always do: `crossings` writes `doc/crossings.rst`, `io-budget` writes `doc/io_budget.rst`, and `coverage` writes `runs/coverage/table.md`. The checkout is checked before they run, and the rewritten files are committed with the summary.

## Runs so far

The first full release ran from a clean clone of commit `8ed78f4` in 78 minutes, on 15 cores shared with other runs (`summary.md`). 25 of its 31 stages passed:

| Result | Stages |
|---|---|
| pass | checkout, synthesis, pack (1.48 MB bitstream from seed 1), crossings, I/O budget, all 17 full-length cases (sustained rate 2.545 Gb/s of 2.546 offered, outage, throttle, engine reset while throttled, and the rest), four-state run, coverage (93.5 %), Murphi models |
| fail | seeds and the timing of each seed: clk125 reaches 76.20 to 89.94 MHz against 125, and dclk misses on three seeds; no hold violation |
| fail | netlist smoke test: the testbench forced the PLL's lock output through the RTL hierarchy, which the netlist does not have, and Verilator rejected the yosys model of TRELLIS_IO |

The netlist stage was fixed in `cc4b117` and `aa46a99` and run again alone (`--only netlist-smoke`) from a clean clone of `aa46a99`: it passed in 13.7 minutes, `netlist_short` 4 passed, 0 failed. A run with `--only` is partial, so its summary is not copied here. The timing stages stay failed until clk125 meets its target (`runs/pnr_floorplan`).

Before the full run, the self-test (`python3 scripts/release.py --self-test`, part of `make flow-test`) ran fake stage lists in which every stage passes, a stage exits 1, a result line is missing, a stage runs past its limit, a tool or input file is missing, and three stages share two cores, and dry runs of the real plan with and without `ci_top.json`. Each passed or failed as stated.

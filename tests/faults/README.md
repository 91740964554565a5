# Planted faults

CI plants every fault of `table.csv` in its own copy of the repository and runs the check that is mapped to the faulted file. The check must fail on the fault and pass on the unchanged copy. The run fails when a fault escapes, when fewer than three faults are caught, or when no caught fault lies in the constraints or the flow settings.

```
python3 scripts/faults.py draw --seed 1 --file rtl/gateway/reg_gateway.sv --count 1
python3 scripts/faults.py run
```

## Drawing faults

`draw` reads the file, keeps the lines to which at least one operator applies, and picks the requested number of them with a generator seeded by the seed and the file name. It then picks one of the operators that apply to each line. Every row is appended to the table with the line number, the line as it was, the operator, the line as it becomes and the check command. Rows are never edited or reordered by the script, and a fault that is already listed is not drawn again.

The table is committed before any run. A row may leave the table only when its line is gone or its fault does not build. A fault that has been shown to be equivalent stays listed, its state is set to `equivalent` with the demonstration in the commit message, and a new row is drawn to replace it.

## Operators

Every operator changes the first place on the line where it applies. In RTL, comments, strings and number literals are skipped where they are not the target.

| Operator | Files | Change |
|---|---|---|
| `invert_if` | RTL | `if (c)` becomes `if (!(c))` |
| `swap_equality` | RTL | `==` and `!=` are swapped |
| `swap_relational` | RTL | `<` and `<=`, or `>` and `>=`, are swapped (a nonblocking assignment is left alone) |
| `swap_and_or` | RTL | `&&` and `\|\|` are swapped |
| `increment_constant` | RTL | a sized decimal constant, or else an unsized decimal outside a bit select, is raised by one |
| `drop_constant_bit` | RTL | a sized constant loses its least significant bit (`8'hF0` becomes `7'h78`) |
| `swap_ternary` | RTL | the two arms of a `?:` are swapped |
| `change_frequency` | LPF | a FREQUENCY value is lowered by 20% |
| `change_io_type` | LPF | an IO_TYPE is changed (LVCMOS25 to LVCMOS33, LVCMOS33 and LVDS to LVCMOS25) |
| `move_site` | LPF | a LOCATE site moves to the next ball of its row |
| `change_speed_grade` | Makefile | `--speed 7` becomes `--speed 6` |
| `change_device` | Makefile | `--85k` becomes `--45k` |
| `change_package` | Makefile | CABGA554 becomes CABGA381 |
| `drop_constraint_file` | Makefile | the last constraint file of a list is dropped |
| `allow_timing_failure` | Makefile | `--timing-allow-fail` is added to nextpnr |
| `drop_timing_judgement` | Makefile | `--require-pass` is dropped from the routed timing check |

## Checks

| Files | Check |
|---|---|
| `rtl/lane/*` | `bash tb/lane/run.sh` |
| `rtl/buffer/*` | `bash tb/buffer/run.sh` |
| `rtl/net/*` | `bash tb/net/run.sh` |
| `rtl/engine/*` | `bash tb/engine/run.sh` |
| `rtl/gateway/*` | `bash tb/gateway/run.sh` |
| `rtl/common/*` | `make unit-test tb CASE=tests/cases/smoke.json` |
| `rtl/top/*` | `make tb CASE=tests/cases/smoke.json` |
| `constraints/pins.lpf` | `python3 scripts/pinout.py --check` |
| `constraints/timing.lpf`, `Makefile` | `python3 scripts/check_constraints.py` |

`scripts/check_constraints.py` compares every clock that enters on a pin with the frequency in the specification, requires one LOCATE and one IOBUF line with the documented standard for every port of `readout_top`, and requires every place-and-route command to name the specified part, package and speed grade, to pass every constraint file and to carry no option that lets a failure pass. `--timing-allow-fail` is the one exception, and only while a command of the `Makefile` judges the routed timing with `check_timing.py --require-pass`.

## Results

`run` copies the files that git tracks into `build/faults/<id>/`, checks that the recorded line still reads as drawn, applies the operator and runs the check with a time limit (900 s by default, 3,600 s in CI, because the smoke case alone takes about 20 minutes). Each check is also run once on an unchanged copy. The results are printed and written to `build/faults/results.csv`. Before new files are committed, `run --untracked` also copies the files that git does not track yet, and `--work` puts the copies elsewhere.

| Result | Meaning | Counts as |
|---|---|---|
| caught | the check passes on the clean copy and fails on the fault | passed |
| escaped | the check passes on the fault | failed, CI fails |
| does not build | Verilator rejects the faulted RTL while it accepts the clean RTL | failed, the row may leave the table |
| line gone | the line no longer reads as recorded at its number | failed, the row may leave the table |
| not judged | the check fails or times out on the clean copy | failed, CI fails |
| timed out | the check ran past the time limit on the fault | failed, CI fails |
| operator changed | the operator no longer gives the recorded line | failed, CI fails |
| equivalent | listed as shown equivalent, not run | neither |

## Rows changed after a run

| Row | Change | Reason |
|---|---|---|
| F001 | left the table | its line in `rtl/gateway/reg_gateway.sv` was rewritten when the read multiplexer was registered (line gone) |
| F006 | left the table | its line in the `Makefile` moved when the cell models were added to the lint and synthesis commands (line gone) |
| F003 | marked equivalent | the fault moves CLKOP's coarse phase by one VCO period. The PLL feeds back from CLKOP, so CLKOP stays aligned with the oscillator and only CLKOS moves against it by 1.6 ns. Every clk125 to clk62 crossing is an asynchronous FIFO, so the design behaves the same, and the smoke test passed on the fault. F007 to F010 were drawn after it. |
| F010 | left the table | its line moved when place and route began to write the routed design even when a clock misses, with the timing judged by the `timing` target (line gone). F011 was drawn from the `Makefile` in its place (seed 11) and numbered on from F010 |

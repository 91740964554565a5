# Readout image build and test

BUILD    ?= build
SEED     ?= 1
CASE     ?= tests/cases/smoke.json
ECP5_BB  := /usr/local/share/yosys/ecp5/cells_bb.v
SIM_LIB  := tb/sim_lib/ecp5_prims.sv tb/sim_lib/dp16kd.sv tb/sim_lib/pdpw16kd.sv
RTL      := $(shell cat rtl/files.f)
DEVICE   := --85k --package CABGA554 --speed 7
LPF      := constraints/pins.lpf constraints/timing.lpf
export TMPDIR := /tmp

.PHONY: ci lint model-test unit-test tb synth pnr timing pack pinout-check model release ooc seeds clean

# CI: everything short
ci:
	python3 scripts/run_checks.py --ci

pinout-check:
	python3 scripts/pinout.py --check

lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps rtl/lint.vlt $(RTL) $(SIM_LIB) --top-module readout_top

model-test:
	python3 -m pytest -q tests/model

# Run the unit benches side by side. Each bench's output is printed when
# it ends, and a failing bench fails the target once the others that have
# started end. One after another they took 25 minutes in a CI run.
UNIT_BENCHES := lane buffer net engine gateway sim_lib

unit-test:
	$(MAKE) --no-print-directory -j $(words $(UNIT_BENCHES)) -O $(addprefix unit-,$(UNIT_BENCHES))

tb:
	bash tb/top/run.sh $(CASE)

# Stages rerun when the content of their inputs changes, not their dates,
# because a new checkout gives every file a new date.
$(BUILD)/synth/inputs.sha: FORCE
	mkdir -p $(BUILD)/synth
	cat rtl/files.f $(RTL) tb/sim_lib/dp16kd.sv | sha256sum > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD)/pnr-$(SEED)/inputs.sha: $(BUILD)/synth/readout.json FORCE
	mkdir -p $(BUILD)/pnr-$(SEED)
	cat $(BUILD)/synth/readout.json $(LPF) scripts/floorplan.py | sha256sum > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

# whole-design synthesis
$(BUILD)/synth/readout.json: $(BUILD)/synth/inputs.sha
	yosys -l $(BUILD)/synth/yosys.log -p "read_slang $(ECP5_BB) tb/sim_lib/dp16kd.sv $(RTL) \
	  --top readout_top --blackboxed-module DP16KD; \
	  synth_ecp5 -top readout_top -json $@; stat -width" > /dev/null
	python3 scripts/check_synth.py $(BUILD)/synth/yosys.log

synth: $(BUILD)/synth/readout.json

# place and route on one seed
# Routing stops after PNR_LIMIT seconds, because router2 keeps iterating on a
# design that does not route. The routed configuration is written even when a
# clock misses, so that it can be packed; the timing target judges the clocks.
PNR_LIMIT ?= 3600
PLACER    ?= static

$(BUILD)/pnr-$(SEED)/readout.config: $(BUILD)/pnr-$(SEED)/inputs.sha | $(BUILD)/synth/readout.json
	rm -f $(BUILD)/pnr-$(SEED)/placement.csv; \
	PLACEMENT_CSV=$(BUILD)/pnr-$(SEED)/placement.csv FLOORPLAN_MODE=$(FLOORPLAN_MODE) FLOORPLAN_REPORT=$(BUILD)/pnr-$(SEED)/floorplan.txt /usr/bin/time -v -o $(BUILD)/pnr-$(SEED)/time.txt \
	timeout $(PNR_LIMIT) nextpnr-ecp5 --timing-allow-fail $(DEVICE) --json $(BUILD)/synth/readout.json $(addprefix --lpf ,$(LPF)) \
	  --placer $(PLACER) --router router2 --seed $(SEED) --pre-place scripts/floorplan.py --pre-route scripts/dump_placement.py \
	  --textcfg $@ --report $(BUILD)/pnr-$(SEED)/report.json --log $(BUILD)/pnr-$(SEED)/nextpnr.log \
	  > /dev/null 2>&1; status=$$?; \
	[ ! -f $(BUILD)/pnr-$(SEED)/placement.csv ] || \
	  python3 scripts/placement_png.py --regions scripts/floorplan.py $(BUILD)/pnr-$(SEED)/placement.csv $(BUILD)/pnr-$(SEED)/placement.png; \
	[ $$status -eq 0 ] || { tail -20 $(BUILD)/pnr-$(SEED)/nextpnr.log; rm -f $@; exit 1; }
	python3 scripts/check_timing.py $(BUILD)/pnr-$(SEED)/nextpnr.log $(BUILD)/pnr-$(SEED)/report.json

pnr: $(BUILD)/pnr-$(SEED)/readout.config

# routed timing: every clock must meet its target with no hold violation
timing: $(BUILD)/pnr-$(SEED)/readout.config
	python3 scripts/check_timing.py --require-pass $(BUILD)/pnr-$(SEED)/nextpnr.log $(BUILD)/pnr-$(SEED)/report.json

# bitstream, never committed
$(BUILD)/pnr-$(SEED)/readout.bit: $(BUILD)/pnr-$(SEED)/readout.config
	ecppack --compress $< $@

pack: $(BUILD)/pnr-$(SEED)/readout.bit

# Neither placer of nextpnr 0.11.1 legalises this design into the regions
# of scripts/floorplan.py in reasonable time: the static placer applies
# them only in its final legalisation, which did not finish in 40 minutes,
# and HeAP's first iteration did not finish in 25. The script still checks
# the regions and reports their fill, and FLOORPLAN_MODE=full applies them.
FLOORPLAN_MODE ?= none

# Release place and route: the committed seed and three others side by
# side, with no allow-fail option, each with a detailed timing report and
# the routed netlist for the crossing and I/O checks. A run that misses
# timing still writes its figures, so every seed is reported. HEATMAP=name
# writes router2's congestion maps of every iteration under heatmap/.
SEEDS   ?= 1 2 3 4
HEATMAP ?=
PNR_OPTIONS ?=

seeds: $(BUILD)/synth/readout.json
	$(MAKE) --no-print-directory -j $(words $(SEEDS)) $(addprefix seed-,$(SEEDS))
	python3 scripts/seeds.py --build $(BUILD) --committed $(SEED) --summary $(BUILD)/seeds.md $(SEEDS)

seed-%: FORCE
	mkdir -p $(BUILD)/pnr-$*/heatmap
	cd $(BUILD)/pnr-$* && rm -f nextpnr.log report.json readout.config routed.json time.txt status heatmap/*
	cat $(BUILD)/synth/readout.json $(LPF) scripts/floorplan.py | sha256sum > $(BUILD)/pnr-$*/inputs.sha
	PLACEMENT_CSV=$(BUILD)/pnr-$*/placement.csv FLOORPLAN_MODE=$(FLOORPLAN_MODE) FLOORPLAN_REPORT=$(BUILD)/pnr-$*/floorplan.txt /usr/bin/time -v -o $(BUILD)/pnr-$*/time.txt \
	timeout $(PNR_LIMIT) nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/readout.json $(addprefix --lpf ,$(LPF)) \
	  --placer $(PLACER) --router router2 --seed $* $(PNR_OPTIONS) $(if $(HEATMAP),--router2-heatmap $(BUILD)/pnr-$*/heatmap/$(HEATMAP)) \
	  --pre-place scripts/floorplan.py --pre-route scripts/dump_placement.py \
	  --textcfg $(BUILD)/pnr-$*/readout.config --report $(BUILD)/pnr-$*/report.json --detailed-timing-report \
	  --write $(BUILD)/pnr-$*/routed.json --log $(BUILD)/pnr-$*/nextpnr.log > /dev/null 2>&1; \
	echo $$? > $(BUILD)/pnr-$*/status
	[ ! -f $(BUILD)/pnr-$*/placement.csv ] || python3 scripts/placement_png.py --regions scripts/floorplan.py \
	  $(BUILD)/pnr-$*/placement.csv $(BUILD)/pnr-$*/placement.png

.PHONY: crossings io-budget lut-account flow-test endpoints

# Crossings and I/O registers of one routed seed. The cells keep their
# synthesized names through packing, so the synthesized netlist gives the
# structure and the routed report the delays.
crossings:
	python3 scripts/crossings.py $(BUILD)/synth/readout.json $(BUILD)/pnr-$(SEED)/report.json \
	  --run "seed $(SEED)" --detail $(BUILD)/pnr-$(SEED)/crossings.csv --rst doc/crossings.rst

io-budget:
	python3 scripts/io_budget.py $(BUILD)/synth/readout.json $(BUILD)/pnr-$(SEED)/report.json \
	  --routed $(BUILD)/pnr-$(SEED)/routed.json --run "seed $(SEED)" --rst doc/io_budget.rst

# Late endpoints by unit and wide nets of one routed seed
endpoints:
	python3 scripts/endpoint_report.py $(BUILD)/pnr-$(SEED)/report.json \
	  $(if $(HEATMAP),--heatmap $(BUILD)/pnr-$(SEED)/heatmap)

# LUT, carry and flop count per unit, from a synthesis with the hierarchy kept
lut-account:
	python3 scripts/lut_account.py --build $(BUILD)/lut

# self-tests of the flow scripts on the cases in tests/cases/timing
flow-test:
	python3 scripts/check_timing.py --self-test
	python3 scripts/seeds.py --self-test
	python3 scripts/crossings.py --self-test
	python3 scripts/io_budget.py --self-test
	python3 scripts/lut_account.py --self-test
	python3 scripts/release.py --self-test
	python3 scripts/endpoint_report.py --self-test

.PHONY: coverage netlist-smoke fourstate

# RTL line coverage over the top-level cases, outside CI
coverage:
	python3 scripts/coverage.py --build $(BUILD)/coverage

# a short case on the synthesized netlist, outside CI
netlist-smoke:
	NETLIST_BUILD_DIR=$(BUILD)/netlist sh scripts/netlist_smoke.sh

# power-up run in Icarus with every register unknown
fourstate:
	FOURSTATE_BUILD_DIR=$(BUILD)/fourstate sh scripts/fourstate.sh

# Murphi models, outside CI
model:
	$(MAKE) -C formal

# Release: every full-size run from one checkout, side by side within the
# cores of the machine, judged in $(BUILD)/release/summary.md. JOBS limits
# the case simulations. RELEASE_OPTIONS takes --dry-run, --only STAGE,...
# or --commit-summary, which copies the summary to runs/release.
JOBS            ?= 4
RELEASE_OPTIONS ?=

release:
	python3 scripts/release.py --build $(BUILD) --committed $(SEED) --seeds "$(SEEDS)" --jobs $(JOBS) $(RELEASE_OPTIONS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr-*

unit-%: FORCE
	bash tb/$*/run.sh

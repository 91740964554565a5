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

unit-test:
	bash tb/lane/run.sh
	bash tb/buffer/run.sh
	bash tb/net/run.sh
	bash tb/engine/run.sh
	bash tb/gateway/run.sh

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
	cat $(BUILD)/synth/readout.json $(LPF) | sha256sum > $@.new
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
# Routing is stopped after PNR_LIMIT seconds, because on a design that
# does not route, router2 keeps iterating. nextpnr writes the routed
# configuration even when a clock misses its target, so that a routed
# design can be packed; the timing target below judges every clock from
# the log, and CI runs it as a check of its own.
PNR_LIMIT ?= 2700

$(BUILD)/pnr-$(SEED)/readout.config: $(BUILD)/pnr-$(SEED)/inputs.sha | $(BUILD)/synth/readout.json
	rm -f $(BUILD)/pnr-$(SEED)/placement.csv; \
	PLACEMENT_CSV=$(BUILD)/pnr-$(SEED)/placement.csv /usr/bin/time -v -o $(BUILD)/pnr-$(SEED)/time.txt \
	timeout $(PNR_LIMIT) nextpnr-ecp5 --timing-allow-fail $(DEVICE) --json $(BUILD)/synth/readout.json $(addprefix --lpf ,$(LPF)) \
	  --placer static --router router2 --seed $(SEED) --pre-route scripts/dump_placement.py \
	  --textcfg $@ --report $(BUILD)/pnr-$(SEED)/report.json --log $(BUILD)/pnr-$(SEED)/nextpnr.log \
	  > /dev/null 2>&1; status=$$?; \
	[ ! -f $(BUILD)/pnr-$(SEED)/placement.csv ] || \
	  python3 scripts/placement_png.py $(BUILD)/pnr-$(SEED)/placement.csv $(BUILD)/pnr-$(SEED)/placement.png; \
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

# Murphi models, outside CI
model:
	$(MAKE) -C formal

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr-*

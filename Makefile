SHELL       := /bin/bash
BUILD       := build
RTL         := $(shell scripts/rtl_files.sh)
INCLUDES    := $(sort $(dir $(shell find rtl -name '*.svh')))
TOP         := card_top
DEVICE      := --85k --package CABGA381 --speed 8
LPF         := constraints/card.lpf
SEED        ?= 1
PYTHON      ?= python3
STAGE       := $(PYTHON) scripts/stage.py --stamp-dir $(BUILD)/stamps

export TMPDIR ?= /tmp

.PHONY: release all test lint unit sim sim-build sim-release sim-long sim-icarus sim-icarus-fault reset-faults synth pack pnr pins-check model faults clean

all: test

# the command that CI runs
test:
	scripts/check_all.sh

lint:
	verilator --lint-only -Wall -Wno-SYMRSVDWORD $(addprefix -I,$(INCLUDES)) --top-module $(TOP) flow/lint.vlt tb/models/ecp5_sim.sv $(RTL)

pins-check:
	$(PYTHON) scripts/pins.py --check $(LPF)

unit:
	$(PYTHON) -m pytest -q tests/unit
	$(PYTHON) scripts/counter_coverage.py
	$(MAKE) -j4 -f tb/unit/unit.mk BUILD=$(abspath $(BUILD))/unit

sim:
	$(MAKE) -f tb/top.mk BUILD=$(abspath $(BUILD))/sim sim

sim-build:
	$(MAKE) -f tb/top.mk BUILD=$(abspath $(BUILD))/sim sim-build

sim-release:
	$(MAKE) -f tb/top.mk BUILD=$(abspath $(BUILD))/sim sim-release

sim-icarus:
	$(MAKE) -f tb/top.mk BUILD=$(abspath $(BUILD))/sim sim-icarus

sim-long:
	$(MAKE) -f tb/top.mk BUILD=$(abspath $(BUILD))/sim JOBS=3 sim-long

sim-icarus-fault:
	$(MAKE) -f tb/top.mk BUILD=$(abspath $(BUILD))/sim-fault sim-icarus-fault

reset-faults:
	$(MAKE) -f tb/top.mk BUILD=$(abspath $(BUILD))/sim-fault JOBS=3 reset-faults

synth: $(BUILD)/synth/$(TOP).json

$(BUILD)/synth/$(TOP).json: FORCE
	@mkdir -p $(BUILD)/synth
	$(STAGE) --name synth --inputs $(RTL) $(shell find rtl -name '*.svh') flow/synth.sh --outputs $@ -- \
	  flow/synth.sh $(BUILD)/synth $(TOP) $(RTL)

pack: synth
	@mkdir -p $(BUILD)/pack
	$(STAGE) --name pack --inputs $(BUILD)/synth/$(TOP).json $(LPF) --outputs $(BUILD)/pack/pack.log -- \
	  nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --pack-only --log $(BUILD)/pack/pack.log

pnr: synth
	@mkdir -p $(BUILD)/pnr-$(SEED)
	$(STAGE) --name pnr-$(SEED) --inputs $(BUILD)/synth/$(TOP).json $(LPF) flow/pnr.sh flow/regions.py scripts/pnr_report.py scripts/check_rx_delay.py rtl/top/card_top.sv --outputs $(BUILD)/pnr-$(SEED)/$(TOP).bit -- \
	  flow/pnr.sh $(BUILD)/pnr-$(SEED) $(SEED) $(BUILD)/synth/$(TOP).json $(LPF)

model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C models BUILD=$(abspath $(BUILD))/model

# The copies keep the clean simulator, which make rebuilds only for a fault in
# one of its inputs, and then from the clean objects where the C++ is the same.
faults:
	SIM_OBJECTS=$(abspath $(BUILD))/sim/verilator $(PYTHON) scripts/faults.py run --table tests/faults/table.tsv \
	  --work $(BUILD)/faults --share $(BUILD)/sim/verilator/Vcard_tb \
	  --clean-passed $(FAULTS_CLEAN_PASSED) --clean-status $(FAULTS_CLEAN_STATUS)

# every release run side by side: place and route of four seeds, full-length runs, the
# regression with its release-only runs, models,
# line coverage, the netlist smoke test and the reset sweeps
release:
	scripts/release.sh

clean:
	rm -rf $(BUILD)/*

FORCE:

.PHONY: coverage sim-netlist sim-netlist-fault

# line coverage of rtl/ over every run of the regression, outside CI
coverage:
	$(MAKE) -f tb/coverage.mk BUILD=$(abspath $(BUILD))/coverage JOBS=$(or $(COVERAGE_JOBS),3) coverage

# smoke case on the netlist of synth_ecp5, and the same run on a netlist with a planted fault
sim-netlist: synth
	$(MAKE) -f tb/netlist.mk BUILD=$(abspath $(BUILD))/netlist SYNTH_JSON=$(abspath $(BUILD))/synth/$(TOP).json sim-netlist

sim-netlist-fault:
	$(MAKE) -f tb/netlist.mk BUILD=$(abspath $(BUILD))/netlist sim-netlist-fault

SHELL     := /bin/bash
BUILD     ?= build/tb
JOBS      ?= 12
RTL       := $(shell scripts/rtl_files.sh)
INCLUDES  := $(sort $(dir $(shell find rtl -name '*.svh')))
MODELS    := tb/models/ecp5_sim.sv tb/models/sram_model.sv tb/models/qspi_host.sv tb/models/rgmii_phy.sv \
             tb/models/mdio_phy.sv
BENCH     := tb/top/reset_check_pkg.sv tb/top/card_tb.sv
BENCH_INCLUDES := $(wildcard tb/top/*.svh)
CHECKS    := tb/top/reset_assertions.sv
SOURCES   := $(MODELS) $(RTL) $(BENCH)
INCLUDES  += tb/top/

OPTIONS   := --timing -O2 --timescale 1ns/1ps -Wno-fatal -Wno-SYMRSVDWORD -Wno-TIMESCALEMOD -Wno-UNUSEDSIGNAL \
             -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-IMPLICITSTATIC --output-groups 0
OBJECTS_MK := $(abspath tb/verilated_objects.mk)
VERILATOR := verilator --binary $(OPTIONS) -MAKEFLAGS -f$(OBJECTS_MK)
SIMULATOR := $(BUILD)/verilator/Vcard_tb

# finished build of the clean design, whose objects a planted fault keeps where
# its generated C++ is the same
SIM_OBJECTS ?=

# FAIL_FAST=1 ends a run at its first failing check and the regression at its
# first failing run, for planted faults
FAIL_FAST ?=
STOP      := $(BUILD)/runs/stop

# run name, case directory, scenario and extra arguments of each CI run
RUNS := \
  smoke:tests/cases/smoke:plain \
  errors:tests/cases/errors:plain \
  minimum:tests/cases/minimum:plain \
  stalls:tests/cases/smoke:stalls \
  qspi_cut:tests/cases/mixed:qspi_cut \
  long_drops:tests/cases/directed/long_drops:plain \
  discards:tests/cases/directed/discards:plain \
  double_bit:tests/cases/directed/double_bit:interrupt \
  clock_stop:tests/cases/directed/clock_stop:clock_stop \
  tx_pll:tests/cases/directed/continue:tx_pll \
  core_pll:tests/cases/directed/restart:core_pll \
  board_reset:tests/cases/directed/restart:board_reset \
  pause_each:tests/cases/smoke:pause_each:+no_scrub_wait \
  tail_drop:tests/cases/traffic/share:tail_drop:+no_scrub_wait \
  overflow:tests/cases/traffic/overflow:overflow:+no_scrub_wait \
  exhaust:tests/cases/traffic/exhaust:exhaust:+no_scrub_wait \
  hole_expiry:tests/cases/traffic/hole:hole_expiry:+no_scrub_wait \
  lookup_reset_5:tests/cases/traffic/reset:lookup_reset:+no_scrub_wait:+reset_cycle=5 \
  lookup_reset_13:tests/cases/traffic/reset:lookup_reset:+no_scrub_wait:+reset_cycle=13 \
  lookup_reset_16:tests/cases/traffic/reset:lookup_reset:+no_scrub_wait:+reset_cycle=16 \
  receive_reset:tests/cases/directed/clock_stop:receive_reset \
  qspi_front_reset:tests/cases/smoke:qspi_front_reset \
  tx_reset_offer:tests/cases/directed/continue:tx_reset_offer \
  mdio:tests/cases/smoke:mdio:+no_scrub_wait \
  scrub:tests/cases/smoke:scrub \
  seed_change:tests/cases/host/seed_change:seed_change:+no_scrub_wait \
  remap:tests/cases/host/remap:remap:+no_scrub_wait \
  remap_fast:tests/cases/host/remap_fast:remap_fast:+no_scrub_wait \
  context_write:tests/cases/host/context_write:context_write:+no_scrub_wait \
  inject:tests/cases/host/inject:inject \
  inject_rate:tests/cases/host/inject:inject_rate \
  overflow_whole:tests/cases/traffic/overflow_whole:overflow:+no_scrub_wait \
  core_reset_host:tests/cases/directed/restart:core_reset_host \
  worker_clock_stop:tests/cases/smoke:worker_clock_stop \
  reassembly:tests/cases/reassembly/plain:plain \
  reassembly_clock_stop:tests/cases/reassembly/clock_stop:clock_stop \
  reassembly_core_pll:tests/cases/reassembly/restart:core_pll \
  refusal:tests/cases/window/refusal:plain:+no_scrub_wait \
  reassembly_lacs:tests/cases/lacs/interleaved:plain:+no_scrub_wait \
  counters:tests/cases/smoke:counters:+no_scrub_wait \
  registers:tests/cases/smoke:registers:+no_scrub_wait \
  first_host:tests/cases/directed/restart:first_host \
  worker_first_cycle:tests/cases/smoke:worker_first_cycle \
  remap_wrap:tests/cases/first/remap_wrap:remap_wrap:+no_scrub_wait \
  rx_delay:tests/cases/first/late:rx_delay \
  power_up:tests/cases/first/late:power_up:+power_up_clear:+sram_random=7 \
  clear_resets:tests/cases/first/late:clear_resets:+power_up_clear:+sram_random=7 \
  slow_clock:tests/cases/directed/clock_stop:slow_clock \
  l2tpv3_mixed:tests/cases/l2tpv3/mixed:stalls \
  l2tpv3_keys:tests/cases/l2tpv3/keys:plain:+no_scrub_wait \
  l2tpv3_exceptions:tests/cases/l2tpv3/exceptions:plain:+no_scrub_wait \
  l2tpv3_reassembly:tests/cases/l2tpv3/reassembly:plain:+no_scrub_wait \
  l2tpv3_registers:tests/cases/l2tpv3/registers:l2tpv3_registers:+no_scrub_wait \
  l2tpv3_resets:tests/cases/l2tpv3/resets:l2tpv3_resets:+no_scrub_wait \
  l2tpv3_header_only:tests/cases/l2tpv3/header_only:plain:+no_scrub_wait \
  l2tpv3_refusal:tests/cases/l2tpv3/refusal:plain:+no_scrub_wait \
  l2tpv3_hole:tests/cases/l2tpv3/hole:hole_expiry:+no_scrub_wait \
  l2tpv3_exhaust:tests/cases/l2tpv3/exhaust:exhaust:+no_scrub_wait \
  l2tpv3_decision:tests/cases/l2tpv3/decision:l2tpv3_decision:+no_scrub_wait \
  overflow_ports:tests/cases/traffic/overflow_ports:overflow:+no_scrub_wait \
  late_verdicts:tests/cases/traffic/late:plain:+no_scrub_wait \
  overflow_stop:tests/cases/traffic/overflow_stop:overflow_stop:+no_scrub_wait \
  map_hold:tests/cases/window/map_hold:map_hold:+no_scrub_wait \
  reassembly_sizes:tests/cases/lacs/sizes:plain:+no_scrub_wait \
  reassembly_exhaust:tests/cases/lacs/exhaust:reassembly_exhaust:+no_scrub_wait \
  reassembly_cross_ports:tests/cases/fragments/cross_ports:plain:+no_scrub_wait \
  reassembly_last_first:tests/cases/fragments/last_first:plain:+no_scrub_wait \
  reassembly_lacs_ports:tests/cases/fragments/lacs_ports:plain:+no_scrub_wait \
  reassembly_l2tpv3_ports:tests/cases/fragments/l2tpv3_ports:plain:+no_scrub_wait \
  reassembly_lag_burst:tests/cases/fragments/lag_burst:plain:+no_scrub_wait \
  reassembly_shared_exhausted:tests/cases/fragments/shared_exhausted:plain:+no_scrub_wait \
  reassembly_exceptions_last_first:tests/cases/fragments/exceptions_last_first:plain:+no_scrub_wait \
  reassembly_drops:tests/cases/fragments/drops:plain:+no_scrub_wait \
  padding_flags:tests/cases/fragments/padding_flags:plain:+no_scrub_wait \
  reassembly_refusal:tests/cases/window/refusal_datagram:plain:+no_scrub_wait \
  reassembly_stop_ports:tests/cases/fragments/clock_stop:clock_stop \
  reassembly_receive_reset_ports:tests/cases/fragments/clock_stop:receive_reset \
  reassembly_resets:tests/cases/fragments/restart:core_pll

RUN_NAMES := $(foreach run,$(RUNS),$(word 1,$(subst :, ,$(run))))

# Runs start longest first, so that no long run trails the others, and with
# FAIL_FAST shortest first, so that a fault is found early. A run missing from
# the table counts as the longest.
RUN_TIMES := tb/top/run_times.txt
RUN_ORDER  = $(shell printf '%s\n' $(RUN_NAMES) | awk 'NR == FNR {if (!/^\#/) seconds[$$1] = $$2; next} \
               {print ($$1 in seconds ? seconds[$$1] : 100000), $$1}' $(RUN_TIMES) - | sort -n$(if $(FAIL_FAST),,r) | cut -d' ' -f2)

# runs that fail on the current design and stand in the known issues, outside CI
MISSES :=

# runs of the release regression only, which make sim-release adds to RUNS
RELEASE_RUNS := \
  l2tpv3_resets_scrub:tests/cases/l2tpv3/resets:l2tpv3_resets:+no_scrub_wait:+scrub_end

.PHONY: sim sim-build sim-runs sim-times sim-release sim-icarus sim-icarus-fault sim-sweep sim-misses reset-faults sim-long sim-long-runs

sim: sim-build
	@rm -f $(BUILD)/runs/*.log $(BUILD)/runs/*.rc $(STOP)
	@$(MAKE) --no-print-directory -f tb/top.mk BUILD=$(BUILD) -j$(JOBS) sim-runs
	@passed=0; failed=0; \
	for name in $(RUN_NAMES); do \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/runs/$$name.log | tail -1); \
	  if [ "$$(cat $(BUILD)/runs/$$name.rc)" = 0 ] && [ "$${line##* passed, }" = "0 failed" ]; then \
	    passed=$$((passed + 1)); echo "run $$name passed ($$line, $$(cat $(BUILD)/runs/$$name.time) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "run $$name FAILED ($${line:-no closing line}, $$(cat $(BUILD)/runs/$$name.time) s), log $(BUILD)/runs/$$name.log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
	@python3 scripts/counter_coverage.py --logs $(BUILD)/runs

sim-build: $(SIMULATOR)

$(SIMULATOR): $(SOURCES) $(CHECKS) $(BENCH_INCLUDES) $(shell find rtl -name '*.svh') tb/top.mk tb/verilated_objects.mk
	@mkdir -p $(BUILD)/verilator
	verilator --cc --exe --main $(OPTIONS) $(addprefix -I,$(INCLUDES)) -Itb/top --top-module card_tb -Mdir $(BUILD)/verilator \
	  -j $(JOBS) $(SOURCES) $(CHECKS) > $(BUILD)/verilator/build.log 2>&1 || { grep -E '%Error' $(BUILD)/verilator/build.log | head -40; exit 1; }
	cp $(OBJECTS_MK) $(BUILD)/verilator/
	$(if $(SIM_OBJECTS),python3 scripts/reuse_objects.py $(SIM_OBJECTS) $(BUILD)/verilator)
	$(MAKE) --no-print-directory -C $(BUILD)/verilator -f Vcard_tb.mk -f verilated_objects.mk -j $(JOBS) \
	  >> $(BUILD)/verilator/build.log 2>&1 || { grep -E 'error:' $(BUILD)/verilator/build.log | head -40; exit 1; }

sim-runs: $(addprefix $(BUILD)/runs/,$(addsuffix .rc,$(RUN_ORDER)))

# A run with FAIL_FAST is watched once a second. The first FAIL line ends it,
# and its stop file ends every other run of the regression.
$(BUILD)/runs/%.rc: $(SIMULATOR)
	@mkdir -p $(BUILD)/runs
	@run="$(filter $*:%,$(RUNS))"; fields=($${run//:/ }); log=$(BUILD)/runs/$*.log; \
	started=$$(date +%s); \
	$(SIMULATOR) +case=$${fields[1]} +scenario=$${fields[2]} $${fields[@]:3} > $$log 2>&1 & \
	simulator=$$!; \
	if [ -n "$(FAIL_FAST)" ]; then \
	  while kill -0 $$simulator 2> /dev/null; do \
	    if grep -qsE '^ *[0-9.]+ us FAIL ' $$log || [ -e $(STOP) ]; then kill $$simulator 2> /dev/null; break; fi; \
	    sleep 1; \
	  done; \
	fi; \
	wait $$simulator; status=$$?; echo $$status > $@; \
	echo $$(( $$(date +%s) - started )) > $(BUILD)/runs/$*.time; \
	[ -z "$(FAIL_FAST)" ] || [ $$status -eq 0 ] || \
	  if grep -qE '^ *[0-9.]+ us FAIL ' $$log || [ ! -e $(STOP) ]; then \
	    touch $(STOP); \
	    echo "run $* FAILED after $$(cat $(BUILD)/runs/$*.time) s: $$(grep -m1 -E ' FAIL |%Error' $$log || echo "exit status $$status")"; \
	    exit 1; \
	  else \
	    echo "run $* stopped after the failure of another run"; exit 1; \
	  fi

# Table of the run times, from the runs of a passing regression in BUILD
sim-times:
	@for name in $(RUN_NAMES); do [ "$$(cat $(BUILD)/runs/$$name.rc 2> /dev/null)" = 0 ] || { echo "run $$name has not passed in $(BUILD)/runs"; exit 1; }; done
	{ echo "# seconds of each run, written by make -f tb/top.mk sim-times"; \
	  for name in $(RUN_NAMES); do echo "$$name $$(cat $(BUILD)/runs/$$name.time)"; done; } > $(RUN_TIMES)

# Full-length runs, outside CI. Their cases take 8 to 9 MB each, so they
# are written into the build folder from the generator and its seed.
LONG_SEED ?= 1
LONG_JOBS ?= 3
LONG_RUNS := spread:plain single_session:plain hot_queues:plain mixed_rate:plain host_writes:host_writes \
             full_window:plain full_window_drops:plain lacs:plain l2tpv3_minimum:plain encapsulations:plain \
             l2tpv3_fragments:plain reassembly_lag_hash:plain reassembly_min_fragments:plain
LONG_NAMES := $(foreach run,$(LONG_RUNS),$(word 1,$(subst :, ,$(run))))
LONG_CASES := $(BUILD)/long/cases

sim-long: sim-build
	@rm -f $(BUILD)/long/*.log $(BUILD)/long/*.rc
	@$(MAKE) --no-print-directory -f tb/top.mk BUILD=$(BUILD) -j$(LONG_JOBS) sim-long-runs
	@passed=0; failed=0; \
	for name in $(LONG_NAMES); do \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/long/$$name.log | tail -1); \
	  if [ "$$(cat $(BUILD)/long/$$name.rc)" = 0 ] && [ "$${line##* passed, }" = "0 failed" ]; then \
	    passed=$$((passed + 1)); echo "long run $$name passed ($$line, $$(cat $(BUILD)/long/$$name.time) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "long run $$name FAILED ($${line:-no closing line}, $$(cat $(BUILD)/long/$$name.time) s), log $(BUILD)/long/$$name.log"; \
	  fi; \
	  grep -E 'long: |window: ' $(BUILD)/long/$$name.log | sed 's/^ *[0-9.]* us /    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

sim-long-runs: $(addprefix $(BUILD)/long/,$(addsuffix .rc,$(LONG_NAMES)))

$(LONG_CASES)/%/case.txt: tests/cases/long/make_long.py $(wildcard model/*.py)
	@mkdir -p $(LONG_CASES)
	python3 tests/cases/long/make_long.py --case $* --out $(LONG_CASES)/$* --seed $(LONG_SEED) > $(LONG_CASES)/$*.log

$(BUILD)/long/%.rc: $(SIMULATOR) $(LONG_CASES)/%/case.txt
	@run="$(filter $*:%,$(LONG_RUNS))"; fields=($${run//:/ }); \
	started=$$(date +%s); \
	$(SIMULATOR) +case=$(LONG_CASES)/$* +scenario=$${fields[1]} +long +seed=$(LONG_SEED) > $(BUILD)/long/$*.log 2>&1; \
	echo $$? > $@; \
	echo $$(( $$(date +%s) - started )) > $(BUILD)/long/$*.time

# Four-state run of the first frames of the smoke case. Every control output
# of card_top is checked for X and Z from 1 us after the board reset ends.
ICARUS      := iverilog -g2012 -DFOUR_STATE $(addprefix -I,$(INCLUDES)) -Itb/top -s card_tb
ICARUS_ARGS := +case=tests/cases/smoke +frames=3 +prefix +no_scrub_wait +timeout_us=150

sim-icarus:
	@mkdir -p $(BUILD)/icarus
	$(ICARUS) -o $(BUILD)/icarus/card_tb.vvp $(SOURCES) 2> $(BUILD)/icarus/build.log || { cat $(BUILD)/icarus/build.log; exit 1; }
	vvp -n $(BUILD)/icarus/card_tb.vvp $(ICARUS_ARGS) > $(BUILD)/icarus/run.log 2>&1; status=$$?; \
	  tail -20 $(BUILD)/icarus/run.log; [ $$status -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed$$' $(BUILD)/icarus/run.log

# The same run on a copy of card_top with host_irq_n unknown during the core
# reset and worker_led[0] unknown while lit. It passes when the pin check
# reports both outputs and nothing else fails.
FAULT_TOP := $(BUILD)/icarus-fault/card_top.sv

sim-icarus-fault:
	@mkdir -p $(BUILD)/icarus-fault
	sed -e 's/assign host_irq_n = !host_irq;/assign host_irq_n = core_reset ? 1'"'"'bx : !host_irq;/' \
	    -e 's/assign worker_led = {plls_locked, worker_light};/assign worker_led = {plls_locked, worker_light ? 1'"'"'bx : 1'"'"'b0};/' \
	    rtl/top/card_top.sv > $(FAULT_TOP)
	@[ "$$(diff rtl/top/card_top.sv $(FAULT_TOP) | grep -c '^>')" = 2 ] || { echo "fault lines not found in card_top.sv"; exit 1; }
	$(ICARUS) -o $(BUILD)/icarus-fault/card_tb.vvp $(MODELS) $(patsubst rtl/top/card_top.sv,$(FAULT_TOP),$(RTL)) $(BENCH) \
	  2> $(BUILD)/icarus-fault/build.log || { cat $(BUILD)/icarus-fault/build.log; exit 1; }
	vvp -n $(BUILD)/icarus-fault/card_tb.vvp $(ICARUS_ARGS) > $(BUILD)/icarus-fault/run.log 2>&1; status=$$?; \
	  grep -E 'FAIL|passed, ' $(BUILD)/icarus-fault/run.log; \
	  [ $$status -ne 0 ] && grep -qE '^[0-9]+ passed, 2 failed$$' $(BUILD)/icarus-fault/run.log && \
	  grep -q 'FAIL control output host_irq_n is' $(BUILD)/icarus-fault/run.log && \
	  grep -q 'FAIL control output worker_led is' $(BUILD)/icarus-fault/run.log

sim-misses:
	$(if $(strip $(MISSES)),@$(MAKE) --no-print-directory -f tb/top.mk BUILD=$(BUILD)/misses RUNS="$(MISSES)" sim,@echo "sim-misses: no run stands in MISSES")

sim-release:
	@$(MAKE) --no-print-directory -f tb/top.mk BUILD=$(BUILD) RUNS="$(RUNS) $(RELEASE_RUNS)" sim

# Board reset and core PLL lock loss stepped through the lookup pipeline,
# outside CI. Each point is one run of the reset case. The board reset moves by
# half a core cycle a point, and its sweep passes when every run passes and one
# lookup met the reset in each of its cycles 0 to 16. The lock loss moves by one
# osc_clk cycle, and its sweep passes when every run passes and each cycle 0 to
# 16 was met by some lookup.
SWEEP_JOBS   ?= 3
SWEEP_RESETS ?= board lock_loss
SWEEP_STEPS  ?= 81

sim-sweep: sim-build
	@mkdir -p $(BUILD)/sweep
	@status=0; \
	for reset in $(SWEEP_RESETS); do \
	  python3 scripts/reset_sweep.py --reset $$reset --simulator $(SIMULATOR) --case tests/cases/traffic/reset \
	    --work $(BUILD)/sweep/$$reset --jobs $(SWEEP_JOBS) --steps $(SWEEP_STEPS) | tee $(BUILD)/sweep/$$reset.txt; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# One copy of the RTL with a fault for every bound reset check, each enabled by
# +reset_fault=NAME. The power-up resets exercise every check within 70 us.
reset-faults:
	@mkdir -p $(BUILD)
	python3 scripts/reset_faults.py --work $(BUILD)/reset-faults --jobs $(JOBS) --expect-bound 64 \
	  --verilator="$(VERILATOR)" --includes="$(addprefix -I,$(INCLUDES) tb/top)" \
	  --models "$(MODELS)" --rtl "$(RTL)" --bench "$(BENCH) $(CHECKS)" \
	  +case=tests/cases/smoke +scenario=plain +timeout_us=70

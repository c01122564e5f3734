SHELL     := /bin/bash
BUILD     ?= /var/cache/fumaria/tb
JOBS      ?= 12
RTL       := $(shell scripts/rtl_files.sh)
INCLUDES  := $(sort $(dir $(shell find rtl -name '*.svh')))
MODELS    := tb/models/ecp5_sim.sv tb/models/sram_model.sv tb/models/qspi_host.sv tb/models/rgmii_phy.sv
BENCH     := tb/top/card_tb.sv
SOURCES   := $(MODELS) $(RTL) $(BENCH)

VERILATOR := verilator --binary --timing -O2 --timescale 1ns/1ps -Wno-fatal -Wno-SYMRSVDWORD -Wno-TIMESCALEMOD \
             -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-IMPLICITSTATIC
SIMULATOR := $(BUILD)/verilator/Vcard_tb

# run name, case directory, scenario and extra arguments of each CI run
RUNS := \
  smoke:tests/cases/smoke:plain \
  errors:tests/cases/errors:plain \
  minimum:tests/cases/minimum:plain \
  stalls:tests/cases/smoke:stalls \
  qspi_cut:tests/cases/mixed:qspi_cut \
  long_drops:tests/cases/directed/long_drops:plain \
  double_bit:tests/cases/directed/double_bit:interrupt \
  clock_stop:tests/cases/directed/clock_stop:clock_stop \
  tx_pll:tests/cases/directed/continue:tx_pll \
  core_pll:tests/cases/directed/restart:core_pll \
  board_reset:tests/cases/directed/restart:board_reset \
  reassembly:tests/cases/reassembly/plain:plain \
  reassembly_clock_stop:tests/cases/reassembly/clock_stop:clock_stop \
  reassembly_core_pll:tests/cases/reassembly/restart:core_pll

RUN_NAMES := $(foreach run,$(RUNS),$(word 1,$(subst :, ,$(run))))

.PHONY: sim sim-build sim-runs sim-icarus sim-icarus-fault

sim: sim-build
	@rm -f $(BUILD)/runs/*.log $(BUILD)/runs/*.rc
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

sim-build: $(SIMULATOR)

$(SIMULATOR): $(SOURCES) $(shell find rtl -name '*.svh') tb/top.mk
	@mkdir -p $(BUILD)/verilator
	$(VERILATOR) $(addprefix -I,$(INCLUDES)) --top-module card_tb -Mdir $(BUILD)/verilator -j $(JOBS) $(SOURCES) \
	  > $(BUILD)/verilator/build.log 2>&1 || { grep -E '%Error|error:' $(BUILD)/verilator/build.log | head -40; exit 1; }

sim-runs: $(addprefix $(BUILD)/runs/,$(addsuffix .rc,$(RUN_NAMES)))

$(BUILD)/runs/%.rc: $(SIMULATOR)
	@mkdir -p $(BUILD)/runs
	@run="$(filter $*:%,$(RUNS))"; fields=($${run//:/ }); \
	started=$$(date +%s); \
	$(SIMULATOR) +case=$${fields[1]} +scenario=$${fields[2]} $${fields[@]:3} > $(BUILD)/runs/$*.log 2>&1; \
	echo $$? > $@; \
	echo $$(( $$(date +%s) - started )) > $(BUILD)/runs/$*.time

# Four-state run of the first frames of the smoke case. Every control output
# of card_top is checked for X and Z from 1 us after the board reset ends.
ICARUS      := iverilog -g2012 -DFOUR_STATE $(addprefix -I,$(INCLUDES)) -s card_tb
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

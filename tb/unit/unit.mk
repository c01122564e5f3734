BUILD     ?= build/unit
VERILATOR := verilator --binary --timing -O2 -Wall -Wno-fatal -Wno-SYMRSVDWORD -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM
PKG       := rtl/common/steer_pkg.sv

framer_SOURCES := $(PKG) rtl/common/sync_fifo.sv rtl/buffer/packet_buffer.sv rtl/framer/framer.sv tb/unit/framer_tb.sv
framer_chain_SOURCES := $(PKG) rtl/common/sync_fifo.sv rtl/buffer/packet_buffer.sv rtl/framer/framer.sv tb/unit/framer_chain_tb.sv

register_bus_SOURCES := $(PKG) $(wildcard rtl/regbus/*.sv) tb/unit/ecp5_io_models.sv tb/unit/register_bus_tb.sv
register_bus_FLAGS   := --timescale 1ps/1ps

reorder_SOURCES := $(PKG) rtl/window/reorder_table.sv rtl/window/reorder_entry_ram.sv rtl/window/reorder_fifo.sv rtl/window/reorder_map_writes.sv \
  rtl/tagger/reorder_tagger.sv rtl/window/reorder_windows.sv rtl/window/reorder.sv tb/unit/reorder_tb.sv
reorder_FLAGS   := --timescale 1ns/1ps

reorder_map_writes_SOURCES := $(PKG) rtl/window/reorder_table.sv rtl/window/reorder_fifo.sv rtl/window/reorder_map_writes.sv \
  tb/unit/reorder_map_writes_tb.sv
reorder_map_writes_FLAGS   := --timescale 1ns/1ps

parser_SOURCES := $(PKG) rtl/parser/parser_fifo.sv rtl/parser/parser_store.sv rtl/parser/parser.sv rtl/parser/reassembly_unit.sv \
  tb/unit/parser_tb.sv
parser_FLAGS   := --timescale 1ns/1ps -MAKEFLAGS OPT_FAST=-O0 --build-jobs 4

reassembly_SOURCES := $(PKG) rtl/parser/reassembly_unit.sv tb/unit/reassembly_tb.sv
reassembly_FLAGS   := --timescale 1ns/1ps -CFLAGS -O0 --build-jobs 3

reassembly_unit_smoke_SOURCES := $(PKG) rtl/parser/reassembly_unit.sv tb/unit/reassembly_unit_smoke_tb.sv
# Verilator 5.046 splits the bench's initial process across functions and loses the
# trigger of its wait fork, so that process is kept in one function. Compiled without
# optimization, that function builds in half the time and the bench still runs in seconds.
reassembly_unit_smoke_FLAGS   := --timescale 1ns/1ps --output-split-cfuncs 0 -MAKEFLAGS OPT_FAST=-O0

secded_SOURCES := rtl/lookup/hsiao_pkg.sv tb/unit/secded_tb.sv

lookup_SOURCES := $(PKG) rtl/lookup/hsiao_pkg.sv rtl/lookup/error_injector.sv rtl/lookup/session_lookup.sv \
  rtl/lookup/sram_io.sv tb/unit/ecp5_io_models.sv tb/unit/sram_nbl_model.sv tb/unit/lookup_tb.sv
lookup_FLAGS   := --timescale 1ns/1ps

mac_SOURCES := $(PKG) rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/toggle_sync.sv \
  rtl/common/handshake_sync.sv rtl/common/async_fifo.sv rtl/mac/mac_pkg.sv rtl/mac/rgmii_rx.sv \
  rtl/mac/rgmii_tx.sv rtl/mac/clock_monitor.sv rtl/mac/access_mac.sv rtl/mac/worker_mac.sv tb/unit/mac_tb.sv
mac_FLAGS   := --timescale 1ns/1ps

rx_delay_SOURCES := $(PKG) $(wildcard rtl/regbus/*.sv) tb/models/ecp5_sim.sv tb/unit/rx_delay_tb.sv
rx_delay_FLAGS   := --timescale 1ns/1ps

register_reset_SOURCES := $(PKG) $(wildcard rtl/regbus/*.sv) tb/unit/register_reset_tb.sv
register_reset_FLAGS   := --timescale 1ns/1ps

async_fifo_SOURCES := rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv tb/unit/async_fifo_tb.sv
async_fifo_FLAGS   := --timescale 1ns/1ps

# the same bench on the fixed-latency read side of the transmit FIFOs
async_fifo_fixed_SOURCES := $(async_fifo_SOURCES)
async_fifo_fixed_FLAGS   := --timescale 1ns/1ps -GFIXED_LATENCY=1
async_fifo_fixed_TOP     := async_fifo

UNITS := framer framer_chain register_bus reorder reorder_map_writes parser reassembly reassembly_unit_smoke secded lookup mac async_fifo async_fifo_fixed rx_delay register_reset

.PHONY: all $(UNITS) lookup_unfenced reorder_unarmed reorder_bound_writes reassembly_early_handoff parser_faults
all: $(UNITS) lookup_unfenced reorder_unarmed reorder_bound_writes reassembly_early_handoff

$(UNITS):
	@mkdir -p $(BUILD)/$@
	$(VERILATOR) $($@_FLAGS) --top-module $(or $($@_TOP),$@)_tb -Mdir $(BUILD)/$@ $($@_SOURCES) > $(BUILD)/$@/build.log 2>&1 || { tail -50 $(BUILD)/$@/build.log; exit 1; }
	$(BUILD)/$@/V$(or $($@_TOP),$@)_tb

# The counterexample of the message model, run on a copy of the lookup unit
# whose host write no longer waits for the SRAM pipeline to drain. It passes
# only when the directed case of that counterexample fails.
UNFENCED := $(BUILD)/lookup_unfenced/session_lookup.sv

lookup_unfenced:
	@mkdir -p $(BUILD)/$@
	sed 's/assign host_load = host_state == HOST_WAIT \&\& host_write \&\& host_clear;/assign host_load = host_state == HOST_WAIT \&\& host_write;/' \
	  rtl/lookup/session_lookup.sv > $(UNFENCED)
	@[ "$$(diff rtl/lookup/session_lookup.sv $(UNFENCED) | grep -c '^>')" = 1 ] || { echo "host write fence not found in session_lookup.sv"; exit 1; }
	$(VERILATOR) $(lookup_FLAGS) --top-module lookup_tb -Mdir $(BUILD)/$@ $(patsubst rtl/lookup/session_lookup.sv,$(UNFENCED),$(lookup_SOURCES)) \
	  > $(BUILD)/$@/build.log 2>&1 || { tail -50 $(BUILD)/$@/build.log; exit 1; }
	timeout 900 $(BUILD)/$@/Vlookup_tb '+only=host write during a lookup' > $(BUILD)/$@/run.log 2>&1; \
	  grep -E 'fail: host write during lookup|passed, ' $(BUILD)/$@/run.log; \
	  grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(BUILD)/$@/run.log && grep -q 'fail: host write during lookup' $(BUILD)/$@/run.log

# The arming cases on a copy of the reorder windows whose reservations never
# write HOLE_ARM. The copy is built without the windows' assertions, so the
# testbench's own wait check has to find the fault, and the target passes only
# when arming_release_offsets and burst_all_queues fail on waits over the bound.
UNARMED := $(BUILD)/reorder_unarmed/reorder_windows.sv

reorder_unarmed:
	@mkdir -p $(BUILD)/$@
	sed "s/      arm_write <= arm_valid;/      arm_write <= 1'b0;/" rtl/window/reorder_windows.sv > $(UNARMED)
	@[ "$$(diff rtl/window/reorder_windows.sv $(UNARMED) | grep -c '^>')" = 1 ] || { echo "arming write not found in reorder_windows.sv"; exit 1; }
	$(VERILATOR) $(reorder_FLAGS) +define+SYNTHESIS --top-module reorder_tb -Mdir $(BUILD)/$@ \
	  $(patsubst rtl/window/reorder_windows.sv,$(UNARMED),$(reorder_SOURCES)) > $(BUILD)/$@/build.log 2>&1 || { tail -50 $(BUILD)/$@/build.log; exit 1; }
	timeout 300 $(BUILD)/$@/Vreorder_tb +test=arming > $(BUILD)/$@/run.log 2>&1; \
	  grep -E '^(pass|FAIL) |longest wait' $(BUILD)/$@/run.log; \
	  grep -q '^FAIL arming_release_offsets$$' $(BUILD)/$@/run.log && grep -q '^FAIL burst_all_queues$$' $(BUILD)/$@/run.log \
	    && grep -qE 'waited [0-9]+ cycles, bound' $(BUILD)/$@/run.log

# The in-order case on a copy of the reassembly unit that sends a completed
# datagram's hand-off while its last link still waits for link_ready. The copy
# is built without the unit's assertions, so the testbench's link table has to
# find the fault, and the target passes only when in_order fails on it.
EARLY := $(BUILD)/reassembly_early_handoff/reassembly_unit.sv

reassembly_early_handoff:
	@mkdir -p $(BUILD)/$@
	perl -0pe 's/(if \(walk_complete\) begin\n\s*)if \(!walk_stall\) begin(\n\s*segment_answer_valid)/$${1}if (1'"'"'b1) begin$${2}/' \
	  rtl/parser/reassembly_unit.sv > $(EARLY)
	@[ "$$(diff rtl/parser/reassembly_unit.sv $(EARLY) | grep -c '^>')" = 1 ] || { echo "hand-off wait not found in reassembly_unit.sv"; exit 1; }
	$(VERILATOR) $(reassembly_FLAGS) +define+SYNTHESIS --top-module reassembly_tb -Mdir $(BUILD)/$@ \
	  $(patsubst rtl/parser/reassembly_unit.sv,$(EARLY),$(reassembly_SOURCES)) > $(BUILD)/$@/build.log 2>&1 || { tail -50 $(BUILD)/$@/build.log; exit 1; }
	timeout 300 $(BUILD)/$@/Vreassembly_tb +test=in_order > $(BUILD)/$@/run.log 2>&1; \
	  grep -E '^(pass|FAIL) |taken in the cycle of the hand-off' $(BUILD)/$@/run.log | head -3; \
	  grep -q '^FAIL in_order' $(BUILD)/$@/run.log && grep -q 'taken in the cycle of the hand-off' $(BUILD)/$@/run.log

# The wait bound cases again, with a map write of a studied queue in every
# write slot at the register bus rate that a case leaves free.
reorder_bound_writes: reorder
	$(BUILD)/reorder/Vreorder_tb +test=bound_rerun +bound_writes > $(BUILD)/reorder/bound_writes.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL) |longest wait|passed, ' $(BUILD)/reorder/bound_writes.log; exit $$status

# The planted faults of the parser's fragment path, each in a copy of the parser built without its
# assertions; passes only when parser_tb fails on every one. Not part of all, it takes about 40 minutes.
parser_faults:
	BUILD=$(BUILD) tb/unit/parser_faults.sh

BUILD ?= ../build/model
THREADS ?= 3
RUN := THREADS=$(THREADS) ./run.sh $(BUILD)
RUN_ONE_THREAD := THREADS=1 ./run.sh $(BUILD)

# two runs at a time, three verifier threads each
MAKEFLAGS += -j2

MESSAGES := messages-window messages-window-drain messages-host messages-remap \
  messages-reassembly messages-reassembly-drain
RELEASE := release-one-queue release-one-queue-map release-two-queues release-two-queues-map \
  release-give-way release-urgent release-urgent-map release-two-queues-urgent
COUNTEREXAMPLES := messages-slot-compare messages-host-unordered messages-remap-unfenced \
  messages-remap-passed-fence messages-reassembly-refusal release-no-forwarding \
  release-no-wake-on-mark release-urgent-no-busy-check release-no-arming release-tail-at-pick \
  release-picks-keep-tail release-arming-loses release-early-arming release-stage-waits \
  release-sweeper-served

.PHONY: all start messages release counterexamples clean $(MESSAGES) $(RELEASE) $(COUNTEREXAMPLES)

all: messages release counterexamples

messages: $(MESSAGES)
release: $(RELEASE)
counterexamples: $(COUNTEREXAMPLES)

start:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/results.txt

$(MESSAGES) $(RELEASE) $(COUNTEREXAMPLES): | start

messages-window:
	$(RUN) $@ messages.m pass DRAIN_CHECK=false
messages-window-drain:
	$(RUN) $@ messages.m pass CELLS=2 FRAME_CELLS=1
messages-host:
	$(RUN) $@ messages.m pass PARSERS=1 HOST_WRITES=true
messages-remap:
	$(RUN) $@ messages.m pass PARSERS=1 REMAP=true PORTS=2
messages-reassembly:
	$(RUN) $@ messages.m pass REASSEMBLY=true DRAIN_CHECK=false CELLS=2 FRAME_CELLS=2
messages-reassembly-drain:
	$(RUN) $@ messages.m pass REASSEMBLY=true CELLS=2 FRAME_CELLS=1

release-one-queue:
	$(RUN) $@ release.m pass MAP_WRITES=false
release-one-queue-map:
	$(RUN) $@ release.m pass SEQS=4
release-two-queues:
	$(RUN) $@ release.m pass QUEUES=2 SEQS=4 MAP_WRITES=false DROPS=false HOLES=false
release-two-queues-map:
	$(RUN) $@ release.m pass QUEUES=2 WINDOW=1 SEQS=2 HOLES=false
release-give-way:
	$(RUN) $@ release.m pass SEQS=4 GIVE_WAY=true
release-urgent:
	$(RUN) $@ release.m pass SEQS=4 URGENT_FIFO=true MAP_WRITES=false SWEEP_CHECK=true
release-urgent-map:
	$(RUN) $@ release.m pass SEQS=4 URGENT_FIFO=true DROPS=false
release-two-queues-urgent:
	$(RUN) $@ release.m pass QUEUES=2 WINDOW=1 SEQS=2 URGENT_FIFO=true MARKS=false MAP_QUEUES=1

UNARMED := a reserved head out of every run and pick is armed with its own stamp

# each of these runs must find its counterexample; one thread gives the
# shortest trace and the same first error every time
messages-slot-compare:
	$(RUN_ONE_THREAD) $@ messages.m "second verdict for an entry" FULL_SEQ_COMPARE=false
messages-host-unordered:
	$(RUN_ONE_THREAD) $@ messages.m "word 3 written from a context the host has replaced" PARSERS=1 HOST_WRITES=true HOST_WAITS=false
messages-remap-unfenced:
	$(RUN_ONE_THREAD) $@ messages.m "frame sent after a newer frame of its queue" PARSERS=1 REMAP=true PORTS=2 FENCE=FENCE_NONE
messages-remap-passed-fence:
	$(RUN_ONE_THREAD) $@ messages.m "frame sent after a newer frame of its queue" PARSERS=1 REMAP=true PORTS=2 FENCE=FENCE_PASSED EPOCHS=16
messages-reassembly-refusal:
	$(RUN_ONE_THREAD) $@ messages.m "every allocated cell has exactly one owner" REASSEMBLY=true REFUSAL_FREES=false CELLS=2 FRAME_CELLS=1
release-no-forwarding:
	$(RUN_ONE_THREAD) $@ release.m "release misses an accepted end report" FORWARD=false
release-no-wake-on-mark:
	$(RUN_ONE_THREAD) $@ release.m "no wakeup is lost" WAKE_ON_MARK=false
release-urgent-no-busy-check:
	$(RUN_ONE_THREAD) $@ release.m "urgent pick of a busy queue" SEQS=4 URGENT_FIFO=true BUSY_CHECK=false
release-no-arming:
	$(RUN_ONE_THREAD) $@ release.m "$(UNARMED)" SEQS=4 ARMING=false
release-tail-at-pick:
	$(RUN_ONE_THREAD) $@ release.m "$(UNARMED)" SEQS=4 TAIL_EACH_DECISION=false
release-picks-keep-tail:
	$(RUN_ONE_THREAD) $@ release.m "$(UNARMED)" SEQS=4 PICKS_TAKE_RESERVATIONS=false
release-arming-loses:
	$(RUN_ONE_THREAD) $@ release.m "$(UNARMED)" SEQS=4 ARMING_WINS=false
release-early-arming:
	$(RUN_ONE_THREAD) $@ release.m "$(UNARMED)" SEQS=4 ARM_DELAY=2
release-stage-waits:
	$(RUN_ONE_THREAD) $@ release.m "held staged queue blocks the urgent picks" SEQS=4 URGENT_FIFO=true PASS_OVER=false
release-sweeper-served:
	$(RUN_ONE_THREAD) $@ release.m "sweeper reports a served entry" SEQS=4 URGENT_FIFO=true MAP_WRITES=false SWEEP_CHECK=true SWEEP_SKIPS_RUNS=false

clean:
	rm -rf $(BUILD)

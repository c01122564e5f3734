BUILD ?= ../build/model
THREADS ?= 3
RUN := THREADS=$(THREADS) ./run.sh $(BUILD)
RUN_ONE_THREAD := THREADS=1 ./run.sh $(BUILD)

# two runs at a time, three verifier threads each
MAKEFLAGS += -j2

MESSAGES := messages-window messages-window-drain messages-host messages-remap \
  messages-reassembly messages-reassembly-drain
REASSEMBLY := reassembly-fragments reassembly-first-cells reassembly-datagrams reassembly-shared
RELEASE := release-one-queue release-one-queue-map release-two-queues release-two-queues-map \
  release-give-way release-urgent release-urgent-map release-two-queues-urgent
REASSEMBLY_COUNTEREXAMPLES := reassembly-pair-open reassembly-reuse-pending \
  reassembly-early-handoff reassembly-early-free reassembly-first-whole reassembly-session-at-open \
  reassembly-link-first-cell reassembly-link-report-order reassembly-bad-segment-twice \
  reassembly-parser-passes reassembly-result-late reassembly-held-kept \
  reassembly-dropped-segment-kept reassembly-free-at-timer reassembly-free-at-timer-drain \
  reassembly-refusal reassembly-pending-overlap
COUNTEREXAMPLES := messages-slot-compare messages-host-unordered messages-remap-unfenced \
  messages-remap-passed-fence messages-reassembly-refusal release-no-forwarding \
  release-no-wake-on-mark release-urgent-no-busy-check release-no-arming release-tail-at-pick \
  release-picks-keep-tail release-arming-loses release-early-arming release-stage-waits \
  release-sweeper-served $(REASSEMBLY_COUNTEREXAMPLES)

.PHONY: all start messages reassembly release counterexamples reassembly-counterexamples clean \
  $(MESSAGES) $(REASSEMBLY) $(RELEASE) $(COUNTEREXAMPLES)

all: messages reassembly release counterexamples

messages: $(MESSAGES)
reassembly: $(REASSEMBLY)
release: $(RELEASE)
counterexamples: $(COUNTEREXAMPLES)
reassembly-counterexamples: $(REASSEMBLY_COUNTEREXAMPLES)

start:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/results.txt

$(MESSAGES) $(REASSEMBLY) $(RELEASE) $(COUNTEREXAMPLES): | start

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

reassembly-fragments:
	$(RUN) $@ reassembly.m pass DUPLICATES=true LIMIT_DROPS=true DRAIN_CHECK=true
reassembly-first-cells:
	$(RUN) $@ reassembly.m pass FIRST_CELLS=2 CELLS=4 DUPLICATES=true DRAIN_CHECK=true
reassembly-datagrams:
	$(RUN) $@ reassembly.m pass DATAGRAMS=2 FRAGMENTS=2 SHARED=0 DRAIN_CHECK=true
reassembly-shared:
	$(RUN) $@ reassembly.m pass DATAGRAMS=2 FRAGMENTS=2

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

UNLINKED := walk follows a link not yet written
OWNED := cells of each owner match its count

reassembly-pair-open:
	$(RUN_ONE_THREAD) $@ reassembly.m "one entry per datagram" ONE_JOB=false
reassembly-reuse-pending:
	$(RUN_ONE_THREAD) $@ reassembly.m "segment report that its entry does not expect" REUSE_WAITS_FOR_SEGMENTS=false DATAGRAMS=2 FRAGMENTS=2 SHARED=0
reassembly-early-handoff:
	$(RUN_ONE_THREAD) $@ reassembly.m "$(UNLINKED)" HANDOFF_AFTER_LINKS=false
reassembly-early-free:
	$(RUN_ONE_THREAD) $@ reassembly.m "$(UNLINKED)" FREE_AFTER_LINKS=false
reassembly-first-whole:
	$(RUN_ONE_THREAD) $@ reassembly.m "fragment stored whole while the unit could take it" FIRST_FRAGMENT_JOINS=false
reassembly-session-at-open:
	$(RUN_ONE_THREAD) $@ reassembly.m "datagram tagged as its first fragment did not ask" SESSION_FROM_FIRST=false
reassembly-link-first-cell:
	$(RUN_ONE_THREAD) $@ reassembly.m "$(UNLINKED)" LINK_FROM_LAST_CELL=false FIRST_CELLS=2 CELLS=4
reassembly-link-report-order:
	$(RUN_ONE_THREAD) $@ reassembly.m "chain does not hold the datagram in offset order" LINK_IN_OFFSET_ORDER=false
reassembly-bad-segment-twice:
	$(RUN_ONE_THREAD) $@ reassembly.m "$(OWNED)" BAD_SEGMENT_ONCE=false
reassembly-parser-passes:
	$(RUN_ONE_THREAD) $@ reassembly.m "datagram tagged after a later frame of its port" PARSER_WAITS=false
reassembly-result-late:
	$(RUN_ONE_THREAD) $@ reassembly.m "second datagram result before the first was counted" RESULT_BEFORE_REQUEST=false
reassembly-held-kept:
	$(RUN_ONE_THREAD) $@ reassembly.m "held cells are the cells reported in open entries" HELD_AT_DROP=false
reassembly-dropped-segment-kept:
	$(RUN_ONE_THREAD) $@ reassembly.m "$(OWNED)" DROPPED_SEGMENT_FREED=false
reassembly-free-at-timer:
	$(RUN_ONE_THREAD) $@ reassembly.m "deadlock" FREE_AT_LAST_SEGMENT=false
reassembly-free-at-timer-drain:
	DEADLOCK=off $(RUN_ONE_THREAD) $@ reassembly.m "liveness property \"all traffic can drain\" violated" FREE_AT_LAST_SEGMENT=false DRAIN_CHECK=true
reassembly-refusal:
	$(RUN_ONE_THREAD) $@ reassembly.m "$(OWNED)" REFUSAL_FREES=false
reassembly-pending-overlap:
	$(RUN_ONE_THREAD) $@ reassembly.m "second segment for one offset" OVERLAP_WITH_PENDING=false DUPLICATES=true

clean:
	rm -rf $(BUILD)

BUILD ?= ../build/model
RUN := ./run.sh $(BUILD)
RUN_ONE_THREAD := THREADS=1 ./run.sh $(BUILD)

.PHONY: all messages release counterexamples clean

all: messages release counterexamples

messages:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/results.txt
	$(RUN) messages-window messages.m pass DRAIN_CHECK=false
	$(RUN) messages-window-drain messages.m pass CELLS=2 FRAME_CELLS=1
	$(RUN) messages-host messages.m pass PARSERS=1 HOST_WRITES=true
	$(RUN) messages-remap messages.m pass PARSERS=1 REMAP=true PORTS=2
	$(RUN) messages-reassembly messages.m pass REASSEMBLY=true DRAIN_CHECK=false CELLS=2 FRAME_CELLS=2
	$(RUN) messages-reassembly-drain messages.m pass REASSEMBLY=true CELLS=2 FRAME_CELLS=1

release:
	$(RUN) release-one-queue release.m pass
	$(RUN) release-two-queues release.m pass QUEUES=2 SEQS=4 HOLD=false DROPS=false HOLES=false
	$(RUN) release-give-way release.m pass SEQS=4 GIVE_WAY=true

# each of these runs must find its counterexample; one thread gives the
# shortest trace and the same first error every time
counterexamples:
	$(RUN_ONE_THREAD) messages-slot-compare messages.m "second verdict for an entry" FULL_SEQ_COMPARE=false
	$(RUN_ONE_THREAD) messages-host-unordered messages.m "word 3 written from a context the host has replaced" PARSERS=1 HOST_WRITES=true HOST_WAITS=false
	$(RUN_ONE_THREAD) messages-remap-unfenced messages.m "frame sent after a newer frame of its queue" PARSERS=1 REMAP=true PORTS=2 FENCE=FENCE_NONE
	$(RUN_ONE_THREAD) messages-remap-passed-fence messages.m "frame sent after a newer frame of its queue" PARSERS=1 REMAP=true PORTS=2 FENCE=FENCE_PASSED EPOCHS=16
	$(RUN_ONE_THREAD) messages-reassembly-refusal messages.m "every allocated cell has exactly one owner" REASSEMBLY=true REFUSAL_FREES=false CELLS=2 FRAME_CELLS=1
	$(RUN_ONE_THREAD) release-no-forwarding release.m "release misses an accepted end report" FORWARD=false
	$(RUN_ONE_THREAD) release-no-wake-on-mark release.m "no wakeup is lost" WAKE_ON_MARK=false

clean:
	rm -rf $(BUILD)

Protocol Models
===============

The ordering and ownership rules of the steering path are checked with three
Murphi models before and alongside their RTL. The message model follows the
messages among parsers, tagger, lookup, reorder windows, hole timer, framers,
free list and host, with the delays that the design allows. The reassembly
model follows the messages between the parsers and the reassembly unit of
release 1.3, and those of the unit with the packet buffer and the tagger. The
release model follows the release scheduler of the reorder windows cycle by
cycle, with the tables, stalls and bypass that the reorder window
specification states. All are checked with Rumur, whose generated verifier is compiled with
``cc -O2 -mcx16``. ``make model`` runs every configuration below, two at a
time with three verifier threads each, and fails when a configuration errors,
does not finish within 300 s, or does not give its expected result. A run that
is stopped at 300 s is a failure, whatever it had explored. It is not part of
CI.

.. code-block:: sh

   make model
   make -C models messages BUILD=/path/to/build
   make -C models reassembly reassembly-counterexamples BUILD=/path/to/build

Each run writes its verifier, log and a line of ``results.txt`` into the build
folder. A configuration is the model file with some of its constants replaced
by ``models/run.sh``.

Message model
-------------

The model in ``models/messages.m`` has one rule per message delivery or local
step, so every interleaving of deliveries is explored. A parser asks the tagger
for a tag, takes Grant or Refuse, writes cells taken from the free list, reacts
to a drop notice, and sends its end report with its chain. The window answers
Accepted, which passes the chain to the window, or Stale, after which the
parser frees the chain. A lookup request enters the SRAM pipeline and completes
with a good or drop verdict at any later time. Its verdict is applied to the
window and its drop notice to the parser writing that frame in the same step.
A ready head is released to the descriptor queue of its port, a dropped head is
released at once and frees its chain when the end report was accepted, and the
hole timer may release any head that is neither ready nor dropped at any time.
The framer checks the epoch, reads the chain and frees it, and the transmit
FIFO sends at any later time, which covers PAUSE of any length. The host may
write a context and remap a queue at any time its rules allow.

With ``REASSEMBLY`` set, an idle parser may also open a reassembly. It then
takes cells before it has a sequence number, which no other frame does, drops
the reassembly and frees its cells at any time (timer, order error, cell limit,
bad fragment or no free cell), or asks for the tag once it holds a cell. On
Refuse it frees the chain. On the grant the chain becomes the granted frame's,
the parser writes no further cell (only word 0 of the first), and the frame
continues as any other, drop notice and end report included. In release 1.3
this phase stands for the whole reassembly as the window sees it: cells taken
without a sequence number, freed at any time, and handed to the parser of
completion, which asks for the tag. The messages inside the reassembly are
checked by the reassembly model below.

A message that a state does not expect stops the run with an assertion: a second
verdict or end report for an entry, or a verdict or end report that misses the
slot of an outstanding entry. The model keeps a ghost record of every tagged
frame (its verdict, its end report and whether a newer frame of its queue has
been sent) and of the frame each cell was written for.

.. list-table:: Properties of the message model
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Check
   * - Order
     - No worker port sends a frame after a newer frame of its queue.
   * - Single outcome
     - Every tagged frame ends exactly once, sent or dropped (verdict, bad end
       report, hole timer, fence, stale epoch or tail drop). A second outcome
       stops the run.
   * - Right marks
     - A released entry carries the verdict and end report of its own frame,
       and the framer reads only cells written for the frame of its descriptor.
   * - Ownership
     - Every allocated cell is held by exactly one owner (parser, window entry
       or descriptor), and a free of a free cell stops the run.
   * - No leak
     - When every unit is idle, every cell is free.
   * - Context
     - No word 3 write built from old words lands after a host context write.
   * - Progress
     - While any frame is outstanding some step can move it (invariant), no
       state is stuck (deadlock detection), and, in the drain configuration,
       the idle state can be reached from every state (liveness).

Sequence numbers are counted modulo 4 for a window of 2 entries, so slots are
reused and the full sequence number differs from the slot number. A sequence
number is granted again only when no frame, message or parser still refers to
its previous holder, which the 16-bit sequence number guarantees in the design.
The parsers and cells are symmetric (scalarsets).

.. list-table:: Configurations of the message model
   :header-rows: 1
   :widths: 20 56 14 10

   * - Run
     - Size and content
     - States
     - Time (s)
   * - messages-window
     - 2 parsers, 1 queue, window 2, 3 cells, frames of 1 or 2 cells, session
       and exception frames, 1 worker port. Safety properties and progress
       invariant.
     - 3,447,784
     - 181
   * - messages-window-drain
     - As messages-window with 2 cells and frames of one cell, with the drain
       liveness check.
     - 1,108,576
     - 94
   * - messages-host
     - 1 parser, host context writes against lookups in the SRAM pipeline.
     - 256,380
     - 25
   * - messages-remap
     - 1 parser, 2 worker ports, descriptor queue and transmit FIFO of one
       entry each, map epoch of one bit, queue remap at any time, with the
       two-phase fence described under the decisions below.
     - 640,672
     - 58
   * - messages-reassembly
     - As messages-window with reassemblies, 2 cells and frames and datagrams
       of up to 2 cells.
     - 4,071,300
     - 186
   * - messages-reassembly-drain
     - As messages-reassembly with frames of one cell, with the drain liveness
       check.
     - 2,427,632
     - 211

The states and times of the message model are those of the ``make model``
run at commit 505d1aa in the run record ``runs/model-urgent-2026-12-21.md``.
They are verifier times with three verifier threads, two runs at a time, on the
15-core machine at a load average of 28 to 41 from other jobs. The verifiers of
runs that must pass are generated without scalarset schedules and without
packed state, which changes no result and only makes the traces of a failure
harder to read. Repeated at commit dfb2aae at a load average of 41 to 44, the
same runs gave the same states, and the four longest took 229 to 244 s.

Reassembly model
----------------

The model in ``models/reassembly.m`` follows the reassembly unit of release
1.3 with two access ports, one own entry for each port and at most one shared
entry. It has one rule per message delivery or local step, as the message
model has. The network sends the fragments of a datagram in any order, each to
either port, and a datagram starts again once nothing of it is left in the
card. A parser sends a request for every fragment and waits for the answer.
On Store it takes free cells for its segment, linking them as it appends
them, and reports the segment good or bad at any time (a bad report stands for
a MAC error, a short fragment, a flush by a receive reset, no free cell and
the cell limit). It then waits for the segment answer. On a hand-off it asks
the tagger, which grants or refuses. A grant passes the chain to the window,
whose framer walks and frees it later, and a refusal makes the parser free
the chain. Either way the parser sends one datagram result.

The unit serves one job at a time: a request, a segment report, a datagram
result or a timer expiry. A request is decided on the entry table as the
previous job left it, by the rules of the interface between parsers and unit
(match against open and dropped entries, then the own free entry, a free
shared entry, the own dropped entry and a dropped shared entry without a
pending segment, else Whole). The checks of a request are reduced to an
overlap with any answered segment of the same offset and the unfragmented
length check, which a datagram fails or passes as a whole. A completion or a
drop that has segments to link or free keeps the unit busy until its last
link write and free request are issued. The link writes and the free
requests go through one register each, which the packet buffer and the free
list take at any later time. The timer of an entry may end at any time while
the unit is idle, which covers every timeout and every order of expiry and
completion.

Every cell carries a ghost record of its owner (storing parser, entry, free
request, parser of the hand-off, window), its datagram, its fragment and its
place in the segment. Ownership moves with the records of the units, never
along the links, and only the walks of the free list, of a refusal and of the
framer follow the links, as the hardware does.

.. list-table:: Properties of the reassembly model
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - One entry
     - No two open or dropped entries hold the same key.
   * - Expected reports
     - A segment report finds its entry open or dropped, with the same key and
       a pending segment of that parser at that offset. No entry holds two
       segments of one offset.
   * - Ownership
     - The cells of every owner are exactly its count (segment being stored,
       reported segments of each entry, the free request, the chain of the
       hand-off, each datagram in the window), so no cell is freed twice or
       lost. A walk that reaches a cell of another owner stops the run.
   * - Held cells
     - ``held_cells`` of each port equals the cells it has reported in open
       entries.
   * - Links
     - No walk follows a link that the packet buffer has not taken.
   * - Data
     - The hand-off names the first cell of offset 0, and the framer reads
       every fragment of the datagram in offset order, each cell once.
   * - Whole
     - A fragment is answered Whole only when no entry matches it and none can
       be taken.
   * - Class
     - A datagram is tagged as its offset 0 fragment asked (session or
       exception), whatever fragment opened the entry.
   * - Order
     - No frame of the completing port is tagged between the completing
       segment report and the hand-off.
   * - Results
     - No datagram result arrives while the previous one of its parser waits
       to be counted.
   * - Progress
     - No state is stuck (deadlock detection), and, in the drain
       configurations, the state with no datagram in the card can be reached
       from every state (liveness).

Cover properties require each passing run to reach two requests of one new
datagram waiting on both ports, a segment reported to a dropped entry and to
an expired entry, a bad segment report for a datagram opened on the other
port, a hand-off waiting for the last link write, and a non-session datagram
whose offset 0 fragment arrived last going to the tagger as an exception.

.. list-table:: Configurations of the reassembly model
   :header-rows: 1
   :widths: 22 54 14 10

   * - Run
     - Size and content
     - States
     - Time (s)
   * - reassembly-fragments
     - 2 ports, 3 entries (one own each and one shared), 1 datagram of 3
       fragments, 3 cells, one duplicate fragment, session and non-session
       datagrams, length check drops, drain check.
     - 407,005
     - 19
   * - reassembly-first-cells
     - As reassembly-fragments with a first segment of 2 cells and 4 cells,
       without length check drops.
     - 338,133
     - 22
   * - reassembly-datagrams
     - 2 ports, own entries only, 2 datagrams of 2 fragments, 3 cells, no
       duplicate, drain check. Whole answers and the reuse of dropped entries
       are reached here.
     - 971,307
     - 41
   * - reassembly-shared
     - As reassembly-datagrams with the shared entry and without the drain
       check.
     - 3,600,611
     - 83

The states and times are those of the run record
``runs/model-reassembly-1.3-2026-12-23.md``, with three verifier threads and
one run at a time, at load averages of 15 to 22 from other jobs.

Release pipeline model
----------------------

The model in ``models/release.m`` has a single rule, one ``core_clk`` cycle.
Its parameters are the inputs of the cycle: a mark entering M0, a reservation,
a report from the hole sweeper, a map write that starts or ends its hold, a
read that gives way, and the expiry that a second-look read registers. An
input that a configuration switches off takes only the value zero, so the
verifier builds no rule instance for it. Every register of the stages below is
state, and the next state is computed from the present one as the hardware
does.

.. list-table:: Modelled stages
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Modelled behaviour
   * - P0 to P4
     - Round robin within groups over WAKE and not BUSY less the queue in P2
       and the held queue, round robin between groups less the groups of the
       picks in P2 and P3, no pick without space for the FIFO and the picks in
       P2 to P4, both pointers moved in P2, table read in P3 with WAKE cleared
       and BUSY set unless WAKE is set in the same cycle, push in P4 into the
       four-entry pick FIFO, whose registered head can be taken two cycles
       after the push.
   * - Pick reservations
     - The P3 read takes a reservation of its queue made in the same cycle.
       A reservation in cycle *c* reaches the picks of its queue in the pick
       FIFO and its head register at the end of *c* + 1.
   * - A and B
     - Two threads on alternate phases. Pop of the pick FIFO, read of
       ``{queue, h}`` returning the memory as written up to the previous cycle,
       capture of the M3 write of the same address in the read cycle (the
       read-back bypass), ``reserved`` from the pick for the first read and
       from TAIL_D read in the previous decision for every later read, a read
       of the held queue made as under hold, decision to release, take a second
       look, or end the run, end of run taking effect two cycles after the
       read.
   * - W
     - HEAD written in the cycle after the decision and visible one cycle later.
   * - M1 to M4
     - HEAD_M read and window test in M1, release records of the two previous
       decisions in M2, the previous decision in M3 with the entry write and
       WAKE set in the next cycle, and the decision of the M3 cycle for the
       answer.
   * - T3 and T4
     - Reservation held off while M3 holds a mark, clearing the entry and
       setting WAKE in the next cycle. The entry is compared with the head
       after every release decided up to the cycle of the reservation, and
       when they are equal HOLE_ARM is written three cycles after the
       reservation.
   * - HOLE
     - HOLE_RUN (armed flag and entry) written by the end of a run, HOLE_ARM
       (entry) written by the reservation, and LAST, which names the table
       written last and HOLE_ARM when both write the queue in one cycle. The
       word of the table that LAST does not name is undefined. The entry
       stands for its tagging time.
   * - Map sequencer
     - The held queue register, loaded for step 0 and cleared after step 7.
       A hold may start in any cycle after the cycle that follows the last
       hold and may last any number of cycles.
   * - Hole sweeper
     - A report of an armed queue in any cycle in which its URGENT bit and its
       urgent run are clear. With ``URGENT_FIFO`` the report sets URGENT and
       pushes the queue into the urgent FIFO. Without it the report sets WAKE,
       and any pick order that a sweeper wake in some cycle gives is explored.
       With ``SWEEP_CHECK`` the sweeper is modelled as the design has it. The
       words of a queue are read in any cycle *n* - 1 in which they are armed
       and no earlier check of the queue is still on its way, and the check in
       *n* finds them expired. The report is dropped when the queue has URGENT
       set or is in an urgent run in *n*, or when in *n* - 1, *n* or *n* + 1
       the queue is armed by a reservation, its HOLE_RUN word is written by
       the end of a run that released an entry, or a thread whose run has
       released an entry holds it. Otherwise the queue is pushed and URGENT is
       set in *n* + 2.
   * - Urgent stage
     - With ``URGENT_FIFO`` only. The urgent FIFO of ``QUEUES`` entries and the
       retry FIFO of four, each with its registered head, the mask register,
       the staged queue with its registered free flag, which is cleared while
       the queue is BUSY, held or in a pick in P2 or P3, and its registered
       held flag, and the park register with its own registered held flag. A
       staged queue found held moves into the park register in the next
       cycle, and the stage takes, in this order, the parked queue once its
       flag shows the hold ended, the retry FIFO and the mask register. A
       parked queue whose hold has ended and a staged queue found held are
       exchanged. An urgent pick is made when the staged queue is free, no
       ordinary pick is in P2 and no ordinary pick is due, which it is after
       three urgent picks while a group has an eligible queue. Ordinary picks
       are made only when due while urgent work waits. P0 leaves out URGENT
       queues, P3 clears URGENT and sets the urgent-run flag, and an urgent run
       ended by the hold of its queue sets URGENT and pushes the queue into the
       retry FIFO.
   * - Giving way
     - Without ``URGENT_FIFO``, a read of a thread in any cycle can be made as
       under hold without stopping pops and picks, which covers an ordinary
       run that gives way to an urgent queue and an urgent run that stops
       behind its first young release (release-give-way). With
       ``URGENT_FIFO`` an ordinary read gives way while any URGENT bit is set
       or urgent work waits, as the registered flag of the design says, and an
       urgent read after a release gives way when the input says that the
       released entry had not expired.

The model checks that every release of a queue has the next sequence number
and a reserved entry, that a ready entry is never released as dropped or as a
hole, that every release decides on exactly the marks accepted before it (so a
chain whose end report was accepted is always passed on or freed), that every
mark answer agrees with the entry, that no queue is picked while BUSY or owned
by both threads, that a pick carries the current head, and that a head which
is ready or dropped always has WAKE, BUSY or URGENT set or a set of WAKE on its
way (no wakeup is lost). With map writes it checks that no release of the held
queue is decided and no pick of it is made in P1 in steps 1 to 8, so every
descriptor of the queue released before the remap reads the old MAP word and
every later one the new word. With the urgent FIFO it also checks that an
urgent pick is never made of a queue that is BUSY or in P2 or P3, that a queue
waits for exactly one urgent pick while its URGENT bit is set (in the urgent
FIFO, the stage, the park register, the retry FIFO or a pick on its way), so
URGENT is never lost, that neither FIFO nor the park register overflows, and
that a held queue stays staged for at most two cycles. The stage holds one
queue, so the last property means that a held staged queue never keeps the
urgent picks of other queues waiting longer than the registered compare. With
the exact sweeper it checks that no report is made for an entry that was
released before its check.

The arming path is checked by one invariant. For every queue that is neither
BUSY nor in a pick in P2 or P3, a reserved head is armed with its own entry,
or its arming write is in flight, and an armed word holds the head. The
arming write is in flight for three cycles, so the head is armed from the
fourth cycle after its reservation or after the end of the run that stopped
at it, as the specification states.

Cover properties require the runs to reach a staged urgent queue that is BUSY,
a held staged queue in the park register, an urgent pick of another queue
while a held queue is parked (two-queue run), and an arming write in the cycle
of an end of run of its queue. A cover that is not reached fails the run. The
release rule is enabled in every state, so deadlock detection adds nothing
here, and progress rests on the invariants on WAKE and URGENT and on the
property of the held staged queue.

Sequence numbers are shifted by a multiple of the window after every cycle so
that the next release of each queue lies in the first slot group. Every
comparison is modular, so this merges states without changing behaviour, and
the traces show the shifted numbers. A sequence number is reserved only while
every outstanding mark of the queue stays at least a window behind the head in
modular terms. The count of sequence numbers must be a multiple of the window.

.. list-table:: Configurations of the release model
   :header-rows: 1
   :widths: 22 54 14 10

   * - Run
     - Size and content
     - States
     - Time (s)
   * - release-one-queue
     - 1 queue, window 2, sequence numbers modulo 6, good and bad end reports,
       hole expiry, hole sweeper, arming, no map write.
     - 1,778,992
     - 64
   * - release-one-queue-map
     - As release-one-queue with map writes, sequence numbers modulo 4.
     - 309,360
     - 15
   * - release-two-queues
     - 2 queues in two groups of one, window 2, sequence numbers modulo 4, good
       end reports only, no hole expiry, so neither HOLE arming nor sweeper
       wake, and no map write.
     - 3,421,152
     - 60
   * - release-two-queues-map
     - 2 queues, window 1, sequence numbers modulo 2, good and bad end
       reports, map writes of either queue, no hole expiry.
     - 676,780
     - 21
   * - release-give-way
     - 1 queue, window 2, sequence numbers modulo 4, good and bad end reports,
       hole expiry, map writes, hole sweeper, and reads that give way.
     - 352,256
     - 34
   * - release-urgent
     - 1 queue, window 2, sequence numbers modulo 4, good and bad end reports,
       hole expiry, the exact sweeper, the urgent FIFO, the retry FIFO and the
       urgent stage, no map write.
     - 696,588
     - 19
   * - release-urgent-map
     - As release-urgent with map writes and the park register, good end
       reports only.
     - 1,092,048
     - 44
   * - release-two-queues-urgent
     - 2 queues, window 1, sequence numbers modulo 2, no marks (every entry is
       a hole), the urgent stage and the park register, map writes of queue 0.
     - 957,768
     - 27

The states and times of the release model are those of the ``make model`` run
at commit bc49051 in the run record ``runs/model-release-1.2-2026-12-22.md``,
with three verifier threads, two runs at a time, at load averages of 2 to 14.
The longest release run took 64 s. At load averages of 12 to 23 a verifier of
the release model explored about half as many states per second as in that
run, which would put the longest release run near 130 s. No run was measured
beside ``make release``.

Counterexamples
---------------

Each switch below removes one rule of the design, and its run must find the
failure. These runs use one verifier thread, so the search is breadth first,
the trace is a shortest one and the first error is the same in every run. The
scenario of each trace is kept as a directed case description in
``tests/cases/model``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Run
     - Property that fails
     - Scenario
   * - messages-reassembly-refusal
     - every allocated cell has exactly one owner
     - A datagram is refused and the parser keeps its chain, which then has no
       owner. Its regression case is the refusal case of ``parser_tb``, shown
       failing with the same fault planted.
   * - messages-slot-compare
     - second verdict for an entry
     - ``late_verdict_reused_slot.txt``. A drop verdict that arrives after its
       frame was released reaches the slot that now holds the frame 64 later.
   * - messages-host-unordered
     - word 3 written from a replaced context
     - ``host_write_during_lookup.txt``. The host writes a context while a
       lookup of it is in the SRAM pipeline.
   * - messages-remap-unfenced
     - frame sent after a newer frame
     - ``remap_unfenced.txt``. The design review case of a remap under PAUSE.
   * - messages-remap-passed-fence
     - frame sent after a newer frame
     - ``remap_epoch_wrap.txt``. The single-phase fence, with the 4-bit epoch,
       after sixteen remaps while a descriptor waits unchecked at the old port.
   * - release-no-forwarding
     - release misses an accepted end report
     - ``second_look_mark.txt``. An end report written in the cycle of the
       second-look read of an expired head. A good end report also gives a
       ready entry released as a hole.
   * - release-no-wake-on-mark
     - no wakeup is lost
     - ``mark_at_run_end.txt``. A drop mark written in the cycle in which a run
       ends at the head.
   * - release-urgent-no-busy-check
     - urgent pick of a busy queue
     - ``urgent_pick_busy.txt``. The staged urgent queue is picked while the
       ordinary pick that P0 chose before its URGENT bit was set holds it
       BUSY.
   * - release-no-arming
     - a reserved head out of every run and pick is armed with its own stamp
     - ``arm_at_reservation.txt``. Without the arming write, entry *E*
       reserved in cycle *r* into an idle empty queue is unarmed from *r* + 1
       until the first run of its queue ends, however long its ordinary pick
       takes.
   * - release-tail-at-pick
     - as release-no-arming
     - ``arm_last_release.txt``. The last ready entry *E* - 1 is read in
       *a* and released in *a* + 1, and *E* is reserved in *a* - 1, before the
       head reaches it, so the tagger does not arm. With the tail of the pick
       the decision of *a* + 3 finds *E* not reserved, and the end of run
       writes HOLE_RUN disarmed in *a* + 4.
   * - release-picks-keep-tail
     - as release-no-arming
     - ``arm_pick_in_fifo.txt``. A pick of the empty queue (P0 in *t*) is in P4
       when *E* is reserved in *t* + 4, and HOLE_ARM is written in *t* + 7. The
       pick is popped in *t* + 6 with ``reserved`` clear, and the end of run
       writes HOLE_RUN disarmed in *t* + 8.
   * - release-arming-loses
     - as release-no-arming
     - ``arm_write_same_cycle.txt``. *E* - 1 is released by the decision of
       *a* + 1, *E* is reserved in that cycle and armed in *a* + 4, and the read
       of *E* in *a* + 2, decided without the reservation, ends the run with
       HOLE_RUN disarmed, also written in *a* + 4. The end of run wins the
       cycle.
   * - release-early-arming
     - as release-no-arming
     - ``arm_write_same_cycle.txt``. The same events with the arming write in
       *r* + 2, which the end of run of *r* + 3 replaces. The arming write
       cannot be made earlier than *r* + 3.
   * - release-sweeper-served
     - sweeper reports a served entry
     - ``sweep_served_entry.txt``. An ordinary run releases the armed head *E*
       in the decision of *a* + 1, the sweeper checks the words of *E* in
       *a* + 2, and the run writes HOLE_RUN in *a* + 4, too late to stop the
       report. The skip rule of the specification is used unchanged.
   * - release-stage-waits
     - held staged queue blocks the urgent picks
     - ``stage_passes_held.txt``. The staged urgent queue is held by a map
       write from step 0 and stays staged in step 2, so the stage makes no
       urgent pick until step 9.
   * - reassembly-pair-open
     - one entry per datagram
     - ``reassembly_pair_open.txt``. Offsets 0 and 8 of a new datagram reach
       the unit on ports 0 and 1 together, and a unit that decides both on the
       same entry table opens an entry on each port.
   * - reassembly-pending-overlap
     - second segment for one offset
     - ``reassembly_pending_overlap.txt``. The same first fragment arrives on
       both ports, and the overlap check against reported segments only
       answers Store to both.
   * - reassembly-reuse-pending
     - segment report that its entry does not expect
     - ``reassembly_reuse_pending.txt``. A bad report on port 0 drops the
       datagram while port 1 stores its segment, a fragment of another
       datagram takes the dropped own entry of port 0, and the report of port
       1 reaches the new datagram.
   * - reassembly-early-handoff
     - walk follows a link not yet written
     - ``reassembly_early_handoff.txt``. The hand-off is answered while the
       last link write waits for the packet buffer, and the refusal walks the
       chain across it.
   * - reassembly-early-free
     - walk follows a link not yet written
     - ``reassembly_early_free.txt``. The timer ends with two segments
       reported, and the free request of the dropped chain is issued before
       its link write is taken.
   * - reassembly-link-first-cell
     - walk follows a link not yet written
     - ``reassembly_early_free.txt`` with a first segment of two cells. The
       link written from the first cell of a segment replaces the parser's
       link inside it, and the free walk ends early.
   * - reassembly-link-report-order
     - chain does not hold the datagram in offset order
     - ``reassembly_link_order.txt``. Offset 8 is reported before offset 0,
       and linking in the order of the reports puts it at the head of the
       chain.
   * - reassembly-bad-segment-twice
     - cells of each owner match its count
     - ``reassembly_bad_segment.txt``. A bad report with one cell drops an open
       entry, and the bad segment is freed both in the dropped chain and by a
       request of its own.
   * - reassembly-dropped-segment-kept
     - cells of each owner match its count
     - ``reassembly_expired_segment.txt``. The timer ends while the only
       segment is stored, and its report is answered without a free.
   * - reassembly-held-kept
     - held cells are the cells reported in open entries
     - ``reassembly_timeout.txt``. The timer ends with one segment reported,
       and the drop leaves its cell in ``held_cells``.
   * - reassembly-free-at-timer
     - deadlock
     - ``reassembly_free_at_last_segment.txt``. An entry whose timer ended
       with a segment pending becomes free only in a timer job, so it keeps
       its key after the last report and the datagram never leaves.
   * - reassembly-free-at-timer-drain
     - all traffic can drain
     - The same fault without deadlock detection. The liveness check finds a
       state from which the card cannot empty.
   * - reassembly-first-whole
     - fragment stored whole while the unit could take it
     - ``reassembly_non_session_last.txt``. A non-session first fragment is
       stored whole as in release 1.2 while the unit has a free entry (design
       review X1).
   * - reassembly-session-at-open
     - datagram tagged as its first fragment did not ask
     - ``reassembly_session_at_open.txt``. Offset 8 opens the entry, and a
       session flag taken at the opening sends a session datagram to the
       exception queue.
   * - reassembly-parser-passes
     - datagram tagged after a later frame of its port
     - ``reassembly_handoff_order.txt``. Port 1 reports the completing
       segment and tags its next frame before the hand-off arrives.
   * - reassembly-result-late
     - second datagram result before the first was counted
     - ``reassembly_result_order.txt``. Port 1 completes a datagram, is
       refused, and completes the next datagram while its first result waits
       behind its own requests.
   * - reassembly-refusal
     - cells of each owner match its count
     - ``reassembly_refusal.txt``. A refused hand-off whose chain the parser
       does not free.

The single-phase fence, which the specification first gave, fails. Its target
counts only the frames that had passed the old port's epoch check, so a descriptor released before the remap
that is still waiting at the old port's framer is covered by the epoch alone.
After sixteen remaps the 4-bit epoch matches again and the descriptor is sent
after newer frames of its queue. The model passes with a one-bit epoch when the
fence first waits until the old port has checked every descriptor released to
it before the remap and then until every frame that passed has been sent. The
specification and the RTL now use that two-phase fence, and ``reorder_tb`` runs
this counterexample as its case ``remap_epoch_wrap``.

Without the read-back bypass no wakeup is lost, because every accepted mark
sets WAKE and WAKE is cleared only by a pick. The bypass is needed for the
decision itself. A second-look read that misses an end report written in the
same cycle releases the entry as a hole with END seen clear. The end report is
accepted, so the parser has given up the chain and the window frees nothing,
and a good end report makes a ready entry dropped.

The arming runs fix the cycles of the arming path between them. A decision in
cycle *b* takes an entry as reserved when it was reserved in *b* - 3 or earlier,
through TAIL_D or the flag of the pick, and an end of run is written in
*b* + 1. An end of run written in *r* + 3 or earlier can therefore have found
the entry of a reservation in *r* unreserved. The arming write must come in
*r* + 3 and win that cycle, and every part of the rule on the tail is needed:
without TAIL_D, without the flag of a waiting pick, or with the arming write
losing or one cycle early, a reserved head of an idle queue is left unarmed.
With the arming write in *r* + 4 the invariant still holds (release-one-queue-map
with ``ARM_DELAY=4``, 316,176 states, on the model of commit 864b453), because the write
is in flight, but the head is then armed one cycle later than the
specification states.

In the reassembly model every fault that frees a cell twice or loses one is
found by the count of cells per owner, which fails in the step in which the
records of the unit and the cells part. The assertion of the walks on the
owner of each cell has therefore not been seen failing, and it stays as a
second check.

Regression cases
----------------

Every counterexample in the table below is run by a directed case of a unit
testbench in ``make unit``, with the same order of events at the ports of the
unit and the same property checked, except ``urgent_pick_busy`` as described
below. The scenarios of the map write hold and the arming path
(``arm_at_reservation``, ``arm_last_release``, ``arm_pick_in_fifo``,
``arm_write_same_cycle``, ``stage_passes_held`` and ``sweep_served_entry``)
are not yet run by a directed case in this tree, nor are the scenarios of the
reassembly model, whose unit has no RTL yet (``reassembly_*.txt``). Every case
passes on the RTL as it stands. Each reorder case has been shown to fail, run alone, on a copy of the RTL with the fault in the
table planted. The lookup case is shown to fail in every ``make unit``: the
target ``lookup_unfenced`` of ``tb/unit/unit.mk`` builds ``lookup_tb`` on a copy
of ``session_lookup`` with the fault of the table planted, runs the phase alone
(``+only=host write during a lookup``, after the power-up scrub, because the host
race phase does not finish on that copy) and passes only when the phase reports
failures. On the copy the host words land before the lookup's word 3 write,
the second lookup finds an uncorrectable context, and the stored context
differs from the host's.

.. list-table::
   :header-rows: 1
   :widths: 24 22 20 34

   * - Scenario
     - Model run
     - Regression case
     - Fault planted to show the failure
   * - ``late_verdict_reused_slot.txt``
     - messages-slot-compare
     - ``reorder_tb`` case ``late_verdict_reused_slot``
     - The mark pipeline in ``reorder_windows`` takes every mark that reaches
       its slot as live, without the comparison of the full sequence number
       with the head.
   * - ``host_write_during_lookup.txt``
     - messages-host-unordered
     - ``lookup_tb`` phase ``host write during a lookup``
     - ``session_lookup`` loads a host write as soon as the write engine is
       free, without waiting for the lookups in the SRAM pipeline.
   * - ``remap_unfenced.txt``
     - messages-remap-unfenced
     - ``reorder_tb`` case ``remap_unfenced``
     - The output stage of ``reorder_windows`` treats every fence as not live.
   * - ``remap_epoch_wrap.txt``
     - messages-remap-passed-fence
     - ``reorder_tb`` case ``remap_epoch_wrap``
     - A remap writes the fence directly in its send phase with the old
       port's passed count as its target (the single-phase fence).
   * - ``second_look_mark.txt``
     - release-no-forwarding
     - ``reorder_tb`` case ``second_look_mark``
     - The read stage of ``reorder_windows`` captures no mark written by M3
       in the cycle of its read (no read-back bypass).
   * - ``mark_at_run_end.txt``
     - release-no-wake-on-mark
     - ``reorder_tb`` case ``mark_at_run_end``
     - An accepted mark does not set WAKE of its queue.
   * - ``urgent_pick_busy.txt``
     - release-urgent-no-busy-check
     - ``reorder_tb`` case ``urgent_pick_busy``
     - The urgent pick in ``reorder_windows`` ignores the free flag of the
       staged queue.

The release pipeline cases time the end report from the pick of the queue,
which the testbench observes in stage P4, and fail when the end report is not
written in the cycle of the second-look read or in the cycle in which the run
ends. In ``mark_at_run_end`` the head is an exception frame, whose good verdict
is written by its reservation as in the release model, and the release must
follow the end report within 40 cycles. ``urgent_pick_busy`` does not repeat
the cycles of its trace, in which the ordinary pick is made from a choice older
than the URGENT bit. Its sixteen trials let an ordinary run of the queue release
the expired head and the ready entries behind while the sweeper reports the
queue, so the staged queue is BUSY, and the case fails unless at least one
trial stages a BUSY queue. The reorder unit has no drop notice
port, so ``late_verdict_reused_slot`` checks the entry of frame *n* + 64, its
descriptor and the verdict counters instead of the notice to the parser.

L2TPv3 over IP
--------------

L2TPv3 over IP changes what the parser reads and which key it sends, but not the
ordering rules. It adds no message between the units, no new owner of a cell
chain and no new way for a reassembly to end. A frame outside the session prefix
or a control message is an exception frame, which the models already have, and
an L2TPv3 datagram is reassembled by the same table, whose key gains the
protocol. The models are therefore unchanged, and ``make model`` was run as a
whole on the L2TPv3 design (runs/ gives the result and its commit).

What the models leave out
-------------------------

The message model leaves out the packet buffer data path and the cell links (a
chain is a set of cells), more than one open reassembly per parser, the
reassembly cell limit as a number and the timer as a clock (each is a drop at
any time before the tag request), the reassembly of three cells or more, the free FIFO and its ``hold``, host context reads,
the map sequencer steps and the delay of the epoch broadcast (a remap takes
effect in one step), other queues sharing the old port in a remap, and more
than one queue in any configuration. The drain liveness check runs only with
two cells and one-cell frames, and the host and remap configurations have one
parser.

The reassembly model leaves out the cycles of the unit: the registers at both
ends of the requests, reports and results, the answer latency, the rate per
fragment and the queue for bursts, and the rule of at most one event of each
bit per cycle. It has two ports, one own entry each and at most one shared
entry, datagrams of at most three fragments and at most two datagrams at a
time. Offsets are whole fragments, so the overlap check is reduced to a second
request for an answered offset, and a ninth fragment, a second end, a
fragment beyond the end and a bad length with MF set are not modelled. The
unfragmented length check is a property of the datagram that shows when
offset 0 and the last offset have both been answered. Bytes, lengths, the
start offset, the pad and the framer realignment are left out, and the data
check is the order of the cells. The cell limit and the timer are not
numbers: a bad segment report and a timer expiry may come at any time. The
parser's own link writes are taken at once, so a segment report always
follows the links inside its segment. A datagram starts again only once
nothing of the previous one is left, so a reused identification that meets a
dropped entry of its key is not modelled. Other frames of a port carry no
cells and only take a tag, and the window, lookups and hole timer are those of
the message model. Core reset is not modelled. A unit that serves other jobs
while the link writes of a completion or a drop wait is not modelled, since
the design serves one job at a time. Two datagrams with a duplicate fragment
(9,412,997 states in 186 s with three threads, close to the limit with two
runs at a time, and past it with the drain check) and two datagrams of three fragments (past 16,000,000 states
when stopped at 300 s) are not run.

The release model leaves out the V0 register and verdict marks (the verdict is
written good by the reservation, as for an exception frame, and the end report
carries the completion, good or bad, through the same stages), STAMP and the
tick counter (expiry is an input of the second-look read and the sweeper may
wake an armed queue in any cycle), FIRST and LENGTH (the ghost record stands
for the chain), the MAP table and its words, O1, O2, descriptors, fences and
the free FIFO, T0 to T2 (a reservation uses the HEAD of its own cycle, newer
than the one the tagger reads, which allows earlier reuse than the hardware),
the tagger's spacing of four cycles except that no reservation is made while an
arming write is in flight, and groups of more than one queue.

The global ``hold`` is left out. It is set only during the initialisation, in
which no queue has an entry, no tag request is taken and no map write is
applied, so no state of the model depends on it. A map write is a hold of its
queue from step 0 to step 7 of any length, and the next one may start after a
single free cycle, which covers the eight cycles of the design, the 25 cycles
between writes and the host rule for writes of one queue. The fence counts and
the order at the worker ports are checked by the message model, and the
release model checks only that no release of the held queue falls into steps
1 to 8.

The cuts of the configurations are these. Map writes are checked with
sequence numbers modulo 4 only, so a stale end report that arrives while the
tail is three or four sequence numbers ahead of its entry is checked without
map writes only. The two-queue run has no bad end reports, no hole expiry,
HOLE arming or sweeper wake and no map write. With map writes, two queues are
checked with a window of one entry, either without hole expiry
(release-two-queues-map) or without marks, every entry then being a hole
released by the urgent stage (release-two-queues-urgent), and the second run
writes the map entry of queue 0 only. A window of one entry leaves out the
arming races of a run that releases more than one entry, which the one-queue
runs check. With the urgent stage and map writes together, one queue has no bad
end reports (release-urgent-map). On the model of commit 864b453, three
threads each, at load averages of 12 to 23, the larger forms were too close to
the limit or past it.

.. list-table:: Configurations left out
   :header-rows: 1
   :widths: 60 22 18

   * - Configuration
     - States
     - Time (s)
   * - 2 queues, window 1, map writes, hole expiry, good end reports
     - 2,163,060
     - 258
   * - 1 queue, urgent stage, map writes, good and bad end reports
     - 2,898,696
     - 237
   * - 2 queues, window 1, urgent stage, map writes of queue 0, good end
       reports
     - over 4,450,000
     - stopped at 300

Verdict marks and a second queue with the full input set do not finish within
300 s either.

The urgent FIFO with marks is checked with one queue, the smallest size at
which a staged urgent queue can be BUSY. The order among urgent queues, the
ordinary pick that is due after three urgent picks, and a sweeper report of
several queues in one mask are therefore not checked by a model. The sweeper
may report an armed queue in any cycle, except in release-urgent, which has the
exact sweeper. Elsewhere the model explores more reports than the design
makes. The exact sweeper checks one queue at a time in any cycle rather than
every queue once in 32 cycles, and it is not combined with map writes or a
second queue, because the run with map writes took 91 s (1,872,776 states on
the model of commit 7ffd8a4, load average about 9). The expiry that stops an urgent
run behind a young release is an input, as the second-look expiry is. A cover
of the staged queue in an ordinary pick in P2 or P3 was not reached in the
one-queue run. An ordinary pick made from a choice older than the URGENT bit of
its queue reaches P4, and so BUSY, by the cycle in which the queue is first
staged, so only the BUSY term of the free flag is exercised by the model.

Decisions for the specification
-------------------------------

Writing the models needed these decisions. The models check the protocol with
them, and the specification must state them.

#. A queue's sequence number is never granted again while a message about its
   previous holder can still arrive. The 16-bit number guarantees this because
   a message lives for at most the frame time, the lookup time and the largest
   hole timeout, far less than the time to tag 65,536 frames of one queue.
#. The lookup delivers exactly one verdict per lookup request and a parser
   sends exactly one end report per grant. A second one is an error.
#. The verdict reaches the window and the drop notice reaches the parsers in
   the same cycle. Only the parser writing that frame acts on the notice.
#. A drop notice that arrives before the parser has taken its grant, or after
   the frame has ended, is ignored. The frame is then stored whole, and its
   entry is released as dropped by the verdict.
#. A parser that finds the free list empty never waits. It stops storing, keeps
   consuming its receive FIFO and reports the frame bad.
#. An end report may carry an empty chain (drop notice or bad status before the
   first cell). Freeing it frees nothing.
#. An exception frame has its good verdict written by its reservation and gets
   no lookup request and no drop notice.
#. A late verdict, one whose entry was released or whose slot holds another
   sequence number, changes no entry and sends no drop notice to a frame of
   another sequence number.
#. A framer tail drop and a fence discard free the chain at once and count as
   the frame's outcome.
#. The remap fence waits first until the old port has epoch-checked every
   descriptor released to it before the remap, and then until the old port has
   sent every frame that passed the check, because the fence counting passed
   frames only is defeated by a 4-bit epoch that wraps. The specification must
   adopt this or limit remaps of a queue while any of its descriptors waits at
   a framer.
#. A remap of a queue with a live fence keeps that fence and sets no new one.
#. A release thread whose run ends in cycle *a* + 1 is idle in its read cycle
   *a* + 2, the cycle in which BUSY is cleared, and may pop the pick FIFO in
   that cycle.
#. The registered head of the pick FIFO is one of its four entries. It is
   loaded in a cycle in which it is empty or popped, from the entries present
   at the start of that cycle.
#. The release decision ignores VERDICT and END when the entry is not reserved
   by the tail of its pick, because the codes of such a slot are left from an
   earlier frame.
#. The read-back bypass captures by address ``{queue, h[5:0]}``. A live mark of
   another sequence number in the same slot can only meet a read of ``h`` equal
   to the tail, which is not reserved.
#. The cells of a reassembly belong to the parser, with no sequence number,
   from the first write until the datagram's end report is answered. The parser
   frees them on a drop and on Refuse, and writes no cell after the grant except
   word 0 of the first cell.
#. A datagram asks for its tag only while it holds at least one cell, so its end
   report never carries an empty chain.
#. A map write holds its queue from step 0 to step 7. A read of the held queue
   in those steps is made as under hold, P0 leaves the queue out, and the
   urgent stage compares with it through registers, so no release of the
   queue is decided and no pick of it is made in P1 in steps 1 to 8. A pick
   made in step 0 or earlier goes on and ends the run at its first read.
#. A staged queue found held moves into the park register in the next cycle,
   and the park register releases it through its own registered compare in
   step 9. The stage takes a released parked queue ahead of the retry FIFO and
   the urgent FIFO, and exchanges it with a staged queue found held. One park
   register is enough when at least one cycle lies between two holds, which is
   the gap the model allows.
#. A reservation of entry *E* in cycle *r* arms HOLE_ARM when *E* equals the
   head after every release decided up to *r*. The write is made in *r* + 3 and
   wins over an end of run of the same queue in that cycle, and LAST names the
   table written last.
#. A decision in cycle *b* takes an entry as reserved exactly when it was
   reserved in *b* - 3 or earlier. Every decision reads TAIL_D, the P3 read
   takes a reservation of its own cycle, and a reservation in cycle *c*
   reaches the picks of its queue in the pick FIFO at the end of *c* + 1.
#. The URGENT bit of a held queue stays set while the queue is parked, so
   ordinary reads of every other queue give way until its urgent pick after
   the hold. The model keeps that rule, and the window reference states it
   under Queue map, epochs and fences: a map write never ends a run of
   another queue, and ordinary runs give way to a held urgent queue as to any
   urgent queue.
#. A sweeper report is dropped while a thread whose run has released an entry
   holds the queue, in the cycle of the check or the cycle after, besides the
   skips that the specification gives. The end of run comes at least three
   cycles after the last release, so the stated skips alone let the sweeper
   report an entry that an ordinary run has just released
   (release-sweeper-served). Such a report costs one urgent run that starts at
   the entry behind. The window reference adopts the skip (SERVED, under Hole
   timer): a report is held off from the release record of a run to its end,
   and a release decided in the cycle of the check cancels the report.

The reassembly model needed the decisions below, and the specification of the
reassembly unit must state them. The run named with a decision is the
counterexample that the decision answers.

#. The unit decides every request on the entry table as the previous job
   left it. Two requests of one new datagram that arrive together open one
   entry, and the second joins it (reassembly-pair-open).
#. The overlap check compares a request with every answered segment of its
   entry, pending or reported. A second request for an answered offset drops
   the datagram, also when the first copy is still being stored on another
   port (reassembly-pending-overlap).
#. A dropped entry answers Discard to every fragment of its key until it is
   free. Such a fragment counts only as a fragment of its arrival port.
#. A dropped entry becomes free when its timer has ended and no segment is
   pending, in whichever job makes the second of these true: the timer job,
   or the report of its last pending segment (reassembly-free-at-timer).
#. A dropped entry can be taken for a new datagram only while no segment of
   it is pending, whether or not its timer has ended
   (reassembly-reuse-pending). An entry that completes has no pending
   segment, so it is free at once.
#. A segment reported for a dropped entry is freed with a free request of its
   own (first cell and count) and answered without a hand-off. A report with a
   count of 0 needs no free request. Counter 124 counts it when the entry
   expired after the segment was answered (reassembly-dropped-segment-kept).
#. A bad segment report for an open entry drops the entry. The bad segment is
   not linked into the dropped chain but freed by a request of its own, as a
   segment of a dropped entry is, and the reported segments are linked and
   freed with one request (reassembly-bad-segment-twice).
#. The free request of a dropped chain is issued only after the packet buffer
   has taken the last link write of that chain, as the hand-off is
   (reassembly-early-free, reassembly-early-handoff).
#. Links are written from the last cell of each segment to the first cell of
   the next segment in offset order, and the hand-off names the first cell of
   offset 0 (reassembly-link-first-cell, reassembly-link-report-order).
#. ``held_cells`` of a port is raised by a good segment report for an open
   entry and lowered by the same cells at the completing report and at a
   drop. A bad segment and a segment reported for a dropped entry are never
   counted (reassembly-held-kept).
#. The session flag, start offset, header bytes and tag fields of a datagram
   come from the request of offset 0 only, whichever fragment opened the
   entry (reassembly-session-at-open).
#. A first fragment that is not session data opens or joins an entry like any
   other. The unit answers Whole only when no entry matches and none can be
   taken (reassembly-first-whole).
#. A parser that has sent a segment report takes no further frame until the
   segment answer, so a hand-off is tagged before every later frame of its
   port (reassembly-parser-passes).
#. The datagram result of a parser is counted before the unit serves the next
   request of that parser. The result is a pulse held in a one-entry register,
   and without this order the parser can complete a second datagram and send
   a second result while the first still waits (reassembly-result-late).
#. A completion or a drop keeps the unit busy until its last link write is
   taken and its free requests are issued. No other job is served meanwhile,
   and the timer of a completing entry has stopped.
#. A timer expiry is a job and acts on the entry as it is when served. An
   open entry with a pending segment becomes dropped, and the report of that
   segment then frees it.
#. A request still waiting when a receive reset flushes its fragment gets its
   answer. After Store the parser sends exactly one segment report, bad and
   with a count of 0 when nothing was stored.
#. A dropped entry that is taken for a new datagram before its timer ends
   stops matching its old key, so later fragments of the dropped datagram open
   an entry of their own, which ends at its timeout. A duplicate that arrives
   after completion does the same. Both count as timeouts.

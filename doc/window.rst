Reorder Windows and Release Scheduler
=====================================

The ``reorder`` unit holds the queue hash and sequence tagger, the 256 reorder
windows of 64 entries and the release scheduler. It runs in ``core_clk``. The
tagger gives every steered frame the next sequence number of its queue and
reserves the matching window entry. Verdicts from the lookup unit and end
reports from the parsers mark the entry. The release scheduler hands the head
entries of the windows to the descriptor queues of the worker ports in sequence
order, frees the cell chains of dropped entries that the window owns, and
releases a head that stays incomplete past the hole timeout as dropped.

The unit is built from two modules. ``reorder_tagger`` arbitrates the four
parser requests and keeps the next sequence number of every queue.
``reorder_windows`` keeps the entries, the mark pipeline, the release scheduler,
the hole timer, the queue map and the remap fences. ``reorder`` connects them.

Tables and memories
-------------------

The window entries live in block RAM with one bit of every entry in each block
(16K x 1 mode), so a field is written without disturbing the others and the read
side needs no multiplexer. Every field has a single writer besides the
reservation, which clears the entry.

.. list-table:: Entry memories, address ``{queue, seq[5:0]}``
   :header-rows: 1

   * - Memory
     - Bits
     - Blocks
     - Written by
     - Content
   * - VERDICT
     - 3
     - 3
     - reservation, verdict
     - good (bit 0), drop (bit 1), corrected error (bit 2)
   * - END
     - 2
     - 2
     - reservation, end report
     - good (bit 0), bad (bit 1)
   * - STAMP
     - 8
     - 8
     - reservation
     - tagging time in ticks of 16 core cycles
   * - FIRST
     - 11
     - 11
     - end report
     - first cell of the chain
   * - LENGTH
     - 11
     - 11
     - end report
     - stored length
   * - OFFSET
     - 6
     - 6
     - end report
     - start offset of the packet in the first cell
   * - CHAIN
     - 6
     - 6
     - end report
     - cells of the chain, the count of every free of the chain

An entry is ready when the good bits of VERDICT and END are both set, and it is
dropped when either drop or bad is set. The marks are kept as separate bits so
that the release decision needs no decoding. The 47 entry blocks, the two
blocks of the MAP table, the two of the free FIFO, the one of the urgent FIFO
and the one of the due FIFO of the map writes make 53 blocks for the unit. OFFSET and CHAIN are 12 blocks more than in
release 1.2, because a reassembled datagram starts after its start offset and
its chain holds more cells than its length gives. An entry holds a reserved
frame when its sequence number lies between the head and the tail of its queue.
The bits of a slot that is not reserved are left over from its previous frame
and are never used.

.. list-table:: Queue tables, 256 entries each
   :header-rows: 1

   * - Table
     - Storage
     - Written by
     - Read by
     - Content
   * - HEAD_T, HEAD_M, HEAD_P
     - distributed RAM, three copies
     - release write-back
     - tagger, mark pipeline, pick
     - next expected sequence number
   * - TAIL_T, TAIL_P, TAIL_D
     - distributed RAM, three copies
     - tagger
     - tagger, pick, decision
     - next sequence number to grant (TAIL_P and TAIL_D keep bits 6:0)
   * - HOLE_RUN
     - distributed RAM, eight banks of 32
     - end of a run
     - hole sweeper
     - armed flag and tagging time of the entry at which the last run ended
   * - HOLE_ARM
     - distributed RAM, eight banks of 32
     - arming write of a reservation
     - hole sweeper
     - tagging time of a reserved entry that was the head at its reservation
   * - LAST
     - registers
     - end of a run, arming write
     - hole sweeper
     - which HOLE table holds the current word of the queue
   * - MAP
     - block RAM, 256 x 26 in two blocks
     - map sequencer (port A)
     - map sequencer, fence sweeper (port A), output stage (port B)
     - worker port, map epoch, fence active, fence phase, fence port, fence target
   * - WAKE, URGENT, BUSY
     - registers
     - see below
     - arbiter, threads
     - head-ready request, expired-head request and ownership by the scheduler
   * - urgent FIFO
     - block RAM, 256 x 13 in one block
     - hole sweeper
     - urgent stage of P1
     - index and mask of the queues found expired in one sweeper read

A block RAM read presented in cycle *n* delivers its data in cycle *n* + 1 and
returns the content written up to cycle *n* - 1. A read of an entry address
that is written in the same cycle returns undefined data, which the design
either replaces by the forwarded write or ignores because the slot is not
reserved. The MAP table keeps the old content in that case. A distributed RAM
read is combinational and returns the content written up to cycle *n* - 1. The
three HEAD copies are written together, as are the three TAIL copies. Seven
bits of the tail are enough to tell whether an entry is reserved, because the
tail and every sequence number that a thread reads lie within 64 of the head.

Release pipeline
----------------

The scheduler has two threads that share the read port of the entry memories.
The two thread contexts circulate between the read stage and the decision
stage, so each thread reads every other cycle and decides in the cycle after
its read, and one entry is read and one decision is made in every cycle. A
thread holds one queue at a time and walks its window from the head. It
releases at most one entry per decision and continues with the next entry two
cycles later, as long as entries are releasable. A queue is owned by at most one
thread, which the BUSY bit of the queue records from the pick until the end of
the run.

The WAKE bit of a queue asks the scheduler to look at the queue. It is set by a
reservation in the queue, by every mark accepted into a live entry of the
queue, and by a thread whose ordinary run ends at a read made as under hold
(described under A). A reservation and a mark set it in the cycle after their
write, so that neither the tagger nor the mark liveness drives the arbiter
directly. It is cleared only by a pick. When a set and the pick meet in the
same cycle the bit stays set. A WAKE bit can therefore be set although the head
is not releasable, which costs one decision and nothing else. Because every
accepted mark sets WAKE and every pick that clears it afterwards is followed by
reads in later cycles, a mark is either seen by a read of the thread that owns
the queue or leaves the WAKE bit set, so no wakeup is lost.

The URGENT bit of a queue is set by the hole sweeper when the armed head of the
queue has expired, and by a thread whose urgent run ends at a read made under
the hold of a map write of its queue. It is cleared in P3 of the urgent pick of
the queue. Urgent queues are served in the order in which the sweeper found
them, through the urgent FIFO described under P1, and expired heads are served
ahead of everything else in three ways.

* While urgent work waits, the arbiter makes urgent picks only, except that
  every fourth pick is an ordinary one when a queue has WAKE set. It never
  picks an urgent queue as an ordinary one.
* While any URGENT bit is set or an urgent pick is on its way through P2 to
  P4 or the pick FIFO, every read of an ordinary run is made as under hold.
  The run ends, releases nothing in that read and sets WAKE, and an ordinary
  pick taken from the FIFO ends in its first read. A queue that an ordinary
  pick made before its expiry holds in the FIFO is released this way too.
* An urgent run releases its expired entries and stops behind the first entry
  it releases that has not expired itself. The next read is made as under
  hold, which sets WAKE, and the entries behind are left to an ordinary run or
  to their own expiry. The young entries of a full window behind a hole
  therefore do not delay the expired head of another queue.

Each of these signals is registered, so each takes effect one cycle late. This
costs at most a cycle of a pick or one read of a run that gives way.

A map write holds the queue that it writes, and only that queue, as described
under Queue map, epochs and fences. The held queue is kept as a number and as
a one-hot register with a mask flop for each group of 16 queues, which hold the
queue from step 0 to step 7. Every stage that needs it compares registers and
registers the result, so the held queue adds no logic to the loop from P2 to
BUSY.

The stages are listed with the cycle in which they act. P0 is cycle *t* of a
pick, and A is cycle *a* of a read.

P0, arbitration within groups (cycle *t*)
   The 256 queues form 16 groups of 16 (group ``queue[7:4]``). The eligible
   queues are held in a register that is formed from the next values of WAKE,
   URGENT and BUSY. They are the queues with WAKE set and URGENT and BUSY
   clear, less the queue in P2, which is decoded from its group and its
   member. The one-hot held queue is removed from them in this stage. For
   every group a round-robin pointer chooses one eligible queue. The choice
   and an any-eligible flag per group are registered. Because the held queue
   is removed in P0 of steps 0 to 7, no ordinary pick of it is made in P1 of
   steps 1 to 8. An ordinary pick of it made in P1 of step 0 or earlier goes
   on, and its read follows the rule under A.

P1, arbitration between groups (*t* + 1)
   A round-robin pointer chooses a group among those with an eligible queue.
   The groups of the picks in P2 and P3 are excluded, because their registered
   choices were made before those picks reached the eligible mask. So a group
   is picked at most once in three cycles. No pick is made while ``hold`` is
   set or when the pick FIFO (four entries) and the picks in P2, P3 and P4
   leave no space. The choices of all groups are copied for P2.

   The urgent queue to be picked next is staged in a register. The hole
   sweeper pushes the queues that it finds expired in one read into the urgent
   FIFO (256 entries of an index and a mask of eight queues, in one block
   RAM). Only queues with URGENT clear are pushed, so a queue is in the FIFO
   at most once. The stage takes, in this order, the queue of the park
   register once its hold has ended, a queue from the retry FIFO (four
   entries), into which a thread pushes its urgent run when the hold of its
   queue ends it, and the lowest queue of the mask at the urgent FIFO head. A
   staged queue is checked against BUSY through a one-hot register, against
   the queues in P2 and P3 and against the held queue, and can be picked from
   the second cycle after staging. It is not picked while it is BUSY or held,
   in the cycle after an ordinary pick, or when an ordinary pick is due. An
   ordinary pick is due after three urgent picks in a row when a group has an
   eligible queue. While a queue is staged or waits in either FIFO or in the
   park register after its hold, ordinary picks are made only when they are
   due, so a busy staged queue blocks the arbiter until its ordinary run has
   given way. An urgent pick leaves both round-robin pointers where they are.

   The stage passes over a held queue. The compare of the staged queue with
   the held queue is registered, so a queue staged before the hold can still
   be picked in step 0, and none is picked in steps 1 to 8. In the cycle after
   the compare finds the staged queue held, the queue moves into the park
   register and the stage takes the next queue in the order above. The park
   register compares its queue with the held queue in the same way, so it
   releases the queue in step 9, and the queue is staged ahead of every other
   as soon as the stage is free. When the park register still holds a released
   queue while the staged queue is found held, the two are exchanged. One park
   register is enough, because one queue is held at a time and at least one
   cycle lies between two holds. A queue is at most in one of the urgent FIFO,
   the stage, the park register, the retry FIFO and an urgent pick or run.

P2, queue number (*t* + 2)
   The queue number is the staged urgent queue, or it is formed from the
   chosen group and its copied choice. The group pointer moves past the chosen
   group and the pointer of that group past the chosen queue. The group
   pointer therefore lags one pick, which only affects fairness, because the
   group just picked is excluded in P1.

P3, table read (*t* + 3)
   HEAD_P and TAIL_P of the picked queue are read and registered. WAKE of the
   queue is cleared, URGENT is cleared for an urgent pick, and BUSY is set at
   the end of the cycle. The queue is BUSY from then on, so its head cannot
   change until its thread ends the run. The tail can grow, and such a
   reservation sets WAKE again.

P4, pick FIFO (*t* + 4)
   Queue, head, the urgent flag and ``reserved`` are pushed into the pick
   FIFO, whose four entries and head are registers. ``reserved`` is set when
   the head and tail read in P3 differ or the queue was reserved in cycle
   *t* + 3. While the pick waits in the FIFO, a reservation of its queue in
   cycle *c* sets its ``reserved`` flag at the end of cycle *c* + 1, so a pick
   popped in cycle *a* has taken every reservation made up to *a* - 2. The
   pick can be taken by a thread from cycle *t* + 6.

A, read (cycle *a*, the thread's phase)
   A thread that continues a run reads entry ``h`` of its queue, where ``h``
   was set by its previous decision. An idle thread pops the pick FIFO when
   it is not empty and ``hold`` is clear, takes head, ``reserved`` and the
   urgent flag from it and reads the head entry. No read is made otherwise.
   The read presents ``{queue, h[5:0]}`` to VERDICT, END, STAMP, FIRST and
   LENGTH. A continuing thread takes ``reserved`` from its previous decision,
   which computed it for ``h`` and for ``h`` + 1. When the mark pipeline
   writes the same address in this cycle (stage M3), the written verdict
   bits, or end bits with first cell and length, are captured in forwarding
   registers of the thread. This is the read-back bypass, because such a write
   is not yet visible in the data of this read. The WAKE bit alone would only
   delay such a mark, except in a second look, whose decision can release the
   entry as a hole. Without the bypass a mark written in the cycle of the
   second read would be missed there, and a ready entry would be dropped.

   A read is made as under hold when ``hold`` is set, when its queue is the
   held queue, when it gives way to urgent work as described above, or when it
   follows an urgent run's release of an entry that had not expired. Its
   decision releases nothing and ends the run. The held queue is compared
   with the thread's queue register and with the queue at the head of the pick
   FIFO, both registers, and the result enters the decision registers. A
   continuing read and a pop of the held queue are treated alike.

B, decision (*a* + 1)
   The entry is releasable when it is reserved and ready or dropped, or, in
   the second look described below, reserved and expired. A read made as under
   hold releases nothing. The read stage folds the forwarded marks,
   ``reserved``, the hold and the expiry into registers, so the decision itself
   combines these registers with the memory data in two levels of logic. Each
   of the four next-state bits (release, continue, second look, end of run)
   has its own copy of the registers that gate the memory data, cleared in the
   cases in which that bit does not depend on the marks. The copies therefore
   differ, and the mapper cannot merge the decision into a chain of shared
   terms. The kind of a release is formed one cycle later from registered
   copies of the memory data.

   In every decision the thread reads TAIL_D of its queue, which shows the
   reservations made up to cycle *a*, and computes ``reserved`` for ``h`` and
   ``h`` + 1 for its next read. Together with the flag of the pick FIFO this
   gives the rule that the arming path relies on: a decision in cycle *b*
   takes an entry as reserved exactly when the entry was reserved in cycle
   *b* - 3 or earlier. A later reservation is not seen, which is safe, because
   its data can be undefined in the read. The outcomes are these.

   #. Release. The thread records the release (queue, ``h``, kind, first
      cell, length, corrected flag, and whether END holds an accepted end
      report), sets ``h`` to ``h`` + 1 and reads it in *a* + 2. The kind is
      ready when the entry is ready, otherwise dropped when it is dropped,
      otherwise hole. A ready entry is never released as dropped or hole,
      whatever its age.
   #. Second look. A reserved entry that is neither ready nor dropped, seen
      for the first time in this run, is read again in *a* + 2 and decided in
      *a* + 3. The decision registers STAMP, the read in *a* + 2 registers
      ``expired`` (``now - stamp`` above the hole timeout, in ticks), and the
      second look uses that flag, so the comparison of the tagging time is not
      on the path from the memory to the release decision.
   #. End of run. An entry that is not reserved, a second look that finds a
      hole that has not expired, or any read made as under hold ends the run.
      The end is registered and takes effect in *a* + 2. BUSY of the queue is
      cleared. HOLE_RUN of the queue is written with armed set and the tagging
      time of the entry when the entry is reserved and with armed clear
      otherwise, and LAST of the queue is set to HOLE_RUN. When the run gave
      way or its read was made under ``hold`` or the hold of its queue, WAKE
      of the queue is set, except that an urgent run ended by ``hold`` or by
      the hold of its queue sets URGENT again and enters the retry FIFO. The
      end also records whether the run released an entry, which the hole
      sweeper uses.

W and O1, write-back and map read (*a* + 2)
   For a release, HEAD_T, HEAD_M and HEAD_P of the queue are written with
   ``h`` + 1, the count of outstanding entries is decremented, the kind is
   formed, and the MAP word of the queue, read on port B with the address
   presented in B, is registered with the release.

O2, output (*a* + 3)
   The fence of the queue is live when its active flag is set and it is
   either in its check phase or the sent count of the fence port has not
   reached the fence target, that is ``sent_count[fence port] - target`` is
   negative as a 16-bit number. A ready release becomes a descriptor to the
   worker port of the MAP word, carrying its epoch, unless the fence is live.
   In that case it is discarded, counted on that worker port, and its chain is
   pushed into the free FIFO. A dropped or hole release pushes its chain into
   the free FIFO when an END bit is set, which means the window accepted the
   end report and owns the chain. The descriptor is registered and appears in
   *a* + 4.

A release in B of cycle *b* is visible in HEAD from cycle *b* + 2 on. Every
stage that compares against HEAD also compares against the release records of
the cycles in between, which are kept for two cycles after B.

``hold`` is set during the initialisation. While it is set no pick is made, no
thread pops the pick FIFO, and the decisions of reads made in that cycle
release nothing. Map writes do not set it. The free list never holds the
scheduler.

The throughput follows from the structure. One decision is made per cycle when
two queues are available in different groups. A single queue releases one entry
every two cycles, so a full window of 64 ready entries is drained in 128 cycles
after its first entry becomes releasable, plus the latency of the mark pipeline
and of the pick. The unit testbench measures 142 cycles (1.58 us) from the
verdict that completes the head to the last descriptor. A run that ends at a
hole costs the thread one more read and decision.

Mark pipeline
-------------

Verdicts and end reports share one pipeline, one mark per cycle. The stages are
listed relative to cycle *c*, the cycle in which the mark is written.

V0 (cycle *c* - 4)
   A verdict is registered at the input. It is always taken.

M0 (*c* - 3)
   A registered verdict has priority. Otherwise one of the four end reports is
   chosen by round robin and ``end_ready`` of that parser is raised. The mark
   is registered into M1.

M1 (*c* - 2)
   HEAD_M of the mark's queue is read and registered. It reflects the releases
   decided up to cycle *c* - 4.

M2 (*c* - 1)
   ``live`` is set when ``seq - head`` is below 64 as a 16-bit difference and
   the releases decided in cycles *c* - 3 and *c* - 2 were not this entry.

M3 (*c*)
   The mark stays live unless the release decided in cycle *c* - 1 was this
   entry. The address of that release is compared with the mark in M2, so
   M3 only combines registered flags. A live mark writes the verdict bits, or
   the end bits with first cell and length, into the entry memories, and sets
   WAKE of the queue in the next cycle. A thread that reads the same address
   in this cycle captures the write for its decision. M3 owns the write port of VERDICT and END, so the tagger does not
   reserve while M3 holds a mark.

M4 (*c* + 1)
   The mark is accepted when it was live in M3 and the release decided in
   cycle *c* was not this entry. An end report is answered accepted or stale
   on ``end_answer_valid`` of its parser in cycle *c* + 2. A verdict that is
   not accepted is counted as late. A drop verdict that is accepted is counted.

A mark therefore takes effect in cycle *c*. A release of the same entry decided
in that cycle wins, because its read did not see the mark, and the end report
is stale. A release decided in a later cycle sees the mark, through the
forwarding registers when its read is in cycle *c* and through the memory after
that. A write that M3 makes for an entry released in the same cycle stays in the
memory, which is harmless because the slot is cleared by its next reservation,
at least four cycles later. Seen from the ports, an end report taken in cycle
*e* is stale exactly when the release of its entry is decided in cycle *e* + 3
or earlier, and a verdict presented in cycle *v* is late exactly when the release
of its entry is decided in cycle *v* + 4 or earlier.

Tagger
------

The tagger serves one request at a time in four stages, so it takes a request
at most every four cycles. A fifth stage, which arms the hole timer, overlaps
the first stage of the next request.

T0 (cycle *g*)
   When the tagger is idle, ``tagger_pause`` is clear and the initialisation is
   done, a round-robin pointer chooses one of the parsers with a request, its
   ``tag_request_ready`` is raised, and the queue is computed: the queue hash
   of index and hash seed for session classes 0 and 1, and the exception queue
   for every other class.

T1 (*g* + 1)
   HEAD_T and TAIL_T of the queue are read and registered. HEAD_T reflects
   releases decided up to cycle *g* - 1, so the count can be high by the
   releases of the last cycles, which only makes a refusal early.

T2 (*g* + 2)
   ``full`` is registered when ``tail - head`` is 64 or more.

T3 (*g* + 3 or later)
   A full queue refuses the request, the refusal is counted for the parser,
   and the grant with the refused flag is sent. Otherwise the tagger waits
   while M3 holds a mark, because M3 owns the write port of VERDICT and END in
   that cycle, and, for a session frame, while the lookup request register is
   full and not being taken. It then writes TAIL_T, TAIL_P and TAIL_D with ``seq`` + 1,
   clears the entry (END clear, VERDICT good for an exception frame and clear
   for a session frame, STAMP the current tick), sets WAKE of the queue in the
   next cycle, increments the count of outstanding entries and registers the
   grant and, for a session frame, the lookup request. The grant appears in the next
   cycle, after the entry has been written.

T4 (*r* + 1, where *r* is the cycle of the reservation)
   HEAD_T is read again for the queue of the reservation, and the arming
   decision described under Hole timer is registered. The tagger can take the
   next request in the same cycle.

Hole timer
----------

The tick counter advances every 16 core cycles, and ``now`` is its 8-bit value.
The hole timeout register is clamped in the unit to 85 to 126 ticks (15.1 us to
22.4 us). An entry has expired when ``now - stamp``, as an 8-bit difference, is
above the clamped timeout, so it expires between 16 x (timeout + 1) - 15 and
16 x (timeout + 1) cycles after its reservation.

Every queue whose head entry is reserved has an armed HOLE word with the
tagging time of its head. Two writers arm it, and each has its own table.

* The end of a run writes HOLE_RUN with the entry at which the run stopped,
  armed when the decision took that entry as reserved.
* A reservation arms HOLE_ARM when its entry is the head of the queue after
  every release decided up to the reservation. The tagger writes the
  reservation in cycle *r*. In *r* + 1 it compares the entry with HEAD_T of the
  queue, which shows the releases decided up to *r* - 1, advanced by one when
  the head write of that cycle belongs to the queue (a release decided in
  *r*). When they are equal, HOLE_ARM of the queue is written in *r* + 3 with
  the tagging time of *r*, and LAST of the queue is set to HOLE_ARM.

The arming write is made in *r* + 3 because an end of run is written in the
cycle after its decision, and a decision in cycle *b* sees a reservation of
*b* - 3 or earlier. Every end of run written after *r* + 3 was therefore
decided with the entry reserved, and one written in *r* + 3 itself loses to the
arming write, which sets LAST. An end of run written earlier can have found
the entry unreserved, and the arming write replaces it. A reservation whose
entry is not the head after the releases in flight needs no arming, because
the run that releases the entry before it goes on to read it in a decision of
*r* + 3 or later. LAST is set to the table written last, and to HOLE_ARM when
both write the queue in one cycle. The two tables can be written for different
queues of one bank in the same cycle, which a single table could not take.

The head of a queue that is neither BUSY nor in P2 or P3 is therefore armed
with its own tagging time from the fourth cycle after its reservation or after
the end of the run that stopped at it, whichever is later, however many queues
are woken. A simulation assertion checks this for every queue in every cycle.

The eight banks of each table are checked at the same index every cycle, so
all 256 queues are checked every 32 cycles. Both tables and LAST are read in
the cycle before the check, at its index, and registered, so the words checked
in cycle *n* hold every write up to *n* - 2. For every bank the sweeper takes
the word of the table that LAST names. An armed word that has expired is found
in the check cycle *n*, against the values that ``now`` and the timeout take at
the end of that cycle, registered in *n* + 1, and in *n* + 2 its queue is
pushed into the urgent FIFO and URGENT is set, which reads set from *n* + 3. The thread that then takes the queue releases the
head as a hole at its second look, and continues with the entries behind it,
each of which is checked against its own tagging time, until it has released
one that has not expired. A head that became ready or dropped in the meantime
is released as such. An urgent run that ends at a reserved entry arms
HOLE_RUN with that entry.

A word is not reported when its queue has URGENT set or is in an urgent run (a
register per queue, set by the urgent pick in P3 and cleared at the end of the
run), or when, in the cycle before the check, the cycle of the check or the
cycle after, the queue is armed by a reservation or its HOLE_RUN word is
written by the end of a run that released an entry. Nor is it reported while a
run of the queue has released an entry and not yet ended. SERVED, a register
per queue, is set by the release record (the cycle after the decision) and
cleared at the end of the run, the release record in the cycle of the check
holds off the check, and a release decided in the cycle of the check cancels
the report before the push. The last compare is made in the cycle of the check
against the queue in B and registered, so the push is gated by two flip-flops. A run releases the head first, so in each of these cases
the word checked can belong to an entry that has been served. The end of a run that released nothing rewrites the word of
the same head, so it does not stop the report, and the head of a queue that
waits for its expiry is never passed over by the sweeper.

Queue map, epochs and fences
----------------------------

The MAP word of a queue holds its worker port, its 4-bit map epoch and its
fence: an active flag, a phase flag, the old port and the target count. A map
write (``map_write_valid``) gives its queue a pending value, and the pending
values are handed to the map sequencer, which owns port A of the MAP table, one
at a time and at least 25 cycles apart, as described under Queue map writes.
The sequencer takes a value in an idle cycle, and that cycle is the
application of the value.

.. list-table:: Map sequencer, from its first cycle of a map write
   :header-rows: 1

   * - Step
     - Action
   * - 0
     - read the MAP word of the queue, the queue is held from this cycle
   * - 1
     - compare the old port with the new port
   * - 3
     - register the epoch broadcast, which appears on ``epoch_write_valid`` in step 4
   * - 7
     - write port, epoch and fence, last cycle of the hold
   * - 8
     - first read whose decision can release the queue again
   * - 9
     - the park register releases the queue

Every map write holds its queue in steps 0 to 7, whether it changes the port
or not. No pick of the held queue is made in P1 of steps 1 to 8, and no read of
it in steps 0 to 7 can release. A read of it in the cycle before step 0 can
still release, and its descriptor appears in step 3. Every other queue is
picked, read and released as usual, so a map write never ends a run of another
queue. The held queue counts as urgent work while its URGENT bit is set, also
while it is parked, so ordinary runs give way during the hold of an urgent
queue exactly as they do for any other urgent queue, and urgent runs of other
queues go on. A run of the held queue ends at its next read. An ordinary
run sets WAKE and is picked again from P0 of step 8. An urgent run sets URGENT,
enters the retry FIFO and is parked until step 9, as described under P1. In
both cases the run resumes at the same head, so the order of the queue does not
change across the write.

A write that does not change the port changes nothing but the hold. A write
that changes the port advances the epoch and sets a fence on the old port. The
epoch alone does not protect the order, because a descriptor released to the
old port before the remap can wait unchecked in that framer's descriptor queue
while the queue is remapped sixteen times, after which the 4-bit epoch is
current again. The fence therefore has two phases.

.. list-table:: Fence phases
   :header-rows: 1

   * - Phase
     - Target
     - Ends when
   * - check
     - ``accepted_count[old port]`` sampled in step 6
     - ``checked_count[old port] - target`` is zero or positive
   * - send
     - ``passed_count[old port]`` sampled in the cycle in which the check phase is found ended
     - ``sent_count[old port] - target`` is zero or positive

All counts are 16 bits wide, wrap, and are compared as 16-bit differences. A
framer increments ``accepted_count`` for every descriptor it takes into its
descriptor queue, at the clock edge of the push, and ``checked_count`` for
every descriptor that leaves the queue through the epoch check, passed or
stale, at the clock edge that also updates ``passed_count``. A descriptor that
is tail-dropped at arrival is in neither count, because it is never sent. The
descriptor queue is a FIFO, so ``checked_count`` reaches the check target
exactly when every descriptor that the old port took before the remap has been
checked. A count of tail drops would not work here, because a later
descriptor can be tail-dropped while an earlier one still waits.

The last descriptor released before the remap appears in step 3. The framer
registers it in step 4 and pushes it at the end of that cycle, so
``accepted_count`` includes it from step 5 and the counts sampled in step 6
cover every descriptor of the queue released before the remap. Descriptors of
other queues that reach the old port during the hold only raise the target,
which lengthens the fence and never shortens it. When ``checked_count`` equals
``accepted_count`` in step 6, no descriptor waits for its check, and the fence
is written in step 7 directly in its send phase with ``passed_count`` of step 6
as its target. Otherwise it starts in its check phase. The descriptor queue
holds at most 512 descriptors, so the check target is never more than 512
ahead of ``checked_count``.

The check phase is ended by the fence sweep. When no map write is waiting, the
sequencer sweeps the MAP table, one queue every four cycles. It reads the word
in step 0, and in step 2 it compares ``checked_count`` of the fence port with
the target and registers ``passed_count`` of the same port from the same cycle.
Because a check updates both counts at the same edge, the sample includes every
frame that passed the check of a descriptor counted in ``checked_count``. In
step 3 a fence in its check phase that has reached its target is written with
the send phase and the sampled count as the new target, and a fence in its send
phase that is no longer live is cleared. Clearing keeps a fence from coming
back when the 16-bit counts wrap.

The queue of the last remap that started a check phase is kept in a recheck
register, and the sweep visits it in every other step until its check phase
has ended. The check phase of that queue therefore ends within about twelve
cycles after the last check it waits for, when no map write intervenes. A
later remap that starts a check phase takes the register over, and the earlier
queue is then left to the regular sweep.

A fence is live while it is active and either in its check phase or short of
its send target. A ready release of a fenced queue is discarded, counted on
``fence_discard_events`` of the queue's worker port, and its chain is freed.
When the queue still has a live fence from an earlier remap, that fence is
kept, because every frame of the queue released since that remap was discarded
and none can be on its way through the port being left. Releases of the queue
cannot happen between step 0 and the write in step 7, so every descriptor of it
released before the remap leaves the unit before the broadcast, and every later
one carries the new epoch and port.

A fence whose queue has lost the recheck register stays in its check phase
until the regular sweep reaches the queue after the last check. The regular
sweep advances every other step while a recheck is pending, so a round takes
up to 2,048 cycles, and such a fence lasts up to about 23 us longer than the
checks and sends it waits for. Ready releases of the queue are discarded in
that time.

Queue map writes
~~~~~~~~~~~~~~~~

A map write passes two register stages and gives its queue a pending value.
For every queue the unit keeps a PENDING and a RECENT flag in flip-flops and
the port last written in distributed RAM (256 x 2 bits, written by every
write). RECENT is set while the queue has an application in the last 900
cycles. Two FIFOs order the values.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Entries
     - Content
   * - due FIFO
     - 256 in one block RAM, a stage register behind its output, and a head register
     - queues whose pending value has fallen due, in the order in which they fell due
   * - applied FIFO
     - 64 in distributed RAM, head registered
     - queue and due time (application + 900) of every application of the last 900 cycles

.. list-table:: Events of the pending values
   :header-rows: 1

   * - Event
     - Condition
     - Action
   * - write of q
     - PENDING and RECENT clear
     - set PENDING, push q into the due FIFO
   * - write of q
     - PENDING clear, RECENT set
     - set PENDING
   * - write of q
     - PENDING set
     - none but the port
   * - expiry of q
     - head of the applied FIFO at its due time, no write registered in the cycle
     - pop it, clear RECENT, push q into the due FIFO if PENDING is set
   * - take of q
     - q at the head of the due FIFO, 25 cycles since the last take, sequencer idle
     - read the port of q, clear PENDING, set RECENT, push q into the applied FIFO

A value falls due at its write when its queue has neither a pending value nor
an application in the last 900 cycles, and otherwise at the expiry of the last
application of its queue. Every write stores its port, so a write to a queue
with a pending value replaces the value and keeps its due time. A push goes
straight into the head register when the due FIFO, its stage and the head are
empty, so a value can be taken in the cycle after its write is registered. The
head stays in place from the take to step 7 of the sequencer, because the held
one-hot is its decode, and is removed in step 7. The head register carries the
one-hot of its group of 16 queues, and ``ready`` (a value at the head and 25
cycles since the last take) is a flop of its own, so the take decision of the
sequencer and the group masks of the held queue start from flops.

The PENDING flag of a queue written in the cycle of its take stays set, and the
take applies the port written before that cycle. RECENT is set by the take, so
the new value falls due 900 cycles after the application. An expiry waits one
cycle while a write is registered, so a write and an expiry never act in the
same cycle, and an expiry never meets the take of its own queue, because a
queue in the due FIFO has no entry in the applied FIFO.

For timing, the flags of a written queue are read in two stages, one flag of
every group of 16 queues and then the group, in the two cycles before the write
is registered, and the PENDING flag of the head of the applied FIFO in the same
way before its expiry. The changes made in those cycles are applied to the
result, so an expiry needs a head that has been in place for three cycles. The
flags, the count, the applied FIFO and the spacing counter follow a take one
cycle later, while the head still names the queue, and every change of a flag
is decoded into a group and a member one-hot a cycle ahead. The unit counts the
eight cycles from a take to step 7 itself and keeps whether the due FIFO or its
stage holds a value in a flop. No 256-way select and no take from the sequencer
therefore lie in front of a push, a flag or the count.

Values are applied in the order in which they fell due. Map writes reach the
unit at least two cycles apart (25 from the register bus, below), and takes,
and therefore expiries, are at least 25 cycles apart. So at most one value
falls due through a write and one through an expiry in any cycle. An expiry
that waits a cycle for a write finds no other value due in that next cycle,
and it falls due in the cycle of the write, after it. Pushes therefore enter
the due FIFO in the order of their due times, and the FIFO keeps that order.

No value is lost. Every queue is in one of four states: idle (PENDING and
RECENT clear, in neither FIFO), due (PENDING set, in the due FIFO), waiting
(PENDING and RECENT set, in the applied FIFO) and recent (RECENT set, in the
applied FIFO). A write moves an idle queue to due and a recent one to waiting,
and leaves the others where they are. An expiry moves a waiting queue to due
and a recent one to idle, and a take moves a due queue to recent. Every state
with PENDING set leads to a take, and the take reads the port last written
before it. A queue is in the due FIFO at most once, so 256 entries are enough.
An application stays in the applied FIFO for 900 cycles, or 901 when its
expiry waits for a write, and applications are at least 25 cycles apart, so
that FIFO holds at most 37 entries. The count of queues with PENDING set is
``map_pending_count``.

A 5-bit counter loaded with 23 in the cycle after every take lets the next take
come 25 cycles later. While the head holds a value, the sequencer starts no
fence sweep step in the four cycles before the counter runs out, so values that
wait are taken exactly 25 cycles apart and a sweep step never delays a take.

The longest time from a write to its application follows from these steps. A
write registered in cycle *a* falls due at *a* if it is pushed then, and
otherwise at the expiry of its queue's last application, which is no later than
*a* + 900, because that application was made in *a* or earlier. The expiry
pushes it at most one cycle after its due time, so the push *p* is made by
*a* + 901. At most 255 values of other queues are ahead of it in the due FIFO,
one of them possibly taken already. The first take after the push comes at most
25 cycles after the last take, so by *p* + 25, and each further take 25 cycles
after the one before, so the value is taken by *p* + 25 x 256. With the two
register stages in front of *a*, a write on ``map_write_valid`` in cycle *w* is
applied by *w* + 2 + 901 + 6,400 = *w* + 7,303 cycles (81.1 us) whenever writes
are at least two cycles apart. A write to a queue with neither a pending value
nor an application in the last 900 cycles, with no other value due, is applied
between *w* + 3 and *w* + 27.

The register bus hands a write to the core at rising edge 14 of its transfer.
The fastest host raises ``qspi_cs_n`` 5 ns after that edge, keeps it high for
10 ns, lowers it 10 ns before edge 1 of the next transfer and runs ``qspi_sck``
at 50 MHz, so two writes are handed over at least 5 + 10 + 10 + 13 x 20 = 285 ns
(25.6 core cycles) apart. The crossing into ``core_clk`` adds up to 3 ns and
rounds to a clock edge, so map writes arrive at least 25 cycles apart.

At that rate 256 values are never pending at once, and the wait is shorter.
Let *s* be the last push no later than *p* that found no value waiting. The
values taken from *s* up to the take of the studied value are those pushed in
*s* to *p*, and each of them takes a write of its own in *s* - 901 to *p*: the
write itself for a value pushed when written, and the first write of the
pending value for one pushed by an expiry, which follows the application that
expires, made no earlier than *s* - 901. Those are at most
(*p* - *s* + 901) / 25 + 1 writes. The first take after *s* comes by *s* + 25
and the others 25 cycles apart, so the value is taken by
*s* + (*p* - *s* + 901) + 25 = *p* + 926. A write from the register bus is
therefore applied by *w* + 2 + 901 + 926 = *w* + 1,829 cycles (20.3 us), and
at most 38 values wait in the due FIFO.

Simulation assertions check every take against the rule: the spacing of 25
cycles and of 900 for one queue, the due time and its order with the tie rule
above, the port last written, the state of PENDING and ``map_pending_count``
against a reference kept from the writes and takes alone, the wait of 7,301
cycles from the registered write, or 1,827 while every write has been at least
25 cycles apart, and writes at least two cycles apart.

Free requests
-------------

The window frees a chain when it owns it and does not pass it on: a dropped or
hole release whose END bits show an accepted end report, and a fence discard.
The request carries the first cell and the chain cells of the entry (CHAIN),
which a reassembled datagram needs because its chain holds more cells than its
length gives. A chain of no cells is freed by not queueing it. The output stage
registers the request, which then waits in a FIFO of 2,048 entries in block
RAM in front of ``free_request``. ``free_ready`` may stall it for any time.
Every queued request holds at least one of the 2,048 cells and every cell is in
at most one chain, so the FIFO cannot overflow and releases never wait for the
free list. A simulation assertion reports a count above 2,048.

Empty flag
----------

``windows_empty`` is set when every queue has zero outstanding entries (its
tail equals its head), the tagger neither holds a tag request nor takes one,
the descriptor of the last released entry has left the unit, and no free
request of the window is registered or waits in the free FIFO. The flag is
registered. It falls in the cycle after a tag request is taken. It rises two
cycles after the descriptor of the last outstanding entry, or one cycle after
the cycle in which that descriptor would have appeared when the entry leaves
without one (dropped, hole or fence discard) and frees no chain. When the last
entry frees a chain, the flag rises two cycles after the free list takes that
request (``free_valid`` and ``free_ready`` both high), so a stalled free list
keeps it low. A framer shows a descriptor as busy from the cycle after
``descriptor_valid``, so the AND of ``windows_empty`` and the framers' idle
state is never set while a released frame is between the unit and a framer.
The flag says nothing about end reports or verdicts still to come for released
entries.

Reset and initialisation
------------------------

``core_reset`` clears the control registers. After it the unit spends 256
cycles writing the queue tables: head and tail zero, HOLE_RUN disarmed with
LAST naming it, and MAP
entries with port ``queue mod 4``, epoch zero and no fence. Cycle 0 is the first
cycle in which ``core_reset`` is low, and the initialisation ends with cycle
255. During these cycles no tag request or end report is taken, map writes
become pending values that fall due at once, and verdicts are counted as late.
The core reset clears every PENDING and RECENT flag and both FIFOs of the
pending values. The entry memories are not
cleared, because every entry is cleared by its reservation and unreserved slots
are never used.

No output leaves the unit during the initialisation. ``hold`` is set, so no
queue is picked and no entry is read, and the map sequencer starts only after
the last cycle, taking the values written during the initialisation 25 cycles
apart in the order of their writes. No descriptor, free request or epoch broadcast is therefore
issued before cycle 256, and ``windows_empty`` stays low. The first epoch
broadcast can appear in cycle 261. The first tag request is taken in cycle 256
at the earliest, so the first descriptor comes later still. The framers clear
their copies of the epochs in the same 256 cycles, so neither a broadcast nor a
descriptor meets a copy that has not been cleared.

The hole sweeper runs through the initialisation, and no queue is pushed from
a check made before cycle 256. This includes the check of index 31 in cycle
255, whose words were read in cycle 254, before the HOLE_RUN words of queues
254 and 255 were written. A word armed before the reset has an old stamp
against the restarted tick, so that check could otherwise push a queue with no
entry reserved. The first check that can push a queue is that of index 0 in
cycle 256, and queues 248 to 255 are next checked in cycle 287, long before any
head reserved after the initialisation can expire.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``tagger_pause``
     - in
     - no new tag request is taken while set
   * - ``hash_seed``, ``exception_queue``
     - in
     - queue hash seed and the queue of exception frames
   * - ``hole_timeout``
     - in
     - hole timeout in ticks, clamped to 85 to 126
   * - ``tag_request``, ``_valid``, ``_ready``
     - in, in, out
     - one request per parser
   * - ``grant``, ``grant_valid``
     - out
     - grant or refusal, one cycle, to the requesting parser
   * - ``lookup_request``, ``lookup_valid``, ``lookup_ready``
     - out, out, in
     - session frames only, held until taken
   * - ``verdict``, ``verdict_valid``
     - in
     - always taken
   * - ``end_report``, ``end_valid``, ``end_ready``
     - in, in, out
     - one report per cycle among the four parsers
   * - ``end_answer_valid``, ``end_accepted``
     - out
     - answer five cycles after the report is taken
   * - ``descriptor``, ``descriptor_valid``
     - out
     - one descriptor per cycle, valid on the queue's worker port
   * - ``free_request``, ``free_valid``, ``free_ready``
     - out, out, in
     - window requester of the free list
   * - ``map_write_valid``, ``map_queue``, ``map_port``
     - in
     - queue map write, at least two cycles apart (25 from the register bus)
   * - ``map_pending_count``
     - out
     - queues with a pending map value, 0 to 256
   * - ``epoch_write_valid``, ``epoch_queue``, ``epoch_value``
     - out
     - new epoch of a remapped queue
   * - ``accepted_count``, ``checked_count``, ``passed_count``, ``sent_count``
     - in
     - 16-bit counts of each worker port, as described under Queue map, epochs and fences
   * - ``windows_empty``
     - out
     - every queue has zero outstanding entries, as described under Empty flag
   * - ``refused_events``, ``stale_end_events``, ``fence_discard_events``
     - out
     - one-cycle events per parser or worker port
   * - ``window_events``
     - out
     - one-cycle events, below

Counters
--------

.. list-table::
   :header-rows: 1

   * - Event
     - Pulse
   * - ``CNT_RELEASED``
     - a descriptor is sent
   * - ``CNT_DROPPED_RELEASES``
     - an entry is released as dropped
   * - ``CNT_HOLE_TIMEOUTS``
     - an entry is released by the hole timer
   * - ``CNT_VERDICT_DROPS``
     - a drop verdict is accepted for a live entry
   * - ``CNT_LATE_VERDICTS``
     - a verdict, good or drop, is ignored because its entry was released or the initialisation runs
   * - ``refused_events[p]``
     - the tagger refuses parser ``p``
   * - ``stale_end_events[p]``
     - an end report of parser ``p`` is answered stale, whatever its stored length
   * - ``fence_discard_events[w]``
     - a ready release for worker port ``w`` is discarded by a fence

Every verdict is counted at most once. A drop verdict that marks a live entry
counts in ``CNT_VERDICT_DROPS``. A late verdict counts in ``CNT_LATE_VERDICTS``
whatever its drop bit, and a late drop verdict is not a verdict drop. A good
verdict for a live entry is not counted. Every stale answer is counted, also
for an end report of stored length 0, which leaves the parser no cell to free.
A dropped or hole release whose accepted end report had stored length 0 frees
its empty chain without a free request.

Performance and limits
----------------------

The tagger takes one request every four cycles, 22.5 M requests per second. The
mark pipeline takes one mark per cycle with verdicts first, so a verdict in every
cycle would hold off the end reports, and a mark in every cycle would hold off
reservations. The lookup unit delivers at most one verdict per five cycles, which
leaves room for both.

Wait bound
~~~~~~~~~~

A frame's wait is counted from its tagging, the cycle in which the tagger
writes its reservation (one cycle before the grant), to its release, the cycle
of its descriptor or, for a frame that leaves without one, the output stage.
The longest wait is that of an entry that is itself the armed head of its
queue and a hole at the largest timeout, *T* = 126 ticks. Every entry is either
released earlier or becomes such a head, so the steps below, counted from the
entry's own reservation, bound every frame. *X* is the time from the expiry of
the studied head to its release. *B* is the number of urgent runs of other
queues made between the push of the studied queue into the urgent FIFO and
its release, and *K* the number of expired entries that those runs release
beyond the head at which each of them starts. No term is measured.

.. list-table:: Wait of an expired head, reserved in cycle *r*
   :header-rows: 1

   * - Step
     - Cycles
     - Reason
   * - expiry
     - 16 x (*T* + 1) = 2,032
     - ``now - stamp`` exceeds *T* at most this long after the reservation
   * - sweep
     - 32
     - the first check that finds the head expired is at most 30 cycles after the expiry, and the queue is pushed two cycles after that check
   * - pick
     - 16
     - push to first look with no urgent run ahead, both threads in ordinary runs and four ordinary picks ahead, the queue's own last
   * - two looks and output
     - 6
     - release decided three cycles after the first look, output stage two cycles and descriptor one cycle later
   * - urgent work ahead
     - *U* = 4.33 x *B* + 2 x *K*
     - see below
   * - map writes of other queues
     - 6 per write
     - at most *X* / 25 + 1 writes, see below
   * - map write of the studied queue
     - 33
     - at most one, see below
   * - total without map writes
     - 2,086 + *U*
     - within 2,655 (29.50 us) for *U* up to 569 cycles, 131 runs when *K* is 0
   * - total with a map write applied every 25 cycles
     - 2,032 + (93 + *U*) / 0.76
     - within 2,655 for *U* up to 380 cycles, 87 runs when *K* is 0

The sweep checks the HOLE word of the head every 32 cycles. A check in cycle
*n* compares the word against the values of *n* + 1, so the first check that
finds the head expired is at most 30 cycles after the expiry, and the queue is
pushed in *n* + 2. Nothing can make the sweeper pass over the head while it
waits for that check. A run of its queue releases nothing, because the head is
the entry it would have to release first, and no reservation of the queue arms
a word, because the entry of such a reservation is not the head. The step
holds for every head, because every head is armed from the fourth cycle after
its reservation or after the end of the run that stopped at it (Hole timer),
long before its earliest expiry 1,361 cycles after its reservation, however
many queues are woken.

The pick step has its worst case when both threads are in ordinary runs and
four ordinary picks wait in P2 to P4 and the pick FIFO, the queue's own
ordinary pick last among them. The queue is pushed in *n* + 2, URGENT reads set
from *n* + 3 and ordinary runs give way from *n* + 4. The threads take the four
picks in *n* + 6 to *n* + 9, and each gives way in its first read, so the
queue's own run ends in *n* + 11 and BUSY reads clear from *n* + 12. The
staged queue is picked in *n* + 13, its pick reaches the FIFO head in *n* + 18,
and an idle thread makes the first look in that cycle, 16 cycles after the push.

Urgent queues are picked in the order in which the sweeper pushed them. A
queue that the stage takes from the park register or the retry FIFO had been
staged or picked before the studied queue, unless a map write of the studied
queue put it back, which is charged below. Every run counted in *B* starts at
an expired head, because the sweeper reports no word that can belong to a
served entry. A run releases each expired entry with at most two reads, and
ends with at most two more: two looks at a young hole, the release of an entry
that has not expired followed by the read after it, or one read of an entry
that is not reserved. While urgent work waits, every fourth pick is ordinary
and ends in its first read. The entry memories make one read per cycle, and
the stage supplies an urgent pick every three cycles, more than two threads
in runs of four reads take, so a run costs at most 4 + 1/3 = 4.33 cycles and
each further expired entry two.

A map write of another queue costs the urgent work at most 6 cycles. When the
held queue is in an urgent run or its urgent pick is on the way, its next read
is made as under hold, so at most two reads are lost (a first look whose second
look the hold cuts off, and the read under hold), and its retry needs one more
urgent pick, which brings a third of an ordinary read. When the held queue is
staged, or reaches the stage from the retry FIFO while still held, the stage
has no pickable queue for at most three cycles: the compare is registered, the
queue moves to the park register in the next cycle, and the queue staged after
it can be picked two cycles later. That makes 2 + 0.33 + 3 = 5.33 cycles,
charged as 6. A write of a queue that is not urgent costs nothing, because an
ordinary run gives way while urgent work waits anyway, but every write is
charged. The unit applies map writes at least 25 cycles apart (Queue map
writes), whatever the host writes, and every application from the expiry to
the release is counted, so at most *X* / 25 + 1 apply.

A map write of the studied queue holds it in steps 0 to 7. Before the push it
costs nothing, because a run that it ends releases nothing and rewrites the
same word. After the push, the worst case is that everything the queue had done
since its push is lost. The park register releases the queue in step 9, and an
urgent run ended by a read in step 7 enters the retry FIFO in step 9 and
reaches the stage in step 11. From the stage it is picked and read within the
16 cycles of the pick step, and its two looks and output take 6, so the write
adds at most 11 + 16 + 6 = 33 cycles. Runs of other queues that are picked
while the studied queue is held are counted in *B*. The unit applies the
values of one queue at least 900 cycles apart, unchanged values included, and
*X* stays below 900 cycles within the hole-burst limit, so at most one
application of the studied queue falls between its expiry and its release.
No term of the bound depends on how the host writes the map. A host that
writes at the full rate of the register bus only makes values wait longer
before they are applied.

With these charges *X* = 54 + *U* + 33 + 6 x (*X* / 25 + 1), which gives
*X* = (93 + *U*) / 0.76, or 122 cycles when no urgent work is ahead. Without
map writes *X* = 54 + *U*.

The hole-burst limit of the bound is *U* at most 380 cycles with a map write
applied every 25 cycles and 569 cycles without, that is 87 and 131 urgent runs
of one expired entry each. The runs ahead of a head start at heads that
expired at most 623 cycles before or after it, so those heads were tagged
within 1,262 cycles (14.0 us) of one another. A head expires only when it is a
hole, an entry whose verdict or end report never came, or a ready head that
waited behind such urgent work for a whole timeout. The lookup unit answers
every request and a parser reports the end of every granted frame, an aborted
one included, so holes arise only when the lookup unit or a parser fails and
loses verdicts or end reports. Four access ports at minimum-size line rate
request 83 tags in 14.0 us. Reaching the limit therefore needs the tag requests
that queued behind a tagger pause to be tagged at the tagger's limit of one per
four cycles, and the verdicts or end reports of more than 87 of those frames to
be lost. The backlog grows only while entries expire faster than the scheduler
serves them, one per 5.70 cycles with a map write applied every 25 cycles and
one per 4.33 cycles without. A HOLE_TIMEOUT that is lowered while holes wait
expires every hole whose age lies between the two values at once, and those
holes count against the limit as well.

The ceiling and the hole-burst limit trade against each other: every tick more
of ceiling takes 16 cycles from *X*, or 2.8 runs of the limit with map writes.
The ceiling of 126 ticks (22.4 us) is kept from release 1.1 and leaves 623
cycles for *X*, which gives the limits above with 0.50 us of margin below
30 us. The reset value of 112 ticks (19.9 us) leaves 847 cycles, which covers
127 runs with a map write applied every 25 cycles. The floor of 85 ticks is set
by the longest frame, below.

Entries behind an expired head were reserved at least four cycles apart, one
per tagger slot, and the urgent run releases the expired ones two cycles apart,
so none of them waits longer than the head. An entry that the urgent run
leaves behind, because it has not expired, is released by an ordinary run, or
its queue's next urgent run reaches it once it has expired, or it becomes the
armed head itself. In each case the steps of the table apply from its own
reservation.

Ordinary work never delays an urgent queue by more than the one read in which
an ordinary run gives way and the ordinary picks counted above.

The free list does not appear in the bound. Requests wait in the free FIFO,
which cannot fill, so a free list that stalls for any time stops no release.

An outer-fragmented datagram is tagged when its last fragment has arrived, so
its window wait follows the same bound. The time that its first fragments
spend in reassembly before the tag is bounded by the parser's reassembly
timeout, defined in the specification's Outer IPv4 fragments section.

The clamp floor of 85 ticks expires an entry no earlier than
16 x 86 - 15 = 1,361 cycles (15.1 us) after its reservation. That leaves a
1,600-byte frame its 12.8 us on the wire plus 2.3 us for the receive crossing,
the lookup and the end report, so a frame that is still arriving is never
released as a hole.

Verification
------------

The unit testbench drives the four parser ports, the lookup, the free list and
the worker ports with models and checks, for every release, that each queue
releases its sequence numbers in order without a gap or a repeat, that the kind
of release (ready, dropped, hole) matches the marks that had been written before
the decision, that a hole has reached its timeout, and, for every end report and
verdict, the exact cycle rule for stale answers and late verdicts given above.
It checks every descriptor against its frame, port and epoch, that every chain
is freed exactly once by its owner, that no worker port sends a frame of a
queue after a newer one, and that every counter agrees with the events it
counts. In every cycle it checks that ``windows_empty`` is low while an entry
is outstanding, while the tagger holds a request, while a descriptor is
presented and while a chain that the window frees has not been taken by the
free list, and that nothing is taken or issued during the initialisation.

The wait of every frame, from its reservation to its descriptor or output
stage, is checked against the bound of Wait bound for the frame's own
conditions: 16 x (*T* + 1) + 54 + 4.33 x *B* + 2 x *K* cycles, plus 33 for an
application of a map value of its queue from 12 cycles before the push on and
6 for every application of another queue from 12 cycles before its earliest
expiry to its release. *T* is the largest clamped timeout in force from the
frame's reservation to its release, and the earliest expiry is taken at the
smallest, so a frame that waits while ``HOLE_TIMEOUT`` is lowered keeps the
bound of the higher value. The
testbench counts *B* and *K* from the events of the unit. A queue is pushed
when its URGENT bit rises while it has no push open, and the push closes with
the release of the head it was pushed with. *B* counts the urgent picks in P4
of other queues pushed no later, and *K* the entries of other queues released
in that time at the age of an expiry that were not the heads of pushes. Every
frame that the run releasing such a head can release takes the head's *B* and
*K*. Every push must find the head of its queue reserved and expired. The
assertions of the pending map values (Queue map writes) run in every case.

The testbench keeps its own reference of the pending values, built from the
writes on ``map_write_valid`` and the rule of the interface specification
(Queue map) alone, and compares it with every take of the sequencer, which is
the application, and with ``map_pending_count`` in every cycle. A write
presented in cycle *w* is registered in *w* + 2. Every application must find
a pending value of its queue and apply the port last written before the cycle
of the take, come at least 25 cycles after the last application and 900 after
the last one of its queue, at or after its due time, and no value due earlier
may wait, nor one due in the same cycle through its write when the applied one
fell due through the spacing. The time from the first write of the value to
its application must stay within 1,829 cycles while every write since the
reset has been at least 25 cycles apart, and within 7,303 otherwise. The
count must show a new value from the cycle after its registration and lose an
applied one from the second cycle after the take. The epoch broadcasts and the
write charges of the wait bound follow the applications, not the writes, and a
case drains only when no value is pending.

Directed cases complete the next entry in each of 24 cycles around the
read-back of a release (with the verdict and with the end report as completing
mark), drain a full window, release a hole at the longest timeout in front of a
full window, release it again while both threads hold runs of 48-entry windows
of other queues, four picks of such queues wait in the pick FIFO and twelve map
writes arrive at the fastest host rate (``bound_busy_threads``), expire 248
holes of 38 queues in all groups about one every 4.25 cycles under twelve map
writes (``bound_urgent_order``), keep releasing random traffic and such a hole
while the free list takes nothing for 5,810 cycles (``bound_free_stall``), and
exercise exception frames, the tagger pause, the exact cycles in which
``windows_empty`` rises, the counting of stale end reports and late drop
verdicts, and a core reset followed by tag requests from cycle 0 and 14 map
writes 25 cycles apart, 11 of them during the initialisation. Two random cases
run 60,000 cycles each with lost and drop verdicts, bad and late end reports,
remaps and stalls of the free list. The cases below cover the release 1.2
changes. A hole burst in them is a stream of lost frames at the tagger's limit
over the burst queues, at the clamp floor unless stated, in which a hole
release brings the end report of its queue's next frame, so every burst queue
stays woken and every urgent run takes four reads.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Stimulus
   * - ``arming_release_offsets``
     - 33 queues hold an expired hole followed by three ready entries of the
       same age, inside a burst of 1,300 holes over 208 queues. Their lost
       frame is reserved from 5 cycles before to 5 after the decision of the
       urgent run that releases the last ready entry, every offset from -4 to
       +4 at least once.
   * - ``arming_pick_fifo``
     - 16 queues of a burst of 900 holes are emptied by an urgent run during
       which the end report of their head keeps WAKE set, and their lost frame
       is reserved while the ordinary pick that follows waits in the pick FIFO.
   * - ``burst_all_queues``
     - 800 holes over 192 queues and one lost frame each in the other 64, empty,
       queues from 100 cycles after the first expiry, so all 256 queues are
       woken while ordinary picks are rare.
   * - ``staged_urgent_writes``
     - 1,200 holes at the ceiling, with map writes every 25 cycles aimed at the
       staged urgent queue, otherwise at a queue in the urgent FIFO, otherwise
       at an idle queue, each queue written once. The case fails unless some
       write finds its queue staged.
   * - ``unchanged_writes``
     - 16 queues hold twice an expired hole and six ready entries inside a
       burst. Each is written with its current map value 0 to 15 cycles after
       its urgent pick reaches P4 and again exactly 900 cycles later.
   * - ``map_write_charge``
     - Holes alone, behind one other, and in clusters of 20 to 25 with young
       holes behind and busy windows of other queues, at the floor and the
       ceiling. Each trial is run without writes and with writes at each of 25
       offsets: twelve writes of idle queues, writes of the urgent queues ahead
       of the studied one, or one write of the studied queue. Against the trial
       without writes, writes of idle queues may delay no frame, writes of
       queues ahead 6 cycles a write and the write of the studied queue 33.
   * - ``remap_fences_wrap``
     - One queue is remapped 17 times, 900 cycles apart, each write in a run of
       the queue releasing 24 ready frames, while the first old port is paused,
       so the first fence stays live through every later remap and the epoch
       wraps. Every ready release after the first remap must be discarded.
   * - ``arm_at_reservation``, ``arm_last_release``, ``arm_pick_in_fifo``,
       ``stage_passes_held``, ``sweep_served_entry``
     - The scenarios of the release model's counterexamples, in a quiet unit.
       Each trial of the arming cases ends with a write of the queue's own entry
       whose hold keeps its next pick away, so that the windows' armed-head
       assertion decides. ``arm_last_release`` reserves from 8 cycles before
       to 5 after the decision that releases *E* - 1, the cycle of that
       decision included, and ``arm_pick_in_fifo`` from *t* + 3 to *t* + 16.
       ``stage_passes_held`` writes the staged queue A from 2 cycles before its
       staging to 4 after, and B must be picked during the hold.
       A value is taken up to four cycles after it is ready when a fence sweep
       step runs, so these cases present their writes against the sweep
       rhythm of the sequencer, which has an idle cycle every five cycles
       while no value is pending. ``arm_at_reservation`` fails when a
       reservation misses its planned offset from step 0, and
       ``stage_passes_held`` runs up to 48 trials until step 0 has fallen at
       each of the seven offsets from A's staging, and then writes A with no
       queue behind it until A has been staged at step 0 in three trials, in
       which A must be released after its hold.
       ``sweep_served_entry`` places the decision that releases the head from
       64 cycles before to 31 after the queue's first sweeper check that finds
       the head's word expired, from the latency from end report to decision
       that the earlier trials measured, and fails unless one release is
       decided in the cycle before that check.
   * - ``held_map_writes``
     - Queues 0 to 16 are written 25 cycles apart and then again, so their
       second values wait and fall due from 900 cycles after the first
       applications, and from cycle 871 forty writes of new queues follow at
       the fastest host rate, with traffic on queues 1 to 63. Every one of the
       74 values must be applied, each of queues 0 to 16 twice, at least ten
       values must wait at once, and the MAP word and the reference must end
       at the last written port of every queue.
   * - ``replaced_map_writes``
     - A value held for the 900 cycles after its queue's last application is
       followed by a newer write of the queue, registered from 6 cycles before
       to 6 after the take of the held value and once 402 cycles before it,
       the newer value the port in use in every other trial. A newer value
       registered before the take must replace the held one, and one
       registered in or after that cycle must follow it 900 cycles later. One
       trial must register the newer value in the cycle of the take.
   * - ``burst_limit_no_writes``
     - 1,984 holes over 240 queues at the ceiling, without map writes. No end
       report follows a hole, so no mark holds the tagger and the holes are
       tagged four cycles apart, faster than urgent runs of four reads serve
       them. Every lost frame keeps its chain until the drain and a tag
       request leaves 64 cells spare, so the holes take chains of one cell,
       and 1,984 of them fill the 2,048 cells. The case fails below 110 urgent
       runs ahead of a head and when a tag request waits for cells.
       ``+limit_holes`` sets the count.
   * - ``lowered_timeout``
     - 480 holes over 240 queues at the ceiling, and ``HOLE_TIMEOUT`` lowered
       to the floor when the first is 116 ticks old, so that at least 100 holes
       older than 85 ticks expire at once and count as urgent runs ahead of the
       rest.
   * - ``reset_mid_traffic``
     - A core reset during a hole burst, with entries in the urgent FIFO, an
       urgent pick in flight and more than two map values held, then a tag
       request on every parser and a map write from the first cycle after the
       reset and a second burst. The models forget every frame, mark, chain
       and value of before the reset, so any of them that comes out, and any
       push of a queue whose head is not reserved, fails the case.

With ``+bound_writes`` every write slot at the fastest host rate that a case
leaves free writes a studied queue: the staged urgent queue, otherwise a queue
whose pushed head waits, otherwise a queue with reserved entries, half of the
writes with a new port and in ``unchanged_writes`` all with the port in use.
The card holds each value for 900 cycles after its queue's last application,
so no host rule limits these writes, and ``staged_urgent_writes`` writes the
staged queue again whenever it is staged. ``+test=bound_rerun`` runs
``hole_full_window``, the three ``bound_`` cases, the three arming cases,
``staged_urgent_writes``, ``unchanged_writes``, ``lowered_timeout`` and both
random cases, and the target ``reorder_bound_writes`` of ``tb/unit/unit.mk``,
part of ``make unit``, runs them so. The model cases and ``map_write_charge``
are not run so, because their own writes set their scenarios, and
``hole_full_window`` leaves out its check against the latency of a quiet unit.

Before the new scheduler was merged, the cases were run on the release 1.1
RTL (testbench at 4c53a27, seed 1). 19 cases passed and 7 failed, each on waits
above its bound: ``arming_release_offsets`` by up to 260 cycles,
``arming_pick_fifo`` 1,240, ``burst_all_queues`` 1,002,
``staged_urgent_writes`` 437, ``unchanged_writes`` 387 and
``bound_urgent_order`` 5, while ``map_write_charge`` found 20,563 delays over
the charges, 11,088 of them from writes of idle queues.

The tables give the longest wait of each case and the bound of that frame, in
cycles, with the least margin of any frame of the case and the most urgent
runs ahead of a head, on the RTL of ca43d52 with the testbench at 167a3fe. No
wait exceeds its bound. At that RTL ``reset_mid_traffic`` fails on every seed,
but not on a wait (below).

.. list-table:: Longest wait and its bound, seeds 1 to 5
   :header-rows: 1

   * - Case
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Least margin
     - Runs ahead
   * - ``hole_full_window``
     - 2,068 / 2,086
     - 2,069 / 2,086
     - 2,061 / 2,086
     - 2,045 / 2,086
     - 2,045 / 2,086
     - 17
     - 0
   * - ``bound_busy_threads``
     - 2,073 / 2,104
     - 2,075 / 2,104
     - 2,069 / 2,098
     - 2,075 / 2,104
     - 2,075 / 2,104
     - 25
     - 0
   * - ``bound_urgent_order``
     - 2,075 / 2,120
     - 2,075 / 2,120
     - 2,075 / 2,126
     - 2,075 / 2,120
     - 2,075 / 2,126
     - 14
     - 6
   * - ``bound_free_stall``
     - 2,061 / 2,086
     - 2,065 / 2,086
     - 2,067 / 2,086
     - 2,061 / 2,086
     - 2,061 / 2,086
     - 19
     - 0
   * - ``map_write_charge``
     - 2,093 / 2,144
     - 2,095 / 2,132
     - 2,095 / 2,132
     - 2,092 / 2,132
     - 2,095 / 2,132
     - 18
     - 8
   * - ``arming_release_offsets``
     - 1,453 / 1,474
     - 1,451 / 1,488
     - 1,451 / 1,488
     - 1,457 / 1,474
     - 1,451 / 1,474
     - 1
     - 14
   * - ``arming_pick_fifo``
     - 1,519 / 1,547
     - 1,523 / 1,534
     - 1,544 / 1,552
     - 1,520 / 1,534
     - 1,515 / 1,552
     - 5
     - 32
   * - ``burst_all_queues``
     - 1,547 / 1,573
     - 1,545 / 1,569
     - 1,547 / 1,573
     - 1,547 / 1,573
     - 1,545 / 1,569
     - 6
     - 33
   * - ``staged_urgent_writes``
     - 2,368 / 2,489
     - 2,329 / 2,460
     - 2,361 / 2,456
     - 2,343 / 2,479
     - 2,363 / 2,452
     - 22
     - 75
   * - ``unchanged_writes``
     - 1,454 / 1,491
     - 1,453 / 1,491
     - 1,457 / 1,482
     - 1,457 / 1,487
     - 1,454 / 1,495
     - 8
     - 17
   * - ``arm_at_reservation``
     - 1,411 / 1,430
     - 1,411 / 1,430
     - 1,413 / 1,430
     - 1,411 / 1,430
     - 1,412 / 1,430
     - 17
     - 0
   * - ``arm_last_release``
     - 1,402 / 1,430
     - 1,402 / 1,430
     - 1,401 / 1,430
     - 1,402 / 1,430
     - 1,402 / 1,430
     - 28
     - 0
   * - ``arm_pick_in_fifo``
     - 1,417 / 1,430
     - 1,417 / 1,430
     - 1,417 / 1,430
     - 1,417 / 1,430
     - 1,417 / 1,430
     - 13
     - 0
   * - ``stage_passes_held``
     - 1,420 / 1,468
     - 1,423 / 1,468
     - 1,422 / 1,468
     - 1,423 / 1,468
     - 1,420 / 1,468
     - 18
     - 1
   * - ``sweep_served_entry``
     - 1,417 / 1,430
     - 1,414 / 1,430
     - 1,416 / 1,430
     - 1,416 / 1,430
     - 1,415 / 1,430
     - 13
     - 0
   * - ``random_spread``
     - 1,423 / 1,430
     - 1,422 / 1,436
     - 1,423 / 1,430
     - 1,423 / 1,430
     - 1,422 / 1,430
     - 7
     - 2
   * - ``random_crowded``
     - 2,069 / 2,086
     - 2,071 / 2,086
     - 2,072 / 2,086
     - 2,073 / 2,086
     - 2,069 / 2,097
     - 13
     - 3
   * - ``burst_limit_no_writes``
     - 2,527 / 2,563
     - 2,534 / 2,563
     - 2,538 / 2,563
     - 2,533 / 2,563
     - 2,532 / 2,563
     - 2
     - 121
   * - ``lowered_timeout``
     - 1,942 / 2,611
     - 1,945 / 2,641
     - 1,948 / 2,645
     - 1,945 / 2,641
     - 1,944 / 2,641
     - 46
     - 141
   * - ``reset_mid_traffic``
     - 1,428 / 1,456
     - 1,428 / 1,456
     - 1,428 / 1,456
     - 1,428 / 1,456
     - 1,428 / 1,456
     - 11
     - 11

.. list-table:: Longest wait and its bound with ``+bound_writes``, seeds 1 to 5
   :header-rows: 1

   * - Case
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Least margin
     - Runs ahead
   * - ``hole_full_window``
     - 2,054 / 2,086
     - 2,054 / 2,086
     - 2,054 / 2,086
     - 2,054 / 2,086
     - 2,054 / 2,086
     - 32
     - 0
   * - ``bound_busy_threads``
     - 2,076 / 2,104
     - 2,076 / 2,104
     - 2,076 / 2,104
     - 2,076 / 2,104
     - 2,076 / 2,104
     - 11
     - 0
   * - ``bound_urgent_order``
     - 2,090 / 2,143
     - 2,096 / 2,150
     - 2,093 / 2,144
     - 2,085 / 2,140
     - 2,093 / 2,144
     - 20
     - 9
   * - ``bound_free_stall``
     - 2,067 / 2,098
     - 2,061 / 2,104
     - 2,061 / 2,098
     - 2,061 / 2,104
     - 2,071 / 2,098
     - 27
     - 0
   * - ``arming_release_offsets``
     - 1,462 / 1,506
     - 1,463 / 1,512
     - 1,471 / 1,548
     - 1,465 / 1,550
     - 1,453 / 1,520
     - 20
     - 18
   * - ``arming_pick_fifo``
     - 1,515 / 1,568
     - 1,527 / 1,631
     - 1,518 / 1,594
     - 1,554 / 1,653
     - 1,528 / 1,616
     - 16
     - 37
   * - ``burst_all_queues``
     - 1,544 / 1,640
     - 1,545 / 1,617
     - 1,547 / 1,621
     - 1,566 / 1,635
     - 1,557 / 1,634
     - 20
     - 40
   * - ``staged_urgent_writes``
     - 2,275 / 2,387
     - 2,255 / 2,320
     - 2,281 / 2,356
     - 2,248 / 2,309
     - 2,247 / 2,315
     - 24
     - 60
   * - ``unchanged_writes``
     - 1,455 / 1,515
     - 1,481 / 1,576
     - 1,500 / 1,602
     - 1,472 / 1,524
     - 1,454 / 1,519
     - 17
     - 25
   * - ``random_spread``
     - 1,433 / 1,471
     - 1,427 / 1,475
     - 1,434 / 1,475
     - 1,424 / 1,474
     - 1,434 / 1,475
     - 8
     - 2
   * - ``random_crowded``
     - 2,073 / 2,119
     - 2,078 / 2,130
     - 2,084 / 2,125
     - 2,077 / 2,131
     - 2,079 / 2,125
     - 14
     - 2
   * - ``lowered_timeout``
     - 2,066 / 2,767
     - 2,096 / 2,603
     - 1,945 / 2,785
     - 1,948 / 2,785
     - 1,967 / 2,742
     - 42
     - 144

``staged_urgent_writes`` reaches 60 to 75 urgent runs ahead of a head in
these runs, against the hole-burst limit of 87 with map writes, and
``burst_limit_no_writes`` 121 of the 131 runs of the limit without map writes.
Its runs ahead stop at 121 for any larger count of holes (2,000 to 2,400 were
run), because no more than 1,984 one-cell chains fit in the testbench's cells
and the holes beyond them are tagged only in the drain.
``lowered_timeout`` puts up to 144 runs ahead of a head, beyond the limit, but
the holes that expire at once are young against the ceiling, so its longest
wait is 2,096 cycles. Under ``+bound_writes`` seed 5 fails
``staged_urgent_writes`` on its own condition that some write finds its queue
staged (none did), not on a wait, and ``held_map_writes`` has up to 18 values
waiting at once and its longest time from write to application is 903 cycles.
In ``map_write_charge`` writes of idle queues delay no frame, writes of the
queues ahead delay the studied head by at most 5 cycles and the write of the
studied queue by at most 19, against charges of 6 and 33.

Release 1.3 gives some chains of the testbench up to three cells more than
their length needs. With such chains the holes of ``burst_limit_no_writes``
filled the cells after about 1,320 holes, later requests waited for cells, and
the case stopped at 71 to 74 runs ahead on the RTL of 96ad61b. The same RTL
with the testbench of ce9897f, whose chains have one cell, reaches 121 runs
with a longest wait of 2,535 cycles against 2,563 on seed 1, the figures of
the RTL of ce9897f, so the scheduler serves the burst as before. The case now
takes one-cell chains. The table gives the longest wait and its bound in
cycles and the most urgent runs ahead of a head.

.. list-table:: ``burst_limit_no_writes`` on the RTL of 96ad61b
   :header-rows: 1

   * - Seed
     - Chains of up to four cells
     - One-cell chains
   * - 1
     - 2,334 / 2,364, 72 runs
     - 2,536 / 2,580, 121 runs
   * - 2
     - 2,332 / 2,364, 71 runs
     - 2,536 / 2,580, 121 runs
   * - 3
     - 2,328 / 2,359, 72 runs
     - 2,528 / 2,546, 122 runs
   * - 4
     - 2,343 / 2,364, 74 runs
     - 2,535 / 2,580, 121 runs
   * - 5
     - 2,336 / 2,364, 72 runs
     - 2,534 / 2,576, 121 runs

With one-cell chains ``reorder_tb`` passes 36 of 36 cases on each of seeds 1
to 5 on that RTL. The ``+bound_writes`` rerun passes 12 of 12 on seeds 1 to 4
and on seed 5 fails ``staged_urgent_writes`` on its staging condition alone,
as before.

At ca43d52 ``reset_mid_traffic`` fails on seeds 1 to 5 with ``queue 255 pushed
as urgent with head 0 not reserved``. The push was made in cycle 257 from the
sweeper's check of index 31 in cycle 255, whose words were read in cycle 254,
before the initialisation wrote the HOLE_RUN word of queue 255 in its last
cycle. The word was armed by the traffic before the reset, its stamp is old
against the restarted tick, and the queue was pushed with no entry reserved.
Its urgent run read an unreserved head and ended, so no frame was lost, but the
push broke the rule that every run counted in *B* starts at an expired head. A
reset after a drained unit leaves that word disarmed, which is why
``initialisation`` passed. That check no longer pushes (Reset and
initialisation). At 311667a ``reorder_tb`` passes 36 of 36 cases on each
of seeds 1 to 5, ``reset_mid_traffic`` with its longest wait unchanged at 1,428
cycles against 1,456, and every other case gives the same longest wait and
bound as at ca43d52 on each seed.

At efb2620 the same runs failed in 5 to 8 cases of 31 each (``hole_full_window``,
``map_write_charge``, ``urgent_pick_busy``, both random cases and, depending on
the seed, ``unchanged_writes``, ``arming_pick_fifo`` and
``sweep_served_entry``), every failure a push of a queue whose head was not
reserved or not expired, 104 to 128 pushes a run. In each, the entry before the
head had been released one to four cycles before the push by a run that had
not ended yet, which is the release model's counterexample
release-sweeper-served. The sweeper now holds off a queue while SERVED is set
(Hole timer). The push check leaves out an URGENT bit that an urgent run sets
when a map write of its own queue ends it, because its retry resumes at the
head the run had reached, which need not have expired, and the write charge
covers that run. With both, ``reorder_tb`` passes 31 of 31 cases on each of
seeds 1 to 5 on the RTL of commit 4150812, and the RTL of efb2620 with the same
testbench fails 5 cases on seed 1 (``hole_full_window``, ``unchanged_writes``,
``urgent_pick_busy`` and both random cases), every one on a push of a served
head.

The frames of the busy windows in ``map_write_charge`` leave up to 224 cycles
later under writes of urgent queues than without writes, because they give
way to the urgent work and leave after it in an order that its end sets. The
specification charges writes only to urgent work, so these frames are held
to no charge; ``+ordinary_strict`` holds them to the charges and fails.

The testbench takes 27 to 36 s on seeds 1 to 5, and the ``+bound_writes``
run 4 s. The target ``reorder_unarmed`` of ``tb/unit/unit.mk``, part of ``make
unit``, builds the testbench on a copy of ``reorder_windows`` whose arming write
is never made, without the windows' assertions, runs the arming cases and
passes only when ``arming_release_offsets`` and ``burst_all_queues`` fail on
waits over their bounds. At c281edd they fail by 470 and 1,205 cycles, and
``arming_pick_fifo`` passes, because the pick's reserved flag arms its head at
the end of the run. The target takes 56 s. With the windows' assertions kept,
the same copy stops ``arm_at_reservation``, ``arm_last_release`` and
``arm_pick_in_fifo`` on the armed-head assertion. On a copy whose urgent stage
never parks a held queue, ``stage_passes_held`` picks B in step 12 and
``map_write_charge`` finds a delay of 7 cycles against 6, while
``staged_urgent_writes`` still passes. The ``+bound_writes`` run on that copy
finds no wait over its bound either, and fails ``staged_urgent_writes`` only on
its condition that some write finds its queue staged.

``scripts/reorder_planted.py`` builds the testbench on copies of
``reorder_map_writes`` and ``reorder_windows`` with one fault each and passes
only when every run fails with the message of the check that the fault is
meant for. The copies are built without the RTL's assertions, except for the
park assertion, so the testbench's own checks must find the faults. It was run
at 167a3fe, the park fault with the A-alone trials of ``stage_passes_held``
that followed, and every fault was caught.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Planted
     - Caught by
   * - ``take_spacing``
     - values taken 20 cycles apart
     - applications 24 cycles apart (``held_map_writes``)
   * - ``queue_spacing``
     - RECENT ends 800 cycles after an application
     - queue 0 applied 804 cycles apart
   * - ``port_kept``
     - a write to a pending queue keeps the older port
     - a value applied with a port other than the last written
   * - ``second_push``
     - a write to a pending queue pushes it into the due FIFO again
     - an application with no value pending
   * - ``count_kept``
     - ``map_pending_count`` never falls
     - the count against the reference
   * - ``late_expiry``
     - RECENT ends 930 cycles after an application
     - a value due in cycle 1,237 applied ahead of one due in 1,220
   * - ``slow_takes``
     - values taken only when the unit's cycle count is a multiple of 64
     - a value applied 1,995 cycles after its write against 1,829
   * - ``same_cycle_write``
     - a write registered in the cycle of its queue's take is lost
     - the count against the reference (``replaced_map_writes``)
   * - ``map_port``
     - a remap writes the old port into the MAP word
     - the MAP word against the last written port (``held_map_writes``)
   * - ``park_keeps_stage``
     - a parked queue also stays staged
     - the assertion that no queue is parked over a held one, on queue 120
       (``stage_passes_held``, A alone)
   * - ``urgent_retry_lost``
     - an urgent run ended by the hold of its queue sets WAKE instead of URGENT
     - a wait over its bound (``+bound_writes``)

The other new checks were seen to fail on stimulus that missed its scenario
while the cases were written: ``arm_at_reservation`` on reservations 5 cycles
off their planned offsets, ``stage_passes_held`` with 6 of its 7 offsets,
``burst_limit_no_writes`` with 1,200 holes (70 runs), with an end report
after every hole (47 runs) and with chains of up to four cells (71 to 74
runs), its cell check with 2,000 one-cell holes, and ``lowered_timeout`` with
96 holes expired at once. The check of ``sweep_served_entry`` has not been seen to fail, and no
fault has been planted against the largest-timeout rule of the wait check.

Resources and timing
--------------------

The figures of this section are those of release 1.2. No synthesis or
placement of the unit with OFFSET, CHAIN and the pending map values of release
1.3 is recorded, so its LUT, flip-flop and block figures and its out-of-context
frequency are not known. The 53 blocks above are derived from the memories.

Synthesized alone with ``synth_ecp5 -nowidelut`` at commit 6f10284, the unit
takes 10,122 LUT4, 592 CCU2C, 405 TRELLIS_DPR16X4, 4,544 flip-flops and 40
DP16KD (10,101 LUT4 and 4,528 flip-flops at b7bf697). Against release 1.1
(c0d2f15) that is 1,530 LUT4 and 1,069 flip-flops more, mostly per queue: the one-hot held queue, LAST with the decode of the
arming write, SERVED, and the eligible mask less the held queue. The pending
map values of commit 0100178 bring the unit to 12,177 LUT4, 641 CCU2C, 438
TRELLIS_DPR16X4, 5,400 flip-flops and 41 DP16KD. Of the 2,055 LUT4 more, the
next-state logic of the 512 PENDING and RECENT flags takes about two LUT4 a
flag and the three two-stage selects of the flags most of the rest.

The release decision is mapped as two lookup tables behind the block RAM output
(4.26 ns clock to output). The output stage compares the sent count of every
port with the fence target and selects the result by the fence port
afterwards, which keeps the port select out of the carry chain, and the free
request is registered before the block RAM of the free FIFO. The queue in P2 is
excluded from the eligible queues by its group and member, without the queue
number. The held queue is excluded by the one-hot decode of the head register
of the due FIFO,
loaded in every cycle, so no enable from the start of a write reaches those 256
flip-flops. It is masked by one flop for each group of 16 queues, the group
decode of the head masked by the next value of ``map_busy``, so no single net
reaches all 256 queues. A simulation assertion checks the masked one-hot
against the held queue in every cycle. The staged urgent queue is checked against BUSY
through its one-hot register and against the pick in P2 by group and member,
the lowest queue of the urgent mask is kept one-hot in a register, and the
held compare of the staged queue gates the urgent pick through its own
register. The hole sweeper reads both HOLE tables and LAST a cycle before its
check, so the age compare starts at flip-flops, and the release compare that
cancels a report is registered a cycle ahead of the push.

Placed and routed out of context with the static placer at 120 MHz, the unit
meets the target on all four seeds at b7bf697 (124.04, 121.09, 124.04 and
120.61 MHz) and at 6f10284 (129.40, 131.49, 126.17 and 128.63 MHz). At b7bf697
the slowest paths of seeds 3 and 4 ran from ``map_busy`` through the eligible
mask into the group choice of P0, and in the whole design at 1cfc50b that path
set ``core_clk`` at 91.88 MHz on seed 3 with 3.89 ns of routing from the one
flop to 256 queues. At 6f10284 the slowest paths are the tagger's arming
compare (seeds 1 and 4), the forced drop of P4 (seed 2) and the urgent FIFO
block RAM into the staged queue's source (seed 3). With the pending map values
at 0100178 it meets the target at 122.87, 127.42, 124.15 and 122.80 MHz, and
no slowest path runs through the map write path: they are the group choice of
P0 (seed 1), the urgent flag of P2 (seed 2), the urgent stage (seed 3) and the
urgent FIFO block RAM into the staged queue's source (seed 4). The run records
of the wait bound by construction, of the release 1.2 out-of-context runs and
of the pending map values give the runs in between.

The unit misses the target on seed 4 at ca43d52 (112.74 MHz) and at 311667a
(116.60 MHz), and meets it on seeds 1 to 3 at both. The slowest path of seed 4
at ca43d52 runs from the fence check of the map sequencer through ``map_take``
into the group flops of the held mask, with 7.22 ns of routing in 8.87 ns. At
311667a it is the TAIL_D read at the queue in B into ``a_reserved_next``, with
6.74 ns of routing in 8.58 ns. Neither runs through the hole sweeper.

.. list-table::
   :header-rows: 1

   * - Seed
     - Release 1.1 (c0d2f15)
     - b7bf697
     - ca43d52
     - 311667a
   * - 1
     - 120.32 MHz
     - 124.04 MHz
     - 122.67 MHz
     - 123.61 MHz
   * - 2
     - 112.01 MHz
     - 121.09 MHz
     - 123.18 MHz
     - 121.86 MHz
   * - 3
     - 121.34 MHz
     - 124.04 MHz
     - 125.93 MHz
     - 122.64 MHz
   * - 4
     - 125.68 MHz
     - 120.61 MHz
     - 112.74 MHz
     - 116.60 MHz

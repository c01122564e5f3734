Design Review
=============

The architecture was reviewed against the requirements by working concrete
cases through it. Each finding below has its failing case, severity, the fix
taken into the specification, and the test or run that must show the fix. A
test marked *not yet run* exists as a name only, or has not passed on the
current design. The second table lists where the specification departs from the
architecture and why.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A 1,530-byte L2TP datagram through a 1,500-byte path MTU arrives as two
       outer fragments. Only the first carries the session ID, so the second
       reaches another core.
     - major
     - Reassembly in the parser, with the tag requested when the last fragment
       has arrived (see C2 and the reassembly review below).
     - ``parser_tb`` reassembly cases and top-level ``reassembly``, see the
       reassembly review
   * - R2
     - A double-tagged PPPoE frame with a 1,492-byte packet is 1,526 bytes and an
       unfragmented L2TP frame about 1,558, so a 1,522-byte limit drops every
       full-size packet of those subscribers.
     - major
     - Maximum frame length register, at most 1,600 bytes. The hole timeout floor
       allows 12.8 us on the wire.
     - ``mac_tb`` (1,600 and 1,601 bytes) and top-level case ``errors``, both
       passed
   * - R3
     - With protocol-field compression a 65-byte PPPoE frame becomes 66 bytes on
       the worker link, 1.2 % over a balanced line-rate load.
     - minor
     - A PPPoE or L2TP session frame with a one-byte protocol is dropped before
       tagging and counted.
     - ``parser_tb`` and top-level case ``errors``, both passed
   * - R4
     - A drop verdict at byte 20 of a 1,518-byte frame with 23 cells still to
       write freed cells that the parser kept writing, or leaked them. The hole
       timer did the same to a long frame.
     - major
     - The parser owns its cells until its end report is accepted. End reports
       carry the full sequence number. Stale answers make the parser free the
       chain, and accepted chains are freed by the window or the framer (C1).
     - ``reorder_tb``, ``parser_tb``, Murphi model of the messages
       (``messages-window``) and the top-level check that all 2,048 cells are
       free at the end of every case (``long_drops`` among them), all passed.
       Hole expiry on a long frame in mid-write is not driven at the top level
   * - R5
     - Words 0 to 2 held 101 protected bits, exactly the static fields, with no
       room for flags.
     - minor
     - One Hsiao (144,135) code with all nine check bits in word 3.
     - ``secded_tb`` (every single and double error of 144 bits on 12
       patterns), ``test_hsiao.py`` and top-level ``double_bit`` through the
       injector, all passed
   * - R6
     - Queue 17 releases entry 40 at cycle t and the verdict of entry 41 arrives
       at t+1. The read-back says 41 is not ready and the frame is lost to the
       hole timer, about 3,000 good frames a second at full load.
     - major
     - Marks that arrive during the read-back are forwarded into it, and a ready
       head is released whatever its age.
     - Murphi model of the release pipeline (``release-one-queue``,
       ``release-two-queues`` pass, ``release-no-forwarding`` and
       ``release-no-wake-on-mark`` find their counterexamples) and the
       ``reorder_tb`` read-back case, all as stated
   * - R7
     - First cell, length, class and port leave 9 bits of a 36-bit entry, too few
       for the tag fields.
     - minor
     - The parser stores the tag in front of the frame, and the entry keeps first
       cell, length, flags and time.
     - Every tag byte compared by the top-level testbench in all 11 runs,
       passed
   * - R8
     - 19 address, 36 data and 5 control SRAM pins fill banks 0 and 1, and the
       QSPI clock had no clock-capable pin in bank 8.
     - minor
     - SRAM output enable strapped, ``qspi_sck`` on PCLKT0_0.
     - ``make pins-check`` passed. The routed QSPI fabric delays of the
       full-size run at commit 6a234b5 are in the interface timing budget;
       reads miss it at 50 MHz (known issue)
   * - R9
     - A core reset alone with both receive FIFO pointers at 300 re-reads about
       17 frames.
     - major
     - FIFOs reset as a pair with an acknowledge, and the reader discards words
       up to the next start flag.
     - ``mac_tb``, ``async_fifo_tb`` and top-level ``clock_stop``,
       ``core_pll``, ``tx_pll``, ``board_reset``, all passed
   * - R10
     - A synchronously released QSPI reset swallowed the first command byte, a
       one-sided toggle reset replayed a command, and a write during core reset
       was applied afterwards.
     - major
     - CS_N resets only the bit counter and decoder, the core reset clears the
       request toggle and its synchronizer at both ends, the status byte reports
       an ignored transfer (C3).
     - ``register_bus_tb`` (first transfer after each reset, transfer during
       core reset), ``register_reset_tb`` and top-level ``qspi_cut``, passed
   * - R11
     - An asynchronous core reset right after a word 3 write command lost the
       data that the SRAM takes two edges later.
     - major
     - Reset enters the SRAM controller at a clock edge, issued writes complete,
       and every context is scrubbed after reset.
     - ``lookup_tb`` with a core reset at 32 cycle offsets, passed; top-level
       ``core_pll`` passed. The top level resets at one time per run only
   * - R12
     - Queue 37 moved from a paused worker port delivers frame 510 before frames
       500 to 509.
     - major
     - Map epoch in every descriptor, stale descriptors discarded, and the fence
       of C5. The hash seed changes only with the tagger paused and the windows
       empty.
     - ``reorder_tb`` remap cases passed; Murphi model: see C5
   * - C1
     - A minimum-size frame with a bad key has its end report accepted before the
       drop verdict arrives. The entry is released without output and nobody
       frees its cell, so 2,048 such frames empty the free list.
     - major
     - An accepted end report passes the chain to the window, and the release
       of a dropped entry frees it. The parser frees only on Stale.
     - ``reorder_tb``, Murphi model of the messages and the top-level
       free-cell check, all passed
   * - C2
     - The first fragment of an L2TP datagram is tagged, then a full-size frame of
       another subscriber passes, and the last fragment ends 25 us later, after
       the 20 us hole timeout. With two frames between, no timeout value helps.
     - major
     - Tag requested only when the last fragment has arrived, with a longer timer
       and a cell limit for open reassemblies.
     - Top-level ``reassembly`` with 0, 1 and 2 full-size frames between the
       fragments of a datagram on port 1, the last ending 37.6 us after the
       first starts; ``parser_tb`` with three frames between
   * - C3
     - CS_N rises 10 to 20 ns after the last SCK edge of a write and clears the
       request toggle before the core, two or three cycles later, has seen it.
     - major
     - CS_N resets only the bit counter and command decoder. The request toggle,
       address and data are held until the core acknowledges.
     - ``register_bus_tb`` with CS_N 5 ns and 10 ns after the last edge and
       top-level ``qspi_cut``, passed
   * - C4
     - A 720 MHz VCO from 25 MHz needs a reference divider of 5 and a 5 MHz phase
       detector input, below the ECP5 minimum.
     - major
     - PLL A runs its VCO at 450 MHz with feedback from a 25 MHz output, so the
       phase detector runs at 25 MHz. Core and SRAM clocks are VCO / 5.
     - Clock and reset plan. The EHXPLLL parameters of ``card_top`` were read
       against it. Nothing checks the phase detector limit automatically
   * - C5
     - Frame 100 of queue 7 passes port 0's epoch check and is then held by
       PAUSE. The queue is remapped to port 1, and frame 101 leaves first.
     - major
     - A remap fences the queue. Until the old port has sent every frame that
       passed its epoch check before the remap, released frames of the queue are
       discarded and counted.
     - ``reorder_tb`` remap cases passed; Murphi model: see C5

Release scheduler and QSPI read launch
--------------------------------------

The release scheduler with urgent queues and the deep free FIFO, and the QSPI
read launch from the I/O output registers with the three-level read path of the
register file, were reviewed against the requirements, the specification, the
interface specification, the window and register bus references and the
interface timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - Urgent queues are served round robin by group and member, not in expiry
       order. Sixty expiries in other groups within about 250 cycles, one every
       4.2 cycles, put 63 runs of four reads ahead of queue Q, whose frame then
       waits 2,432 + 33 + 10 + 252 + 6 = 2,733 cycles (30.4 us). Holes at the
       tagger's limit can also starve the ordinary pick that arms a head.
     - major
     - Urgent queues are served in the order the sweeper found them, from a
       256-entry urgent FIFO, with one pick in four kept for ordinary queues
       while urgent work waits. The bound is derived again within a stated
       hole-burst limit (window reference, wait bound).
     - ``reorder_tb`` case ``bound_urgent_order``: 2,971 cycles on the
       round-robin windows, at most 2,599 on the new ones (seeds 1 to 8),
       passed
   * - W2
     - Q's own ordinary pick waits in the pick FIFO at its expiry, so its urgent
       pick is taken at u + 15, not u + 10.
     - minor
     - No ordinary pick is made while urgent work waits, except the one in
       four, so the urgent pick is budgeted at 16 cycles.
     - As W1
   * - W3
     - An ordinary run's give-way rewrites HOLE[Q] in the cycle of Q's sweep
       read, so the sweeper skips Q once and URGENT is set at X + 65, not X + 33.
     - minor
     - Budgeted at 65 cycles in the bound. The RTL is unchanged.
     - As W1
   * - W4
     - Map writes every 25 cycles, each charged 25 cycles, never close the
       "two writes" term of the bound.
     - minor
     - Charged at 18 cycles per map write, the largest charge measured over
       the testbench's cases, with writes counted from the expiry. The hole
       timeout ceiling is lowered to 126 ticks, so with writes at the host's
       fastest rate the bound closes at 29.50 us, only without a backlog of
       urgent runs.
     - ``reorder_tb`` ``map_write_charge`` and ``bound_urgent_order`` with
       twelve map writes, passed
   * - W5
     - The tagger and windows take 40 block RAMs and 12,154 logic cells against
       the 2 + 36 block RAMs and 10,000 LUTs of the requirements table.
     - minor
     - None. The device has room, and the estimate is not a target to pad or
       cut to. Recorded in the README.
     - Full-size run record
   * - W6
     - Queue Q is staged as urgent while an ordinary pick of Q is on its way to
       P3 or while an ordinary run of Q releases its expired head. An urgent
       pick made then would give Q to both threads. The BUSY check of the
       staged queue was checked by a simulation assertion only.
     - minor
     - None in the RTL. The release model now contains the urgent FIFO, the
       retry FIFO and the urgent stage, and checks that no urgent pick is
       made of a queue that is BUSY or in P2 or P3. Without the BUSY check it
       finds the pick of a queue that its ordinary pick made BUSY.
     - ``release-urgent`` passed, ``release-urgent-no-busy-check`` finds its
       counterexample, ``reorder_tb`` case ``urgent_pick_busy`` passed and
       fails with the free flag removed from the urgent pick
   * - Q1
     - ``qspi_cs_n`` may rise 5 ns after the last rising edge, while
       ``qspi_sck`` is still high, yet the port table said the clock is low
       while ``qspi_cs_n`` is high.
     - minor
     - The interface specification now allows ``qspi_cs_n`` to rise while the
       clock is high. The card changes state only on rising edges, so the
       falling edge after it has no effect.
     - ``register_bus_tb`` cuts at 5 ns after edge 14, passed

Power-up clear and counters
---------------------------

The power-up behaviour of the context table and the crossing and coverage of
the statistics counters were reviewed against the requirements, the interface
specification and the session lookup and MAC references.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - At power-up the SRAM holds arbitrary words, and the scrub after the first
       core reset finds about 72 % of the 65,536 contexts uncorrectable (367 of
       the 512 syndromes are), so every card counts errors, sets
       ``SCRUB_STATUS`` bit 1 and raises interrupt bit 3 before the host has
       loaded a context.
     - major
     - The first pass after configuration clears the table, writing every
       context invalid under a correct code, and reports no error. A register
       without reset, set at the end of the clear, selects the scrub after every
       later core reset (interface specification, context table clear and
       scrub).
     - ``lookup_tb`` power-up clear, which fails with the flag starting at one;
       top-level power-up run not yet run
   * - P2
     - A lookup taken during the clear reads a context that the clear has not
       reached yet. In ``lookup_tb`` 61 of 2,600 such lookups found random data
       uncorrectable and counted ``UNCORRECTABLE``.
     - major
     - A lookup taken during the clear is marked blank and answered as an
       invalid context, with no error count and no write-back, whatever it
       reads.
     - ``lookup_tb`` power-up clear, which fails with blank lookups counted
   * - P3
     - A host context write during the clear lands, and the clear overwrites it
       when it reaches that index.
     - major
     - A host command is taken and waits until the clear has ended.
     - ``lookup_tb`` power-up clear (host write and read during it), passed
   * - P4
     - While a host command waits, ``request_ready`` is low, so a command held
       for the clear stopped lookups for 2.9 ms. In the first ``lookup_tb`` run
       all 2,000 lookups were still waiting.
     - major
     - Lookups are taken during the clear while a host command waits.
     - ``lookup_tb`` power-up clear (2,600 lookups with a host write pending),
       passed
   * - P5
     - A core reset in the middle of the clear leaves part of the table with
       arbitrary words, and a scrub after it would report them.
     - minor
     - The flag is set only when the last context has been written, so the next
       pass is again a clear from context 0.
     - ``lookup_tb`` clear cut after 4,000 cycles, passed
   * - K1
     - Worker receive discards crossed by toggle, whose rule asks for three
       destination cycles between pulses, while an SFD alone ends a frame every
       second receive cycle (16 ns). In simulation the toggle counted all 20 of
       a burst 16 ns apart and 10 of 20 frames ending 8 ns apart.
     - minor
     - A 3-bit Gray-coded count, as for the access ports.
     - ``mac_tb`` bursts at 16 ns and 8 ns, passed
   * - K2
     - The counter coverage script read only the cases' ``counters.txt``, so
       expectations and exclusions set by the scenarios were invisible to it.
       It took ``LATE_VERDICTS`` (116) as compared in ``exhaust``, which leaves
       it out, and listed counter 87 as uncovered although
       ``worker_clock_stop`` compares it at one.
     - minor
     - Every run reports the counters of its last comparison with their
       expected values, and the script reads the run logs at the end of the
       regression.
     - ``test_counter_coverage.py``, ``make sim``
   * - K3
     - Read from the run logs, 32 counters were compared only at zero or in no
       run, among them the FCS errors of access ports 0, 1 and 3, the clock
       losses of access ports 0, 2 and 3 and of worker ports 0, 1 and 3, and the
       receive discards of worker ports 0 and 2.
     - minor
     - Run ``counters`` stops every receive clock after traffic and sends a
       bad frame of each kind on every port. The 21 counters that remain are
       listed with their reasons in ``tb/top/uncovered_counters.txt``.
     - ``counters``, counter coverage at the end of ``make sim``

Departures from the architecture
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - PLL A VCO 450 MHz instead of 720 MHz
     - C4. The output frequencies are unchanged.
   * - Cell links in a link table of their own (two copies, 4 EBR) and the free
       list as a FIFO of cell numbers (2 EBR), instead of links in the sideband
       bits of the packet buffer
     - A dropped chain must be freed by whoever owns it (C1) without reading its
       data through the framers' read port, and freeing cell by cell needs the
       links outside the data path. The sideband bits now mark the frame end and
       the byte count of the last word.
   * - Accepted end reports move chain ownership to the window
     - C1.
   * - Outer fragments reassembled per access port, not across ports, up to
       release 1.2
     - F3 of the reassembly review. A table shared by the four parsers would make
       them append to one chain from four ports. Release 1.3 stores every
       fragment as a segment of its own and joins the segments in a shared unit
       (X2).
   * - Two-phase remap fence in addition to the map epoch, with accepted and
       checked counts from every framer
     - C5.

Receive input delay and hold
----------------------------

These findings came up while the receive input delay and the hold report were
built. They have not been through a review by others.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Every RGMII input had a DELAYG with DEL_MODE SCLK_CENTERED and an explicit
       DEL_VALUE of 0. nextpnr lets DEL_VALUE override the mode, so the
       bitstream of b254868, seed 3, holds a delay of 0 on all 40 inputs. The
       hold margin in the I/O logic is then 1.73 ns less the clock insertion,
       negative for any insertion above 1.73 ns, on every port.
     - major
     - DELAYF with USER_DEFINED 39 taps, the value of SCLK_CENTERED, and a
       host trim per port (``RX_DELAY[n]``). ``make pnr`` reads the value back
       from the bitstream.
     - ``check_rx_delay.py`` fails on the b254868 bitstream (40 of 40) and
       passes on seed 3 at 211b411 and seed 1 at a54ea71 (full-size run
       record)
   * - D2
     - The tap count of a delay cell after configuration is not documented, so
       a build value alone does not say what the cells hold.
     - minor
     - LOADN is held low through every core reset and two cycles after it.
     - ``rx_delay_tb``, whose cell model starts away from the value; a copy of
       the control without the load fails it
   * - D3
     - The cells have no clock. If DIRECTION changed with MOVE, or MOVE were
       routed faster than DIRECTION, a step could go the wrong way.
     - minor
     - DIRECTION one cycle before MOVE and two after it, pulses of two cycles,
       routed delays bounded at 8.0 ns in the clock plan.
     - ``rx_delay_tb`` protocol checks; routed delays in the run record
   * - D4
     - nextpnr takes the primary clock nets at zero delay and prints no hold
       slack, and the routed-run check reported only that count, so a hold
       margin smaller than the clock skew would have passed unseen.
     - major
     - The routed-run check rebuilds the worst hold slack of each clock from the
       routed net delays and fails below the assumed skew A22.
     - ``test_pnr_report.py`` hold cases; slacks in the run record
   * - D5
     - The delay that nextpnr reports for an endpoint is its arrival, with the
       least clock-to-output already in it. The routed-run check added 0.328 ns
       of clock-to-output once more, and on a path through logic also the
       shortest first net of the clock, so it reported 0.655 ns on all four
       seeds of e468c99, where the arrivals give 0.407 ns on seed 1 and 0.327 ns
       on seeds 2 to 4.
     - major
     - The slack is the least arrival less the largest hold of the capturing
       port, with no figure added.
     - ``test_pnr_report.py`` hold cases on arrivals; hold check run record
   * - D6
     - The check left 19,396 ``core_clk`` endpoints of e468c99 seed 1 without a
       hold check (19,304 distributed RAM write ports and 92 I/O register
       inputs), and 50 endpoints that several clocks reach were skipped as
       crossings or pins, because nextpnr names one launching clock for all
       arrivals on a net.
     - major
     - Cell type and mode come from the routed netlist and every endpoint
       kind has a rule with its database figure, or the assumed A24 for the
       ODDRX1F data. An endpoint that several clocks reach is checked with
       every arrival. Crossings and pins stay unchecked and are counted with
       their reasons, and an endpoint without a rule stops the check.
     - ``test_pnr_report.py`` kind cases, each failing below the skew; hold
       check run record

Reassembly review
-----------------

The reassembly specification (Outer IPv4 fragments, the first ordering rule,
the packet buffer budget, the class 6 row and counters 104 to 127) was reviewed
in the same way. The reference datagram is L2TP without the L and S bits and
with address and control, so 18 bytes of UDP, L2TP and PPP header follow the IP
header. With a 1,500-byte MTU its first fragment carries 1,480 payload bytes and
holds 23 cells.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - An L2TP datagram and an ICMP datagram of the same LAC share identification
       0x1234. The ICMP last fragment has the offset that the L2TP reassembly
       expects and completes it with 80 ICMP bytes, which go to the subscriber as
       a good frame.
     - major
     - Only protocol 17 fragments take part, so the protocol is part of the key.
       Other fragments are class 5.
     - ``parser_tb`` (a TCP fragment with the key and offset of an open
       reassembly), ``test_model_reassembly.py``, passed
   * - F2
     - A datagram of 1,484 payload bytes is cut into 1,480 and 4. The 4-byte last
       fragment has total length 24, below IHL x 4 + 8, is a malformed drop, and
       the reassembly times out. Every inner packet of 1,463 to 1,469 bytes is
       lost.
     - major
     - A fragment with a non-zero offset needs a total length of IHL x 4 + 1
       only.
     - ``parser_tb`` (last fragments of 1 to 7 bytes) and top-level
       ``reassembly`` (a 5-byte last fragment), passed
   * - F3
     - An aggregation switch hashing on UDP ports sends the first fragment to
       port 0 and the rest to port 1. Port 1 sends them as class 6 to the
       exception queue and port 0 times out, so the datagram misses the
       subscriber's core.
     - major
     - None in this release. A shared table would need a fragment on one port to
       wait for, and append to, a chain being stored by another. The limit is
       stated in the specification and needs the customer's agreement.
     - Known issue, not tested
   * - F4
     - The last fragment arrives before the first. The last becomes class 6, the
       first opens a reassembly that times out, so the host cannot rebuild the
       datagram although every fragment arrived.
     - minor
     - None. The loss is stated and the claim that the host can reassemble
       class 6 fragments is withdrawn. Reverse order needs a fault in the path,
       as a lost fragment does.
     - Top-level ``reassembly`` and ``parser_tb`` (reverse order), passed
   * - F5
     - A lost fragment leaves 23 cells open for 100 us, so every full-size
       datagram after it passes the 40-cell limit. Four dropped entries without
       cells keep every later datagram out for 100 us.
     - minor
     - A new first fragment takes the lowest entry of a dropped reassembly when
       none is free. The cell limit still drops the newest reassembly. Its size
       is a register since F9.
     - ``parser_tb`` (dropped entries replaced, cell limits of 40 and 99) and
       ``test_model_reassembly.py``, passed
   * - F6
     - An 8-byte middle fragment is padded to 60 bytes. Appending it without its
       headers would store 18 pad bytes inside the datagram.
     - minor
     - Exactly the total length less IHL x 4 bytes are appended.
     - ``parser_tb`` (8-byte middle fragments), top-level ``reassembly``,
       passed
   * - F7
     - A refused datagram counted ``REFUSED`` and ``REASSEMBLY_FRAGMENTS``, and a
       dropped entry could count ``REASSEMBLY_TIMEOUTS`` again when its timer ran
       out.
     - minor
     - A refused datagram counts only ``REASSEMBLY_DROPS``. A timeout counts only
       for an entry that holds cells. ``FRAGMENTS`` is part of
       ``EXCEPTION_FRAMES``.
     - ``parser_tb`` event counts (refusal, dropped entries at their timer),
       passed
   * - F8
     - The cell limit row gave 26 cells for a 1,600-byte datagram, but 54 header
       bytes leave at most 1,554 stored bytes, 25 cells.
     - minor
     - 25 cells and 15 more.
     - Arithmetic, no test
   * - F9
     - Two LACs behind a switch on one access port, each with a path MTU of
       1,500 bytes, send full-size L2TP frames. Their first fragments of 23
       cells interleave, the second passes the 40-cell limit, and about every
       second full-size datagram of the port is dropped.
     - major
     - ``REASSEMBLY_CELL_LIMIT`` (0x0017), 0 to 100, reset value 100, so four
       datagrams of 25 cells, one per table entry, fit at once. The packet
       buffer budget gives the rule ``PORT_SHARE + REASSEMBLY_CELL_LIMIT <=
       427``.
     - ``parser_tb`` (four interleaved full-size datagrams at 100 and 99),
       ``test_model_reassembly.py``, top-level ``reassembly`` (four on port 3),
       passed
   * - F10
     - With the limit at 100 and ``PORT_SHARE`` at 384, four paused worker
       ports, a full window load and four ports of open reassemblies need
       1,536 + 340 + 400 = 2,276 cells, 228 more than the buffer holds.
     - major
     - ``PORT_SHARE`` resets to 320, so the reset values need 2,020 cells. The
       card does not enforce the rule. Beyond it frames that find no cell are
       cut and counted, no unit waits for a cell, and no cell is lost.
     - ``register_bus_tb`` (reset values), ``test_model_reassembly.py``
       (budget at the reset values), top-level ``exhaust`` for a full buffer
   * - F11
     - The store side counted its reassembly cells in 6 bits. At a limit of 100
       the count would wrap at 64 and never reach the limit.
     - major
     - The count is 7 bits wide. It is compared with the limit on its way into
       the flop, so the cell take reads one registered flag.
     - ``parser_tb`` (100 cells held at most at 100, 99 at 99), passed
   * - F12
     - A last fragment decided in the cycle in which its reassembly expires is
       taken, since the table still shows the entry open, and is then
       discarded after the chain is freed. It reaches neither the subscriber
       nor the exception queue, and no counter shows it.
     - minor
     - Counter 124 ``REASSEMBLY_EXPIRED_FRAGMENTS`` counts it. It stays in
       ``REASSEMBLY_FRAGMENTS``, so the per-port frame balance holds. Holding
       the expiry for a decision of its own cycle would put the decision into
       the expiry guard, which run 13 of the parser's timing took out.
     - ``parser_tb`` (last fragment one cycle before, in and after the expiry
       cycle), passed
   * - F13
     - Counter 124 is shared by the four parsers, and the statistics block
       counts one event of a counter in a cycle. Two ports that flag an expired
       fragment in one cycle would count once.
     - minor
     - Each parser holds the event and pulses it in its own cycle of four, as
       for counters 117 to 119. Two decisions of one port are a frame apart,
       so one held bit suffices, checked by a simulation assertion.
     - ``parser_tb``, top-level ``reassembly`` runs (counter 124 at zero)

The review also named points that the specification left open. They are decided
as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Decision
   * - Cells of a complete datagram waiting for its grant
     - Counted against the port's ``REASSEMBLY_CELL_LIMIT`` until the end report
       is answered.
   * - Receive side while a datagram waits for its tag
     - Goes on up to four frames ahead, as for any frame.
   * - Order drop by a fragment with MF clear
     - Ends the entry at once.
   * - Timer running out while a fragment is stored
     - The fragment is stored whole and the entry expires afterwards.
   * - PFC or malformed first fragment
     - Dropped as unfragmented. No entry is opened, so its later fragments are
       class 6.
   * - ``MAX_FRAME_LENGTH`` changed during a reassembly
     - The value at each fragment's decision is used.
   * - Timers while ``tagger_pause`` is set
     - They run, and the loss of incomplete datagrams is stated.
   * - End report after the tag word
     - Sent after the packet buffer has taken the tag word.
   * - Duplicate last fragment after completion
     - Class 6, stated.
   * - Message model
     - Extended before the RTL (``messages-reassembly``).
   * - Resources
     - Given in the parser description from the out-of-context run.
   * - ``REASSEMBLY_CELL_LIMIT`` lowered below the cells held
     - Cells held stay. The next take of a reassembly is refused, which drops
       that reassembly.
   * - ``REASSEMBLY_CELL_LIMIT`` and ``PORT_SHARE`` beyond the budget
     - Accepted without a clamp against each other. The outcome is stated in the
       interface specification.

L2TPv3 over IP
--------------

The change that adds L2TPv3 over IP to the parser was reviewed against the
requirements and the plan in the same way before the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The L2TPv3 data header names no pseudowire type. An Ethernet pseudowire
       on session 0x0001_0200 under prefix 0x0001 carrying a broadcast ARP
       starts 0xFF 0xFF and was a malformed drop, a multicast frame starts with
       an odd byte and was a PFC drop, and a unicast frame to 00:1B:21:.. was read
       as PPP protocol 0x001B and stripped by two bytes. None reached the
       exception queue.
     - major
     - Sessions inside the card-wide session prefix are PPP, and the servers give
       every other session an ID outside it. A frame outside the prefix goes
       unstripped to the exception queue as class 5, its fragments as class 6.
     - ``parser_tb`` prefix cases and top-level ``l2tpv3_exceptions`` (Ethernet
       and HDLC pseudowire frames outside the prefix, broadcast, multicast and
       unicast, arrive whole)
   * - L2
     - A good L2TPv3 frame fell in no term of the per-port sum of frame
       outcomes, and the access counter block of a port has no free counter.
     - minor
     - An L2TPv3 session frame counts in ``L2TP_FRAMES`` with the L2TPv2 session
       frames. Frames outside the prefix and control messages are exceptions,
       not drops.
     - the per-port balance check of every top-level run, the L2TPv3 runs
       included
   * - L3
     - An L2TPv3 control message over UDP (flags 0xC803) was planned as class 5,
       but the parser tests the T bit before the version, so it is class 3.
     - minor
     - Class 3 for any L2TP control message over UDP, class 5 for L2TP data over
       UDP with a version other than 2, both stated in the class table.
     - ``parser_tb`` and top-level ``l2tpv3_exceptions`` (an L2TPv3-over-UDP
       control message and data frame arrive as class 3 and class 5)
   * - L4
     - The plan said a stored L2TPv3 packet is never longer than an L2TPv2 one.
       At the 1,600-byte limit it is 1,564 bytes with the tag, against 1,554.
     - reason
     - It is still 25 cells, and PPPoE at 1,582 bytes bounds the packet buffer
       budget, so the cell limit and the budget stand. The frame lengths are
       derived in the specification's section L2TPv3 over IP.
     - ``parser_tb`` longest L2TPv3 frames, top-level ``l2tpv3_reassembly``
       (full-size datagrams of 25 cells)

Writing the specification decided these further points.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Decision
   * - A first L2TPv3 fragment whose payload does not hold the whole header
     - Class 6, tested on lengths before the PPP tests, with the longest PPP
       header. For the payload of a fragment that is not the last, a multiple of
       8 bytes, the result is the same as with the header that it holds.
   * - Settings written during traffic
     - Sampled at each frame start, like ``L2TP_PORT``. An open reassembly goes
       on. A port whose L2TPv3 enable is cleared leaves its open L2TPv3
       reassemblies to their timer, because the later fragments are class 5.
   * - Prefix 0
     - Allowed and the reset value. Session ID 0 is a control message whatever
       the prefix, so under prefix 0 index 0 cannot carry an L2TPv3 session.
   * - Reassembly key
     - The protocol is held as one bit, because only protocols 17 and 115 take
       part. The destination address stays in the key.
   * - Ordering rules
     - Unchanged. L2TPv3 adds no message, owner of cells or way for a
       reassembly to end, so the Murphi models stay as they are (see the models
       page).
   * - ``VERSION``
     - 0x00010001 from the release that adds L2TPv3, so that a host can tell
       whether the registers exist.

Wait bound by construction
--------------------------

Release 1.2 holds only the written queue during a map write and arms the hole
timer of every head through its reservation. The change was reviewed against
the requirements, the architecture and the window reference of release 1.1 by
working cases through the per-queue hold and the arming path.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - Queue Q holds ready entries 40 and 41. A run reads 40 in cycle *a* and
       41 in *a* + 2, and the tagger reserves 42 in *a* + 2 while HEAD still
       shows 41, so it arms nothing. The run finds 42 unreserved against the
       tail taken at its pick and writes the HOLE word disarmed in *a* + 6.
       When the verdict of 42 is lost during a burst of about 770 holes with
       all 256 queues woken, 42 is armed only by the next ordinary run of Q and
       released about 3,484 cycles (38.7 us) after tagging. A pick of an empty
       queue that waits in the pick FIFO while its next entry is reserved
       fails the same way.
     - major
     - A thread reads the tail in every decision, and a pick in P4 or the pick
       FIFO takes the reservations of its queue, so a decision in cycle *b*
       sees every reservation up to *b* - 3. A reservation whose entry is the
       head after the releases decided up to its cycle arms a second HOLE
       table three cycles later, and that write wins over an end of run of the
       queue in the same cycle.
     - ``reorder_tb`` cases ``arming_release_offsets`` (a reservation at each
       cycle offset of a run's last releases, its verdict lost),
       ``arming_pick_fifo`` (a pick waiting in the pick FIFO while its next
       entry is reserved) and ``burst_all_queues`` (a hole burst that wakes
       all 256 queues), every wait checked against the bound, and the
       simulation assertion that every reserved head is armed within three
       cycles; release model runs release-no-arming, release-tail-at-pick,
       release-picks-keep-tail, release-arming-loses and release-early-arming
       find their counterexamples. The three cases fail on the release 1.1
       RTL by 260, 1,240 and 1,002 cycles over their bounds and pass on seeds
       1 to 5 at 4150812; ``reorder_unarmed`` shows the bound check failing
       without the arming write
   * - B2
     - Queue A is staged as urgent and held for eight cycles by a map write.
       No urgent or ordinary pick is made meanwhile, so every write costs
       every urgent queue eight cycles whatever queue it writes. A host that
       writes whichever queue is staged, every 25 cycles and each queue once,
       meets any per-queue rule and makes the urgent work ahead of a head grow
       by 25/17. At a backlog of 107 runs that is 251 cycles (2.8 us) past a
       bound closed at 29.5 us.
     - major
     - The urgent stage moves a held queue into a park register, goes on with
       the next urgent queue, and stages the parked queue ahead of every other
       when the hold ends. The derived bound charges a write of another queue
       6 cycles.
     - ``reorder_tb`` case ``staged_urgent_writes`` (writes at the fastest
       host rate aimed at the staged queue during a hole burst with a
       backlog, every wait checked against the bound) and ``stage_passes_held``
       (the release model's counterexample release-stage-waits); the first
       fails on the release 1.1 RTL by 437 cycles, and both pass on seeds 1 to
       5 at 4150812
   * - B3
     - A write of an unchanged value still holds its queue and was not
       limited. A host that rewrites ``QUEUE_MAP[Q]`` with its current value
       every 25 cycles ends Q's urgent run at each hold, Q's retry waits behind
       the staged queue and the picks in flight (about 22 cycles), and two such
       cuts exceed the 0.5 us margin of a bound that charges nothing for them.
     - minor
     - The interface specification requires 10 us between two writes of one
       queue's entry, unchanged values included. The bound charges the one
       write of the studied queue that the rule allows 33 cycles, its return
       through the park register or the retry FIFO and its new pick included.
     - ``reorder_tb`` cases ``unchanged_writes`` (unchanged-value writes at the
       rule's limit across an urgent run of the written queue) and
       ``map_write_charge`` (delays of writes against the derived charges),
       with a testbench assertion that reports a write breaking the rule;
       ``unchanged_writes`` fails on the release 1.1 RTL by 387 cycles, and
       both pass on seeds 1 to 5 at 4150812

   * - B4
     - Found by the release model after the fix of B1. An ordinary run
       releases the armed head *E* of its queue in the decision of *a* + 1,
       the sweeper checks the word of *E* in *a* + 2, and the run, which goes
       on, writes HOLE_RUN only in *a* + 4 or later. The stated skips let the
       sweeper report *E*, so an urgent run starts at a head that has not
       expired, and the statement that every run of the backlog starts at an
       expired head is false. ``reorder_tb`` found 104 to 128 such pushes a
       run.
     - minor
     - SERVED, a register per queue, holds off the report from the release
       record of a run to its end, and a release decided in the cycle of the
       check cancels the report.
     - release model run release-sweeper-served finds its counterexample
       without the skip; ``reorder_tb`` checks that every push finds its head
       reserved and expired, fails 5 cases on seed 1 at efb2620 and passes 31
       of 31 on seeds 1 to 5 at 4150812

The same reading found sound the fence target sampled after the last
descriptor released under the old map, the order of the held queue across the
write, a remap with a live fence and the epoch wrap (``reorder_tb`` case
``remap_fences_wrap``, passes on seeds 1 to 5 at 4150812), the 16-entry map write FIFO, the hold of
the initialisation, and holes arising only from lost verdicts or end reports.
The loop from P2 to BUSY had 0.02 ns of slack at 120 MHz out of context on
seed 1, so every compare with the held queue is registered and none enters
that loop.

Reassembly across access ports and in any order
-----------------------------------------------

Release 1.3 replaces the four reassembly tables of the parsers by one
reassembly unit shared by the four access ports, which answers F3 and F4 of
the reassembly review, and the card takes over the spacing of queue map writes
from the host. The change was reviewed against the requirements, the
architecture and the specification sections that it changes (cell chain, outer
fragments, packet buffer budget, free requests, wait bound, queue map) by
working cases through the unit, the framer's realignment and the held map
writes. The tests named below were added with this change; each row says
where they passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - X1
     - An Ethernet pseudowire frame of 1,514 bytes outside the session prefix
       travels as F0 (1,480 bytes) and F1 (42 bytes, offset 185). F1 arrives
       first, opens an entry and is stored without its headers. F0 then shows
       a session outside the prefix, the segment is freed, and the host never
       receives F1, where release 1.2 delivered both as class 6. Every
       fragmented L2TP control message sent last fragment first is lost the
       same way.
     - major
     - A first fragment that is not session data is stored whole behind a pad
       that puts its IP payload on a word boundary and opens or joins an entry
       like any first fragment. The completed datagram goes to the exception
       queue as one frame of class 6, the first fragment's headers followed by
       the whole IP payload, with the pad as its start offset.
     - Top-level ``reassembly_exceptions_last_first`` (a fragmented L2TP control
       message, an L2TPv3 datagram outside the prefix and a UDP datagram to
       another port, each last fragment first and on another port, arriving
       whole on the exception queue) and ``reassembly_cross_ports``;
       ``reassembly_tb`` case ``non_session_last`` and ``parser_tb`` cases of a
       non-session first fragment in every position. All pass at 3fd7a50
   * - X2
     - Eight full-size datagrams back to back, every F0 hashed to port 0 and
       every F1 to port 1. The F1s take port 1's four entries within 5.4 us,
       F1 5 to 8 find no entry and go to the host as class 6, and F0 5 to 8
       then open port 0's entries and hold 24 cells each for 100 us. Four of
       eight datagrams are lost while 12 entries sit idle.
     - major
     - 32 entries, four of each access port's own and 16 shared by all, any
       fragment matching any entry whatever port opened it. A port can hold up
       to 20 open datagrams, and no port loses its own four.
     - Top-level ``reassembly_lag_burst`` (first fragments on one port, later
       ones on another, more than four datagrams ahead, every datagram joined)
       and ``reassembly_cross_ports``; full-length ``reassembly_lag_hash``
       (fragments spread over the four ports by a link aggregation hash, 1,048
       of 1,400 datagrams across ports, every one joined, at 3fd7a50);
       ``reassembly_shared_exhausted`` and ``reassembly_tb`` cases
       ``entry_order`` and ``ahead_of_first``. The others pass at 3fd7a50
   * - X4
     - The unit's rate was stated per request. Minimum-size fragments on all
       four ports bring a fragment every 15.1 cycles, and each brings a request
       and a segment report, and each completion up to seven link writes and a
       hand-off, so a unit built to one request per 15 cycles serves half of
       the load and the receive FIFOs overflow in about 33 us.
     - minor
     - The rate is stated per fragment for all its work, at most 14 cycles
       against 15.1 with every link at the packet buffer's longest wait, and
       the answer latency is derived from the unit's jobs, 375 cycles, which
       leaves at most 131 words in a receive FIFO of 504 (specification,
       Outer IPv4 fragments).
     - Full-length ``reassembly_min_fragments`` (minimum-size fragments on all
       four ports at 1.4846 Mpps each, 6,200 datagrams joined, no receive
       overflow, at 3fd7a50); ``reassembly_tb`` checks every answer against the
       375-cycle bound and passes at 3fd7a50; against the unit of 62c5757 it
       measured the longest answer at 124 cycles and 10.14 unit cycles a
       fragment, 13.15 with a link taken once in five cycles
   * - X3
     - Once the card holds map writes back, it has no capacity to apply them.
       The host writes queues 0 to 16 25 cycles apart, then the same queues
       again, which are held and fall due 900 to 1,310 cycles later, then new
       queues from cycle 871. The 35 writes need application slots where about
       18 exist, and the 16-entry map write FIFO, which has no flow control,
       overflows. If fresh writes go first instead, a held older value of
       queue q can be applied after a newer write of q that was not held, and
       ``QUEUE_MAP[q]`` ends at the older value.
     - major
     - One pending value per queue, the newest write replacing an older one and
       keeping its due time. A value falls due at its write or 900 cycles after
       the last application of its queue, enters a due FIFO in that order and
       is applied at most once every 25 cycles. The FIFO of writes is removed.
       ``QUEUE_MAP_PENDING`` counts the queues with a pending value, a write is
       applied at most 1,829 cycles (20.3 us) after it reaches the reorder
       unit at the register bus rate and 7,303 cycles (81.1 us) with all 256
       queues pending, and the wait bound charges applied writes with no term
       from the host.
     - ``reorder_tb`` cases ``held_map_writes`` and ``replaced_map_writes`` (the
       two write patterns above, no write lost, the last value of each queue
       applied, the spacing of applied writes checked per queue and overall)
       pass on seeds 1 to 5, and the wait bound cases rerun under held writes
       (``+bound_writes``, target ``reorder_bound_writes``) pass on seeds 1 to
       4, seed 5 missing the scenario of ``staged_urgent_writes``, at 2b3a875;
       top-level ``remap_fast`` writes one queue every 2 us during its traffic.
       ``reorder_map_writes_tb`` runs the first pattern,
       writes of a queue around the take of its value, backlogs at the register
       bus rate and 256 pending values against the window assertions on the
       spacing of applications (25 cycles, 900 for one queue), their due order,
       the port last written and the derived longest waits, and passes 6 of 6
       at 0100178; the 31 cases of ``reorder_tb`` and the top-level regression
       pass with the pending values

Writing the specification changed or decided these points against the plan.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Decision and reason
   * - Free of a dropped datagram
     - The reported segments of a dropped datagram are linked in offset order
       and freed with one request, not one request a segment. Thirty-two
       entries that fall due together then need 32 places in the unit's free
       queue instead of 256, and the 20 segments that the parsers can still
       have pending need one each, 52 in all, so the queue has 64 places. A
       job that must push into a full queue waits, so no request is lost.
   * - Start offset
     - At most 63 bytes, the 6-bit field of the end report, window entry and
       descriptor. A session first fragment with more header bytes (an L2TPv2
       header with more than 37 bytes of offset padding) is not session data,
       so its datagram is stored whole and reaches the host as class 6.
   * - Length check before the first fragment
     - The unfragmented length check is made at every request, with 34 header
       bytes (the shortest Ethernet and IPv4 headers) until the first fragment
       has been answered, not only once the first fragment's headers and the
       total are known. Without it, later fragments from several ports could
       give one entry up to eight segments of 26 cells, beyond the 6-bit count
       of one free request. With it an entry never holds more than 32 cells.
   * - ``REASSEMBLY_CELL_LIMIT`` and ``PORT_SHARE`` reset values
     - 128 and 294, where the plan's review found 31 cells a datagram with 124
       and 303 and the plan gave 299. A datagram that is not session data takes
       32 cells with its pad and headers, so four full-size datagrams need 128.
       The frames tagged in 30 us take 360 cells, not 340, because a
       minimum-size exception frame stores 68 bytes in 2 cells. The budget is
       4 x 294 + 360 + 4 x 128 = 2,048.
   * - Results and timer jobs
     - A datagram result is counted beside the jobs and takes no job cycle. A
       due timer job waits for parser jobs, but for at most four of them, so an
       entry that falls due alone is served within 2.4 us.
   * - Three cycles after a timer job
     - No timer job is taken in the three cycles after one, where the plan let
       a due timer job go whenever no request waited. The due flags are
       registered twice, which keeps the search of 32 entries off the path to
       the next job at 120 MHz, and the gap lets them show the entry just
       served. Parser jobs taken in the gap count toward the four that a due
       timer job lets go first, so the 215 and 6,784 cycles of the timer
       service hold. A count that left them out let a due entry wait for the
       job in service and five parser jobs, 258 cycles.
   * - Lookup port of a reassembled datagram
     - The tag is requested by the parser of the completing fragment, so the
       lookup compares the context's access port with that port. Sessions
       whose datagrams can complete on another port, as those behind a link
       aggregation group can, need the any-port flag.
   * - Drop by a last fragment
     - A dropped entry stays dropped until its timer ends, whatever fragment
       caused the drop, where release 1.2 ended it at once after a last
       fragment. Later fragments of the datagram are then discarded, not sent
       as class 6.
   * - Fragments after a timeout or a completion
     - They find no entry and open one, which times out in turn. Release 1.2
       sent them to the exception queue as class 6.
   * - Class of a reassembled datagram that is not session data
     - Class 6, stated in the class table, rather than a class of its own, so
       the tag format is unchanged.
   * - Parser while it waits for the unit
     - The receive side goes on taking the fragment's words while it waits for
       the answer. The reassembly model lets a parser take no further frame
       between a segment report and its answer. The specification applies that
       rule to the store side, which orders the tag requests, so a hand-off is
       still tagged before every later frame of its port, and ``held_cells``
       covers every reported segment of the port at the cell limit check. The
       receive side goes on deciding frames and sending fragment requests into
       its four start records, so a parser holds up to five fragments answered
       Store and not yet reported, which the unit's free queue depth counts.
   * - Later fragment with no payload
     - A fragment with a non-zero offset and an empty payload is an overlap
       drop. It would otherwise be a segment of no cells that covers no byte.
   * - Window entry
     - Start offset and chain cells take 12 more 16K x 1 memories, 12 more EBR,
       47 entry blocks. With the due FIFO of the pending map values (one
       block) the reorder unit has 53.

Pistoia-HA design review
========================

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show, twelve in all (R1 to R12). A second review
of the revised plan found five more (R13 to R17). The plan now carries every fix, as the Pistoia-HA specification
and the Pistoia-HA interface describe. The last column names the testbench runs, protocol model runs and checks that
exercise each fix. A bench run is named by its ``test`` argument, and you start one with ``make bench-run TEST=name``.
The protocol models are named by their make targets and are listed only for what the Pistoia-HA protocol models
chapter states that they model and check, within the sizes given there. A check marked planned is not in place yet
and covers nothing so far.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A write hit sets dirty in P3 in the cycle in which the lookup two grants behind reads all four single-port
       tag macros in P1. The dirty bit or the lookup is lost, so a written line is dropped without write-back or a
       resident line is fetched into a second way. A fill cannot write its tag in its own P1 either.
     - high
     - Valid and dirty are flops. Only fills and write allocations write a tag macro, from a held register that
       lookups bypass, in a P1 slot that the arbiter leaves empty.
     - ``make -C model model-pipeline``, bench run ``test=hazards`` (back-to-back write hits and lookups in one
       set)
   * - R2
     - Valid, dirty and MSHR valid sit in macros that reset does not clear. After power-up a miss writes back a
       random line, and after a core reset a read merges into a stale MSHR entry that is never filled.
     - high
     - Those 640 bits are reset flops.
     - ``make -C tests/xstate`` (four-state reset check), bench run ``test=core_reset``
   * - R3
     - A fill clears MSHR way 0 of a set in P3 while a miss to the same set, one or two grants behind, writes back
       its stale copy of the row. The entry comes back without a host request, and its merged reads are never
       answered.
     - high
     - Every row write by the two operations ahead, a fill's clear included, is bypassed into P2, and P3 builds
       its row write from the bypassed row.
     - ``make -C model model-pipeline``, bench run ``test=hazards`` (fills and misses meeting in one set)
   * - R4
     - A write is granted one cycle behind a miss that picks the write's line as its victim. The write hits, and
       the fill later overwrites the line, so a completed write is lost.
     - high
     - An allocation clears its victim's valid bit at once, and the operations behind see the cleared bit through
       the bypass from P3, so a request to the victim's line no longer hits the reserved way.
     - ``make -C model model-pipeline``, bench run ``test=hazards`` (writes racing victim selection with
       ``WAY_MASK`` 0x1), bench run ``test=grant_races`` (the write and the miss granted one and two cycles apart
       in both orders, counted by the arbiter probe of ``make bench-all``)
   * - R5
     - A lane writes and then reads a line in flight. The write replays, and the read can merge before it and
       return data older than the lane's own write.
     - high
     - A request replays while an older request to its line is replaying, in the queue or anywhere in P0 to P3.
     - ``make -C model model-messages``, ``make -C model model-pipeline``, bench run ``test=hazards`` (same-lane
       write and read of a line in flight)
   * - R6
     - The first read-hit path counted 11.5 to 12.5 core cycles to the first half-word, against a limit of 10.
     - high
     - Line buffers load straight from the macro outputs, framing is built on core_clk, the output flops take the
       beat directly, and hit reads go ahead of write and fill beats. The count is now 9.98 ns in the worse
       half_clk phase.
     - bench run ``test=latency`` (pin-level bound in both half_clk phases) together with the latency assertion in
       ``ha_response``, flow run stage=route path report (planned)
   * - R7
     - In a read-hit phase the lanes offer 0.94 reads per core cycle and the transmit lanes carry one every 8. With
       nothing to stop the arbiter, responses soon have no storage and are lost.
     - high
     - A read is granted only with a reserved response line buffer, a fill only with one reserved line buffer
       (R15), and there are three line buffers.
     - bench run ``test=workload`` (read-hit phase), also at FIFO depth 6 and 16 by ``make bench-depths``
   * - R8
     - A lane is reset while its read waits for replay and its write sits in the FIFO. The restarted sender reuses
       the tag and gets the old line, and the old write later copies the new request's data. An eviction waiting
       on the host also loses its valid, because the host quiet rule was applied to lane resets.
     - high
     - Every operation, replay entry, beat job and completion carries the lane's reset epoch, and stale ones are
       dropped. The epoch advances once each time the lane's core side enters reset, so further resets while a
       read waits for its fill cannot bring it back to that read's value. The lane's core side restarts only when
       no request of the lane from before the reset is left in the block. The host and AXI4-Lite quiet rule
       applies to the core reset alone.
     - ``make -C model model-messages``, bench run ``test=lane_reset`` (each lane in turn, and four and eight
       resets of lane 0 while its read waits for a fill)
   * - R9
     - A core reset alone restarts the FIFO read and free pointers but not the write pointer in rx_fclk, so the
       core runs old requests again or sees more entries than the FIFO holds.
     - high
     - The core reset also resets every lane's rx_fclk logic.
     - bench run ``test=core_reset``
   * - R10
     - The replay room rule counted P1 to P3 only. With five reads of a line with full slots waiting and three more
       in flight, a fourth is granted, finds the queue full in P3 and is lost.
     - high
     - A lane is granted only while the queue has a free entry for every operation in P0 to P3, the granted one
       included.
     - ``make -C model model-pipeline`` (two replay entries), bench run ``test=merge_storm``
   * - R11
     - Plain Gray pointers at depth 6 change three bits at the wrap. The synchronizer can read a wrong pointer, and
       the core runs five stale requests and returns five credits it does not owe.
     - high
     - Even depths only, counted in the centred part of the reflected Gray code, so one bit changes at every step.
     - ``make bench-depths`` (``test=workload`` at FIFO depth 6 and 16), ``make -C tests/gray`` (pointer-code
       proof at every even depth from 6 to 16, and a plain Gray counter shown failing at depth 6)
   * - R12
     - The 28 and 33.6 um register files were placed in a band above the data macros that is only 23 um high, so
       the floorplan would place an illegal macro.
     - medium
     - The tag and MSHR macros and the pipeline sit in the gap of about 55 um between the two data macro pairs,
       above the fill and eviction buffers.
     - ``make floorplan``, ``make check-floorplan`` in CI
   * - R13
     - A write to a line hits and queues its four beats at the way. A read of the line, granted one cycle later,
       also hits, and because hit reads take priority over write beats it returns the new beat 0 with old beats 1
       to 3. A read that hits a fill just retired, before the fill's beats are stored, returns the previous line.
     - high
     - Beats to one {set, beat} address of a way keep pipeline order, victim reads included. A hit read may pass
       older beat jobs of its way only when none of them is for its line, and otherwise lends them its priority,
       so the latency limit still holds.
     - bench run ``test=ordering`` (a hit read meeting the write beats and the fill beats of its own line),
       bench run ``test=grant_races`` (a read granted one and two cycles from a write hit or a fill retirement, in
       both orders), ``make -C model model-pipeline`` (one set)
   * - R14
     - Only way 0 is enabled. A read miss reserves way 0 and clears its valid bit. A write miss to another line of
       the set finds way 0 invalid and clean, writes it and completes, and the fill later overwrites it without a
       write-back. With all ways enabled a reserved way also looks free.
     - high
     - Victim selection excludes every way reserved by a valid MSHR entry of the set or by an allocation ahead in
       P2 or P3. When no enabled way is free the request replays.
     - bench run ``test=ordering`` (``WAY_MASK`` 0x1), ``make -C model model-pipeline``
   * - R15
     - A line with a primary read and three merged reads needs four answers, and a fill waits until its answers can
       have line buffers, of which there are three. It is never granted, two such lines hold both fill buffers,
       the host port stops and every miss hangs. Fills with fewer answers can starve behind hit reads.
     - high
     - A fill reserves exactly one response line buffer, whatever its number of answers, and the response unit
       sends every answer from it, one frame each, before freeing it.
     - bench run ``test=merge_storm``, bench run ``test=ordering`` (two fills with four answers each meeting a
       stream of read hits), ``make -C model model-pipeline``
   * - R16
     - A lane reset asserted just before a core_clk edge clears the lane's core-side pointers and request valid
       while the running arbiter samples them. Grants can go metastable, and P0 can register a mixed request or
       lose another lane's. Clearing the write pointer changes several Gray bits at once. Neither zero-delay
       simulation nor timing analysis sees it.
     - high
     - ``rxN_rst_n`` is synchronized into core_clk on assertion and release and applied there synchronously. A
       lane reset never clears the write pointer. When the core side leaves reset, it sets its read and free
       pointers to the synchronized write pointer.
     - bench run ``test=lane_reset`` (assertion edge swept across the core_clk cycle in eighths), sign-off run
       clock-domain crossing check (planned)
   * - R17
     - A read is outstanding at the controller with tag 10 when ``rst_n`` pulses. After the reset a read of another
       line takes tag 10 again, and the old response is accepted as its fill. A reset after two beats of an
       eviction leaves the controller taking the next request as the rest of that write. A testbench whose host
       model resets with the block passes.
     - high
     - ``rst_n`` resets the controller's side of the host port too, and outstanding responses and partial writes
       are discarded on both sides. The testbench's host model drops them on ``rst_n``.
     - bench run ``test=core_reset`` (held host responses and a partial eviction at the reset),
       ``make -C model model-messages``

Items not reached
-----------------

The reviews did not reach the following items. They are handled as shown.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Item
     - Handling
     - Covered by
   * - Two misses close together claiming the same eviction buffer
     - A miss with a dirty victim replays when no eviction buffer is free, and P2 counts the buffer claimed by the
       operation in P3 (Pistoia-HA pipeline, Merge decision and bypasses). The pipeline model found this case
       (Pistoia-HA protocol models, Findings, M3).
     - ``make -C model model-pipeline``, bench run ``test=hazards`` (two dirty victims meeting one free eviction
       buffer), bench run ``test=races`` (the sequence of M3 in one set with ``WAY_MASK`` 0x3, the last
       half-word of the second miss sent from 1.9 ns before to 3.7 ns after that of the first)
   * - Victim choice when three ways are reserved
     - Covered by the fix of R14. At most two ways are reserved by the set's MSHR entries and one by an allocation
       ahead, so the fourth way is taken if ``WAY_MASK`` enables it and the request replays otherwise. Fills have
       the highest grant priority, so a reserved way is freed and the replay ends.
     - bench run ``test=ordering`` (three ways reserved, ``WAY_MASK`` 0xF and 0x7)
   * - Scan chains holding both clock edges of one domain
     - Falling-edge flops are ordered ahead of rising-edge flops in each chain, so the only change of edge is a
       half-cycle path that shifts correctly (Pistoia-HA specification, Clocking plan).
     - scan shift simulation through every chain (planned)
   * - Way mask and lane enable changes under traffic
     - A change applies to requests granted 4 or more core cycles after the write response, a cleared lane enable
       stops only new grants from that lane's FIFO, and lines in excluded ways still hit and are written back
       (Pistoia-HA interface, Configuration changes).
     - bench run ``test=config``
   * - IR-drop and clock insertion arithmetic
     - Derived in the Pistoia-HA specification, IR drop and Clocking plan. An RVT core_clk tree misses its 350 ps
       limit, so the tree uses LVT or SLVT buffers, and the half_clk path is at its limit in LVT. The data macros
       set the strap sizes.
     - sign-off run IR-drop check (planned), tree skew and insertion check after clock tree synthesis (planned)

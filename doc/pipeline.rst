Pistoia-HA pipeline
===================

The core of Pistoia-HA sits between the four lane FIFOs and the transmit lanes. Every cycle its arbiter grants
one operation to a four-stage tag pipeline on core_clk. The pipeline looks the line up in the tags, the line state
flops and the MSHR file, and decides in one cycle whether the operation hits, merges, allocates or replays. The
outcome drives the data array, the fill and eviction buffers, the host port and the response unit. This chapter
specifies the core cycle by cycle. The ports, framing and ordering rules seen from outside are given in the
Pistoia-HA interface.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``ha_arbiter``
     - Grants a completed fill, then the oldest ready replay entry, then the lanes in round robin, reserves
       a response line buffer or a completion entry for the operation it grants, and counts each lane's requests
       in the block
   * - ``ha_tag_pipe``
     - Stages P0 to P3, the four tag macros, the held tag write and the merge decision
   * - ``ha_line_state``
     - Valid, dirty and pseudo-LRU flops of the 64 sets
   * - ``ha_mshr``
     - MSHR rows and merge slots in their register files, the 128 MSHR valid flops and the occupancy counts
   * - ``ha_replay_queue``
     - Eight replay entries with their age order and wake-up bits
   * - ``ha_data_array``
     - The four data macros, their pair registers and the beat scheduler
   * - ``ha_way_queue``
     - Beat job queue of one data way, four entries
   * - ``ha_fill_buffers``
     - Two fill buffers and their states
   * - ``ha_evict_buffers``
     - Two eviction buffers and their states
   * - ``ha_host_port``
     - Host request and response registers at the pins, the read request queue and the order of host requests
   * - ``ha_response``
     - Three response line buffers, the frame engine, the write completion queue and credit returns
   * - ``ha_line_store``
     - Four 128-bit beat registers, each loaded through its own clock gate

Tag pipeline
------------

An operation is a lane request, a replayed request or a fill retirement. The table gives the work of each stage.
Edge *n* is the core_clk edge that ends the stage's cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - The granted operation is registered. Its set addresses the four tag macros and the read port of the MSHR
       register file.
   * - P1
     - The tag macros and the MSHR row of the set are read. The tags and the row are corrected for writes not yet
       in the macros, the line state flops of the set are read, and the line is compared with the tags, the two
       MSHR entries, the eviction buffers, the replay entries and the operation in P2.
   * - P2
     - The results of P1 are corrected for the operation in P3, and the one-cycle decision is made. It chooses the
       victim, updates pseudo-LRU and builds the new line state and MSHR row.
   * - P3
     - The decision is registered and carried out. P3 writes the MSHR row and a merge slot, updates the line state
       and MSHR valid flops on its ending edge, pushes or releases a replay entry, queues a host read, claims an
       eviction buffer and hands beat jobs to the data array. The data array registers them at the macro pairs on
       the next edge.

Each lane FIFO keeps its oldest complete header in a head register, so the arbiter chooses among four registers.
The head register loads the entry at the FIFO's read pointer once the synchronized write pointer shows that entry
complete. A header therefore reaches the arbiter one core cycle after the synchronized write pointer passes it. The
FIFO registers a grant of its head as popped. In the next cycle the popped head is hidden from the arbiter, a header
without data is marked done, and the next header loads. A lane is therefore granted at most every other cycle.

The grant needs no search in its own cycle. The replay queue registers its oldest ready entry one cycle ahead, and
the arbiter registers the replay room and the round-robin order of the lanes, as the sections below describe.

Only a fill retirement and a write allocation write a tag. The tag write is decided in P2, registered in P3 and
copied into the held tag write register on the next edge. While P3 holds a tag write the arbiter grants nothing,
so P0 is empty in the following cycle and the held register writes the macro on the edge that would have read it.

Merge decision and bypasses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision never spans two cycles. A tag or MSHR row that P1 reads can be missing the writes of the three
operations ahead of it: the one in P3 during P2, the one in P3 during P1, and the one whose write lands on the edge
that reads the row, because the register file returns unknown data for a row written on its read edge. P1 and P2
take those writes from registers, as the table shows, and every row that P3 writes is built from the corrected row.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - State
     - Corrected in P1 from
     - Corrected in P2 from
   * - Tags of the set
     - P3 tag write, held tag write
     - P3 tag write, by the line compare made in P1
   * - MSHR row
     - P3 row, row written on the P1 read edge
     - P3 row
   * - MSHR valid flops
     - P3
     - P3
   * - Line valid, dirty and pseudo-LRU
     - P3
     - P3
   * - Eviction buffers
     - Claim of P3
     - Victim of P3, by the tag compare made in P1
   * - Replay entries
     - Push and release of P3
     - Push and release of P3
   * - Way queue room, host read queue room, free eviction buffer
     - none
     - Claims of P3

P1 compares the line with the line of the operation in P2, so P2 needs only registered match bits to take the
effects of the operation in P3. A fill reads its line tag from its MSHR row in P1.

Outcomes
~~~~~~~~

A request from a reset lane, whose epoch no longer matches its lane's, is dropped. Otherwise the request replays
when one of the shared causes holds, and a read or write then proceeds as the next table gives.

Shared replay causes:

- an older request to the same line is in the replay queue, or is the operation in P3 and replays,
- the operation in P3 retires a fill of the same line,
- the line sits in an eviction buffer whose last beat the host has not taken, or is the dirty victim of the
  operation in P3.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Case
     - Read
     - Write
   * - Hit
     - Queues a four-beat read into its response line buffer, touches pseudo-LRU
     - Queues a four-beat write from its FIFO entry, sets dirty, touches pseudo-LRU
   * - Line in flight
     - Merges into the next free merge slot, or replays when all three are used
     - Replays
   * - Miss
     - Allocates a free MSHR way, reserves the victim way and clears its valid bit, queues the host read and,
       for a dirty victim, a victim read into an eviction buffer
     - Allocates the victim way, writes the tag, sets valid and dirty, queues a victim read for a dirty victim
       and then the four-beat write
   * - Miss without resources
     - Replays when both MSHR ways of the set are valid, no way is allowed, the host read queue is full, or a
       dirty victim finds no free eviction buffer
     - Replays when no way is allowed or a dirty victim finds no free eviction buffer
   * - Way queue full
     - Replays
     - Replays

A fill retirement clears its MSHR valid bit, writes its tag, sets the line valid and clean, touches pseudo-LRU and
queues the four fill beats. Its merge-slot row is read in P3, after every merge ahead of it has been written, and
the primary and merged requesters reach the fill's response line buffer one cycle later. When the way queue of the
fill has no room, the fill is cancelled without any effect and its buffer waits for the arbiter again.

A read is counted as a hit, a merge or a new miss in the cycle after P2, and a write as a hit or a new miss.
Replays and drops are not counted.

Victim choice
~~~~~~~~~~~~~

The allowed ways are those of ``WAY_MASK`` (0 acts as way 0) that no valid MSHR entry of the set has reserved,
including an allocation in P3. The lowest-numbered allowed way that is invalid is taken first. Otherwise the
pseudo-LRU tree is followed, and at each node whose preferred side has no allowed way the other side is taken. A
tree of three bits per set is kept. A hit, a write allocation and a fill retirement each point the tree away from
their way. A read allocation leaves the tree alone, because its line is not yet present.

Replay queue
~~~~~~~~~~~~

An entry is pushed in P3 by a lane request that replays. It keeps its slot while it is re-issued, and is released
only when a later pass does not replay. A replayed request therefore never needs a new slot, and the arbiter grants
a lane only while the free slots outnumber the lane requests in P0 to P3. The queue keeps an age bit for every pair
of entries. A re-issued entry compares its line only with older entries, so the oldest request to a line is never
held back by a younger one.

An entry is ready when it is pushed, and again whenever a resource is released: a fill retires, an MSHR entry or
replay slot frees, a beat job leaves a way queue, the host takes a read request or an eviction buffer's last beat,
or a fill buffer frees. The arbiter issues the oldest ready entry, and issuing clears its ready bit, so an entry
waits for the next release instead of taking every grant.

The queue registers the oldest ready entry of the next cycle from its registered entries. It searches twice, once
with the entry it offers now and once without it, and the arbiter's take selects the result. An entry that is
pushed, re-queued or woken in a cycle is therefore offered one cycle after its state changes. Entries of a reset
lane are found with the epoch of the current cycle, so an entry whose lane is reset in that cycle can still be
offered once. If the arbiter takes it, P2 drops it. Other waiting entries of a reset lane are removed, one each
cycle.

The arbiter registers the replay room for the next cycle. It compares the slots free after the edge with the fresh
requests in P0 to P2, which move to P1 to P3, and adds one when it grants a fresh request in the current cycle.

Resource reservations
~~~~~~~~~~~~~~~~~~~~~

The arbiter grants a read only with a free response line buffer, which it reserves, and a fill the same way. A fill
needs exactly one line buffer, whatever its number of answers. A write needs one of four completion entries. The
reservation is released in P3 when the operation does not use it. A read header or a dropped header frees its
FIFO entry in the cycle after its grant, and a write's entry is freed after its last data beat has been read.

The lanes are served in rotation, starting after the last granted lane. Each lane keeps a register of the lanes
searched before it, so its pick needs only its own eligibility and theirs.

Data array
----------

Each way has one data macro, a line as four beats at address {set, beat}, and a queue of beat jobs. The jobs are
hit reads into a line buffer, writes from a FIFO entry, fill writes from a fill buffer and victim reads into an
eviction buffer. The queue keeps P3 order. Each cycle the scheduler serves at most one beat on each of three paths:

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Path
     - Jobs
     - Rule
   * - Response bus
     - Hit reads, fill copies
     - A burst of four consecutive beats. A hit read may start ahead of older jobs of its way when none of them has
       its set. A hit read that arrives in P3 starts at once when its way queue has no job of its set and no queued
       hit read can start.
   * - Victim bus
     - Victim reads
     - One beat of the job at the head of a way queue
   * - Write data
     - Writes, fill writes
     - One beat of the job at the head of a way queue, picked three cycles before the macro writes it

A picked write beat passes two stages. The pick is registered in the data array as w1, and in w1 the lane FIFO
registers the beat next to its storage, selected by those registers. In w2 that beat, or the fill buffer beat, is
registered at the macro pair together with the macro controls. The FIFO entry of a write is freed once w1 has read its
last beat, and a fill buffer once w2 has read its last beat.

A hit read or a victim read of a way waits while a write beat of that way is in w1 or w2, so no read reaches the
macro before a write picked ahead of it. Beats to one {set, beat} address of a way therefore keep pipeline order,
victim reads included. A hit read goes ahead of any queued write, fill or victim beat of its way. When it waits for
an older job of its own line, that job's way is served first on its path. No write beat is picked for a way that has
a queued hit read with no older job of its set, a hit read in P3 or a read in P2 whose tag matched that way, unless
a running burst holds the response bus for the next two cycles. A write beat picked two cycles before a hit read
reaches P3 therefore delays it by one cycle at most. Victim and write choices rotate over the ways.

A fill copy moves the four beats of a fill buffer into its response line buffer over the response bus, with the
same two-cycle timing as a macro read.

Fill and eviction buffers
-------------------------

A fill buffer is claimed by the first beat of a read response and filled beat by beat from the registered host
pins. Once full it requests the arbiter. A granted fill that retires stays busy until its fill write has read its
last beat and its copy into the line buffer is done, and then it is free. A cancelled fill returns to waiting for
the arbiter.

An eviction buffer is claimed in P3 by an allocation with a dirty victim and records the victim's line. It fills
from the victim bus, is sent as a four-beat host write, and is free once the host has taken its last beat.
Requests to its line replay until then, so a later read of the line leaves after the write.

Host port
---------

Every host pin is registered. The request register loads whenever it is empty or the host takes its beat, so
``host_req_ready`` only enables that load. Host reads wait in a four-entry queue. An eviction write and a read
take turns when both wait, and the four beats of a write leave together. On the response side the pins are
registered every cycle, and ``host_rsp_ready`` is high while a response is in progress or a fill buffer is free
for a new one. Write responses are accepted and discarded. Both ``host_req_valid`` and ``host_rsp_ready`` are
forced low while the core reset is asserted.

Response unit
-------------

The three line buffers load straight from the data macro outputs or a fill buffer. The frame engine runs on core_clk. At
the end of each core cycle with ``half_phase`` at 0, which is a falling half_clk edge, it selects the next beat and
loads the frame bits. Each transmit lane has its own one-hot register of the selected line buffer beat, so the select of
a lane's 32 data bits stays within that lane. The rising-edge output flops take the selected beat and the rising half of
the frame bits one core cycle later. On that rising edge the falling half of every lane's data and frame bits is copied
into a register, which the falling-edge flops take one core cycle later. No output flop samples a register on the edge
that changes it.

A line buffer is ready to frame when its answers are known and its first beat is loaded or loads on the current
edge. The engine serves ready buffers in rotation. A hit buffer sends one frame. A fill buffer sends one frame for
the primary requester and one for each merged requester, and is freed after the last. An answer whose lane has
been reset since it was recorded is skipped. A write completion is sent in the first beat that carries no frame
start, and every beat returns one credit for each lane whose FIFO owes one.

Read-hit latency
~~~~~~~~~~~~~~~~

Edges are counted from the grant at edge 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 0
     - Grant, P0 and the line buffer reservation are registered
   * - 1 to 3
     - P1, P2 and P3 are registered
   * - 4
     - The read burst is registered at the macro pair
   * - 5
     - The data macro reads beat 0
   * - 6
     - The line buffer loads beat 0
   * - 6 or 7
     - The frame engine selects beat 0 on the first falling half_clk edge from edge 6 on
   * - 7 or 8
     - The rising-edge output flop loads the first half-word

With up to 0.57 ns of half_clk insertion, clock-to-output and XOR delay, the first half-word reaches the pins by
8 x 1.176 + 0.57 = 9.98 ns after the grant in the worse phase. A write beat of the same way picked two cycles before
the read reaches P3 adds one cycle, which gives 9 x 1.176 + 0.57 = 11.15 ns, inside the limit of 11.76 ns. An
immediate assertion in ``ha_response`` checks every hit read that found no other line buffer busy and no older job
of its line in its way, and fails when beat 0 is selected after edge 8.

Reset
-----

Every control flop of the core takes a synchronous reset from the core_clk reset synchronizer. The beat registers
of the line, fill and eviction buffers, the write data at the macro pairs and the registered response data have no
reset, because nothing reads them before they are loaded. After a core reset every line and MSHR entry is invalid,
the replay queue, way queues and buffers are empty, the host port drives no valid and no ready, and the transmit
pins carry idle beats. A reset of one lane bumps its epoch, once for each time its core side enters reset and not
again while it drains, so its requests in P0 to P2 and its waiting replay
entries are dropped, and its answers and completions are skipped by the frame engine. Its committed writes still
copy their data, and its reads that wait for a fill keep waiting for it. The arbiter counts each lane's requests from
the grant until they are completed, skipped or dropped. The lane's core side stays in reset until that count is
zero and its committed writes have copied their data, so no request of an old epoch is left when the 2-bit epoch
comes round again. Grants and finishes are counted one edge late. A grant is still counted before its request
reaches P3 and before its lane can leave a reset, and a late finish only keeps the lane in reset one cycle longer.

Design decisions
----------------

- The MSHR row is read on the same edge as the tags, and the decision corrects it for three operations ahead.
- A request whose line is retired by the fill in P3 replays, even though the bypass would show a hit, so that the
  counters follow the interface rule.
- A request cannot hit a way that an allocation ahead has reserved, because the valid bit it sees is already
  cleared, so it takes the miss path instead of a separate replay.
- A replay entry keeps its slot while it is re-issued, and waits for a resource to be released before it is
  issued again.
- A request replays when its way queue has no room, and a fill is cancelled instead. No stage ever stalls.
- A write reserves a completion entry at its grant, as a read reserves a line buffer.
- Hit reads and fill copies share one response bus in bursts of four beats, so a frame can start as soon as its
  first beat is loaded.
- The falling half of each transmit beat is held in its own register, as described under the response unit.

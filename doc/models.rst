Pistoia-HA protocol models
==========================

Two Murphi models check the miss and replay protocol of Pistoia-HA at the smallest size at which requests collide.
The message model (``model/messages.m``) describes the requesters, the home agent and the host controller as
state machines that exchange messages, and each lookup in it is one atomic step. The pipeline model
(``model/pipeline.m``) describes the tag pipeline P0 to P3 cycle by cycle with its tables, the held tag writes, the
per-way beat jobs and the fill, eviction and line buffers. Both are checked with rumur. You run them with
``make -C model model``, as described under Running the models.

Both models check the same four properties. The data check keeps a ghost copy of the last committed value of
every line, in the order in which requests commit. Where a model leaves a rule of the plan open, the rule it uses
is listed under Decisions.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Property
     - How it is checked
   * - Ownership
     - Invariants: a line is valid in one data way at most, one MSHR entry per line, no data way reserved by two
       MSHR entries, a reserved way holds no valid line, and a line in flight is not resident. The message model
       also checks that an evicted line is neither resident nor in flight. The pipeline model fails when two dirty
       victims claim one eviction buffer or a held tag write finds no register.
   * - Data
     - Each read records the ghost value of its line when it commits and must return exactly that value in every
       beat, so a line mixed from two writes fails. The message model also checks that every resident line holds
       its committed value and that the host memory holds whole lines.
   * - Order
     - A request that commits while an older request of its lane to the same line has not committed fails
       (R5). Together with the data check this gives a serial order in which each lane's requests to a line keep
       their order. The pipeline model also fails when a request commits while an older replay entry of its line,
       from any lane, is still valid.
   * - Deadlock
     - A state in which every enabled rule leads back to the same state, with work still pending, fails
       (rumur's stuttering deadlock check). Every run ends after a fixed number of requests, and the model idles
       only once every request is answered and every table is empty, so a request that can never be answered
       ends in a state that this check reports. The pipeline model also fails on a lost wake-up, that is, when every
       valid replay entry waits without its ready bit while nothing that could wake one is left in motion. It also
       checks that the age bits order the valid entries, that every entry waits or is in flight exactly once, and
       that the issue candidate is a waiting ready entry.

A message or response that the receiving state does not expect is an error in both models: a completion for a tag
with no outstanding request, for an uncommitted request or of the wrong kind, a completion of an earlier lane
epoch, a host response for no waiting MSHR entry, and write beats out of order at the host.

Message model
-------------

Each requester lane keeps its outstanding requests in issue order and sends them through its lane FIFO. The home
agent takes the head of a lane FIFO or of the replay queue and, in one step, drops it, replays it, hits, merges or
allocates. A read miss allocates an MSHR entry, reserves the victim way, clears its valid bit and sends a host read.
A write miss allocates the victim way at once. A dirty victim goes to the eviction buffer, which sends its beats to
the host one at a time and is free once the host holds the last beat. The host serves its queue in order for each
line and applies a write only when its last beat arrives. A host response fills the fill buffer, and the fill
retires into its reserved way and loads one line buffer, which answers the primary and the merged requesters one
at a time.

A lane reset drops the lane's outstanding requests and its unsent FIFO entries. While the lane is in reset, every
operation, replay entry and answer of the lane is treated as stale. Each operation
carries the lane epoch, which is one bit wide in the model. The core reset clears the agent and, by the host-port
reset rule, the host's queue, responses and partial writes, and the ghost values fall back to the host memory.

The model has two start states. In the first no reset occurs and the deadlock check applies. In the second two
lane resets and any number of core resets may occur, and only the safety checks apply, because a core reset
always has a move.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - Lanes, outstanding requests per lane
     - 2, 2
     - 4, credit-limited
   * - Requests in flight at once
     - 3
     - no limit
   * - Requests per run
     - 4, or 3 in the run with resets
     - no limit
   * - Lines, sets, data ways
     - 3, 1, 2
     - 2^32, 64, 4
   * - MSHR ways, merge slots
     - 2, 1
     - 2 per set, 3
   * - Replay queue, fill buffers, eviction buffers, line buffers
     - 2, 1, 1, 1
     - 8, 2, 2, 3
   * - Beats per line, data values
     - 2, 2
     - 4, any
   * - Lane epoch
     - 1 bit
     - 2 bits

The message model leaves out the way mask, lane enables and counters, pseudo-LRU (any allowed victim may be taken),
credits apart from the outstanding limit, host write responses, and all timing.

Pipeline model
--------------

One rule is one core_clk edge. Between edges a lane may send a request and the host may serve one request from its
queue. At each edge the model runs, from the state registered at the previous edge:

- the arbiter, which leaves P0 empty for a held tag write, then grants a full fill buffer, then the registered
  replay issue candidate, then a lane (any lane with a request, a superset of round robin),
- P1, which reads the tag macro, the MSHR row and, for a fill, its merge-slot row,
- P2, which takes the merge decision with the bypasses below and may hold a new tag write,
- the held tag write, which is done when P1 is empty,
- one beat per data way, the P3 writes, the line buffer answers, the eviction send and the fill collection.

The MSHR row that P2 uses is the row written by the operation in P3 if it writes one, else the row written at the
previous edge, else the row read in P1, so the writes of the two operations ahead are bypassed, a fill's clear
included. Lookups take a way's tag from the newest held tag write of that way before the macro. Valid and dirty
are flops that P3 writes. A lane is granted only while the replay queue has a free slot for every lane request in
P0 to P3, the granted one included.

The replay queue follows the specification (Tag pipeline, Replay queue). Each slot holds a valid, a waiting and a
ready bit and one age bit for every other slot. A lane request that replays is pushed into the lowest free slot,
ready and younger than every valid entry. A re-issued request keeps its slot, is marked waiting again when it
replays, and frees its slot when it does not. The queue registers the oldest waiting ready entry from the state
before each edge, leaving out the entry taken at that edge, so an entry is offered one cycle after it changes. A
take clears the ready bit. A fill retirement, a freed slot, a beat job leaving a way queue and a freed eviction
buffer wake every valid entry except the one taken at that edge, including entries in flight. A re-issued request
compares its line with the older valid entries only, and a lane request with every valid entry.

Each data way keeps its beat jobs in P3 order. A job may serve its next beat only when every older job of the way
has passed that beat, so beats to one {set, beat} address keep pipeline order. A hit read is served first when it
is allowed to, and otherwise the oldest allowed job goes. With one set, a hit read never overtakes a job of its
way.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - Lanes, outstanding requests per lane
     - 2, 2
     - 4, credit-limited
   * - Requests per run
     - 3 with any number outstanding, or 4 with at most 2 outstanding (two start states)
     - no limit
   * - Lines, sets, data ways
     - 3, 1, 2
     - 2^32, 64, 4
   * - MSHR ways, merge slots, replay queue
     - 2, 1, 2
     - 2 per set, 3, 8
   * - Fill buffers, eviction buffers, line buffers
     - 1, 1, 1
     - 2, 2, 3
   * - Held tag writes
     - 3
     - see Findings
   * - Beats per line, data values
     - 2, 2
     - 4, any

The pipeline model leaves out lane and core resets and epochs (the message model covers them), the lane FIFO
credits and the hold of write data in the FIFO (a write job carries its value), the host port registers and the
host read queue (a host read enters the host queue in P3), host write responses, the response framing and
transmit lanes, the way mask, lane enables, counters and pseudo-LRU. With one set it does not check a hit read
that overtakes a job of another set. Livelock in general is not checked, only the lost wake-up above. Without lane
resets the removal of a reset lane's replay entries is not checked, and neither are the wakes by a host read queue
pop and a freed fill buffer, since the model has no host read queue limit and a fill buffer frees with its last
fill write beat. Four requests with three or more outstanding at once are not reached, so the sequence behind R10
is no longer in the run.

Findings
--------

The pipeline model found the following cases against the plan. Each is given as a sequence that a testbench case
can follow, with the fix that the model now carries. "One grant later" means one core_clk cycle later. M3 is the
case of two misses claiming one eviction buffer that the design review left open.

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - ID
     - Failing sequence
     - Fix in the model
   * - M1
     - Lane 1 reads A, which misses and allocates an MSHR entry. The host returns A. Lane 0 reads A two grants
       before the fill of A is granted. The read merges in P3 in the cycle in which the fill reads its merge-slot
       row in P1, so the fill answers only lane 1, and lane 0's read is never answered.
     - A request replays when its line matches a fill granted and not yet past P3 (in P0, P1 or P3), not only a
       fill in P3.
   * - M2
     - Lane 0 writes A, which misses and allocates way 1. Lane 1 reads A one grant later. In the read's P2 the
       write is in P3, so way 1 is not yet valid and the MSHR row has no entry for A. The read misses and
       allocates A a second time.
     - A request replays when the operation in P3 allocates its line, by a read miss or a write allocation.
   * - M3
     - Both ways hold dirty lines and one eviction buffer is free. Two requests to two other lines miss one grant
       apart, each with a dirty victim. Both see the free buffer in P2, and the second claim finds none in P3.
     - P2 counts the eviction buffer claimed by the operation in P3.
   * - M4
     - Lane 0 writes A into way 1, and lane 1 writes C, which takes way 1 as its dirty victim. Lane 1's read of A
       is in P2 while the write of C is in P3. The held tag already shows C in way 1 and A is not yet in the
       eviction buffer, so the read misses and fetches A from the host ahead of A's write-back, and returns the
       old data.
     - A request replays when its line is the dirty victim of the operation in P3.
   * - M5
     - A write allocation, a fill retirement and another write allocation decide in three consecutive P2 cycles.
       Each tag write waits for its own empty P1 slot, so three tag writes are held at once, and the single held
       register of the plan overflows.
     - Three held tag writes, done in order, each in its own empty P1 slot, and bypassed to every lookup.
   * - M6
     - Line A is resident and clean in way 1. Lane 0 writes A, a hit. One grant later lane 1 writes C, which
       misses and takes way 1 as its victim while the write of A is in P3. The dirty flop of way 1 is still clear,
       so A is dropped without a write-back, and a later read of A returns the host's old data.
     - P2 reads a victim as dirty when the operation in P3 is a write hit on that way.

The replay queue with age bits and wake-up bits, as the pipeline model now has it, gave no further fault. The
message model found no fault with the decisions as modelled. It does show why two of them are needed, as the
runs under Checks seen to fail give.

Decisions
---------

The plan leaves these rules open, and the models use the following:

- A lane request replays while any entry of its line is in the replay queue or the lane request in P3 has its line
  and replays. A re-issued request replays only for an older entry of its line.
- Only the operation in P3 counts as an older request "in P0 to P3" for R5, because operations in P0 and P1 are
  younger.
- The replay room rule counts the lane requests in P0 to P3, because a re-issued request keeps its slot.
- A read that does not hit releases its line buffer reservation in P3. A fill reserves one line buffer at its
  grant, whatever its number of answers.
- The tag macro, the MSHR row and the merge-slot row return their old contents when read on the edge that writes
  them, so the row written at the previous edge is bypassed.
- The arbiter sees a held tag write one cycle after P2 decides it and leaves P0 empty then, so the write is done
  two cycles later in the empty P1 slot.
- The victim is any way that no valid MSHR entry of the bypassed row reserves and that the operation in P3 does not
  allocate. A request replays when no such way exists.
- A lane leaves reset only when no operation, replay entry, merge slot or line buffer answer still carries the
  epoch value it will take next. Without this rule an answer of a request made before two lane resets (four with
  the 2-bit epoch) is taken as current.

Running the models
------------------

``make -C model model`` generates each verifier with rumur, compiles it with ``cc -O2 -mcx16 -pthread`` and runs
it with two threads. The files and logs go to ``build/model``. The target prints the verifier's progress and fails
when a check fails, when a verifier gives no result within 400 s, or when a tool cannot run. You can change the
thread count and the time limit with ``MODEL_THREADS`` and ``MODEL_TIME_LIMIT``, and check one model with
``make -C model model-messages`` or ``model-pipeline``. The models are not part of CI.

The run of 2026-12-21 at 10:30 UTC with ``make -C model model`` gave these results. The whole target took 4 min
10 s, compiling the two verifiers included, on a machine with a load average of about 15.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 527,724
     - 2,331,427
     - 17 s
     - no error found
   * - pipeline
     - 1,880,736
     - 8,137,498
     - 141 s
     - no error found

Checks seen to fail
-------------------

Each check was run once with one rule of the model taken out, in a copy outside the repository, with the same
options as ``make model``. Every run failed as listed. The pipeline runs other than the one for R10 used an earlier
version of the model that allowed three requests in flight instead of four, and was otherwise the same. The run
for R10 allowed six beat jobs per way, because with three the extra grant first overflows a beat job queue. These
earlier pipeline runs used the replay queue that issued only its head. The run for the wake of an entry in flight
used the model with the age and wake-up bits as it stands.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Model
     - Rule taken out
     - Result
   * - pipeline
     - Bypass of the row written at the previous edge, the second operation ahead (R3)
     - invariant "reserved way holds no valid line" failed after 983 states. A write of A two grants behind the
       read miss of A reads the row before the allocation and takes the reserved way.
   * - pipeline
     - Replay of a hit on a way that the allocation in P3 reserves (R4)
     - A read returned data other than the latest committed write, after 1,429,256 states.
   * - pipeline
     - Replay while an older request to the line is in the replay queue (R5)
     - A request committed ahead of an older request of its lane to its line, after 4,884 states. Lane 1's read of
       A waits in the replay queue and its later write of A hits first.
   * - pipeline, beat job queues of six
     - Count of P0 in the replay room rule (R10)
     - replay queue overflow after 21,906 states. Lane 1's read of A misses. Lane 0's two writes of A and lane 1's
       second read of A are granted in three consecutive cycles, and all three replay into a queue of two.
   * - pipeline
     - Exclusion of reserved ways from the victim choice
     - invariant "reserved way holds no valid line" failed after 11,598 states.
   * - pipeline
     - Pipeline order of beats to one address of a way
     - A read returned a mixed line, its new beat 0 and old beat 1, after 55,674 states. A hit read passed the
       second beat of an older write of its line.
   * - pipeline
     - Dirty bypass of a write hit in P3 (M6)
     - A read returned data other than the latest committed write, after 2,887,837 states.
   * - pipeline
     - Wake of a replay entry that is in flight (only waiting entries are woken)
     - invariant "no lost wake-up" failed after 348,523 states, in the start state with four requests. Lane 1's
       write of A replays because A is being evicted and waits in the queue. When it is re-issued, its victim is
       dirty and the one eviction buffer is busy, so it replays again. The buffer frees while the write is in P2,
       the wake misses it, and it then waits with nothing left in motion.
   * - messages
     - Lane reset release held until no operation carries the next epoch value
     - completion of an earlier lane epoch, after 73,039 states. A hit answer of lane 1 waits in the line buffer
       while lane 1 is reset twice, and is then sent to the restarted lane.
   * - messages
     - Reset of the host controller's side by the core reset
     - host response for no waiting MSHR entry, after 4,554 states.
   * - messages
     - Replay while an older request to the line is in the replay queue (R5)
     - A request committed ahead of an older request of its lane to its line, after 5,439 states.

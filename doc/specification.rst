Pistoia-HA specification
========================

Pistoia-HA is the only home agent of the emulator interface chip. A design running in the emulator sends coherent
64-byte reads and full-line writes over four source-synchronous receive lanes. The block looks each request up in a
16 KiB, 4-way, 64-set memory-side cache with pseudo-LRU replacement over a 38-bit host address. It merges requests
to lines already in flight, fetches misses and writes back dirty victims over a 128-bit CXL.mem-style port to the
CXL controller, and returns read data and completions over four transmit lanes. It is one flat level in ASAP7 at
850 MHz, planned at about 75,700 cells (Planned size, below), with ten SRAM macros in a 3:1 strip. The ports,
framing, registers and ordering rules are given in the Pistoia-HA interface. This document is the plan of the design,
with its derived sizes, floorplan and clocking, and it names the run behind each measured figure.

.. list-table:: Main parameters
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Cache
     - 16 KiB, 4 ways of 64 sets, 64-byte lines, pseudo-LRU
   * - Tag
     - 26 bits, with set index from line address bits 5:0
   * - MSHR file
     - 128 entries as 64 sets of 2 ways, each with a primary requester and three merge slots
   * - Replay queue
     - 8 entries
   * - Line buffers
     - 2 fill, 2 eviction, 3 response
   * - Lane FIFO
     - 577-bit entries, 6 deep, set after trial synthesis from the allowed even depths of 6 to 16
   * - Host port
     - 128-bit valid/ready in each direction on core_clk
   * - Lanes
     - 4 receive and 4 transmit, each 16 data bits and 2 framing bits, DDR

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 40 12 34

   * - Clock
     - Source
     - Period
     - Domain
   * - core_clk
     - Port ``core_clk``, south edge, from the chip PLL
     - 1.176 ns
     - Lane FIFO read side, arbiter, pipeline, memories, host port, response framing, counters
   * - half_clk
     - core_clk divided by two in a register on the block and passed through the test mux, created on the mux
       output pin
     - 2.353 ns
     - Transmit output flops, register unit
   * - rx_fclkN
     - Port ``rxN_fclk``, north edge
     - 2.5 ns
     - Capture, assembly and FIFO write side of lane N
   * - tx_fclkN
     - Generated on port ``txN_fclk`` from half_clk
     - 2.353 ns
     - Forwarded with transmit lane N
   * - axil_aclk
     - Generated on port ``axil_aclk`` from half_clk
     - 2.353 ns
     - half_clk at the AXI4-Lite boundary

The receive clocks are asynchronous to core_clk and to each other. half_clk is synchronous to core_clk, and a
register on core_clk tracks which core cycles end on a rising half_clk edge, so core_clk logic can hand beats to
half_clk flops on a timed one-cycle path. The divider register has no reset and keeps running while ``rst_n`` is
asserted. It and the phase register are loaded once, in the first core cycle after the core reset is released, which
fixes the phase of half_clk. The test mux is an ``AO22x2`` cell of the kit with an ``INVx1`` on its select, behind the
wrapper ``ha_clock_mux``, and half_clk is created on the output pin of the ``AO22x2``. Setup uncertainty is 3% of
each period and hold uncertainty is 8 ps.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Operation
   * - func
     - Every clock at its functional frequency, ``test_mode`` and ``scan_en`` low
   * - shift
     - Every clock pin at 100 MHz. ``test_mode`` switches the half_clk mux to core_clk and bypasses the reset
       synchronizers and the units' reset registers, so the scan pins control every reset. ``scan_en`` drives the
       test enable of every clock gate. Each of the 16 chains stays inside one clock domain.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Scope and timing
   * - ``rst_n``
     - Everything, including every lane's rx_fclk logic and FIFO write pointer, so all FIFO pointers restart
       together. It is asserted asynchronously and released through a synchronizer in each domain. In core_clk every
       unit takes the synchronizer output through a register of its own (``ha_reset_stage``), so the units enter
       reset at the second rising ``core_clk`` edge after ``rst_n`` is asserted and run again from the fourth
       rising edge after its release. The host port gates ``host_req_valid`` and ``host_rsp_ready`` with the
       synchronizer output itself, so they drop as soon as ``rst_n`` is asserted.
   * - ``rxN_rst_n``
     - Lane N alone. In rx_fclkN it resets capture and assembly, asserted asynchronously and released synchronously, but
       never the FIFO write pointer. Into core_clk it is synchronized on both assertion and release and applied
       synchronously. The core side then blocks the lane's grants, advances the lane's reset epoch if it was out of
       reset, and waits for the
       synchronized write pointer to settle. It also waits until the lane has no operation of an older epoch left in the
       pipeline, replay queue, merge slots, beat queues of the data macros or line buffers, and only then sets its read
       and free pointers equal to the write pointer.

The core keeps a count for each lane of the operations that are granted and not yet completed or dropped, and the
lane's core side waits for it to reach zero. Operations of an older epoch are dropped in P2 or at framing, and a
merged read waits for its fill, so the count drains. The reset epoch is 2 bits wide. It advances once for each time
the lane's core side enters reset, and not for further resets while it drains, since no request of the lane is
granted then. Because no operation of an older epoch is left when the lane's core side leaves reset, it cannot alias.

Valid and dirty for every line (64 x 4 x 2 bits) and valid for every MSHR entry (128 bits) are reset flops, so a
reset needs no pass over the macros. The effect of each reset at the ports is given in the Pistoia-HA interface,
Resets.

Units and data flow
-------------------

Each receive lane captures its DDR half-words in rising- and falling-edge flops next to its pins, assembles requests and
writes each one into its lane FIFO. A request cut short by a new first half-word is still written as an entry, with its
opcode forced to 00, so the core drops it and returns its credit. The FIFO crosses into core_clk with Gray-coded
pointers. The depth is even, and the pointers count over twice the depth in the centred part of the reflected Gray code,
so exactly one bit changes at every step, the wrap included, at every depth from 6 to 16. The core side keeps a read
pointer for headers and a free pointer for entries, because a write's data stays in its entry until the data array has
taken it. Once the synchronized write pointer shows the entry at the read pointer complete, the core side loads its
header into the lane's head register, so a header reaches the arbiter one core cycle after the synchronized write
pointer passes it. Credits return as entries are freed.

The arbiter grants one operation a cycle to the four-stage tag pipeline. A completed fill comes first, then the
replay queue, then the lanes in round robin. A lane's next header loads into its head register only in the cycle
after a grant, so a lane is granted at most every other cycle. A read is granted only when it can reserve a response
line buffer, and a fill only when it can reserve one for its answers. A lane is granted only while the replay queue
has a free entry for every operation in the pipeline, the granted one included. The pipeline reads the four tag
macros and the MSHR row of the set in P1, and in P2 it compares the tags and makes the merge decision in one cycle.
The decision checks the registered MSHR row, every write to that row by the three operations ahead, and the line of
any fill being retired, and then hits, merges, allocates or replays. The stages, bypasses and replay causes are
specified cycle by cycle in the Pistoia-HA pipeline.

A hit read schedules four beat reads on its way's data macro, and the response unit loads them into a line buffer
and frames them on core_clk. A hit write copies its four beats from the FIFO entry into the way and sets dirty. A
read miss allocates one of the two MSHR ways of its set, reserves a victim way and clears its valid bit at once, and
sends a one-beat read on the host port. Reads to the same line merge into its three merge slots. A write miss
allocates a way directly, because it carries the whole line. A dirty victim is read into one of the two eviction
buffers and sent as a four-beat host write. A host read response collects in one of the two fill buffers, retires
through the pipeline, writes the line into its reserved way and answers the primary and merged requesters from one
response line buffer. The transmit lanes take each beat from the line buffer into a rising-edge and a falling-edge
half_clk flop per pin, joined by an XOR, so every pin is driven by flops and no clock is used as data.

The MSHR file is set-associative and kept in a register file rather than in flops, and requests that cannot proceed
wait in a replay queue while later requests to other lines go ahead. Both follow the organization described in
*HPDcache: Open-Source High-Performance L1 Data Cache for RISC-V Cores*, sections 4.3 (Read under multiple miss) and
4.4 (Out-of-Order execution of requests). Pistoia-HA differs in that a request also replays while an older request
to its line is replaying, which keeps one lane's requests to a line in order. The counters classify each request as
a hit, a merge into an outstanding miss or a new miss, and track peak MSHR and merge-slot occupancy, as in *A Cache
Modeling Framework for Accelerator Systems*, section 4.4 (Modeling Algorithm), so the reference model's counts can
be compared with that classification.

Memories
--------

Every macro stands behind a wrapper. The sizes are from the macros' LEF views in the ASAP7 platform.

.. list-table::
   :header-rows: 1
   :widths: 12 22 7 15 11 33

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um²)
     - Organization
   * - Data
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.00
     - 5,617.9
     - One way each, a line as four 128-bit beats at address {set, beat}
   * - Tags
     - ``fakeram7_64x28``
     - 4
     - 14.63 x 6.00
     - 351.1
     - One way each, 26-bit tag per set, 2 bits unused
   * - MSHR tags
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.00
     - 234.1
     - One set a row, two ways of 32 bits with tag, merge count and reserved data way
   * - Merge slots
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.60
     - 280.9
     - One MSHR entry a row, primary requester and three slots of lane, tag and reset epoch
   * - Total
     -
     - 10
     -
     - 6,484.0
     -

A tag macro is written only with a new tag, at a fill's retirement or a write's allocation. That write is decided
in P2, held in a register that lookups of its set bypass, and done in the next P1 slot, which the arbiter leaves
empty. All four macro types have typical-only Liberty views, so they are timed with a 10% derate and every timing
figure that rests on them is an estimate. Their pins are on the left edge on M4 and their supply rails on M4, so
they keep N or FN orientation.

Floorplan
---------

The core is a 3:1 strip with the emulator-link I/O slice on the north edge and the CXL controller on the south.
Its size follows from the cell and macro areas at the starting utilization of 53%. The plan's estimate of about
12,000 um² of cells at FIFO depth 8, with 6,484 um² of macros, gives a core of 34,876 um², which as a 3:1 strip is
323.5 x 107.8 um. The standing data macros are 84.0 um tall, so they leave about 23 um of height above them. That
band is too low for the 28.0 and 33.6 um register files. At depth 6, run 629f7f7346b2 synthesized 18,440 um² of
cells and macros. Run e4ab56936aa7 placed the depth-8 design in a core of 354.8 x 118.3 um and a die of 357.0 x
120.4 um.

The four data macros stand on the south edge in the centre as two pairs. Each pair is two 16.72 um macros with a
15 um channel between them, 48.4 um in all, and the pairs are 55 to 60 um apart. The west macro of each pair is
placed FN and the east macro N, so both face the pair's channel with their pins, and the channel holds the pair's
registers for the 512-bit fill and victim paths and the tag-to-data control. The centre therefore spans about
152 to 157 um, and each end keeps about 83 um.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - North edge, west to east
     - Pins of rx0, rx1, tx0, tx1, tx2, tx3, rx2, rx3
   * - West end
     - Lane FIFOs 0 and 1 under their lanes, register unit by the AXI4-Lite pins
   * - East end
     - Lane FIFOs 2 and 3 under their lanes, scan pins
   * - Centre, south
     - The two data macro pairs with their channels
   * - Centre gap
     - Fill and eviction buffers at the host pins, and above them the tag and MSHR macros, arbiter, replay queue
       and tag pipeline
   * - Centre, north band
     - Response line buffers and transmit lanes, in the band above the data macros

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Interfaces
     - Pins
   * - North
     - Four receive lanes of 20 and four transmit lanes of 19
     - 156
   * - South
     - Host request 172, host response 140, ``core_clk`` and ``rst_n``
     - 314
   * - West
     - AXI4-Lite
     - 107
   * - East
     - Test
     - 34

The 314 south pins sit along the centre gap, which offers at least 1,145 M5 tracks, so they take about one M5 or
M7 track in four. The capture flops of each receive lane sit within a few microns of their pins on a short
branch of the lane clock. Power comes from the block's supply pins on the M9 straps down M8, M7, M6 and M5 straps
to the M1 and M2 rails, with denser M5 straps over each macro. The M7 and M8 straps stand at half the M9 pitch.
Signals route on M1 to M7.

The lane FIFO depth moves the strip more than anything else, because the FIFO storage is flops. The table counts
each storage flop as a scan flop of 0.3645 um² (``SDFHx1``) and keeps the other cells at the 5,270 um² that the
cell estimate leaves at depth 8. All its figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Depth
     - Storage flops, four lanes
     - Storage area (um²)
     - Cell area (um²)
     - Strip (um)
     - Band above data macros (um)
   * - 6
     - 13,848
     - 5,048
     - 10,318
     - 308.4 x 102.8
     - 18.8
   * - 8
     - 18,464
     - 6,730
     - 12,000
     - 323.5 x 107.8
     - 23.8
   * - 16
     - 36,928
     - 13,460
     - 18,730
     - 377.8 x 125.9
     - 41.9

At depth 16 the storage of two lanes needs about 12,700 um² at 53%, while an end of that strip offers about
14,100 um², and the FIFO read multiplexers and the register unit also sit there. A depth near the top of the range
therefore needs wider ends than the proportional strip gives.

Trial synthesis gave 76,092 cells at depth 6 and 83,869 cells at depth 8, in run e4ab56936aa7 and its depth-6 copy.
The depth is 6, the allowed depth nearest the estimate of 50,000 cells. Pistoia-HA runs, Trial synthesis and the FIFO
depth, gives the figures.

Planned size
~~~~~~~~~~~~

The requirements estimate about 50,000 cells, with the lane FIFO depth as the figure that moves the size most. At
depth 6, the smallest accepted, the synthesis of run 22bcb021ba5c gives 75,719 cells (Pistoia-HA runs, Placement
repair and routing capacity), and sign-off's own count of that netlist is 75,709 (Pistoia-HA runs). The planned size
is therefore about 75,700 cells. It is the design as synthesized, with no logic added or removed to bring it nearer
the estimate.

The table splits the synthesized count. Its flop counts are derived from the RTL, not measured, and the last part
is the measured total less them. A lane FIFO entry is 577 bits wide, but the read side never uses header bits 42 to
63 or bit 576. Their flops drive nothing and synthesis removes them, which leaves 554 bits an entry. The floorplan
table above counts all 577 bits, 552 flops more than remain at depth 6.

.. list-table:: Cells at FIFO depth 6
   :header-rows: 1
   :widths: 28 12 60

   * - Part
     - Cells
     - Derivation
   * - Lane FIFO storage flops
     - 13,296
     - 4 lanes of 6 entries of 554 bits
   * - Line buffer flops
     - 3,584
     - 3 response, 2 fill and 2 eviction buffers of 512 bits
   * - Line state flops
     - 704
     - Valid and dirty bits for 64 sets of 4 ways, and 3 pseudo-LRU bits a set
   * - MSHR valid flops
     - 128
     - One for each MSHR entry
   * - SRAM macros
     - 10
     - Four data, four tag, MSHR tags and merge slots
   * - Other cells
     - 57,997
     - The FIFO read multiplexers and pointers, the other flops, clock gates, logic and buffers
   * - Total
     - 75,719
     - Synthesis of run 22bcb021ba5c

The lane FIFOs weigh most, because every entry is flops. In the trial synthesis of run e4ab56936aa7, an earlier
RTL, two more entries a lane added 7,777 cells (83,869 cells at depth 8 against 76,092 at depth 6), about 970 cells
for each entry of each lane with its share of the read multiplexers. By that estimate the 24 entries at depth 6
take about 23,300 cells, and the rest of the block about 52,400.

Clocking plan
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Tree
     - Limit at SS
     - Structure
   * - core_clk
     - Skew 80 ps, insertion 350 ps
     - From the south pin near the centre to every core_clk register, with clock gates at the leaves
   * - half_clk
     - Insertion 420 ps from the ``core_clk`` pin
     - From the divider register and clock mux, placed by the transmit lanes because their insertion enters the
       read-hit latency, to the transmit output flops and to the register unit at the west end
   * - rx_fclkN capture
     - Skew 20 ps, insertion 200 ps
     - A short branch from the lane's clock pin to its rising- and falling-edge capture flops
   * - rx_fclkN FIFO
     - Not timed against the pins
     - A separate branch to the lane's assembly logic and per-entry clock gates of the FIFO storage

Each ``txN_fclk`` comes from two toggle flops on half_clk joined by the same XOR cell as the data pins, and
``axil_aclk`` is built the same way at the west pins. The toggle flops have a synchronous reset like every other flop,
so the forwarded clocks start toggling after the half_clk reset is released. A forwarded clock and its data therefore
share one structure, and the data of the AXI4-Lite port count from the ``axil_aclk`` pin.

Every crossing is either synchronous or guarded. The receive FIFOs cross into core_clk through two-flop
synchronizers on their Gray pointers, and the entry data that the core reads is held stable by those pointers and
bounded by a maximum delay of one core_clk period. The lane resets cross through two-flop synchronizers. Paths
between core_clk and half_clk are timed as synchronous one-cycle paths.

The insertion limits were estimated from the SS Liberty tables, at 40 ps input slew, 23 fF on a ``BUFx4`` and 11.5 fF on
an ``ICGx2``. A level then takes 82, 64 and 53 ps in RVT, LVT and SLVT, and a clock gate 65, 50 and 40 ps. The core_clk
tree drives about 10,000 registers, because the FIFO storage sits on the lane clocks. At about 20 registers a leaf and a
fanout of 8 above, it has four buffer levels and a gate, which come to about 390 ps in RVT, 310 ps in LVT and 250 ps in
SLVT, before wire delay along the longest branch of about 270 um. An RVT core_clk tree therefore misses its limit, and
the tree is built from LVT or SLVT buffers. On half_clk, one core_clk level, the divider flop (76 ps in LVT), the mux,
three levels and a gate come to about 420 ps in LVT, right at the limit, so the divider path and the half_clk tree take
SLVT cells. The capture branch of a receive lane has about 40 flops and two levels, about 130 ps in LVT. These are
estimates for planning, replaced by the tree measurements after clock tree synthesis.

Every register is on a scan chain and every clock gate has a test enable. A domain with both clock edges (a receive
lane's capture, the transmit output flops) orders its falling-edge flops ahead of its rising-edge flops in the
chain. The one change of edge inside the chain is then from a falling-edge flop to a rising-edge flop, a half-cycle
path that shifts correctly without a lockup latch.

Sizes and margins
-----------------

The figures in this section are derived by hand from the requirements, this specification and the kit's tables,
except those that name the run they come from.

Line rates
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Direction
     - Line rate
     - Per core cycle
   * - Receive
     - 4 lanes x 16 bits x 2 edges x 400 MHz = 51.2 Gb/s
     - 3.76 half-words
   * - Transmit
     - 4 lanes x 16 bits x 2 edges x 425 MHz = 54.4 Gb/s
     - One 128-bit beat every 2 core cycles

A write is 36 half-words, 45 ns on its lane. In a write-heavy phase at line rate the four lanes deliver 88.9
million writes a second, 0.105 writes per core cycle or one every 9.56 cycles. That is 0.42 data macro beats per
core cycle across the four ways and one write completion every 9.56 cycles, against one completion field every two
cycles. A read response is four beats, so in a read-hit phase at line rate the transmit lanes carry one read every
8 core cycles, 0.125 reads per core cycle. A read request is four half-words, so the receive lanes could offer 0.94
reads per core cycle, and in that phase the credits hold the senders back.

Lane FIFO and credits
~~~~~~~~~~~~~~~~~~~~~

A FIFO entry is 577 bits, the 64-bit header, the 512-bit line and a write flag. A lane holds 3,462 bits at depth 6,
4,616 at depth 8 and 9,232 at depth 16. The number of credits that line rate needs follows from the time a write
holds its entry. The table counts it from the write's last half-word at the pins to its credit leaving the transmit
pins.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time (ns)
   * - Assembly and FIFO write, one rx_fclk cycle
     - 2.5
   * - Write pointer synchronizer and head register, four core cycles
     - 4.7
   * - Grant, behind a fill, a replay and three other lanes, five core cycles
     - 5.9
   * - P0 to P3, four core cycles
     - 4.7
   * - Data copy, four beats behind three other writes to the same way, 16 core cycles
     - 18.8
   * - Credit into the next beat's framing and out of the output flops, three core cycles
     - 3.5
   * - Total
     - 40.1

The first credit of a stream of back-to-back writes therefore leaves the block about 43.8 + 40.1 = 83.9 ns after
the stream's first half-word. With D credits the sender keeps sending for D x 45 ns, so line rate holds while the
credit's way back outside the block, through the I/O slice, the cable and the sender, takes less than
D x 45 - 83.9 ns. That is about 185 ns at depth 6, 275 ns at depth 8 and 635 ns at depth 16. In the read-hit phase
a read frees its entry at its grant and the link serves one read every 9.41 ns. Of the 4D reads that the lanes
hold, about four wait for line buffers, and the rest cover the credit loop, of which about 20 ns is inside the
block. Line rate then holds while the loop outside the block is below (4D - 4) x 9.41 - 20 ns, about 170 ns at
depth 6. These are estimates. The sustained workload of the testbench keeps both line rates at depth 6 and at
depth 16, with 51.05 Gb/s received and 54.42 Gb/s sent (``make bench-depths``).

Response line buffers
~~~~~~~~~~~~~~~~~~~~~

A read reserves its response line buffer at its grant, core edge 0, and frees it when its last beat has gone into
the output flops. On an idle link beat 0 goes at edge 7 or 8 and beat 3 six core cycles later, so a buffer is held
for at most 14 core cycles. With one frame every 8 core cycles, two buffers keep the transmit lanes at line rate.
A fill reserves exactly one buffer, whatever its number of answers, and sends every answer from it. The third
buffer lets a fill hold its buffer while hit reads keep the other two, so the block has three.

Read-hit latency
~~~~~~~~~~~~~~~~

The count starts at the grant, core edge 0, when the header leaves the lane FIFO, and uses the worse half_clk phase.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Core edge
     - Time (ns)
     - Event
   * - 0
     - 0
     - Grant, header leaves the lane FIFO
   * - 4
     - 4.71
     - P3 result registered at the data macro pair
   * - 5
     - 5.88
     - Data macro reads beat 0
   * - 6
     - 7.06
     - Response line buffer loads from the macro outputs
   * - 7 or 8
     - 8.24 or 9.41
     - Rising-edge half_clk output flop loads beat 0
   * - 8 + 0.57 ns
     - 9.98
     - First half-word at the pins after half_clk insertion, clock-to-output and XOR

The limit of 10 core cycles is 11.76 ns, so the margin is 1.78 ns in the worse phase. The path report of the routed
design replaces the 0.57 ns.

The pin-level bound of 20 ns counts from the ``rxN_fclk`` edge that carried the header's last half-word, so it also
covers the FIFO write, the write pointer synchronizer and the head register. Bench run ``test=latency`` measured at
most 17.84 ns from that edge to the first half-word at the pins, in RTL simulation without cell delays, which leaves
2.16 ns. The 0.57 ns above and the capture clock insertion of up to 200 ps still come out of that, so about 1.4 ns
remain.

Receive window
~~~~~~~~~~~~~~

Receive data is stable from 350 ps before to 350 ps after each ``rxN_fclk`` edge, in a bit time of 1,250 ps. The
budget below splits each side of that window at the capture flops. The capture skew of 20 ps is part of the
100 ps spread of data-minus-clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Setup side (ps)
     - Hold side (ps)
   * - Data stable at the pins
     - 350
     - 350
   * - Clock uncertainty
     - 75
     - 8
   * - Half the data-minus-clock spread
     - 50
     - 50
   * - Left for the flop's setup or hold time and the offset of the mean
     - 225
     - 292

A clock that reaches the flops later than the data moves the mean offset toward the hold side by the difference.
With the capture branch at its 200 ps limit and data paths of a few microns, the hold side keeps about 90 ps beyond
the flop's hold time, and the setup side about 425 ps beyond the setup time. The lane sheet reports the measured
margin of each lane at both corners.

Transmit skew
~~~~~~~~~~~~~

Each data pin of a transmit lane must be within 120 ps of the lane's ``txN_fclk`` edges. On the late side the
70.6 ps setup uncertainty leaves 49.4 ps, and on the early side the 8 ps hold uncertainty leaves 112 ps. The
late-side 49.4 ps must cover the half_clk skew between the lane's 38 output flops, the spread of their
clock-to-output and XOR delays, and the spread of the wires to the pins. The lane's flops therefore sit in one row
at its pins on one half_clk leaf.

Host and AXI4-Lite budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival at the port registers, or, for the AXI4-Lite port, from the
``axil_aclk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Port
     - External delay
     - Period less setup uncertainty
     - Left inside the block, each way
   * - Host
     - 470 ps
     - 1,141.2 ps
     - 671.2 ps
   * - AXI4-Lite
     - 1,290 ps
     - 2,282.4 ps
     - 992.4 ps

The host budget holds only with a register next to the pins on both sides, so every host port bit is
registered there. The AXI4-Lite registers
sit by the west pins. Both ports have a minimum external delay of zero, so each input path needs at least the 8 ps
hold uncertainty and the register's hold time.

IR drop
~~~~~~~

The limit is 3% of the 0.63 V SS supply, 18.9 mV on each rail. The macro figures below use the stated macro powers
and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Macro
     - Count
     - Power each (mW)
     - Power (mW)
     - Current at 0.63 V (mA)
   * - Data
     - 4
     - 1.5
     - 6.0
     - 9.52
   * - Tags
     - 4
     - 0.4
     - 1.6
     - 2.54
   * - MSHR tags and merge slots
     - 2
     - 0.6
     - 1.2
     - 1.90
   * - Total
     - 10
     -
     - 8.8
     - 13.97

A data macro draws 2.38 mA over 1,404 um², about 1.07 uW/um², the densest load of the block. The grid from the
supply pins to one data macro must therefore stay below 18.9 mV / 2.38 mA = 7.9 ohm, less the share taken by the
cells that the same straps feed. The two pairs draw 4.76 mA each, so the M5 straps over the data macros and the M6
straps that feed them are sized first. The cells' power comes from the activity of the sustained workload and is
known only after the first synthesis. The chip's drop to the block's M9 supply pins adds to the block's own, so
the chip and the block share the 3%. The Pistoia-HA integration notes, Power, give
the block's measured drop and the share left to the chip.

SLVT share
~~~~~~~~~~

At most 35% of the cells may be SLVT, about 26,500 of the 75,719 cells of the planned size. The first users are the
clock tree buffers, the one-cycle merge decision in P2, and the paths from the data macro outputs, which carry the
10% derate. The share is measured on the routed design.

Verification
------------

The message and replay protocol is model-checked before the RTL of the MSHR and replay logic is written. One Murphi
model covers the messages and one the tag pipeline cycle by cycle, with all its tables and only the stalls and
bypasses stated here and in the Pistoia-HA pipeline, at the smallest size at which requests collide. They check
ownership, data, order and deadlock, and each counterexample becomes a testbench case. A Python reference model,
cycle-level where the counters depend on timing, gives the expected completions, data and counters. The
self-checking testbench drives the DDR lanes with credits against a host memory model, and its sustained workload
measures both line rates and compares the counters with the model. Each reset is tested alone, in mid-traffic, with
an access in the first cycle after it ends. A bench run is named by its ``test`` argument, and the Pistoia-HA
design review, Findings, names the model and bench runs that exercise each fix.

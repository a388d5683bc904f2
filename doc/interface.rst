Pistoia-HA interface
====================

Pistoia-HA is the home agent of the emulator interface chip. A design in the emulator sends 64-byte reads and
full-line writes over four receive lanes. The block answers from its 16 KiB memory-side cache, fetches misses and
writes back dirty victims over the host port to the CXL controller, and returns read data and completions over four
transmit lanes. An AXI4-Lite port holds the enables, the way mask and the counters. This document describes what you
see at these ports, and it is the contract that the testbench and the reference model are written from.

Ports
-----

N stands for a lane number from 0 to 3. A port whose clock is given as both edges carries one value on the rising
and one on the falling edge of that clock.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 18 7 41

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock
     - south
     - Core clock, 850 MHz from the chip PLL
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - Block reset, active low
   * - ``rxN_fclk``
     - in
     - 1
     - clock
     - north
     - Receive clock of lane N, 400 MHz, forwarded with the lane
   * - ``rxN_data``
     - in
     - 16
     - ``rxN_fclk``, both edges
     - north
     - Receive half-word
   * - ``rxN_frame``
     - in
     - 2
     - ``rxN_fclk``, both edges
     - north
     - Receive framing, bit 0 valid and bit 1 first half-word
   * - ``rxN_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - Reset of lane N alone, active low
   * - ``txN_fclk``
     - out
     - 1
     - clock
     - north
     - Transmit clock of lane N, 425 MHz, a copy of half_clk
   * - ``txN_data``
     - out
     - 16
     - ``txN_fclk``, both edges
     - north
     - Transmit half-word
   * - ``txN_frame``
     - out
     - 2
     - ``txN_fclk``, both edges
     - north
     - Transmit framing bits
   * - ``host_req_valid``
     - out
     - 1
     - ``core_clk``
     - south
     - Request beat valid
   * - ``host_req_ready``
     - in
     - 1
     - ``core_clk``
     - south
     - Controller takes the request beat
   * - ``host_req_write``
     - out
     - 1
     - ``core_clk``
     - south
     - 1 for a write (eviction), 0 for a read
   * - ``host_req_addr``
     - out
     - 32
     - ``core_clk``
     - south
     - Line address, byte address bits 37 to 6
   * - ``host_req_tag``
     - out
     - 8
     - ``core_clk``
     - south
     - Request tag
   * - ``host_req_data``
     - out
     - 128
     - ``core_clk``
     - south
     - Write data beat
   * - ``host_req_last``
     - out
     - 1
     - ``core_clk``
     - south
     - Last beat of the request
   * - ``host_rsp_valid``
     - in
     - 1
     - ``core_clk``
     - south
     - Response beat valid
   * - ``host_rsp_ready``
     - out
     - 1
     - ``core_clk``
     - south
     - Block takes the response beat
   * - ``host_rsp_write``
     - in
     - 1
     - ``core_clk``
     - south
     - 1 for a write response, 0 for read data
   * - ``host_rsp_tag``
     - in
     - 8
     - ``core_clk``
     - south
     - Tag of the request being answered
   * - ``host_rsp_data``
     - in
     - 128
     - ``core_clk``
     - south
     - Read data beat
   * - ``host_rsp_last``
     - in
     - 1
     - ``core_clk``
     - south
     - Last beat of the response
   * - ``axil_aclk``
     - out
     - 1
     - clock
     - west
     - AXI4-Lite clock, half_clk forwarded, 425 MHz
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axil_aclk``
     - west
     - Write address channel
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata``, ``axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axil_aclk``
     - west
     - Write data channel
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axil_aclk``
     - west
     - Write response channel
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axil_aclk``
     - west
     - Read address channel
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata``, ``axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axil_aclk``
     - west
     - Read data channel
   * - ``test_mode``
     - in
     - 1
     - static
     - east
     - Test mode, core_clk drives half_clk and the reset synchronizers are bypassed
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - east
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - shift clocks
     - east
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift clocks
     - east
     - Scan chain outputs

In functional mode you hold ``test_mode`` and ``scan_en`` low. The timing budgets of these ports are in the
Pistoia-HA integration notes, Port budgets.

In scan shift, with ``test_mode`` high, ``rst_n`` and ``rx0_rst_n`` to ``rx3_rst_n`` reach the registers without
their synchronizers, and are timed against ``core_clk`` with the tester's budget like the other inputs. Each
``scan_out`` bit is timed against the clock of the chain that ends there.

Receive lanes
-------------

Each edge of ``rxN_fclk``, rising and falling, carries one half-word, which is ``rxN_data`` together with
``rxN_frame``. The two framing bits qualify it as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - frame[0]
     - frame[1]
     - Half-word
   * - 0
     - any
     - Idle, ignored
   * - 1
     - 1
     - First half-word of a request
   * - 1
     - 0
     - Next half-word of the current request

Idle half-words can appear anywhere, inside a request as well. A request is a 64-bit header sent as four
half-words, header bits 15 to 0 first. A write follows its header with the 512-bit line in 32 half-words, line bits
15 to 0 first. A read is therefore four half-words long and a write 36.

.. list-table:: Request header
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - address
     - Line address, byte address bits 37 to 6. Bits 5:0 select the set and bits 31:6 form the 26-bit cache tag.
   * - 39:32
     - tag
     - Requester tag, returned with the completion
   * - 41:40
     - opcode
     - 01 read, 10 write. A request with opcode 00 or 11 is a header alone and is dropped.
   * - 63:42
     - zero
     - Sent as zero and ignored by the block

A dropped request frees its FIFO entry and returns its credit, and it gets no completion. Its requester tag can be
reused at once. A first half-word that arrives while a request is still incomplete starts a new request at that
edge, and the incomplete request is dropped. Valid half-words without frame[1] outside a request are ignored until
the next first half-word.

Credits
~~~~~~~

The receive side is credit-based, with one credit for each entry of the lane's FIFO. This build has 6 entries a
lane. The number is fixed when the block is built and can be any even number from 6 to 16, so you read it in
``FIFO_DEPTH``. The sender spends one credit for each request and must hold that credit before it sends the
request's first half-word. The block returns a credit in the transmit framing once the request's entry is free
again, which for a write is after its data has been copied into the cache. After any reset of the lane or of the block
the sender holds no credits, and the block then returns one credit for each free entry.

The sender must not reuse a requester tag on a lane while a request with that tag is outstanding there, that is,
until its completion has arrived. A request sent without a credit is a protocol error, and the block's behaviour is
then undefined.

Transmit lanes
--------------

Every half_clk cycle the block sends one 128-bit beat D[127:0] with 16 framing bits F[15:0] over the four transmit
lanes. There is no back-pressure. Lane k carries its part of the beat as follows, least significant bit first, so
``txk_data[0]`` carries D[32k] or D[32k+16] and ``txk_frame[0]`` carries F[4k] or F[4k+2].

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Edge of ``txk_fclk``
     - ``txk_data[15:0]``
     - ``txk_frame[1:0]``
   * - rising
     - D[32k+15:32k]
     - F[4k+1:4k]
   * - falling
     - D[32k+31:32k+16]
     - F[4k+3:4k+2]

Data and ``txk_fclk`` leave the block with their edges aligned. The half-word that starts at a rising edge is held
until the next falling edge, and the I/O slice adds the quarter-cycle shift that centres the clock in it.

.. list-table:: Beat framing
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - F[0]
     - start
     - First beat of a read response
   * - F[1]
     - completion
     - The beat completes the request named in F[11:2]
   * - F[3:2]
     - lane
     - Receive lane of the completed request
   * - F[11:4]
     - tag
     - Requester tag of the completed request
   * - F[15:12]
     - credits
     - Bit 12+n returns one credit to receive lane n

A read response is a frame of four consecutive beats, and beat b carries line bits 128b+127 to 128b. Its first beat
has F[0] and F[1] set and names the read's lane and tag, so a read completes with the first beat of its data. A beat
with F[0] clear and F[1] set completes a write of that lane and tag, and any beat can carry one, the last three
beats of a read frame included. A write completion costs no data bandwidth. It is sent once the write has been
committed, so every request granted after that point sees the written data. An idle beat has D = 0 and F[1:0] = 0,
and its credit bits can still be set.

Host port
---------

The host port connects to the abutted CXL.mem controller on ``core_clk``. Each direction is a valid/ready channel
with a 128-bit beat, and a beat moves in a cycle in which both valid and ready are high. On both channels, once
valid is high it stays high, with its payload stable, until ready is high.

.. list-table:: Requests from the block
   :header-rows: 1
   :widths: 14 8 10 22 26 20

   * - Request
     - Beats
     - write
     - addr
     - tag
     - last
   * - Read
     - 1
     - 0
     - Line address
     - MSHR entry, 0 to 127
     - Set on the beat
   * - Write (eviction)
     - 4
     - 1
     - Line address on every beat
     - 0x80 plus the eviction buffer, 0 or 1, on every beat
     - Set on beat 3

Beat b of a write, and of a read response, carries line bits 128b+127 to 128b. Idle cycles, in which valid is low,
can separate the beats of a write and the beats of a read response.

.. list-table:: Responses from the controller
   :header-rows: 1
   :widths: 14 16 10 20 15 25

   * - Response
     - Beats
     - write
     - tag
     - last
     - Block
   * - Read data
     - 4
     - 0
     - Tag of the read
     - Set on beat 3
     - Fills the line
   * - Write done
     - 1
     - 1
     - Tag of the write
     - Set on the beat
     - Accepts and discards it

Responses to different tags can return in any order, but the four beats of one response are never interleaved with
another response. A write's tag is used again as soon as the controller has taken its last beat, which can be before
its write done returns. Read data whose tag has no read outstanding is a controller error, and the block's behaviour
is then undefined. The controller keeps requests to one line in order, so a read issued after a write of the same
line returns the written data. The block has at most one read of a line outstanding, because a request to a line
already in flight merges with it or waits, and it issues a read of a line only after any write-back of that line has
been sent.

``rst_n`` also resets the controller's side of the port. Outstanding responses and partially sent writes are
discarded on both sides. While ``rst_n`` is asserted the block holds ``host_req_valid`` and ``host_rsp_ready`` low.

Registers
---------

The register block is an AXI4-Lite slave with a 12-bit address and 32-bit data on ``axil_aclk``, which is half_clk
forwarded. Every response is OKAY. Address bits 1 and 0 are ignored, and the words at offsets not listed read as 0
and ignore writes. ``axil_wstrb`` is ignored, so every write is a full-word write. Bits outside a register's listed
width read as 0, writes to RO registers are ignored, and ``COUNTER_CLEAR`` reads as 0. One read and one write can be
outstanding together, and their order is free. ``rst_n`` also resets the configuration hub's side of the port, and a
transfer in flight when it is asserted is abandoned. While ``rst_n`` is asserted the port gives no ready.

.. list-table::
   :header-rows: 1
   :widths: 9 16 12 12 51

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x48410001
     - Block identifier and version
   * - 0x004
     - ``LANE_ENABLE``
     - RW [3:0]
     - 0xF
     - New requests from lane n's FIFO are granted only while bit n is set
   * - 0x008
     - ``WAY_MASK``
     - RW [3:0]
     - 0xF
     - Ways that new allocations may take. A mask of 0 behaves as 0x1.
   * - 0x00C
     - ``STATUS``
     - RO [3:0]
     - none
     - Bit n is set while lane n's core side is in reset
   * - 0x010
     - ``HIT_COUNT``
     - RO
     - 0
     - Requests whose final outcome was a hit, reads and writes
   * - 0x014
     - ``MERGE_COUNT``
     - RO
     - 0
     - Reads merged into an MSHR entry
   * - 0x018
     - ``MISS_COUNT``
     - RO
     - 0
     - New misses, which are reads that allocate an MSHR entry and writes that allocate a way
   * - 0x01C
     - ``PEAK_MSHR``
     - RO [7:0]
     - 0
     - Highest number of valid MSHR entries since the last clear
   * - 0x020
     - ``PEAK_SLOTS``
     - RO [8:0]
     - 0
     - Highest number of merge slots in use since the last clear, from 0 to 384. Only the three merge slots of
       each MSHR entry count, not its primary requester.
   * - 0x024
     - ``COUNTER_CLEAR``
     - WO bit 0
     - none
     - Writing 1 clears the five counters at 0x010 to 0x020
   * - 0x028
     - ``FIFO_DEPTH``
     - RO
     - 6
     - Receive FIFO entries per lane, which is also the credits returned after a reset

Counters
~~~~~~~~

Each request is counted once, at its final outcome in the tag pipeline. A request that replays is not counted until its
final pass. A read that finds its line in a fill that is being retired replays and is then counted as a hit. A write to
a line in flight replays until the fill has been retired and then counts as a hit. Requests dropped by a lane reset are
not counted, but a request counted before its lane is reset stays counted. The three event counters wrap at
2\ :sup:`32`. Each counter read returns the counter's value from a single core cycle.

A write that misses allocates a data way directly and takes no MSHR entry, so only read misses raise
``PEAK_MSHR``. A clear wins over an event in the same cycle, which is then not counted. ``PEAK_MSHR`` and
``PEAK_SLOTS`` restart from the current occupancy in the cycle after the clear.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

A write to ``LANE_ENABLE`` or ``WAY_MASK`` applies to every request granted 4 or more core cycles after the AXI4-Lite
write response. A request granted before the write is accepted uses the old setting, and one granted in between
can use either. Clearing a bit of ``LANE_ENABLE`` stops only new grants from that lane's FIFO, so requests of the
lane that wait in the replay queue still go ahead. Lines already in ways that the mask excludes still hit and are
written back normally.

Where requests meet
-------------------

The table gives the outcome wherever two requests or transfers meet on one line or one resource. Where it says the
order is free, your checker must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Requests of one lane to one line
     - Their effects follow request order. A read after a write of the same lane returns that write's data.
   * - Requests of different lanes to one line
     - Their effects follow the arbiter's grant order, which is free. Every read returns a whole line written by one
       write or one fill, never a mix of two.
   * - A request sent after a write's completion has arrived, from any lane
     - It sees the written data, because it is granted after the write was committed.
   * - A read hit and an older write or fill of the same line
     - The read returns the line as the older operation left it.
   * - Completions of different requests
     - Any order. Hits overtake misses, and lane and tag identify each completion.
   * - Reads merged on one line in flight
     - Each gets its own four-beat frame with the fill's data. Their order is free.
   * - Completions and credits in one beat
     - A beat carries at most one completion and one credit for every receive lane.
   * - Requests on the host port
     - The order between different lines is free. At most one read of a line is outstanding, and a read of a line
       leaves only after any write-back of that line.
   * - Responses on the host port
     - Any order between tags, never interleaved within one response.
   * - A register write and requests in flight
     - Either setting can apply within the window given in Configuration changes.

Read-hit latency
----------------

The first half-word of a read hit leaves the pins within the bounds below. The first bound is checked by an
assertion in the RTL at the boundary from the grant to the output flop, and the second can be checked at the pins.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Bound
     - Counted from
     - Holds when
   * - 10 core cycles (11.76 ns)
     - The header leaving the lane FIFO
     - The transmit link is idle and no older beat read or write is queued for the data macro of the read's way
   * - 20 ns
     - The ``rxN_fclk`` edge that carried the header's last half-word
     - The first bound holds, every other lane is idle, no fill or replay waits for a grant and a response line
       buffer is free

Resets
------

Both resets are asserted asynchronously. Hold ``rst_n`` low for at least four rising edges of ``core_clk``, and
``rxN_rst_n`` for at least 10 ns (four ``rxN_fclk`` cycles). No port accepts a transfer while the logic behind it is
in reset. Each clock domain leaves reset through its own synchronizer, so a ready can stay low for a few cycles after
the reset pin is released, and your logic waits for it as usual.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n`` alone
     - The whole block restarts, every lane and its FIFO pointers, the registers, the controller's side of the host
       port and the hub's side of the AXI4-Lite port included. All cache contents are discarded, dirty lines too.
       ``host_req_valid``, ``host_rsp_ready`` and the AXI4-Lite readies drop as soon as ``rst_n`` is asserted and
       stay low, and no lane accepts a half-word. From the fourth rising edge of ``core_clk`` after ``rst_n`` is
       asserted, ``txN_fclk`` and ``axil_aclk`` are held low and every transmit data and frame pin is 0.
     - ``txN_fclk`` and ``axil_aclk`` start toggling once the half_clk domain has left reset. The senders hold no
       credits, and the block returns one credit for each FIFO entry of every lane. A lane whose ``rxN_fclk`` has
       not run since the release stays in reset, with its ``STATUS`` bit set and no credits, until its clock runs.
       The other lanes are unaffected. The registers hold their reset values.
   * - ``rxN_rst_n`` alone
     - Lane N accepts nothing, and bit N of ``STATUS`` is set while the lane's core side is in reset. Completions
       and credits framed before the reset reached the core side still leave for up to 7 ``core_clk`` cycles after
       the pin falls, and none leave later. Requests of lane N that are not yet committed are dropped. Committed
       writes still copy their data into the cache, but their completions are not sent unless already framed. The
       lane's core side leaves reset only when no request of the lane from before the reset is left in the block,
       reads that wait for a fill included. Other lanes, the host port and the register settings and counters are
       unaffected.
     - No completion of a request sent before the reset leaves the block once the lane's core side has left reset.
       The sender holds no credits, and the block returns one for each free entry of the lane.

Pistoia-HA integration notes
============================

Pistoia-HA is delivered as one hard block, a 3:1 strip of 344.034 x 116.100 um placed between the emulator-link I/O
slice on its north edge and the CXL controller on its south edge. Signals route on M1 to M7, and M8 and M9 carry
power alone. The ports and their protocols are given in the Pistoia-HA interface, and the floorplan is derived in the
Pistoia-HA specification, Floorplan. Each measured figure below names its run. The block handed off is that of
the twelfth run, whose sign-off ended in ``SIGNOFF FAIL`` on one clock pin over the slew limit; the views built
from it carry that miss and the clock tree's skew and insertion misses below.

Pins
----

Every signal pin sits on the die boundary. The pin script finds the data macros in the floorplan and places
each group over the logic that it feeds, so the exact coordinates are those of the LEF view of your build.

.. list-table::
   :header-rows: 1
   :widths: 8 7 60 10

   * - Edge
     - Layer
     - Interfaces and order
     - Pins
   * - North
     - M5
     - The eight lanes from west to east: rx0, rx1, tx0, tx1, tx2, tx3, rx2, rx3. rx0 and rx1 are centred at a
       quarter and three quarters of the west end, the transmit lanes over the data macros, and rx2 and rx3 at the
       east end in mirror image. Within a lane the pins are 0.576 um apart, from west to east ``data[0]`` to
       ``data[7]``, ``frame[0]``, the lane clock, ``frame[1]``, ``data[8]`` to ``data[15]``, and on a receive lane
       ``rxN_rst_n`` last.
     - 156
   * - South
     - M5
     - Under the gap between the two data macro pairs. ``core_clk`` and ``rst_n`` lie within 1 um of the middle of
       the gap, the host request pins in its west half and the host response pins in its east half.
     - 314
   * - West
     - M4
     - AXI4-Lite, ``axil_aclk`` included, between 15% and 85% of the die height
     - 107
   * - East
     - M4
     - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``, between 15% and 85% of the die height
     - 34

Within the south, west and east regions the pin placer chooses the order. The supply pins are on M9 (Power, below).

Clocks
------

You deliver ``core_clk`` and the four receive clocks. The block divides ``core_clk`` by two for half_clk and
forwards half_clk on five output pins.

.. list-table::
   :header-rows: 1
   :widths: 14 7 14 65

   * - Clock
     - Dir
     - func, shift
     - Source and use
   * - ``core_clk``
     - in
     - 850, 100 MHz
     - From the chip PLL at the south edge. It clocks the lane FIFOs' read side, the pipeline, the memories and the
       host port.
   * - ``rxN_fclk``
     - in
     - 400, 100 MHz
     - Forwarded by the sender with receive lane N through the I/O slice, in the middle of the lane's pins. The four
       are asynchronous to ``core_clk`` and to each other.
   * - half_clk
     - none
     - 425, 100 MHz
     - Internal. A register on ``core_clk`` divides it by two, and a test mux passes ``core_clk`` instead while
       ``test_mode`` is high. It clocks the transmit output flops and the register unit.
   * - ``txN_fclk``
     - out
     - 425 MHz
     - Made from half_clk by the same DDR output cell as the lane's data pins, a rising-edge and a falling-edge
       flop joined by an XOR, so clock and data leave with aligned edges. The I/O slice delays the clock by a
       quarter of its period, 588 ps.
   * - ``axil_aclk``
     - out
     - 425 MHz
     - half_clk forwarded to the configuration hub through the same DDR cell. The AXI4-Lite budgets count from it.

The host port budgets count from the mean ``core_clk`` arrival at the block's registers, so the controller's port
registers must see ``core_clk`` at that same time. On the twelfth run's routed block, the block handed off
(Pistoia-HA runs), the tree measured 119.2 ps of skew and up to 379.1 ps of insertion at SS, against the
specification's 80 ps and 350 ps, and 100.8 ps and 271.3 ps at FF (``make clock-check``). Sign-off put the mean
``core_clk`` arrival at the registers at 273.9 ps at SS and 184.8 ps at FF, with each of its 336 port registers
within 30.1 ps of it at SS and 31.4 ps at FF. half_clk insertion from the ``core_clk`` pin measured 364.3 ps at SS (limit 420 ps).

Port budgets
------------

Each mode has its own constraints, constraints/func.sdc and constraints/shift.sdc. They call a helper of the sign-off
installation that finds each clock's mean arrival at its registers, so for the chip use the written views
``pistoia_ha_MODE_CORNER.sdc`` (Views, below), the one of the corner that you time. These are read on the routed
block with that corner's extracted wires and propagated clocks, and each budget that counts from a mean arrival
names the clock pin of the register nearest that mean as its ``-reference_pin``. That register differs between
corners, and in each view it is the one that the block's sign-off used at that corner.

Both modes use the same environment. Setup uncertainty is 3% of each period and hold uncertainty 8 ps, cell and
wire delays are derated by 5% each way and the four SRAM macro types by 10%. A ``BUFx2_ASAP7_75t_R`` drives every
input and every output drives 4 fF. In func, ``test_mode`` and ``scan_en`` are held at 0 by case analysis, and in
shift both at 1, so they are static pins. The budgets below are what the block leaves to your side.

.. list-table::
   :header-rows: 1
   :widths: 15 24 19 42

   * - Ports
     - Budget
     - Reference
     - What your side must do
   * - Receive lanes, func
     - Input delay 900 ps max and 350 ps min, on both edges
     - ``rxN_fclk`` edge
     - Hold data and frame stable from 350 ps before to 350 ps after each clock edge at the block pins. The cable
       and the I/O slice take the other 550 ps of the 1,250 ps bit time.
   * - Transmit lanes, func
     - Output delay -120 ps max and 120 ps min, on both edges
     - ``txN_fclk`` edge at the pin
     - Take data that changes within 120 ps of its own clock edge, and add the quarter-period shift.
   * - Host port, func
     - 470 ps input and output delay, 0 ps min
     - Mean ``core_clk`` arrival
     - Launch your outputs so that they reach the block pins within 470 ps of the edge, and capture the block's
       outputs with 470 ps left for wire and setup. The zero minimums assume that your outputs do not change before
       the edge and that your inputs need no hold time after it.
   * - AXI4-Lite, func
     - 1,290 ps input and output delay, 0 ps min
     - ``axil_aclk`` edge at the pin
     - Clock the hub's side from ``axil_aclk``. Its clock flight, logic and wires take at most 1,290 ps each way.
       The zero minimums assume that the hub needs no hold time after the edge as it leaves the block, so route
       the clock beside the data.
   * - ``rst_n``, ``rxN_rst_n``, func
     - Maximum delay of one core period, 1,176 ps, no hold check
     - ``core_clk``
     - Nothing beyond the reset rules below. Both are released through synchronizers.
   * - ``scan_in``, ``scan_out``, func
     - 10% and 30% of the period of the chain's clock, 0 ps min
     - Mean arrival of the chain's clock
     - Nothing. The pins carry nothing in functional mode, where ``scan_en`` is low.
   * - Every port, shift
     - 3,000 ps input and output delay (30% of 10 ns), 0 ps min
     - Mean arrival of the port's clock
     - Drive inputs no earlier than the rising edge and settle them within 3 ns after it, and strobe outputs in the
       last 3 ns before the next rising edge. Lane inputs count from their ``rxN_fclk``, transmit and AXI4-Lite pins
       from half_clk, ``scan_out`` from the clock of its chain, and the host, reset and ``scan_in`` pins from
       ``core_clk``.

Resets
------

``rst_n`` is active low and asserted asynchronously, and each clock domain releases it through a synchronizer of
its own. Keep ``core_clk`` running while it is asserted, because every unit takes the reset through a register on
``core_clk``. The units enter reset at the second rising edge, and from the fourth the forwarded clocks are held low
and every transmit data and frame pin is 0. Hold ``rst_n`` low for at least four rising edges of ``core_clk``,
because beats and AXI4-Lite responses from before the reset can leave the block until then.

``rst_n`` must also reset the CXL controller's side of the host port, because outstanding responses and partly sent
writes are discarded on both sides. It must reset the configuration hub's side of the AXI4-Lite port too, because a
transfer in flight when it is asserted is abandoned and never answered. While it is asserted the block holds
``host_req_valid``, ``host_rsp_ready`` and the AXI4-Lite readies low and its lanes accept nothing. After the release
a ready can stay low for a few cycles, the forwarded clocks start once the half_clk domain has left reset, and every
sender waits for its credits in the transmit framing.

``rxN_rst_n`` resets receive lane N alone. Hold it low for at least 10 ns (four ``rxN_fclk`` cycles), because
``core_clk`` can miss a shorter pulse, or credits from before the reset can reach the sender after the release. Its
sender then holds no credits until the block returns them, and the lane's core side leaves reset only when no
request of the lane from before the reset is left in the block. The Pistoia-HA interface, Resets, gives the effect of
each reset at the ports.

With ``test_mode`` high both resets bypass their synchronizers and the units' reset registers and reach the logic
directly.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical M9 straps, 1.6 um wide at a 21.6 um pitch, in pairs with 0.4 um
between the two rails. The power-grid script builds the rest of the grid below them.

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M9
     - 1.6
     - 21.6
     - Supply pins
   * - M8
     - 1.6
     - 10.8
     - Straps, no signals
   * - M7
     - 0.544
     - 10.8
     - Straps between M6 and M8
   * - M6
     - 0.288
     - 5.4
     - Straps
   * - M5
     - 0.12
     - 5.4, and 1.08 over each macro
     - Straps, and the macros' feed down to their M4 supply pins
   * - M1, M2
     - 0.018
     - 0.54
     - Rails on every cell row

The LEF view obstructs every layer that the block occupies over its whole area, so plan no chip routing across it.

The specification limits the static IR drop to 3% of the supply on each rail, and the chip's drop up to the block's
pins adds to the block's own. The sign-off of the twelfth run (Pistoia-HA runs), the block handed off, measured
12.95 mV (2.06%) on VDD and 12.73 mV (2.02%) on VSS inside the block at the 0.63 V slow-corner supply and the
workload's power of 51.7 mW. These are estimates, because the SRAM macro models are typical-only. Your grid up
to the block's pins may therefore drop at most 0.94% on VDD (5.9 mV) and 0.98% on VSS (6.2 mV). The analysis fed
each rail at all of its M9 pins, so connect every strap of both rails.

Scan and test
-------------

After synthesis every flop is swapped for its scan twin, except the 20 flops of the reset synchronizers, which have
an asynchronous reset that no scan flop of the kit offers. Every clock gate takes ``scan_en`` as its test enable.
The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``, each through a buffer, and are stitched by location after
global placement. Each chain stays inside one clock domain (``core_clk``, half_clk or one ``rxN_fclk``). Every
domain gets one chain, and the remaining chains go to the domains with the longest chains. A domain's falling-edge
flops lead its first chain, so no chain needs a lockup latch. The flow writes the domain and length of every chain
to its chain report, ``reports/scan_chains.txt`` in the build folder.

To shift:

1. Set ``test_mode`` high for the whole test. It passes ``core_clk`` to half_clk and bypasses the reset
   synchronizers.
2. Hold ``rst_n`` and every ``rxN_rst_n`` high, as the project's shift simulation does, and set ``scan_en`` high.
3. Clock ``core_clk`` and ``rx0_fclk`` to ``rx3_fclk`` from one 100 MHz clock, in phase, because ``scan_in`` is timed
   against ``core_clk`` for every chain. Change ``scan_in`` no earlier than a rising edge and settle it within 3 ns,
   so that the falling-edge flops at a chain's head take it at the falling edge. Strobe ``scan_out`` in the last
   3 ns before the next rising edge.
4. Shift as many cycles as the longest chain in the chain report.

Each flop passes its inverted output to the next, so a chain of odd length delivers its pattern inverted. The
project's shift simulation passed through all 16 chains of the routed netlist of the run above. Only the shift is
constrained, so a capture cycle (``scan_en`` low, ``test_mode`` high) is not timed. In functional mode ``scan_out``
carries nothing, and in that run's routed netlist 9 of its 16 bits stay unknown after reset, each behind a chain-end
flop without reset.

Views
-----

``make views`` writes the hand-off views from the final database, and ``make signoff`` builds them before it runs
the sign-off. The GDS is ``results/6_final.gds`` and the other views are in ``views/`` of the build folder.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Files
     - Contents
   * - GDS
     - ``6_final.gds``
     - The final DEF streamed out with the kit's cell layouts. The four SRAM macro types stay empty cells, because
       the kit ships no layout for them.
   * - LEF
     - ``pistoia_ha.lef``
     - Abstract with the signal pins, the M9 supply pins and obstructions over every occupied layer
   * - Liberty
     - ``pistoia_ha_MODE_CORNER.lib`` for func and shift at slow, typical and fast (SS, TT and FF)
     - Timing model of each mode and corner, each written in an openroad session of its own from that corner's
       extracted wires and the mode's constraints read without their ``set_driving_cell`` line, and with a zero
       input transition. A driving cell would be counted into every arc, and a zero input transition alone does
       not remove it. On the third run's routed block at FF, the clock port's driving cell added 5.3 ps to
       core_clk's latency at a host-port register (117.9 ps with it, 112.6 ps without).
   * - Netlist
     - ``pistoia_ha.v``
     - The routed netlist of the final database
   * - SPEF
     - ``pistoia_ha_CORNER.spef`` for slow, typical and fast
     - Parasitics of the routed block. The kit has one set of extraction rules, so the corners share their wires
       and differ in their cells alone.
   * - SDC
     - ``pistoia_ha_MODE_CORNER.sdc`` for func and shift at slow, typical and fast
     - Each mode's constraints as read on the routed block with that corner's wires (Port budgets, above)

Every timing view rests on typical-only SRAM models, so its figures are estimates in that respect. Where a
Liberty model times a port differently from the budgets above, the budgets and the netlist, SPEF and SDC views
stand.

``make read-views`` reads each view back in a fresh session of the tool that takes it and fails on any error, or on
any warning that it does not name as known. It also fails when an SDC view's budget counts from another register
than sign-off's constraints as read at the same corner (``SIGNOFF_OUT``, by default ``build/signoff/full``). On the
twelfth run's views every session passed: the LEF in OpenROAD and the GDS in KLayout agree with the die, every SDC
view's budgets count from sign-off's registers, and the netlist with each corner's SPEF and each mode's SDC times in
OpenSTA to the same worst slack as sign-off. The Liberty models have no arcs for the AXI4-Lite and
transmit pins, which half_clk and axil_aclk clock, so you time those ports with the netlist, SPEF and SDC views.

- LEF, in openroad with the kit's technology LEF. The size must equal the die of the final DEF, the supply pins
  must be on M9, the signal pins must equal the netlist view's ports, and M1 to M7 must be obstructed.
- GDS, in KLayout. It must hold the one top cell ``pistoia_ha`` with the LEF's size and shapes on M1 to M9, and no
  empty cell but the SRAM macros.
- Netlist, SPEF and SDC, in sta once for each mode at each corner, with the kit's cells and the macros. Every driver
  with a load must be annotated, and the session reports the clocks, the constraint check and the worst setup and
  hold paths without judging their slack.
- Liberty, each model alone in sta. It must hold the one cell ``pistoia_ha`` with the netlist view's ports, and the
  session lists its clock pins, the pins with arcs and the pins without.

Lane sheet
----------

The lane sheet gives the I/O slice, for each of the eight lanes at the slow and the fast corner, the setup and hold
margins against the 350 ps receive window, the capture-flop skew and insertion and the spread of data-minus-clock
arrival, and for a transmit lane the latest and earliest data or frame pin against its ``txN_fclk`` edge.
``make lane-sheet`` writes it from the routed database with its extracted wires. The current sheet is that of the
run above.

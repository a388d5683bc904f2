Placement density, clock leaves, hold margin and the routed-block change: trials
================================================================================

Trials that decided the flow changes of adc66d7 and d17fad5, run on the RTL of 616babd (run 22bcb021ba5c) before
the third sign-off run. None of them is a sign-off figure. Their build folders were lost when the machine was
restarted, so the figures below are those read from their logs while they ran, and no log lines can be quoted.

Placement density
-----------------

At a target density of 0.62 the placed picture of run 22bcb021ba5c showed both south corners of the core empty and
the cells packed in clumps between the macros. The flow of a9df20b placed the same netlist at 0.56 with the same
outline.

.. list-table::
   :header-rows: 1

   * - Target density
     - WNS core_clk after placement (ps)
     - Spread in the placed picture
   * - 0.62 (flow 55d8fde)
     - -34.5
     - clumps, both south corners empty
   * - 0.56 (flow a9df20b)
     - -3.8
     - even, with small empty strips left at the south of both ends

After the tree the same trial read a WNS of 0.0 ps. 0.56 is the setting from adc66d7 on.

Clock leaves behind the fill buffers' clock gates
-------------------------------------------------

The second sign-off read up to 199.4 ps of clock slew at TT on 210 leaf pins of the fill buffers (limit 60). Behind a
clock gate the tree builder builds an H-tree without sink clustering (its log reports no leaf buffers there), so
each beat gate's 128 registers hang on 16 leaf nets that span up to 71 um. flow/clock.tcl now splits a leaf net
behind a clock gate whose registers lie more than 30 um apart (``clock_leaf_max_span``) with its own buffer. The
tree's estimate on the placement of run 22bcb021ba5c:

.. list-table::
   :header-rows: 1

   * - Leaves split
     - Splits
     - core_clk skew (ps)
     - core_clk insertion (ps)
   * - none
     - 0
     - 49.3
     - 307.6
   * - every long leaf
     - 417
     - 63.9
     - 320.9
   * - behind clock gates only (d17fad5)
     - 353
     - 62.7
     - 320.9

These are the tree builder's wire estimates, which read low against extracted wires (82.3 ps skew and 354.2 ps
insertion at SS in the second sign-off, where the estimate had been lower). The split trades about 13 ps of
estimated skew for the slew on the gated leaves, so d17fad5 splits only behind gates.

On the placement of the third run (flow of d17fad5, density 0.56) the same comparison came out much wider.
flow/clock.tcl was run again on that run's placed database with the split switched off
(``clock_leaf_max_span`` 100000), and once more with every gated leaf buffer swapped to BUFx16f instead:

.. list-table::
   :header-rows: 1

   * - Gated leaves
     - core_clk insertion (ps)
     - Skew (ps)
   * - split over 30 um (the third run)
     - 243.0 to 330.6
     - 87.6
   * - not split
     - 243.0 to 305.9
     - 62.9
   * - not split, leaf buffers BUFx16f
     - 243.1 to 307.4
     - 64.3
   * - regrouped, then split over 50 um (flow after d17fad5)
     - 243.0 to 308.0
     - 65.0

The latest sinks of the third run are fill-buffer registers at 320 to 323 ps, 139 of them above 300 ps. Their
clock path shows why: a gate's level-2 tree buffer now drives 15 split leaf buffers (50 fF, 51 ps of slew at SS),
and each split buffer, with one or two registers, adds 54 ps behind it. The split keeps every register's depth but
loads the level above, which the tree builder balanced before the split. The tree builder clusters no sinks on a
net of 200 sinks or fewer (a fixed limit in its source), which is why a gate's 128 registers get no leaf
clustering. At TT on the same estimates, 65 of 24,720 register clock pins read over 60 ps with or without the
split, none of them in the fill buffers, so the estimate does not show the slew that the second sign-off measured
on extracted wires there (199.4 ps). The length of the leaf nets is taken as the measure instead.

The gated leaves can be made short without loading the levels above. flow/clock.tcl now shares each gate's
registers out again among the gate's own leaf buffers, nearest first with at most two over an even share, moves
each leaf buffer to its group's centre, and splits only what still spans over 50 um. On the same placement it
moved 6,510 registers between the leaves of the 199 clock gates and split one leaf. Half perimeter of the gated
leaves' registers:

.. list-table::
   :header-rows: 1

   * - Gated leaves
     - Leaves
     - Median (um)
     - 90th percentile (um)
     - Longest (um)
     - Over 30 um
     - Over 50 um
   * - as the tree builder leaves them
     - 1,252
     - 25.1
     - 34.8
     - 77.3
     - 282
     - 28
   * - regrouped, then split over 50 um
     - 1,264
     - 21.0
     - 26.1
     - 46.5
     - 42
     - 0

Whether this keeps the clock slew of the fill-buffer leaves under 60 ps on extracted wires has not been measured:
it needs a routed run.

Hold margin before routing
--------------------------

With the hold margin raised from 15 to 25 ps in the func session of flow/hold.tcl, the trial of a9df20b found 26,731
endpoints to repair, against 3,709 at 15 ps in run 22bcb021ba5c (which inserted 4,606 buffers). The margin was set
back to 15 ps in d17fad5, and the remaining hold misses are left to the change on the routed block.

Change on the routed block
--------------------------

flow/eco.tcl of d17fad5 was run on the routed database of run 22bcb021ba5c, one session for each step:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - setup, SS, func
     - 357 s, 171 cells new or resized, setup not fully repaired
   * - hold, FF, func, margin 25 ps, scan_en free
     - 26,222 endpoints to repair, stopped
   * - hold, FF, func case analysis, margin 8 ps
     - worst -32.1 ps on 447 endpoints before repair, stopped by the restart
   * - route
     - not reached

The setup session found TNS -30.1 ps and WNS -19.9 ps on the extracted wires and a hold minimum of 6.8 ps at SS. It
repaired 162 slew violations with 120 buffers and 40 resized cells, so that 171 cells were new or resized, 375 nets
touched and 255 wires stripped, and it still left setup unrepaired (RSZ-0062). With scan_en left free, the hold
session times the shift paths as functional ones, which is why the hold step now keeps the mode's own case
analysis and leaves shift hold to a session of its own. How long the route session takes, and how much memory it
needs, has not been measured.

Scan enable tree
----------------

The second sign-off left about 30 scan-enable pins over the 320 ps slew limit at SS. Left to repair_design at
placement, scan_en becomes a tree of 12 levels whose buffers drive pins and further buffers at once, with leaf nets
of up to 100 um. flow/scan_enable.tcl now builds the tree by location before repair: the pins are cut in halves
along the longer side until a group fits one BUFx4 (24 pins), those buffers are grouped by 12 under BUFx8 cells the
same way, and the leaf cells and every tree net are kept from later repair. flow/place.tcl of de6f69f with and
without it, on the floorplan of run 084d46862a7e, at low priority:

.. list-table::
   :header-rows: 1

   * - scan_en tree
     - Buffers
     - Worst slew at an SE pin, SS, placement estimate
     - Buffers from repair_design
     - Area added by repair_design
   * - built by repair_design
     - about 1,100 in 12 levels
     - 256 ps
     - 5,745
     - 3.1%
   * - built by location, 1,038 leaves, 87 and 8 above
     - 1,133 in 3 levels and the port buffer
     - 146 ps
     - 4,483
     - 2.6%

Placed setup slack is unchanged (WNS -108.4 ps at the transmit pins with ideal clocks in both). Whether the tree
keeps the SE pins under the slew limit on extracted wires has not been measured: it needs a routed run.

Second setup repair round on the global routes
----------------------------------------------

In the fourth full run (clean checkout of 0e2042c) the routing stage's setup repair ended at +14.7 ps on its own
estimate, with 8 buffers and 20 cells resized for 124 endpoints. Its changes were then legalized (one cell moved
16.7 um) and routed again, and the stage ended at -26.3 ps (TNS -301.8 ps) on the global routes. The worst path runs
from ``u_data_array.response_source[4]`` through a chain of fanout buffers (slews up to 150 ps) and an AND4 with a
228.7 ps edge into the response data of the fill buffers (``u_response.g_store[1].u_store.g_beat[0].beat_data[40]``).

flow/route.tcl now repairs again on the routes that the first round left, up to ``route_repair_rounds`` (2) while
setup misses. Trial: the route stage alone on that run's tree database, 2 threads at the lowest priority beside
the run's detailed route.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup on the global routes, SS
   * - first round, as in the run
     - -26.3 ps, TNS -301.8 ps, 31 endpoints (identical to the run)
   * - second round
     - 8 buffers, 2 cells resized, largest move 3.9 um; no negative slack (TNS 0.0)

The stage took 1,107 s at 2 threads (the run's took 849 s at 8 threads on shared cores) and 2.7 GB. The fourth run
itself was routed without the second round.

How the router treats a changed routed block
--------------------------------------------

The route session of flow/eco.tcl reads a database whose changed nets have lost their wires and kept their global
routes, and calls detailed_route once. Its log on the third run's block showed track assignment over every global
route of the design, so this was read in the router's source and tried on a small block. The installed OpenROAD
(26Q2) names no commit, so the source read was the newest stored version of its detailed router (the parser, the
guide processor and the search-and-repair flow), and the small trials behaved as that source says:

- A net that keeps its wires is taken as routed, and the first three iterations route only the nets without wires.
- Every iteration still builds every tile of the die and checks it for markers first, and pin access runs over the
  whole design, so the cost follows the die and not the change.
- From the fourth iteration on, the router may rip up any net that takes part in a marker and has a global route.
  Track assignment works on every global route in the database.
- The router has no separate ECO mode.

Trial on a test block of 4,253 cells, built to a detailed route with the installed flow scripts, at 2 threads. The
hold repair added 17 buffers and touched 34 nets, and the same change was then routed four ways:

.. list-table::
   :header-rows: 1

   * - Route of the change
     - Time
     - Nets whose wires changed (untouched ones among them)
     - Markers left
   * - full detailed route from the global routes, for comparison
     - 894 s
     - all
     - 0
   * - fresh session, as flow/eco.tcl does it
     - 483 s (pin access 130 s, iterations 147, 158, 27 and 13 s)
     - 20 (3)
     - 0
   * - fresh session, global routes of every untouched net removed
     - 1,616 s
     - 17 (0)
     - 5
   * - same session as the first route, after the repair
     - 444 s
     - 59 (42)
     - 0

With the untouched nets' global routes removed, no untouched net moved, but the router could not move a kept wire
to clear a marker that a new route made, and spent its iterations on stubborn tiles. The fresh session routes only
the changed nets and moves a few neighbours, at about half the time of a full route on this block. Scaled to this
design that would be one to two hours and most of the full route's memory; that has not been measured here.
So hold and setup are repaired ahead of detailed routing wherever the estimate allows, and the change on the routed
block stays for the last few cells (eco_max_cells stays 0 until its full-size cost is measured).

Clock latency on estimates against the extracted wires
------------------------------------------------------

The trees are built and hold is repaired on placement estimates, with ``set_wire_rc -clock -layer M5`` for the
nets inside the tree. The third run's routed block (6_final.odb and its SS and FF parasitics) was timed both ways
in OpenSTA, register latencies taken as the clock report takes them:

.. list-table::
   :header-rows: 1

   * - Clock at SS
     - Latency min, mean, max (ps), extracted
     - Same, estimated
     - Extracted minus estimated per register, mean (p10, p90)
   * - core_clk, 8,674 registers
     - 255.2, 288.3, 465.5
     - 243.1, 283.3, 330.7
     - +5.1 (-10.3, +16.9)
   * - half_clk, 233
     - 290.2, 329.4, 370.2
     - 278.0, 312.1, 339.6
     - +17.3 (+7.2, +28.9)
   * - rx_fclk0 to 3
     - 200.9 to 228.7, 212.1 to 240.8, 223.7 to 263.7
     - 215.1 to 248.9, 224.2 to 256.1, 237.6 to 272.4
     - -9.0 to -19.1

The mean agrees within 5 ps on core_clk; the tail does not. 641 core_clk registers arrive more than 30 ps later than
estimated, in the host port (257), receive lane 0 (128), the data array (128) and the fill buffers (107), the
same units as the 771 hold misses at FF. Cell delays agree at every level of the tree; the difference is wire delay
on about 25 tree nets that route 1.4 to 3.7 times their estimated length around or over the macros (nets whose
pins lie mostly over macro area route 1.36 times their estimate, the rest 1.01 times), with the slew that follows
(worst clknet_2_0_0 on a data-array pair's clock, 39.9 fF extracted against 10.9 fF estimated, 122 ps of wire delay).
Measured on the routed clock nets: 27.0 ohm/um and 0.181 fF/um on tree nets, 49.0 ohm/um and 0.176 fF/um on leaf
nets, vias included.

No single wire RC fixes this. Settings that match the mean stay 105 to 128 ps short at the maximum (M5 as in the
flow: +134.8 ps; 25 ohm/um: +120.8; the M3 preset: +105.1), and one that reaches the maximum (50 ohm/um, 0.23 fF/um)
reads the mean 47 ps late. Two properties of the estimator were seen on the way: leaf clock nets take the signal
wire values whatever ``-clock`` says, and each ``-layer`` call adds its layer to the session's clock layers. The
fix belongs in the tree's topology: keep tree nets from crossing the macros, or time the tree on its global routes
before hold repair. Neither has been tried. These figures come from the block whose gated leaves were split
(d17fad5); the fourth run's regrouped leaves have not been compared this way.

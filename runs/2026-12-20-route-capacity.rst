Placement repair and routing capacity, run 22bcb021ba5c
=======================================================

Run 22bcb021ba5c is the RTL of commit 616babd, the last of the second round of long-path changes, synthesized to
75,719 cells. It was taken through placement, the clock trees and global routing with the flow of commit b2d4101,
and those stages were then changed by the two findings below (commits 12fedf2 and a83340d). Figures are at the slow
corner with 5% OCV and the specification's uncertainty.

Second round of long-path changes
---------------------------------

Each step was placed with the flow of commit a604431, which repaired only the worst endpoint at placement.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - core_clk placed (ps)
     - Worst path after the change
   * - 6d0cc75d2d3f
     - cd4d471, before this round
     - -338.9
     - beat scheduler start
   * - 05c93ab9df1a
     - 1072921, beat scheduler started from registers
     - -234.0
     - P1 set select into the line state read
   * - 0c8ebe4d3158
     - 76f3693 before a declaration-order fix, one-hot P1 set select
     - -66.6
     - lane FIFO head into the arbiter
   * - eaf65c4a38cc
     - cd01b6e, FIFO head decoded, reservations from the picks
     - -76.0
     - response and replay
   * - 22bcb021ba5c
     - 616babd, replay search with and without the wake, frame bits without the phase
     - -92.6
     - fill buffer state into P0
   * - 6bd1a0290f3f
     - 616babd with a registered fill-buffer ready flag and a registered replay search mask (not committed)
     - -119.8
     - replay queue entry valid into the request store

The last change moved the worst path into the replay queue and was dropped. Between the three runs from -66.6 to
-92.6 ps the worst paths changed place while the slack stayed within about 26 ps.

Placement repair
----------------

With 22bcb021ba5c placed, repair_timing reported::

    [INFO RSZ-0099] Repairing 1 out of 234 (0.00%) violating endpoints...
         0* | ... | -1066.416 | ... | g_rx\[0\].u_rx_lane.fall_capture\[11\]$_DFF_N_/SI
    [WARNING RSZ-0062] Unable to repair all setup violations.

The constraints were read before the chains were stitched, so every scan port took core_clk, and the scan input of
chain 6, which ends on a falling-edge rx_fclk0 capture flop, was timed across unrelated clocks. Repair of the worst
endpoint alone then stopped on that path and left core_clk at -92.6 ps. flow/place.tcl now reads the constraints
again after stitching and repairs every violating endpoint. The same netlist then placed at:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup slack (ps)
     - Worst path
   * - core_clk
     - -34.5
     - tag pipeline reset stage into P0
   * - half_clk, rx_fclk0, rx_fclk1
     - -72.3, -143.5, -43.8
     - scan_in into the first flop of a chain, a falling-edge flop, with ideal clocks
   * - rx_fclk2, rx_fclk3, axil_aclk
     - +203.7, +206.7, +330.0
     -
   * - tx_fclk0 to tx_fclk3
     - -90.5 to -100.6
     - DDR flop to tx pin with ideal clocks, before the transmit cells are made alike

With the earlier placement, the clock stage (trees, restitching, transmit cells, constraints read again, repair)
ended at +4.3 ps worst setup slack after 493 threshold-voltage swaps, and hold repair at the fast corner inserted
2,566 buffers and left 5.0 ps, the margin. `make clock-check` and `make util-check` on that tree database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - core_clk skew and insertion at SS
     - 49.0 ps, 331.5 ps
     - 80 ps, 350 ps
   * - half_clk insertion at SS
     - 381.1 ps
     - 420 ps
   * - Receive capture branches, skew
     - 6.7 to 9.8 ps (insertion 67.8 to 99.8 ps)
     - 20 ps (200 ps)
   * - Transmit DDR flops, skew
     - 24.7 to 28.2 ps
     - for information
   * - SLVT share, placed and after the tree
     - 5.3%, 9.7%
     - 35%
   * - Utilization, placed and after the tree
     - 53.5%, 55.8%
     - 52 to 70%

Routing capacity
----------------

Global routing with an adjustment of 0.25 on M2 to M7 ran 21 of its 50 extra iterations in 28 minutes without
converging. A separate global route of the same tree database, stopped after the first pass, reported::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              778029        292747           37.63%             5 /  0 / 2657
    M4              887654        337930           38.07%             5 /  0 / 10205
    M5              906465         95960           10.59%             0 /  0 /  0
    M6              649536        233755           35.99%             4 /  0 / 604
    M7              690854          3289            0.48%             0 /  0 /  0

Binned by location, the overflow lay over data macro 1 (x 126.8 to 143.5 um) and data macro 2 (x 200.6 to 217.3
um), evenly along their height, with a capacity of 6 tracks a routing cell. Each data pair faces its macro pins
into its 15 um channel, so the nets between the channel and the centre gap cross the inner macro, whose obstruction
covers M1 to M4: over it the only horizontal layer is M6. The vertical layers were almost idle. With the adjustment
of M6 set to 0 the first pass left 2,774 overflow, over the same macros, and the route stage then converged after
five extra iterations with no overflow, 1,419,638 of 5,366,545 routing resources used, at -126.7 ps and -0.8 ns
before repair and with setup met after repair_design and repair_timing.

Detailed routing
----------------

The first detailed route in a session of its own stopped at once::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

flow/droute.tcl now sets the layers with set_routing_layers.

Whole flow from a clean checkout
--------------------------------

``make signoff`` from a clean checkout of a83340d rebuilt the same netlist (75,719 cells). Placement gave -34.5 ps
on core_clk, the clock stage +0.8 ps after 201 threshold-voltage swaps, hold repair 2,565 buffers and +5.0 ps at
FF. Global routing took ten extra iterations to 0 overflow (1,451,412 of 5,366,545 resources), read -242.4 ps and
-22.8 ns, and ended at +4.5 ps after repair (221 threshold-voltage swaps). Detailed routing reported after its
first iteration, in 55 minutes on 12 threads with a peak of 33.9 GB::

    [INFO DRT-0199]   Number of violations = 38158.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    645      0    245      0     88      0     18      0
    EOL                  0   1787      0    471      0    326      0     24      0     19      0      3
    Metal Spacing      792    911      0   2416      0    814      0    115      0    115      0      8
    Recheck             19   5186      0   3988      0   1162      0    231      0     89      0     14
    Short                0   3598    165   1257     39    692     29    115     14    243      6      1
    eolKeepOut           0   9267      0   1580      0   1414      0    150      0     93      0      9

The next iterations took 69 and 59 minutes and left 6,658 and 5,066 markers. After the third (second
optimization) iteration::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    153      0     42      0      6      0      1
    EOL                  0    248      0     71      0     75      0      6      0      1      0
    Metal Spacing      303     81      0    729      0    107      0      5      0      1      0
    Recheck              5    560      0    441      0     67      0      1      0      0      0
    Short                0    160      3    154      1     93      0      1      0      2      0
    eolKeepOut           0   1134      0    266      0    319      0     24      0      6      0

The fourth iteration (the third optimization iteration) took 33 minutes and left 138 markers; the next three
took 4, 0.3 and 1.4 minutes and left 7, 1 and 0. The detailed route thus ended with no marker and no antenna
violation after 3 hours 43 minutes (10 minutes of it pin access), with 840,482 um of wire and 1,103,967 vias, at a
peak of 37.8 GB::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Most markers of the first iterations lay on M1 to M4, where the cells' pins are reached. The fill, the GDS, the
views and the whole sign-off run followed in the same ``make signoff`` and had not ended at the last landing.

Checks on a stand-in final database
-----------------------------------

While the detailed route ran, the global routes of the first run (flow of b2d4101) were taken through finish.tcl,
the GDS stream-out and the views as a stand-in final database, to try the later stages and the netlist checks
before the routed database exists. That found three faults, each mended in the flow or the configuration:

- ``make lef`` stopped on a missing CORNER variable (views.tcl, fixed in 906f4a2).
- The scan shift simulation had no model of the ICGx2 SLVT gates that the clock stage uses, and Verilator refused
  cells named as the nets they drive (fixed in 82e1ce2); all 16 chains then shifted through.
- Sign-off's netlist reader refused the same cell names (``Cannot add cell `\core_clk_pin_buffer' because a
  signal with the same name was already created``). finish.tcl now renames the 161 cells (a8208d8). Then
  ``signoff run --only structure,crossings`` passed, once the lane FIFO's Gray write pointer, its words, the reset
  chains, the OKAY responses and the unread address, strobe, data, tag and last bits were listed with their
  reasons; placement, macros and grid passed as well. The lane sheet passed at SS and FF.

The Liberty views could not be tried there, since the stand-in has no wires to extract.

Third full sign-off, run 22bcb021ba5c with the flow of d17fad5
===============================================================

``make -j4 signoff`` in a clean checkout of d17fad5, started at 09:36 UTC and left alone to the end: no step was
run by hand. The synthesis inputs are those of 616babd, so this is run 22bcb021ba5c again (75,719 cells). The
flow differs from the second sign-off in the placement density (0.56), the split of long gated clock leaves, a
hold repair session in shift beside the one in func, three delay buffers ahead of each receive capture branch,
and the ECO stage in sessions (still passing the routed block on, with eco_max_cells 0). Figures that rest on the
SRAM macros rest on typical-only models and are estimates.

Flow
----

- Synthesis 296 s, floorplan 31 s, placement 559 s (core_clk -3.8 ps, against -34.5 ps at 0.62; tx_fclk0 to 3
  -90.0 to -100.7 ps at the pins with ideal clocks, as before).
- Tree 279 s: 497 leaf buffers split the gated leaves, core_clk skew 87.6 ps and insertion 243.0 to 330.6 ps on
  placement estimates (limits 80 and 350), half_clk 285.7 to 347.6 ps.
- Hold 200 s in func (3,760 endpoints from -151.1 ps, 4,684 buffers, +15.0 ps at FF) and 107 s in shift (105
  endpoints from -23.5 ps, 176 buffers, +15.0 ps).
- Routing stage 994 s: 90 buffers for 48 slew misses ahead of global routing, global routing with no overflow
  after 17 extra iterations (1,125,711 um; M2 51.6%, M3 51.5%, M4 49.3%, M5 22.9%, M6 34.0%, M7 5.5%), setup -71.1
  ps before repair and -0.7 ps after it.
- Detailed routing at 14 threads, peak 39.7 GB: pin access 9 min, then markers after each iteration 30,238,
  4,026, 2,459, 52, 16, 14 and 14, the first four taking 55, 85, 58 and 28 minutes (the second sign-off: 30,579,
  4,233, 3,068, 89, 13, 13, 0 in 48, 68, 51 and 37). Trial sessions at the lowest priority shared the cores
  throughout, and the second iteration used 11 of the 14 threads on average. The spread placement did not shorten
  the first iterations. The 14 markers left after six iterations went into the router's stubborn-tile iterations,
  which ended with none at 14:39 UTC: 4 h 08 min in all, 907,779 um and 1,109,750 vias.
- ECO stage: skipped (eco_max_cells 0). Its report sessions, one corner and mode each, timed the routed block on
  its extracted wires (below). Fill and the final database were written at 14:50 UTC, then the GDS and the views.

The sign-off run and the own checks had not ended when this record was written, so this run has no verdict here.

Timing on the extracted wires
-----------------------------

From the ECO stage's report sessions of ``make signoff`` (func at SS and FF, shift at FF), one more report session
at TT in func, run by hand on the same routed database, and a session at FF in func that counted the endpoints and
printed the worst paths:

.. list-table::
   :header-rows: 1

   * - Check
     - This run
     - Second sign-off
   * - setup, func, SS
     - -4.4 ps, TNS -4.9 ps
     - -19.9 ps, 2 endpoints
   * - hold, func, FF
     - -169.7 ps, TNS -24.9 ns, 771 endpoints
     - -22.2 ps, 81 endpoints
   * - hold, func, TT
     - -153.5 ps, TNS -9.5 ns
     - -9.1 ps, 2 endpoints
   * - hold, func, SS
     - -131.6 ps, TNS -2.7 ns
     - no miss listed
   * - hold, shift, FF
     - -76.0 ps, TNS -2.9 ns
     - -26.3 ps, 80 endpoints
   * - slew, SS
     - 138 nets over the limit (the ECO setup session's count)
     - 216 pins

Setup now nearly meets. Hold broke, and the worst path shows why: a data-array scan path from
``u_data_array.pair_data[143]`` (pair 1) into the scan input of ``pair_data[27]`` (pair 0) launches at 164.0 ps
and is captured at 373.7 ps at FF. On the capture side, the level-2 buffer behind pair 0's clock gate drives 62.6 fF
and the split leaf buffer after it takes 145.5 ps. The split of d17fad5 moved leaf buffers to the centres of their
halves and left their parents to drive long nets, which the extracted wires show and the tree's estimate did not.
The 771 endpoints at FF lie in the data array (330), the host port (275), the fill buffers (122) and a few other
units. de6f69f replaces the split by a regroup that keeps each gate's leaf buffers and parents as the tree builder
made them.

Views read back
---------------

``make read-views VIEWS_BUILD=<this run's build>`` of d4f0583 read every view that ``make signoff`` wrote for this
run, each in a fresh session, and passed. The LEF (611 signal pins on M4 and M5, VDD and VSS on M9) and the GDS
(top cell 344.034 x 116.100 um, the four SRAM abstracts without layout) match the die. The netlist with each
corner's SPEF and each mode's SDC linked 86,944 timed instances in OpenSTA, with every driver that has a load
annotated, and read:

.. list-table::
   :header-rows: 1

   * - Corner
     - func setup, hold (ps)
     - shift setup, hold (ps)
   * - SS
     - -4.4, -131.6
     - +1,005.1, -36.9
   * - TT
     - +21.6, -153.6
     - +1,059.0, -63.1
   * - FF
     - +27.2, -169.8
     - +1,088.6, -76.0

These agree with the ECO stage's report sessions above. Each Liberty model read back alone, but the func models
have no arcs for the AXI4-Lite and transmit pins (clocked by axil_aclk and half_clk), and the shift models none for
most host port pins either.

Change on the routed block, trial
---------------------------------

flow/eco.tcl of de6f69f with eco_max_cells 3000 was started on this run's routed database once detailed routing
ended, beside the run's own views and sign-off.

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Result
   * - setup, SS, func
     - 306 s
     - 138 slew misses and 4 setup endpoints; 134 cells new or resized, 272 nets touched, 163 wires stripped
   * - hold, FF, func
     - 271 s
     - 980 endpoints from -168.6 ps would take 4,136 hold buffers, over the 3,000 allowed, so it passed its input on
   * - shift, FF, shift
     - 294 s
     - from -74.8 ps, 544 cells new or resized, 1,046 nets touched, 497 wires stripped
   * - route
     - not ended at the landing
     - 1,313 nets without wires to route

Hold of this size belongs before routing, where the tree is fixed, not in an ECO. The route session's time is still
not measured.

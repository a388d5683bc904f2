Fourth full sign-off, run 970bafc56195 with the flow of 0e2042c
===============================================================

``make -j4 signoff`` in a clean checkout of 0e2042c, started at 15:45 UTC and left alone to the end: no step was
run by hand. It is run 970bafc56195 (75,652 cells after synthesis), the first routed run of the RTL of 3d48319 (the arbiter's lane rotation, the replay queue's
wake on a stale entry's removal and the outstanding-count assertion) and of the flow changes since the third run:
gated clock leaves regrouped among their own leaf buffers instead of split (de6f69f), a scan enable tree built by
location (863fa5b) and the resets held high in the shift constraints (fede735). The ECO stage still passes the
routed block on (eco_max_cells 0). Figures that rest on the SRAM macros rest on typical-only models and are
estimates.

Flow
----

- Synthesis 260 s, floorplan 30 s, placement 442 s: core_clk -1.1 ps (third run -3.8 ps), tx_fclk0 to 3 -90.8 to
  -107.2 ps at the pins with ideal clocks, as before.
- Tree 278 s: core_clk skew 54.5 ps and insertion 252.6 to 307.1 ps on placement estimates (third run 87.6 ps and
  243.0 to 330.6 ps), half_clk 286.5 to 338.4 ps, receive capture branches 4.2 to 8.6 ps of skew.
- Hold 197 s in func (3,423 endpoints from -142.3 ps, 4,167 buffers, +15.0 ps at FF) and 76 s in shift (195
  endpoints from -31.6 ps, 338 buffers, +15.0 ps).
- Routing stage 849 s: 90 buffers for 49 slew misses ahead of global routing, global routing with no overflow after
  16 extra iterations (1,093,985 um; M2 51.0%, M3 52.2%, M4 48.0%, M5 21.6%, M6 32.7%, M7 4.1%), setup -77.8 ps
  before repair. The repair ended at +14.7 ps on its own estimate, and after its changes were legalized and routed
  the stage ended at -26.3 ps (TNS -301.8 ps) on the fill buffers' response data. A second repair round, tried
  afterwards on this tree database, reached no negative slack (4cd9dbb).
- Detailed routing at 14 threads: pin access 7 min 50 s, then markers after each iteration 29,911, 3,664, 2,500,
  79, 18 and 18, then 2, 2 and 0 in the router's stubborn-tile iterations, the first four taking 51, 68, 42 and
  21 minutes. Detailed routing ended with no marker at 19:58 UTC: 3 h 25 min in the router and 3 h 37 min for the
  stage (third run 4 h 08 min), 881,433 um and 1,077,402 vias, peak 39.6 GB. Trial sessions at 2 threads and low
  priority shared the cores.
- ECO stage: skipped (eco_max_cells 0). Its report sessions timed the routed block on its extracted wires (below).

Timing on the extracted wires
-----------------------------

From the ECO stage's report sessions of ``make signoff`` (func at SS and FF, shift at FF):

.. list-table::
   :header-rows: 1

   * - Check
     - This run
     - Third run
   * - setup, func, SS
     - -61.5 ps, TNS -1.6 ns
     - -4.4 ps, TNS -4.9 ps
   * - hold, func, FF
     - -57.7 ps, TNS -7.7 ns
     - -169.7 ps, TNS -24.9 ns
   * - hold, func, SS
     - -31.2 ps, TNS -148.1 ps
     - -131.6 ps, TNS -2.7 ns
   * - hold, shift, FF
     - -54.0 ps, TNS -234.9 ps
     - -76.0 ps, TNS -2.9 ns
   * - worst slew, SS
     - 536.7 ps (limit 320)
     - 138 nets over the limit

Setup has its cause in the routing stage: the path that the first setup repair left at -26.3 ps on the global
routes, from ``u_data_array.response_source[4]`` through a chain of fanout buffers and an AND4 into the response
data of the fill buffers, reads -46.0 ps on the final database's extracted wires at SS (12 endpoints from -40.9 to
-46.0 ps; a few eviction-buffer endpoints follow at -11.9 to -13.5 ps). 4cd9dbb repairs it on the global routes.

Hold at FF improved threefold over the third run with the regrouped leaves, and is still short: 338 endpoints below
zero in func, 260 of them in the data array and 26 in the fill buffers, worst -57.7 ps at a fill buffer's beat
register (a host response input path). In shift, 16 endpoints, worst -54.5 ps. These are the units whose clock
arrives later on the extracted wires than on the estimate that hold was repaired on (runs/2026-12-21-closure-trials.rst,
"Clock latency on estimates against the extracted wires"). The ECO stage, which would mend them, stays off.

Supply pins
-----------

Sign-off's grid check failed on 2,076 supply pins on no net: VDD and VSS of the 1,038 scan enable leaf buffers.
863fa5b marked those buffers dont-touch before any global_connect, and global_connect leaves dont-touch cells alone,
so no later stage connected them. d4b763b connects them before marking them, and place.tcl and finish.tcl now stop on
any open supply pin. That check found the 2,076 pins on this run's placed database, and none on a placement of the
same floorplan with the fix, whose slack was unchanged (core_clk -1.1 ps).

Sign-off
--------

The sign-off run of ``make signoff`` (signoff 1.6d) started at 20:17 UTC and ended at 21:13 UTC:

.. code-block:: text

   SIGNOFF FAIL pistoia_ha (not signed off): 22 passed; failed: grid, ir, record; open: slack, clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, design, crossings, equiv, rtl, placement, bench, coverage, gatesim, lvs, drc, macros,
       power, mutants, parasitics, corners, routing, exceptions, constrained, sdc, goals
     - passed (drc on 84 of 420 windows, 69,542 markers in 20 rules that stock blocks break too not judged; lvs
       traced metal to the cells' pins with the macros as black boxes; mutants with survivors 16 and 18)
   * - grid
     - failed: 2,076 supply pins on no net, the scan enable leaf buffers (above)
   * - ir
     - error: the current of those 1,038 buffers cannot be counted, so no drop was computed
   * - slack
     - open (pending row): 41 of 48 items; setup -46.0 ps at SS in func (50 endpoints); hold in func and shift
       -57.7 ps at FF (339 and 348 endpoints), -48.3 ps at TT (35), -31.2 ps at SS (9)
   * - electrical
     - open (pending row): 1 of 13 items; 167 pins over the slew limit at SS (worst 536.7 ps on the loads of
       fanout3207), 13 at TT, 12 at FF, none of them scan-enable pins; 1 to 2 pins over the capacitance limit
       (25.1 fF, limit 23.04)
   * - clocks
     - open (pending row): 38 of 40 items; clock slew up to 199.0 ps at TT (limit 60) on 44 of 24,720 clock pins,
       worst ``u_host_port.response_data[67]`` (210 pins in the second sign-off); every receive capture window passes,
       lane 1's too (126.1 ps from its mean in the second sign-off, limit 125)
   * - record
     - failed: runs/signoff.csv holds the figures of an earlier run (setup -19.9 ps, hold -26.3 ps, 856,030 um of
       wire, 14 exceptions), and this run's differ (-46.0 ps, -57.7 ps, 881,430 um, 15)

Goals passed with the bench's rates (51.05 Gb/s received, 54.42 Gb/s sent) and the die at its outline (39,942
um2). Power 51.6 mW (estimate, typical-only macros).

The project's own checks
------------------------

``make signoff`` ran them on the final database after the sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through all 16 chains (``make -C tests/scan check``)
     - passed, 16 chains of 24,700 flops, on the routed netlist
   * - lane sheet
     - passed: receive capture skew 3.8 to 6.2 ps, insertion 145.2 to 158.0 ps, spread 11.6 to 16.0 ps at SS;
       transmit pins -89.4 to +99.6 ps from tx_fclk at SS (limit 120)
   * - clock check
     - failed: core_clk insertion 401.9 ps (limit 350) and skew 120.2 ps (limit 80) at SS, register latency 254.7
       to 374.9 ps; 286.7 ps and 103.1 ps at FF; half_clk insertion 374.9 ps passes
   * - utilization and SLVT
     - passed: 53.7% placed, 57.8% final; SLVT 6.2% placed, 9.9% final
   * - four-state reset
     - passed on the routed netlist, 9 scan_out bits unknown behind chain ends without reset (as before)

The clock check reads far more than the tree's estimate (54.5 ps of skew, 307.1 ps of insertion). The same
comparison on the third run's block found the difference in a few tree nets that route around the macros
(runs/2026-12-21-closure-trials.rst); it has not been repeated on this block.

The routed picture in doc/images/routed.png is this run's, drawn by the command of ``make image-routed``.

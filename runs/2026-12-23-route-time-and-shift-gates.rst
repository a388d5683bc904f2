Trials on the tenth run's blocks: sign-off against the flow, two routing iterations, clock gates in shift
========================================================================================================

Trials of 2026-12-23 (from 15:30 UTC) on the databases of the tenth run (clean checkout of e401cf1,
2026-12-23-tenth-run.rst), run by hand on the same machine, about twice as slow as that of the ninth run
(synthesis 226 s against 116 s). They decided fe9e46f. None of them is a clean run and none gives a sign-off.
Figures that rest on the SRAM macros rest on typical-only models and are estimates.

A clean ``make -j4 signoff`` of e6f5f0f was started at 15:24 and stopped by hand during its placement at 15:33: at
this machine's speed (tenth run: 2 h 19 min of detailed routing) it could not have reached sign-off within the
working session, and its detailed route would have kept the machine from the trials below.

Sign-off and the flow on the same routed block
----------------------------------------------

``signoff run --only slack -D layout=5_route`` on the tenth run's routed block (before its ECO), 1,221 s at
``-j 2``, against the flow's own session on the same database (one corner loaded, wires extracted by the flow,
constraints read after them; the probe that the ECO's sessions use):

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off
     - Flow
   * - setup, func, SS
     - -20.3 ps, 3 endpoints, u_response.busy_copy[0] into u_tag_pipe.p0[0]
     - -20.3 ps, TNS -26.2 ps
   * - hold, func, FF
     - -9.9 ps, 44 endpoints, TNS -145 ps; worst g_rx[1].u_fifo.g_entry[2].entry_data[287] into
       g_rx[1].u_rx_lane.g_position[25].half_word[12]/SI; scan_in[3] into u_response.requesters[17]/SI -7.6 ps
     - -9.9 ps, 44 endpoints, TNS -145.0 ps; the same endpoints
   * - hold, shift, FF
     - -9.9 ps, 44 endpoints, TNS -145 ps (the same paths as in func)
     - -3.3 ps, 1 endpoint
   * - hold, func and shift, TT
     - -1.8 ps, 1 endpoint
     - not timed
   * - everything else in slack
     - met
     - not timed

In func the two agree to the tenth of a ps, so the flow's extraction and its reading of the constraints after the
wires are sign-off's. The gap of about 19.5 ps that the ninth run's scan input showed (2026-12-23-ninth-signoff.rst)
does not appear on this block in func.

Shift differs. In the flow's shift session the gated receive lane registers above have a clock at their pins, but
``report_checks -to`` their scan inputs finds no path. The kit's clock gate Liberty gives the CLK to GCLK falling
arc the condition ``(ENA) + (!ENA * SE)``; with scan_en held at 1 by the shift constraints, OpenSTA in the flow
timed no path through a gate. Sign-off times them. So the flow's shift sessions (the tree stage's and the global
routes' hold repair, the ECO's shift session, the Vt stage, the shift Liberty view) left every register behind a
clock gate untimed, and the shift budgets' reference registers (``at_mean_arrival``) were chosen among the ungated
ones. With the condition dropped from the flow's copies of the sequential libraries, the same session times the path
(-19.3 ps without wires). fe9e46f drops it in the lib step of the Makefile, which stops when a sequential library
has no such line (seen failing when fed libraries already changed).

Two iterations of detailed routing for the ECO's timing
-------------------------------------------------------

The ECO strips every signal wire and routes the block again to the end, so the routing stage's wires serve only the
ECO's extracted timing. The routing stage's detailed route of the tenth run's global routes, run again with
``-droute_end_iter 1`` at 14 threads, stopped after iterations 0 and 1 (29,099 and 3,973 markers, as in the tenth
run) in 5,443 s (91 min, peak 40.0 GB), against 8,324 s (139 min) to the end. Its wire length was within 0.04% of
the finished route's. Timed by the flow (one corner, extracted wires, constraints after them), endpoint by endpoint
against the finished route:

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoints under 40 ps (both)
     - Two iterations minus finished, 10th to 90th percentile
     - Extremes
     - Worst, two iterations / finished
   * - hold, func, FF
     - 27,500
     - -0.4 to +0.4 ps
     - -4.3 and +4.2 ps
     - -10.0 ps, 56 endpoints under 0 / -9.9 ps, 44
   * - setup, func, SS
     - 87
     - -0.9 to +0.7 ps
     - -7.2 and +8.1 ps
     - -27.3 ps, TNS -39.4 / -20.3 ps, TNS -26.2

fe9e46f therefore stops the routing stage's detailed route after iteration 1 (route_timing_iterations) and lets the
ECO's route step always route. Stopping after iteration 0 alone would save about 44 minutes more; its wires have not
been timed.

The ECO on those wires
----------------------

The ECO's repair sessions of fe9e46f (with the clock gate arcs freed) on the two-iteration wires:

.. list-table::
   :header-rows: 1

   * - Step
     - This trial
     - Tenth run (finished wires, e401cf1)
   * - setup (SS, func)
     - -27.3 ps before, 45 cells new or resized, 4 removed
     - -20.3 ps before, 44 cells
   * - hold (FF, func)
     - -10.0 ps before, 383 cells (95 of them port buffers)
     - -9.9 ps before, 358 cells (88 port buffers)
   * - hold (FF, shift)
     - -7.2 ps before, 68 cells (45 port buffers)
     - -3.3 ps before, 24 port buffers

The ECO's route of this trial (every signal wire stripped and routed again from the global routes) read 30,167
markers after iteration 0 and 3,897 after iteration 1, against 29,973 and 4,059 in the ninth run's ECO.

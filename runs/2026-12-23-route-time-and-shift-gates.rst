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

The ECO's route of this trial (every signal wire stripped and routed again from the global routes, 14 threads)
ended with 0 markers after ten iterations (30,167, 3,897, 2,561, 83, 38, 38, 9, 9, 2 and 0) in 10,391 s (173 min),
with 915 of its 87,591 nets changed by the repairs.

On the ECO's routed block, ``signoff run --only slack,electrical,clocks -D layout=5_4_eco`` (``-j 4``) gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 714 s
   PASS  slack        48 of 48 items passed, 718 s

.. list-table:: Worst slack in sign-off on the ECO's routed block (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.1
     - +25.7
     - +31.6
     - +30.0
     - +17.3
     - +7.5
   * - shift
     - +695.6
     - +857.8
     - +938.7
     - +30.0
     - +17.3
     - +7.5

The flow's own report sessions on the same block read the same: setup +0.1 ps at SS, hold +7.5 ps at FF in func
and in shift. This is the first sign-off slack run of this block without a miss. The Vt stage then swapped 5 cells
to SLVT (setup +13.7 ps at SS on the flow's extraction) and 2 to RVT (hold stays +7.5 ps at FF); shift had no cell
to swap.

The clocks check of that run failed on core_clk's port skew, 37 of 40 items passed, 1,812 s:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.067664 ns (at most 0.0588), u_host_port.response_data[107]$_DFF_P_/CLK at 0.3121, mean 0.2444; 24 of 336 port registers over
   fail port_skew/func/TT/core_clk: 0.062776 ns (at most 0.0588), ...; 24 of 336 port registers over
   fail port_skew/func/FF/core_clk: 0.060654 ns (at most 0.0588), ...; 14 of 336 port registers over

The ninth run, with the same tree, read 57.8 ps at SS on its final block; the ECO's route routes the clock nets
again too, and the same register, u_host_port.response_data[107], which hangs on a branch buffer that reaches it
across data macro 3, came out 9.9 ps later. The margin that the README calls thin is gone on this route.

The same sign-off run on the Vt stage's result (``-D layout=5_5_eco_vt``, ``-j 6``) passed slack (48 of 48, 710 s;
setup +13.7 ps at SS in func, the rest as above) and electrical (13 of 13); its clocks check was stopped unfinished
at the end of the working session.

Not run on these blocks: the finishing stage, the GDS, the views, every other sign-off check and the own checks.
The trial is a continuation of the tenth run's global routes by hand, not a clean run, and the routing stage
before it was that of e401cf1 (constraints read before the wire estimate in the sessions before routing).

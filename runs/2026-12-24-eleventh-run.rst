Eleventh run: lane epoch mend, routed to the ECO, markers left over data macro 2
===============================================================================

``make -j4 signoff`` in a clean checkout of e536752, in an empty build folder, started at 04:38 UTC on 2026-12-24.
The run is f16eccc238aa (hash of the synthesis inputs). Its RTL advances a lane's reset epoch only at a reset that
finds the lane's core side out of reset (e536752). During the ECO stage the checkout was brought forward to
0e7dbbc and then to 5fabc8d. The commits between change the hand-off views and their read-back, the bench, the
documents and, in 5fabc8d, add the routing repair stage after the ECO's route. No stage key before that stage
changed, so every database up to 5_4_eco.odb is what a clean checkout of 5fabc8d builds. This machine took 148 s for
synthesis, against 116 s and 226 s on the ninth and tenth runs' machines.

The run did not reach sign-off. The ECO's route ended with 468 markers, the repair stage did not remove them, and
the remaining stages would not have finished within the working session. Figures that rest on the SRAM macros rest
on typical-only models and are estimates.

Flow
----

- Synthesis 148 s, floorplan 13 s, placement 227 s. The tree stage took 158 s, and hold repair took 96 s in func
  (from -137.5 ps) and 94 s in shift (from -20.1 ps), both ending at +15.0 ps at FF.
- Routing stage 442 s: 0 overflow, 1,074,825 um of global routes. Setup was -192.7 ps before repair and +12.6 ps
  after route_setup.tcl. Hold was -33.9 ps in func before route_hold.tcl and +15.0 ps in both modes after it.
- Detailed routing stopped after two iterations (route_timing_iterations): 2,981 s at 14 threads, peak 39.7 GB,
  with 28,720 and then 3,963 markers.
- ECO sessions: setup -38.2 ps at SS before the change, 35 cells (192 s). Hold in func -18.8 ps at FF, 440 cells,
  152 of them port hold buffers of BUFx2_ASAP7_75t_R in three passes (222 s). Shift -19.0 ps at FF, 127 cells
  (219 s).
- ECO route, every signal wire stripped and routed again from the guides: 7,058 s (1 h 58 min) at 14 threads, peak
  39.3 GB. Markers after each iteration were 28,954, 4,101, 2,965, 538, 485, 477, 475, 475, 475, 470, 470, 468
  and 468. The ninth run's ECO route reached 0 after eleven iterations.

Where the markers stand
-----------------------

All 468 markers lie in one window over data macro 2, x 200 to 220 um and y 10 to 20 um: 330 on M6, 40 on M7, 28
on M5, 8 on M4 and 62 on V5 and V6 cuts. By type there are 150 metal spacing, 147 shorts, 93 end-of-line
keep-outs, 59 cut spacing, 16 end-of-line spacing and 3 cut shorts. They name 49 nets. The most named are the
eviction buffers' gated beat clocks (u_evict_buffers.g_buffer[*].u_store.g_beat[*].beat_clk, 32 to 53 markers
each), the victim data into the eviction buffers, and the read data of data macros 2 and 3. These nets run between
the centre gap and the east pair's channel across the south end of data macro 2, where M6 is the only horizontal
layer. The host response registers stand in the east pair's channel. The ECO added 152 port hold buffers, against
95 on the tenth run's block; where they stand was not checked.

Routing repair trial
--------------------

flow/eco_drc.tcl (5fabc8d) strips the wires of the nets that the markers name and routes them again around the
kept wires. With 47 wires stripped the router kept the other wires (no rise to millions of markers, as the eighth
run's partial route gave), but read 836 markers after its first iteration and 837 after its second, about 2,000 s
in all. It was stopped there, so the stage has no result. The nets went back through the same window, because
their global routes pass through it and the global router counts the full M6 capacity over the macros (adjustment
0.0).

Port skew before the ECO's route
--------------------------------

A probe timed the core_clk arrival at every u_host_port register at SS. On fresh global routes of the tree
database the host port registers read 235.5 to 301.9 ps against a mean over all core_clk clock pins of 268.4 ps.
On the routing stage's extracted wires (5_route.odb) all 458 u_host_port registers read 207.0 to 254.7 ps against
a mean of 231.9 ps, 25.0 ps at most from it, against the limit of 58.8 ps. The east pair's channel leaves that were
the latest in the tenth run (clkbuf_leaf_139 to 142) are again the latest here.

SDC references differ between corners
-------------------------------------

Read with the extracted wires of 5_2_eco_setup.odb, the func constraints counted the host port budgets from
u_evict_buffers.g_buffer[1].u_store.g_beat[0].beat_data[40] at SS and from
u_fill_buffers.g_buffer[1].u_store.g_beat[3].beat_data[13] at FF, and each receive lane's budgets from different
FIFO entry registers at the two corners. One SDC view per mode could therefore not equal sign-off's constraints at
every corner, so since 0e7dbbc the views hold one SDC for each mode and corner.

Sign-off
--------

``signoff run signoff/pistoia_ha.toml --only slack,clocks,electrical -D layout=5_4_eco -j 6`` ran on the ECO's
routed database, markers and all, before any Vt stage:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 432 s
         fail slew/func/SS: 27 pins over; worst slew_split_1_114161/A 0.334 ns (at most 0.32), _074432_/B 0.3316 ns (at most 0.32)
         fail slew/shift/SS: 27 pins over; worst slew_split_1_114161/A 0.334 ns (at most 0.32), _074432_/B 0.3316 ns (at most 0.32)
   PASS  slack        48 of 48 items passed, 434 s

Worst slack from its timing tables, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.7
     - +26.7
     - +32.7
     - +26.3
     - +15.5
     - +5.9
   * - shift
     - +665.8
     - +805.7
     - +886.8
     - +26.3
     - +15.5
     - +5.9

The clocks check failed on port skew by about 1 ps, on one register that is not in the host port:

.. code-block:: text

   FAIL  clocks       37 of 40 items passed, 1115 s
         fail port_skew/func/SS/core_clk: 0.060013 ns (at most 0.0588), u_replay_queue.wake_held$_SDFF_PN0_/CLK at 0.292, mean 0.232; 1 of 336 port registers over
         fail port_skew/func/TT/core_clk: 0.059257 ns (at most 0.0588), ...; 1 of 336 port registers over
         fail port_skew/func/FF/core_clk: 0.059481 ns (at most 0.0588), ...; 1 of 336 port registers over

Which port path reaches u_replay_queue.wake_held, and why its clock arrives 60 ps after the mean, was not traced.

The 27 slew misses were not traced. The wires over data macro 2 carry markers, so every figure here is of a route
that is not clean.

The comparison of budget references that ``make read-views`` makes (flow/read_views.tcl, budget_references) was
run alone on the SDC files at hand. Sign-off's func constraints as read at FF on this database against themselves
gave the same register for every clock (core_clk u_data_array.g_queue[0].u_queue.entry[7], half_clk and the four
receive clocks their own). The flow's FF reading of 5_2_eco_setup.odb against them failed, as it must:
``core_clk budgets count from u_fill_buffers.g_buffer[1].u_store.g_beat[3].beat_data[13]$_DFF_P_/CLK in the SDC
view and from u_data_array.g_queue[0].u_queue.entry[7]$_SDFF_PN0_/CLK in sign-off``.

Not run on this build: the Vt stage, finishing, GDS, the views and their read-back, the other sign-off checks and
the own checks.

What is open
------------

- The markers over data macro 2. The next attempt is a capacity margin on M6 over the macros at global routing
  (today 0.0), so that the guides of the centre gap to east channel nets spread over the macro's length. That needs
  the routing stage again.
- The duplicated detailed route call in flow/eco.tcl and flow/eco_drc.tcl. eco.tcl was left unchanged, so that the
  run's ECO key stayed the same.

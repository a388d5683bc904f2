Tenth full run: port hold margin in the ECO, stopped at the ECO's detailed route
===============================================================================

``make -j4 signoff`` in a clean checkout of e401cf1, in an empty build folder, started at 09:19 UTC on 2026-12-23.
Its RTL is that of 3d48319, as in the fourth to ninth runs. Changes since the ninth run (b5d23f0): the
threshold-voltage stage after the ECO (a060e1c, ad7df28, 621b99f), the ECO and Vt sessions reading the constraints
after the extracted wires (ba95024), and the ECO's hold sessions taking paths from input ports to a 30 ps margin
with delay buffers (e401cf1, flow/port_hold.tcl). The run was stopped by hand at 12:42 UTC, after the ECO's repair
sessions and 15 minutes into the ECO's detailed route, because on this machine it could not have reached
sign-off within the working session (below). It gives no sign-off figure. Figures that rest on the SRAM macros rest
on typical-only models and are estimates.

Why the port margin
-------------------

The ninth run's only hold miss in sign-off was scan_in[4] into g_rx[3].u_fifo.data_beat_out[41]/SI, -0.6 ps at FF
in func and shift. The flow's FF session on the same database, with the constraints read after the extracted wires,
timed it at +18.9 ps (2026-12-23-ninth-signoff.rst), 19.5 ps above sign-off; that gap, a later capture clock in
sign-off, is still not traced. flow/port_hold.tcl, called by the ECO's hold sessions after ``repair_timing -hold``
at the 8 ps margin, puts one ``BUFx2_ASAP7_75t_R`` ahead of each endpoint of a path from an input port that is still
under 30 ps, worst first, in up to four passes and 200 buffers a session, where the endpoint keeps at least 100 ps
of setup at FF. Before the run it was tried on the tree database of the same flow (placement parasitics): in func
the first 20 endpoints under 30 ps got a buffer each and the worst host input path moved from -70.6 ps to above
-58.3 ps; in shift 5; with an unknown cell name the session stopped with exit status 1.

What the run did
----------------

Up to the routed block the run repeated the ninth exactly, as the flow is repeatable at a fixed thread count:
+13.0 ps placed, 3,969 and 535 hold buffers after the tree, 1,104,468 um of global routes with no overflow, +9.8 ps
after the repair on the global routes, 29,099 markers after the first detailed routing iteration and 0 at the end.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ECO setup (SS, func)
     - -20.3 ps before (TNS -26.2 ps), 44 cells new or resized, 44 wires stripped
   * - ECO hold (FF, func)
     - -9.9 ps before; 270 hold buffers at the 8 ps margin, then 88 port buffers (74, 13 and 1 endpoints in three
       passes), no endpoint from an input port left under 30 ps; 358 cells in all, 339 wires stripped
   * - ECO hold (FF, shift)
     - +8.3 ps before; 24 port buffers (22 and 2 endpoints), no endpoint from an input port left under 30 ps
   * - ECO detailed route
     - started at 12:30 UTC, stopped by hand at 12:42 UTC, 20% through its first iteration

Run times on this machine
-------------------------

``/usr/bin/time`` in build/flow/logs/times.txt, against the ninth run on the machine of the session before:

.. list-table::
   :header-rows: 1

   * - Step
     - Tenth run
     - Ninth run
   * - Synthesis
     - 184 s
     - 116 s
   * - Placement
     - 325 s
     - 186 s
   * - Routing stage to the global routes, with its repairs
     - 1,324 s
     - about 750 s
   * - Detailed routing, 14 threads
     - 8,324 s (2 h 19 min), peak 39.6 GB
     - about 54 min
   * - ECO repair sessions (setup, func hold, shift hold)
     - 222, 287 and 196 s
     - not recorded apart

Synthesis, placement and routing took 1.6 to 2.5 times as long. At that rate the ECO's route of the whole block (85 minutes in the
ninth run) would have taken over three hours and the whole ``make signoff`` about eight, past the end of the
working session, so the run was stopped and the machine given to the two probes below.

Hold on the routed block: the order of reading
----------------------------------------------

A probe timed the routed block of this run (5_route.odb, before the ECO) at FF in func on the flow's extraction
twice, reading the constraints once before the wires and once after them, and counted the endpoints under a
slack by where their paths start (probe script kept outside the project):

.. list-table::
   :header-rows: 1

   * - Constraints read
     - Worst
     - TNS
     - Under 0 ps
     - Under 8 ps
   * - before the wires, as the routing stage reads them
     - -10.5 ps
     - -283.3 ps
     - 84 endpoints
     - 256 endpoints
   * - after the wires, as sign-off reads them
     - -9.9 ps
     - -145.0 ps
     - 44 endpoints
     - 170 endpoints

Read before the wires, the worst misses were host request outputs (u_host_port.host_req_data[45] at -10.5 ps, and
host_req_data and host_req_addr bits down to -4.9 ps), whose output budgets count from a register chosen on pin
loads alone; read after them, none of those misses and scan_in[3] into u_response.requesters[17]/SI reads -7.6 ps
instead. The misses common to both are register paths: lane 1's FIFO entries into its receive lane's scan inputs
(worst -9.9 ps, g_rx[1].u_fifo.g_entry[2].entry_data[287] into g_rx[1].u_rx_lane.g_position[25].half_word[12]/SI)
and the response store's beat data into u_response.fall_data. So the routing stage's hold repair on the global
routes aimed the port paths at budgets that the extracted block does not keep, in both directions.

The flow's sessions before routing (the tree stage's repair, hold.tcl, route.tcl, route_setup.tcl and
route_hold.tcl) now read the constraints after their wire estimate (flow/stage.tcl, ``read_constraints``). A trial
of that change from this run's placement, run up to the global routes at 4 threads beside the detailed route:

.. list-table::
   :header-rows: 1

   * - Step
     - Constraints after the estimate
     - This run (before it)
   * - Hold after the tree, func and shift
     - 4,197 and 177 buffers
     - 3,969 and 535 buffers
   * - Setup on the global routes, before and after repair
     - +13.7 ps, +10.3 ps
     - +9.8 ps, +9.8 ps
   * - Hold on the global routes, func, before repair
     - -22.9 ps, TNS -1,023.8 ps; 953 and 18 buffers in two rounds, ending at +15.0 ps
     - -33.7 ps; 1,333 buffers in one round, ending at +13.3 ps
   * - Hold on the global routes, shift, before repair
     - +8.7 ps; 22 buffers, ending at +12.9 ps
     - -23.6 ps; 118 and 6 buffers, ending at +15.0 ps

The trial's detailed route was started at 12:42 UTC and stopped 20 minutes later, at its first iteration, to give
the machine to the routing probe below; whether the extracted block of this flow misses hold on fewer endpoints
is not known.

Repair on the routed block without the ECO's route
--------------------------------------------------

Two probes on this run's stored databases asked whether the ECO's route of the whole block, its longest part, can
be left out.

- Threshold voltage alone: flow/eco_vt.tcl run on the routed block before the ECO (5_route.odb, 2 threads beside
  the trial above). Setup at SS went from -20.3 ps to +13.3 ps with 18 cells to SLVT. Hold at FF in func stayed at
  -9.9 ps (TNS -145.0 to -105.6 ps, 85 cells to RVT): the worst paths join a register's output straight to the next
  register's scan input, with no cell to slow. Shift stayed at -0.3 ps, 9 endpoints under the margin and no cell
  that could change. So hold needs new cells, and new cells need routing.
- Routing only the changed nets: on the database after the ECO's three repair sessions (813 nets without wires,
  87,627 with), the guides of every net that kept its wires were cleared, so that only the 813 had guides, and
  ``detailed_route`` was run with 14 threads. Pin access and track assignment handled about 5,700 wires, but the
  first iteration read 1,466,818 markers 30% of the way through at 33 GB, as the eighth run's attempt with the
  guides kept had read 3.2 million, and it was stopped. Clearing the other nets' guides does not make the router
  leave their wires alone.

What is open
------------

- No sign-off of this run. The port margin's effect in sign-off, and whether the ECO's full route then leaves the
  port paths above the gap, is untested.
- The 19.5 ps gap between the flow's FF timing and sign-off's on the ninth run's scan input is not traced.
- A whole ``make signoff`` takes about eight hours on this machine. The ECO's route of the whole block is its
  largest optional part; fewer misses left after detailed routing would let the threshold-voltage stage alone mend
  them without routing.

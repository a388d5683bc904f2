Second full sign-off, run 22bcb021ba5c with the flow of 55d8fde
================================================================

``make -j2 signoff`` in a clean checkout of fffb350, brought forward to 55d8fde before the routing stage began (the
routing settings, 14 detailed-routing threads, and an ECO stage that skips at once) and to 381de06 before the ECO
stage (so the views and the sign-off read the constraints and configuration of b7bc6e2). The synthesis inputs are
unchanged, so this is run 22bcb021ba5c again (75,719 cells). Once the GDS was written, make was stopped and its
last steps were run by hand in the same checkout, at the same time: ``signoff run signoff/pistoia_ha.toml -D
flow=build/flow --out build/signoff/full --record`` (default cores, 15), the views by their recipes, and the own
checks. Figures that rest on the SRAM macros rest on typical-only models and are estimates.

Flow
----

- Synthesis 245 s, floorplan 21 s, placement 409 s (core_clk -34.5 ps, rx_fclk0 -143.5 ps with ideal clocks, as
  before), tree 263 s (core_clk skew 49.3 ps and insertion 258.3 to 307.6 ps on placement estimates; setup -93.3 ps
  after the stage's repair), hold 169 s (4,606 buffers, +15.0 ps at FF).
- Routing stage 816 s: 3,432 buffers for 1,656 slew and 4 load misses ahead of global routing; global routing with
  no overflow after extra iterations, 1,067,722 um; setup -109.4 ps before repair and -52.4 ps (TNS -87.2 ps)
  after it, with the repair settings of before 7611adb.
- Detailed routing 3 h 24 min at 14 threads, peak 39.6 GB (run 22bcb021ba5c with the flow of a83340d: 3 h 43 min at
  12 threads, 37.8 GB). Markers after each iteration: 30,579, 4,233, 3,068, 89, 13, 13, 0 (before: 38,158, 6,658,
  5,066, 138, 7, 1, 0); the first three iterations took 48, 68 and 51 minutes. 856,026 um, 1,101,098 vias. Trial
  sessions of one to four threads shared the 15 cores for about 90 minutes of it.
- ECO stage: skipped (eco_max_cells 0). Fill and final database 209 s, GDS 27 s.

Verdict
-------

``SIGNOFF FAIL``: 23 checks passed (size, design, structure, placement, grid, crossings, equiv, bench, coverage,
lvs, parasitics, corners, macros, rtl, gatesim, power, drc, mutants, exceptions, constrained, sdc, routing, goals);
ir failed only because its pending row found nothing left to hold open; slack, clocks and electrical stay open on
their pending rows. The sign-off took about 47 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - This run
     - Run 22bcb021ba5c, flow of a83340d
   * - setup, func, SS
     - -19.9 ps, 2 endpoints (u_tag_pipe.p2[73] to p3[17])
     - -84.3 ps, 6 endpoints (scan_in[6], rerun)
   * - hold, func
     - -22.2 ps at FF (81 endpoints; worst host port response data into a fill buffer), -9.1 ps at TT (2)
     - -22.0 ps at FF (17 endpoints)
   * - hold, shift
     - -26.3 ps at FF (80 endpoints), -25.7 ps at SS (14); worst rx2_rst_n into its lane's reset synchronizer
     - -407 ps at SS; removal -334 ps; output hold -78.4 ps
   * - slew
     - 216 pins over 320 ps at SS (worst 427 ps), 7 at TT
     - 1,959 pins at SS (worst 509 ps), 27 at TT, 23 at FF; one load over its limit
   * - clocks
     - lane 1's capture flops 126.1 ps from rx_fclk1's mean arrival (limit 125, 10 of 41 port registers); clock
       slew 199.4 ps at TT on 210 of 24,720 clock pins (limit 60), fill-buffer leaves
     - capture flops 152 to 175 ps from the mean; the divider 235 ps; clock slew 149 ps at TT
   * - static IR drop
     - 1.85% VDD, 1.73% VSS (pass; the trial on the old database read the same)
     - 3.04% and 3.06%
   * - power
     - 51.4 mW (estimate)
     - 51.3 mW (estimate)

The mutant check passed with three survivors: the two listed before (ha_way_queue.sv:126 and ha_reset_stage.sv:22)
and a third, survivor 96 (control): ``read_take != '0`` stuck at 1 in job_removed (ha_data_array.sv:462), which
wakes held replay entries every cycle. It had been killed in the sign-off of the flow of a83340d; why it survives
now has not been looked into.

What the figures say
--------------------

- The half_clk test leg, the divider's place in its chain and the scan input budget, the causes of the large shift
  and setup misses, are gone.
- The remaining setup miss is a tag pipeline path of the kind that the route stage's old repair settings left
  (-52.4 ps on the global routes); 7611adb and 2217396 repair every endpoint with ten passes.
- Hold at FF misses by up to 22 ps on 81 endpoints despite the 15 ps margin at the tree stage; the hold repair
  works on placement estimates and the ECO stage, which would repair on the extracted wires, does not yet run.
- The shift-mode hold misses are the lane resets' tester inputs (min input delay 0) into the first synchronizer
  stages, whose clocks arrive late.
- Clock slew at TT is worse than before on the fill-buffer leaves: the 30 um leaf diameter did not mend long
  leaf wires there. Lane 1's capture branch is 1.1 ps outside the port-skew window.

Own checks on the same database
-------------------------------

Run by hand in the same checkout while the sign-off ran, with the make targets of the checkout:

- ``make lane-sheet``: PASS. Capture skew 5.1 to 7.7 ps, insertion 121.3 to 138.4 ps, spread 13.6 to 17.5 ps at SS
  (the two buffers ahead of each capture branch added about 45 ps of insertion); transmit pins -90.3 to +106.8 ps
  at SS and -55.5 to +68.8 ps at FF. doc/lane_sheet.rst is its output.
- ``make clock-check``: FAIL. core_clk skew 82.3 ps and insertion 354.2 ps at SS (limits 80 and 350), 74.2 and
  252.2 ps at FF; half_clk insertion 378.8 ps (limit 420).
- ``make util-check``: PASS. Utilization 53.5% placed, 57.6% final; SLVT 5.2% placed, 9.4% final.
- ``make -C tests/scan check``: PASS, all 16 chains shift through the routed netlist.
- ``make -C tests/xstate netlist``: PASS; 9 of the 16 scan_out bits stay unknown behind chain-end flops without
  reset.
- The RTL four-state check (``make xstate``) was not run again: the RTL is unchanged since its last pass.

The views were written by their Makefile recipes at low priority beside the sign-off, each in a session of its
own: LEF, both SDCs, the Liberty views of both modes at SS, TT and FF, the SPEF of each corner and the netlist, all
by 07:54 UTC.

First full sign-off, run 22bcb021ba5c
=====================================

The routed database of run 22bcb021ba5c comes from ``make signoff`` in a clean checkout of a83340d: synthesis
to detailed routing with the flow of a83340d, then fill, GDS and views with the flow of a8208d8 (the checkout was
brought forward while the detailed route ran; only finish.tcl differs). ``signoff run signoff/pistoia_ha.toml``
with the configuration of 4f6ee61 judged it in full, modes func and shift, corners SS, TT and FF, in 71.8 minutes
on eight cores (``-j 8 --record``; runs/signoff.csv is its record). Figures that rest on the SRAM macros rest on
typical-only models and are estimates.

Verdict
-------

``SIGNOFF FAIL``. Passed: lock, size, structure, design, crossings, equiv, coverage, grid, bench, lvs, placement,
macros, mutants, goals. The checks rtl, routing, power, drc, corners, parasitics and record failed only on their
pending rows, which found nothing left to hold open, so they pass on this database. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst figure
     - Cause found
   * - slack, func
     - setup -24.0 ps at SS (4 endpoints, u_tag_pipe.held_set_match to p2[13]); hold -22.0 ps at FF (20
       endpoints, scan inputs and receive lane half-words)
     - repair at global route to no margin; an AND5x1 driving 25 fF of wire at the end of the worst path
   * - slack, shift
     - output setup -2.52 ns (rst_n to axil_arready); hold -0.41 ns at SS (115 endpoints, core_clk to half_clk);
       removal -0.33 ns; scan_out[6] to [15] -2.1 ns
     - the one-period bound on the reset pins caught the reset bypass into outputs; the receive chains' scan_out
       was timed against core_clk under the receive-to-core bound; the tree builder hung 25 delay buffers on the
       test leg of the half_clk mux, which made half_clk in shift about 220 ps later than core_clk at FF
   * - electrical
     - slew at SS: 1,959 pins over 320 ps, worst 509 ps; one output at 24.06 fF over 23.04 fF at FF
     - repair_design on the global routes without margin; the extracted wires load more than the estimates
   * - clocks
     - port skew: receive capture flops 152 to 175 ps before the mean arrival at SS (limit 125); the half_clk
       divider 235 ps before it (limit 58.8); clock slew at TT up to 149 ps (limit 60, 70 pins on six leaf nets)
     - the capture branch leaves the pin ahead of the FIFO tree; the divider ended scan chain 1 and so counted
       as a port register; wire-bound edges on long leaf nets (the same at FF)
   * - gatesim
     - every test on both netlists failed at 1.176 ns
     - the bench checked transmit pins before the first reset had reached the netlist's randomly started flops
   * - ir
     - 3.04% on VDD and 3.06% on VSS (limit 3%), 19.2 mV at the tag macro u_tag_pipe.g_tag[3]
     - the grid below M9; the supply pins already cover whole M9 straps
   * - sdc, constrained, exceptions
     - scan port budgets in func counted from the ideal clock; the shift reset bound matched no path and left
       hold cut without a bound
     - constraints

The project's own checks on the same database:

- The lane sheet first read the same figures on all four receive lanes. The cause: extract_parasitics keeps its
  results in the database, and the lane sheet and clock check then timed pin loads alone. flow/parasitics.tcl now
  writes the SPEF and reads it back, and stops when more than 2% of drivers stay without wires (646 of 81,773 do:
  unread inputs, unread macro outputs and the tree's dummy loads). With the wires the lane sheet passes at SS and
  FF: capture skew 7.3 to 9.4 ps, insertion 77.0 to 92.5 ps, spread 16.5 to 19.3 ps, setup margin 270 to 286 ps,
  hold margin 259 to 272 ps at SS; transmit pins within -87.3 to +103.6 ps of their edges at SS.
- The clock check with the wires misses at SS: core_clk skew 84.9 ps (limit 80) and insertion 355.1 ps (limit
  350); half_clk insertion 375.5 ps (limit 420) passes. At FF core_clk reads 74.3 and 250.7 ps.
- Utilization 53.5% placed and 56.1% final, SLVT 5.2% placed and 9.4% final: pass.
- Four-state reset simulation of the RTL and of the routed netlist: no control output unknown (pass). Scan shift
  of the routed netlist: all 16 chains (pass, in the run before this record).

Changes that follow
-------------------

Constraints (115457f): func scan port budgets count from the mean arrival; in shift the reset pins take the
tester's budget for setup and hold, and each scan_out is timed against its chain's clock. Bench (d9c6a0f): the
transmit checks start from the fourth core_clk edge of the first reset. Flow (2801c63): the test-leg delay chain
is taken off in the clock stage, two LVT buffers go ahead of each receive capture branch, the divider is stitched
second in its chain, repair on the global routes keeps 40% slew, 20% load and 15 ps setup margins, clock leaves
span 30 um, and hold repair keeps 15 ps. None of the findings calls for an RTL change.

Rerun with the mended constraints and bench
-------------------------------------------

``signoff run --only slack,sdc,constrained,exceptions,clocks,electrical,gatesim`` judged the same database again
with the constraints of 115457f and the bench of d9c6a0f (52.5 minutes). sdc, constrained and exceptions passed,
and gatesim passed on both netlists (its only failure was its pending row). Shift setup and output setup passed.
Still missing, all from the database and not the constraints:

- func setup -84.3 ps at SS on 6 endpoints, worst scan_in[6] into the falling-edge capture flop
  g_rx[0].u_rx_lane.fall_capture[11]: with its budget counted from the mean arrival, a scan input now has 30% of
  the period less the capture branch's lead of about 155 ps;
- func hold -22.0 ps at FF on 17 endpoints; output hold -40.7 ps from the divider to scan_out[1];
- shift hold -407 ps at SS (142 endpoints), removal -334 ps, and output hold -78.4 ps at FF from rst_n to
  axil_wready, all behind the test leg's delay chain;
- electrical and clocks as in the first run.

ECO on the routed database
--------------------------

flow/eco.tcl was tried on this database before those flow changes, with the leg removal, slew and load repair
at 20% and 10% margins and setup repair at SS: 25 buffers came off the leg, and repair_design inserted 1,616
buffers in 910 nets and resized 312 cells; setup repair swapped the threshold voltage of 19 cells and reported
that it could not repair every violation (RSZ-0062), its last endpoint a transmit pin. The detailed route of the 1,299 stripped and 1,616 new nets took 13 minutes of pin access, reported
1,387,486 markers at 30% of its first iteration, and grew past 42 GB, when it was stopped.

A second trial ran only the hold step at FF on the same database. With the 15 ps margin of the flow it would
have inserted 2,426 hold buffers (worst hold -35.7 ps with scan_en free); with no margin, 203 buffers (204 cells).
The resizer had already taken the wires off the 406 nets it touched. Pin access took 12 minutes again, and the
detailed router passed 40 GB at 20% of its first iteration, as for the whole block, when it was stopped. So the
router takes the whole block again for any change here, and the ECO stage now reports what it would change and
passes the routed database on unchanged (eco_max_cells 0) until that cost is understood.

Eighth full sign-off: the tag column moved off data macro 1, and the ECO stage on
==================================================================================

``make -j4 signoff`` in a clean checkout of 9b14745, started at 19:43 UTC on 2026-12-22. Its RTL is that of
3d48319, as in the fourth to seventh runs (75,642 cells in sign-off's count). Changes since the seventh run
(d6df8d9): the tag column stands 12 um from data macro 1 instead of 3 um (4def6dc), and the ECO stage is on, with
at most 500 changed cells and its settings in a section of their own (9b14745).

The run was not left alone to the end. Its ECO route session was stopped (below), flow/eco.tcl was changed
(48bfe88), the checkout was brought to 48bfe88, and ``make -j4 signoff`` was started again in the same build
folder at 21:33 UTC. Make restarted from the ECO stage, whose key had changed, and kept every earlier stage. The
pending list was then brought to 37a1701 for the recording sign-off run. The design is therefore not yet signed
off from one unattended run of one commit. Figures that rest on the SRAM macros rest on typical-only models and are
estimates.

What the tag column changes
---------------------------

``make m6-demand`` (flow/m6_demand.tcl, 2e8ff9c) counts, in each global-routing row over each macro, the nets whose
M6 guides cross the macro's centre line, against the M6 tracks that no supply strap covers there. It stops on a
database without global routes (seen on 3_place.odb). Both figures are on the stored global routes (5_1_grt.odb)
before the repair sessions:

.. list-table::
   :header-rows: 1

   * - Macro
     - Tags 3 um away (seventh run's flow, rebuilt here to global route)
     - Tags 12 um away (this run)
   * - data macro 0
     - 527 nets, 47.0% of 1,121 free tracks, 0 rows over 90%
     - 540 nets, 48.2%, 2 rows over 90%
   * - data macro 1
     - 948 nets, 84.6%, 27 rows over 90%
     - 848 nets, 75.6%, 10 rows over 90%
   * - data macro 2
     - 740 nets, 66.0%, 4 rows over 90%
     - 784 nets, 69.9%, 4 rows over 90%
   * - data macro 3
     - 579 nets, 51.7%, 0 rows over 90%
     - 585 nets, 52.2%, 0 rows over 90%

By 10 um bands of height, macro 1 read 76 to 89% with the tags 3 um away (85 to 89% from y 10 to 60 um, where the
seventh run's 314 markers lay) and 71 to 82% with them 12 um away. With the tags 3 um away, nets that crossed the
macro could drop to the lower layers only in the 3 um strip or below the tags' south edge (y 53.8 um); with 12 um
they drop along the macro's whole height. Global routing itself reported M6 at 32.44% and 32.45% of its capacity in
the two, which hides this.

Flow
----

- Synthesis 99 s, floorplan 11 s, placement 171 s: core_clk +13.2 ps placed (-1.1 ps in the seventh run).
- Tree 116 s: core_clk 233.9 to 302.7 ps on the placement estimate (skew 68.8 ps; 91.3 ps in the seventh run),
  half_clk 294.5 to 332.3 ps. Hold 73 s in func (from -125.3 ps, 4,221 buffers) and 42 s in shift (from -25.8 ps,
  218 buffers), both +15.0 ps at FF.
- Routing stage 336 s: 0 overflow after 14 extra iterations, 1,101,766 um, -191.1 ps at SS before its repair and
  0.0 after. route_setup.tcl 91 s: +10.4 to +12.8 ps, one net split with three buffers, no pin over the slew limit.
  route_hold.tcl 106 s in func (from -63.2 ps, 1,157 + 14 buffers, -39.7 ps after the first round, +15.0 after
  the second) and 62 s in shift (from +9.8 ps, 2 buffers, +15.0 ps).
- Detailed routing at 14 threads, 3,782 s (1 h 03 min, peak 39.8 GB): markers after each iteration 29,072, 4,102,
  2,667, 102, 29, 14, 8, 8 and 0, against 31,465 to 314 at the cap in 3 h 06 min in the seventh run.
- ECO, first try (9b14745): on the extracted wires at SS setup read -21.3 ps before the change, and 37 cells
  changed (77 nets touched, 41 wires stripped); hold in func read -7.5 ps at FF after that, and 263 buffers went in
  (523 nets touched, 260 wires stripped); shift read +8.8 ps and nothing changed. The route session, with every
  other wire kept, took up the guides of every net beside the kept wires: it read 3,216,052 markers 80% through
  its first iteration at 43 GB and was stopped.
- ECO, second try (48bfe88): the same repairs (setup -21.3 ps, 37 cells; hold -7.5 ps, 263 cells; shift +8.8 ps,
  none), then every signal wire stripped (87,315 nets) and routed again from the guides that the repair sessions
  kept: 4,361 s at 14 threads, markers 29,597, 4,017, 2,613, 81, 27, 27, 1, 1, 1, 1 and 0. On its extracted
  wires: setup met at SS in func, hold +6.6 ps at FF in func and +9.8 ps at FF in shift.
- Finishing, GDS and views written by make.

Sign-off
--------

The sign-off run of ``make signoff`` (signoff 1.6d), with the pending list of 48bfe88, ended at about 23:50 UTC:

.. code-block:: text

   SIGNOFF FAIL pistoia_ha (not signed off): 25 passed; failed: slack, record; open: clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, crossings, grid, equiv, rtl, coverage, bench, placement, lvs, gatesim, drc,
       mutants, power, parasitics, corners, macros, ir, exceptions, constrained, sdc, routing, goals
     - passed. Routing 0 markers, 883,657 um, 1,089,406 vias. drc judged 84 of 420 windows (69,093 markers in 21
       rules that stock blocks break too are not judged); lvs traced metal to the cells' pins with the macros as
       black boxes. Mutants with survivors 16 and 18, as before. Power 51.7 mW and IR drop 2.06% (estimates).
       Goals 51.05 Gb/s received, 54.42 Gb/s sent, die 39,942 um2. Utilization 58.2%, 87,487 placed cells.
   * - slack
     - every timing item passed in func and shift at SS, TT and FF: setup +11.5 ps, hold +4.6 ps at worst. It
       failed only because the pending row for slack no longer had a miss under it; 37a1701 removes the row
   * - electrical
     - open: 2 pins over the 320 ps slew limit at SS in func and shift, inputs of scan enable leaf buffers
       (scan_enable_0_534_cell/A 325.4 ps, scan_enable_0_554_cell/A 321.0 ps); loads met
   * - clocks
     - open: core_clk port skew 77.1 ps at SS, 75.1 at TT, 74.2 at FF (limit 58.8) on 24 of 337 host port
       registers, worst u_host_port.response_data[81] at 344.5 ps against a mean of 267.4 ps; clock slew, capture
       windows, divider and test leg met
   * - record
     - failed on the figures recorded from run 22bcb021ba5c (exceptions 15 against 14, setup and hold slack, wire
       length 883,660 against 856,027 um)

Own checks on the same database (``make own-checks``, inside ``make signoff``):

- Scan shift: SCAN PASS, 16 chains, 140 s.
- Lane sheet: PASS; receive capture skew 4.5 to 5.7 ps and insertion 144.6 to 156.4 ps at SS; transmit pins -81.9
  to +91.8 ps at SS and -49.6 to +58.0 ps at FF (doc/lane_sheet.rst).
- Clock check: FAIL; core_clk skew 113.4 ps and insertion 368.3 ps at SS (limits 80 and 350), 98.2 and 268.0 ps at
  FF; half_clk insertion 345.3 ps at SS (met).
- Utilization and SLVT: PASS.
- Four-state reset: PASS on the RTL (and the bad input failed as it should); on the routed netlist FAIL, since
  scan_out[2] is unknown at the end behind u_tag_pipe.p3[137], a chain-end flop with a synchronous reset. The source
  of the unknown value has not been traced.

Recording run
-------------

``signoff run signoff/pistoia_ha.toml -D flow=build/flow --record`` on the same build, with the pending list of
37a1701 (the slack row gone), from 23:51 to about 00:33 UTC, wrote runs/signoff.csv:

.. code-block:: text

   SIGNOFF OPEN pistoia_ha (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every check but clocks (port skew) and electrical (two slew pins) passed, each open item under its pending row.

Views read back
---------------

``make read-views`` on the run's build, in fresh sessions of each consuming tool, passed: the LEF (344.034 x
116.100 um, equal to the die; VDD and VSS on M9 with 16 shapes each; 611 signal pins on M4 and M5, equal to the
netlist's ports) in OpenROAD, the GDS in KLayout (same box; the four SRAM abstracts without layout), and in OpenSTA
the netlist with the SPEF and SDC of each corner and mode: func setup +11.5, +22.4 and +27.4 ps and hold +30.8,
+21.3 and +6.0 ps at SS, TT and FF; shift hold +35.8, +22.7 and +6.4 ps. Each Liberty model linked with the
netlist's ports; the AXI4-Lite and transmit pins have no arcs in the models, as before.

Open after this run
-------------------

- Port skew of the host port registers: read on the routed database with the slow SPEF of the views, the worst
  register, u_host_port.response_data[81], hangs on clkbuf_leaf_137_core_clk_regs (BUFx8 at x 229.5 um, y 1.1 um),
  whose 20 loads stand in two groups, 12 in the east pair's channel (x 221.7 to 228.8 um) and 8 east of data macro
  3 (x 251.2 to 252.9 um). The leaf net crosses that macro, and at SS it takes 122.9 ps from the buffer's output to
  the far register. The tree builder clustered the ungated register tree's leaves across the macro; the leaf
  split by side of the macros (b16e233) covers the gated leaves only. In the seventh run port skew passed and clock
  slew failed on two pins of the same registers (u_host_port.response_data[70]).
- Two scan enable leaf buffers' inputs over the slew limit by up to 5.4 ps: the ECO repaired slew on the wires
  that its full route then replaced.
- The clock check's skew and insertion, and the routed four-state reset's scan_out[2].
- The ECO's full detailed route costs 73 minutes; routing only the changed nets was not made to work here.

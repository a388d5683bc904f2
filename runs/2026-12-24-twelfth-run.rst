Twelfth run: M6 capacity margin at global routing, slew and port-skew repairs
============================================================================

``make -j4 signoff`` in a checkout of 935974b, started at 11:19 UTC on 2026-12-24. Its build folder held the
eleventh run's results up to the tree (4_cts.odb) with their keys: synthesis, floorplan, placement and tree keys
read the same files and settings sections as on e536752 (no file of those stages changed since), so make started
at the routing stage, whose key changed. The RTL is that of e536752, as in the eleventh run (f16eccc238aa). Before
the ECO stage the checkout was brought to cbd7d0c, which adds the move of port registers to nearer clock leaves
in the ECO's setup session (flow/port_leaves.tcl) and one detailed-route procedure for the ECO's route and the
routing repair after it (flow/eco_route.tcl). The make process had read the Makefile of 935974b, whose ECO key
does not list those two files; the scripts that ran are those of cbd7d0c, so each database is what a clean
checkout of cbd7d0c builds.

Changes against the eleventh run
--------------------------------

- M6 gives up 10% of its global-routing capacity (route_layer_adjustments M6 0.10, 935974b). On the eleventh
  run's tree database, global routes from scratch filled 3 rows of M6 over data macro 2 past 90% of their free
  tracks instead of 8 (``make m6-demand``), with no overflow and 4% more wire (1,116,268 um against 1,072,926;
  3 min 11 s of global routing against 8 min 18 s). With 0.15 and 0.20, which leave 7 of 9 tracks in a row, the
  global router was still removing overflow after 28 extra iterations and was stopped. Region adjustments on M6
  over the data macros raised M6's capacity by 26% (GRT-0113, an underflow where a strap leaves no track), and
  were stopped too.
- The Vt stage's setup session swaps the driver of each net with a pin over 305 ps of slew at SS to its SLVT twin,
  and marks it so that the hold sessions leave it alone (935974b). On the eleventh run's ECO database it found 37
  pins over 305 ps on two nets, swapped their drivers (fanout4935 and fanout3032, BUFx2 in LVT) and left no pin
  over the 320 ps limit in its own timing.
- The ECO's setup session moves each core_clk port register clocked more than 45 ps from the mean arrival to the
  register tree's leaf within 20 um whose sinks are clocked nearest the mean (cbd7d0c).

Flow
----

- Routing stage 858 s (the eleventh run's took 442 s): global routing took longer to remove its overflow, and
  ended with 0 overflow and 1,115,552 um of wire. Setup was -506.3 ps before repair and -63.6 ps after the
  repairs of route.tcl, against -192.7 ps and +12.6 ps in the eleventh run; route_setup.tcl brought it to +12.2 ps
  in one round (351 buffers, 2 nets split by side of the macros), with 2 pins left over the slew limit on the global
  routes. Hold in func read -70.1 ps before route_hold.tcl (-33.9 ps in the eleventh run) and took 2,256 hold
  buffers in two rounds (1,257 in the eleventh run) to +14.1 ps; shift -9.3 ps, 116 buffers, to +15.0 ps.
- M6 over data macro 2 on the stage's last global routes: 16 rows over 90% of their free tracks, peak 122.2% at
  y 48.5 um (27 rows and 150.0% in the eleventh run).
- Detailed routing, two iterations: 2,591 s at 14 threads, peak 39.1 GB, 31,140 and then 4,636 markers, spread
  over the block (most on M2 and M3, none gathered over data macro 2).
- ECO setup at SS: -21.9 ps before; the port register move took u_replay_queue.wake_held from
  clknet_leaf_135_core_clk_regs, 80.3 ps after the mean on these wires, to clknet_leaf_126_core_clk_regs, whose
  sinks stand 36.8 ps from it. Two reset synchronizer first stages of lanes 2 and 3 stood 57.3 and 59.9 ps from the
  mean with no leaf within reach that gains 15 ps. 21 cells new or resized (157 s).
- ECO hold in func at FF: -27.2 ps before, 476 cells, 148 of them port hold buffers in four passes (158 s). Shift:
  -21.7 ps, 136 cells.
- M6 over data macro 2 on the guides that the ECO's route follows: 19 rows over 90%, peak 133.3% at y 48.5 um (26
  rows and 250.0% at y 12.5 um in the eleventh run).
- ECO route, every signal wire stripped and routed again from the guides: 3,604 s (1 h 00 min) at 14 threads, peak
  40.1 GB. Markers after each iteration were 31,519, 4,496, 2,874, 96, 11, 9, 9 and 0; the antenna check found
  no violation. The routing repair stage passed the database on (no marker).
- Timed on the ECO route's extracted wires (flow/eco.tcl report sessions): setup -34.2 ps at SS, TNS -364.1 ps;
  hold +6.9 ps at FF in func and shift, +30.4 ps at SS.
- Vt stage: 69 cells to their SLVT twin in one pass, setup +5.5 ps at SS. The slew pass found 39 pins over 305 ps
  on 4 nets and swapped 3 drivers; the fourth driver is the clock gate g_rx[0].u_fifo.u_beat_clock_gate.u_icg
  (ICGx4 in SLVT already), and one pin stayed over 320 ps (below). Hold in func 15 cells to RVT, in shift 3;
  hold +6.9 ps at FF. Reports on the result: setup +5.5 ps at SS in func, hold +6.9 ps at FF in both modes and +29.3
  ps at SS.

Vt stage and the router's patches
---------------------------------

The first sign-off of this build (with the Vt stage of cbd7d0c) failed drc and lvs: 19 wires, vias or pins of the
database missing from the GDS, 22,447 V1 enclosures on M2 (V1.M2.EN.2), 1,423 M3 and 217 M2 corner spacings and 20
V1 corner spacings, rules that stock blocks do not break. The Vt sessions wrote their database from the session
that had run extract_parasitics, which drops the detailed router's patches: the DEF of 5_5_eco_vt_setup.odb held
618 patch rectangles and 270,069 route segments against 182,902 and 2,219,166 in the ECO's routed database. Since
e4a2547 the Vt sessions list their swaps and flow/eco_vt_apply.tcl writes them into a fresh copy of the input
database; its setup output kept all 182,902 rectangles. The ECO and routing keys were written anew for the two
files that cbd7d0c had added to them, with their databases kept, and make restarted at the Vt stage, whose swaps
came out the same (69, 3, 15 and 3 cells). That first sign-off was stopped after drc and lvs had failed; it had
passed slack and clocks and failed electrical on the same pin as the second.

Sign-off
--------

``make signoff`` then wrote the GDS and views and ran the full sign-off (signoff 1.6d, about 46 minutes; routing's
check the longest, 2,748 s):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst clkbuf_side_7_g_rx__0___u_fifo_u_beat_clock_gate_u_icg_cell/A 0.341 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; (the same pin)
   PASS  slack        48 of 48 items passed
   PASS  clocks       40 of 40 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL pistoia_ha (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Worst slack, in ps: func setup +5.7 at SS (tx3_data[6], output setup), +18.3 at TT, +24.4 at FF; hold +25.6, +17.2
and +6.7; shift setup +635.5, +772.9 and +855.9, hold as in func. core_clk port skew 30.1 ps at SS, 28.7 at TT and
31.4 at FF (limit 58.8; u_replay_queue.wake_held at 28.7 ps at TT and 31.4 ps at FF), clock slew 56.3 ps at TT
(limit 60). IR drop 12.95 mV (2.06%) on VDD and 12.73 mV (2.02%) on VSS, power 51.7 mW, both estimates. Mutants
28 of 30, 20 of 20 in control; coverage 100% of lines and branches. Cells: 75,756 after synthesis, 89,678 placed.

The slew miss: the net from lane 0's beat clock gate (g_rx[0].u_fifo.u_beat_clock_gate.u_icg, ICGx4 in SLVT at
x 123.6, y 69.7 um) to its six side buffers reaches clkbuf_side_7 at x 222.5 um, about 100 um away, at 341 ps
(315.2 ps at TT, 306.7 ps at FF). The eleventh run's ECO database did not have this pin over the limit. The Vt
stage's slew pass found it and left it, since the gate is on the clock and has no stronger twin of its size.

Own checks (``make own-checks`` inside ``make signoff``): scan shift through all 16 chains passed (159 s); the
lane sheet passed (receive capture skew 4.1 to 7.3 ps, insertion 144.6 to 168.2 ps, spread 13.3 to 16.9 ps at SS;
transmit pins -82.6 to +102.4 ps at SS); util check passed (53.6% placed, 58.6% final; SLVT 5.6% and 9.2%); the
four-state reset check passed on the RTL and on the routed netlist, with 7 scan_out bits unknown behind chain ends
without reset. The clock check failed: core_clk at SS 8,671 registers, latency 235.2 to 354.3 ps, skew 119.2 ps
(limit 80) and insertion 379.1 ps (limit 350); half_clk insertion 364.3 ps; at FF 100.8 ps and 271.3 ps. The
ninth run, with nearly the same tree on nearly the same placement, read 94.9 ps and 349.4 ps at SS; how much of
the rise comes from the clock nets' routes with M6 at 0.10 was not measured.

Views
-----

``make read-views`` on this build, after the sign-off, passed every session: the LEF and GDS equal the die, the 611
signal pins equal the netlist's ports, and the Liberty models read for each mode and corner. In each of the six
SDC views every clock's budgets count from the register that sign-off used at that corner (core_clk at SS from
u_response.g_store[2].u_store.g_beat[3].beat_data[0]), and OpenSTA with the netlist, SPEF and SDC read the same
worst slack as sign-off in each mode and corner (func setup +5.7, +18.3 and +24.4 ps and hold +25.6, +17.2 and
+6.7 ps at SS, TT and FF). This is the first run of the reference comparison on a build.

The lane sheet (doc/lane_sheet.rst) was written by ``make signoff`` in this checkout, whose untracked run logs made
the generator call it a checkout with local changes; no tracked file differed from e4a2547 there.

What is open
------------

- The slew miss on the beat clock gate's net (signoff/pending).
- core_clk skew and insertion at SS (signoff/pending, clock_check).


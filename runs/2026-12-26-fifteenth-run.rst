Fifteenth run: a clean build of 1606634, and the V1 corner pairs of the routing repair
======================================================================================

``make -j4 signoff`` in a clean checkout of 1606634 with an empty build folder, started at 11:44 UTC on
2026-12-26. The RTL is that of e536752, as in the eleventh to fourteenth runs (f16eccc238aa). Figures that rest on
the SRAM macros rest on typical-only models and are estimates.

Why
---

A ``make signoff`` of a clean checkout of 1606634 failed on a rule that the pending list does not cover:

.. code-block:: text

   pistoia_ha:drc:rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2
   end-cap : 23nm' at (178.37, 66.79) in pistoia_ha; stock blocks have none

The technology LEF gives V1 a single spacing of 18 nm, which the router holds in every direction; the router
does not know the 23 nm that the design rule manual asks corner to corner between two V1 cuts whose M2 reaches
5 nm beyond them (V1.S.2). Its VIA12 has such an end cap at both ends. Two cuts on neighbouring M2 tracks (36 nm
apart, a gap of 18 nm) whose x positions differ by 18 to 32 nm stand under 23 nm corner to corner and pass the
router's check. Sign-off's drc reads the GDS in sampled windows, so a block can hold such pairs where it does not
look.

Change (8b9d197)
----------------

- flow/via_pairs.tcl holds every V1 cut of a signal wire to the cuts around it, those of the power grid included,
  and lists each pair whose projections do not overlap and whose corners stand under a limit.
- flow/eco_drc.tcl, the routing repair after the ECO's route, runs it with 23 nm on the whole block. The signal
  nets of each pair are stripped with the nets of the route's markers and routed again around the kept wires,
  with a 2 nm V1 obstruction in the middle of each pair's gap; the router keeps its cuts 18 nm from it, and both
  cuts of a pair under 23 nm stand nearer than 11.5 nm to it. Pairs that the route leaves go round again, up to
  three rounds. The obstructions are removed before the database is written; a pair left after the third round
  stops the build, with 5_4_eco_drc_left.odb kept.
- ``make via-pairs-bad``, in ``make ci``: on a drawn case of three VIA12 pairs on neighbouring M2 tracks, the
  finder names the pair 27 nm apart in x (20.1 nm corner to corner) and passes the pair on the 36 nm grid
  (25.5 nm) and the aligned pair; it exits 1.
- On a small routed block with the limit raised to 26 nm for the trial, the stage found three 25.5 nm pairs,
  routed their six nets again in one round (35 s, 0 markers after four iterations) and left no pair and no
  obstruction in the written database. With the rounds cut to one and the rescan raised to 28 nm, it failed as it
  must and kept 5_4_eco_drc_left.odb.

The finder does not hold the power grid's cuts to each other, nor pairs 23 nm or more apart, which V1.S.3 and
V1.S.4 judge where a cut has no 5 nm end cap.

Flow
----

Every stage up to the ECO's route repeated the thirteenth run's figures (same marker counts, same ECO cells).

- Synthesis 135 s, floorplan 15 s, placement 188 s, tree 142 s with hold 72 s and 58 s.
- Routing stage 1,789 s, setup and hold repairs 131, 113 and 108 s; detailed routing 3,350 s at a peak of 41.2
  GB, 33,458 and then 4,317 markers, as in the thirteenth run.
- V1 finder on the routing stage's database (5_route.odb, 72 s): 0 pairs under 23 nm among 258,987 cuts of
  signal wires (2,595,795 cuts read with those of the grid near them). Under 30 nm: 113,124 pairs at 27.0 nm and
  34,873 at 28.5 nm, each a signal cut beside a supply rail's cut, and 741 at 25.5 nm, diagonal on the 36 nm
  grid.
- ECO sessions 179, 219 and 177 s: 41 cells new or resized at SS, 253 in func hold and 69 in shift hold, as in
  the thirteenth run.
- ECO route, every signal wire stripped, 14 threads: markers after iterations 0 to 13 were 34,468, 4,225, 2,809,
  372, 351, 333, 329, 305, 305, 297, 246, 196, 190 and 185, the thirteenth run's figures to its last iteration.
  Iterations 0 to 3 took 20.1, 26.7, 15.9 and 9.1 minutes, 4 to 9 between 4.0 and 8.0, and 10 to 13 took 12.1,
  11.6, 11.7 and 19.2. The route was stopped at 16:33 UTC in its fifteenth iteration, 2 h 57 min after it began,
  to free the machine for the shortened route below: at that pace its last sixteen iterations alone would have
  taken another three to five hours. The run has no routing repair, GDS, views or sign-off.

A shortened ECO route and the routing repair on it
--------------------------------------------------

To reach the routing repair on this block in the time left, a copy of the flow of 8b9d197 with
eco_route_iterations set to 4 routed the fifteenth run's ECO database (5_4_eco_shift.odb) again, at the same 14
threads:

- ECO route, 5,099 s at a peak of 40.6 GB: 34,468, 4,225, 2,809, 372 and 351 markers, the full route's first five
  iterations. V1 finder (61 s): 0 pairs under 23 nm among 259,703 cuts of signal wires.
- flow/eco_drc.tcl on that database, with eco_route_iterations set to 1: 351 markers on 152 nets, 0 V1 pairs;
  150 wires stripped and routed again in 2,472 s at a peak of 43.1 GB, with 1,964 and then 799 markers; the
  finder then read 0 pairs among 259,702 cuts of signal wires. The trial's 5_4_eco_drc.odb went no further.

The pair that sign-off found in the block of 1606634 was therefore made by a later iteration of the ECO's route, or
by the routing repair on a later route's markers; no run here has reached either. The finder has not yet met a pair
in this block, and the repair's obstruction path has run on the small block above only.

What is open
------------

- The V1.S.2 marker: the routing repair of 8b9d197 has not run on a block that holds the pair, and no block built
  with it has reached sign-off.
- The ECO route of 30 iterations, the Vt stage, GDS, views and full sign-off of this flow: not run to the end.
- core_clk skew at SS (93.9 ps against 80 on the thirteenth run's ECO database) and the items of signoff/pending.

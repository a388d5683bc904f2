Flow fixes through global routing, run 22bcb021ba5c
===================================================

The fixes that the first full sign-off called for (runs/2026-12-20-first-signoff.rst) were taken through the
clock trees and global routing in a clean checkout of 2801c63, with the routing stage of bc4b839. The netlist is
that of run 22bcb021ba5c (the synthesis key is unchanged, 75,719 cells). Figures are at SS with the flow's own
estimates; none of them is a sign-off figure, and the design was not routed in detail.

Stages
------

- Placement repeated the earlier figures: core_clk -34.5 ps, TNS -6.7 ns with ideal clocks.
- The clock stage took 25 delay buffers off the test leg of the half_clk mux and put two BUFx2_ASAP7_75t_L ahead
  of each receive capture branch. Restitching left the half_clk divider second in chain 1, which now ends on
  u_response.fall_frame[0]. ``make clock-check`` on the tree, with placement estimates: core_clk skew 49.3 ps and
  insertion 331.5 ps, half_clk insertion 353.2 ps at SS (pass; the routed tree of the first run read 84.9 and
  355.1 ps once extracted, so these estimates do not show whether the routed tree meets its limits). The 30 um
  leaves left both figures where the 40 um leaves had them.
- Hold repair with a 15 ps margin inserted 4,606 buffers (2,565 with 5 ps) and ended at +15.0 ps at FF.
- The routing stage, as first written in 2801c63, repaired slew with 40% and 20% margins inside the incremental
  global route. Each new buffer then rerouted the whole grid (FastRouteCore::run under updateDirtyRoutes, seen in
  a stack trace), and the first pass had not ended after 45 minutes, when it was stopped. In bc4b839 the margins
  apply on placement estimates ahead of global routing: 1,656 slew and 4 load misses, 3,432 buffers in 1,433 nets
  and 687 resized cells, +2.4% area, in seconds.
- Global routing: 0 overflow after extra iterations, 1,056,701 um, 27.58% of the resources. Before repair
  -170.9 ps and -1.91 ns; the incremental repair met 63 slew misses with 106 buffers and swapped the threshold
  voltage of 249 cells for setup with a 15 ps margin, and ended at -20.3 ps and -33.6 ps of TNS (RSZ-0062: not
  every violation repaired). 0 antenna violations on the global routes. The stage took 15.3 minutes at a peak of
  2.6 GB.

What this leaves
----------------

Setup at global route is 20.3 ps short where the first run reached +4.5 ps with no margin; the added hold and slew
buffers account for it in part, which has not been split up. The detailed route, the GDS and a sign-off of this
flow are the next run; a whole ``make signoff`` takes about five hours. The static IR drop has no fix yet.

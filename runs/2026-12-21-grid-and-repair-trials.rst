Power grid, routing layers and repair: trials on existing databases
===================================================================

Trials that decided the flow changes of fffb350, 55d8fde and 7611adb. Each was run on a database that an earlier
run had left, with one thing changed; none of them is a sign-off figure. Figures that rest on the SRAM macros rest
on typical-only models and are estimates.

Static IR drop on the routed database of run 22bcb021ba5c
----------------------------------------------------------

The sign-off's own drop analysis (its ``ir`` step, with its instance powers, layer resistances and source points
on the M9 supply pins) was run again on the routed database of run 22bcb021ba5c after the power nets' wires had
been stripped and the grid built again with flow/pdn.tcl, changed as below. The signal wires were left in place;
the trial measures the grid alone and says nothing about whether the new straps route.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - Worst point
   * - as routed (rebuilt unchanged)
     - 3.04%, 19.2 mV (equal to the sign-off's figure)
     - tag macro u_tag_pipe.g_tag[3]
   * - M5 straps over the macros at 1.08 um instead of 2.16 um
     - 2.85%
     - same
   * - M7 and M8 straps at 10.8 um instead of 21.6 um
     - 2.04%
     - same
   * - both
     - 1.85% (VSS 1.73%)
     - same
   * - macro M5 straps 0.24 um wide
     - not run: 0.24 um is not a legal M5 width (PDN-0114)
     -

The worst points are the four tag macros, 14.6 by 6 um each, in the centre gap. Cells beside them read about
9 mV of drop, and the macros' own pins another 10 mV. With both changes the grid takes one M7 track pair in
every 10.8 um instead of every 21.6 um (M8 carries no signals). The denser macro straps leave 44 PDN-0110
warnings where a strap's edge meets an M4 pin edge-on, with no via placed there. fffb350 takes both changes.

Routing layer adjustments on the tree database of 2801c63
----------------------------------------------------------

Run 22bcb021ba5c spent 3 h 43 min in detailed routing at 12 threads (peak 37.8 GB); its first iteration left
38,158 markers, most of them on M2 and M3, and global routing had used 38% of M2 and 39% of M3 against 14% of
M5 and 2% of M7. flow/route.tcl of 55d8fde was run on the tree database of the validation run of 2801c63
(runs/2026-12-21-flow-fixes.rst) with adjustments of 0.6, 0.45, 0.3, 0.15, 0 and 0.15 on M2 to M7:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand, 0.25 on all but M6
     - Demand, new adjustments
   * - M2
     - 296,425
     - 175,799
   * - M3
     - 449,828
     - 377,355
   * - M4
     - 303,514
     - 369,822
   * - M5
     - 124,706
     - 210,882
   * - M6
     - 262,146
     - 320,316
   * - M7
     - 14,793
     - 28,314

Global routing ended with no overflow after ten extra iterations. Setup at SS on the global routes was -107.3 ps
before repair and -33.2 ps after it (-20.3 ps with the old adjustments on the same database; the repair's result
moves by that much between trials). Whether detailed routing is faster is judged in the run of 55d8fde.

Setup repair effort
-------------------

The route and tree stages repaired setup on the worst endpoint alone, with three passes and without the last
sizing pass.

- Route stage, same database and adjustments as above, with every violating endpoint, ten passes and the last
  pass: -9.7 ps and TNS -11.2 ps after global routing, against -33.2 and -62.1 ps; 27 buffers and 20 resized
  cells. 7611adb takes these settings.
- Tree stage, on the tree database of the same run, the same repair with a 15 ps margin: after slew repair
  (230 buffers) the design stood at -90.2 ps; the repair ended at -17.9 ps with two endpoints left, both the scan
  input of a falling-edge receive capture flop of lane 0 (g_rx[0].u_rx_lane.fall_capture[11]/SI). The stage as
  committed ends at -93.3 ps on the same database. Taken on through hold repair (15 ps margin, 4,607 buffers,
  +15.0 ps at FF) and the route stage with the settings of 7611adb: -113.3 ps on the global routes before repair,
  -6.9 ps and TNS -7.7 ps after it. The tree stage takes these settings in the next commit.

The scan input path
-------------------

In functional mode scan_in reaches the first flop of its chain, which for a receive lane's chain is a
falling-edge capture flop: falling-edge flops lead each chain so that the chain shifts once a cycle without a
lockup latch. The lane 0 and lane 1 chains start at the west end of the strip while the test pins stand on the
east edge, so the path crosses about 300 um in half an rx_fclk period, after a budget of 30% of the period counted
from the lane clock's mean arrival, about 107 ps later than the capture branch's. This path is the one that the
tree stage cannot repair and the first that sign-off reported (-84.3 ps on run 22bcb021ba5c).
